// Reassembly slice for two connections, hardened once and placed eight times.
module dsr_slice #(
  parameter OOO_RANGES = dsr_cfg_pkg::OOO_RANGES
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  input  wire         in_valid,
  input  wire         in_cmd,
  input  wire [511:0] in_data,
  input  wire [127:0] in_meta,
  output wire         in_credit,
  output wire         out_avail,
  input  wire         out_grant,
  output wire         out_valid,
  output wire [511:0] out_data,
  output wire [95:0]  out_desc,
  output wire         evt_dup,
  output wire         evt_trim,
  output wire         evt_oow,
  output wire         evt_full,
  output wire         evt_drop
);

  localparam HOST_DEPTH = 4;

  // Chains are stitched by the flow.
  assign scan_out = 4'd0;

  // INPUT
  wire         clear_done;
  wire         stall;
  wire         hold;
  wire         cmd_done;
  wire         issue_valid;
  wire         issue_cmd;
  wire [511:0] issue_data;
  wire [127:0] issue_meta;

  dsr_slice_in u_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_cmd      (in_cmd),
    .in_data     (in_data),
    .in_meta     (in_meta),
    .in_credit   (in_credit),
    .clear_done  (clear_done),
    .stall       (stall),
    .hold        (hold),
    .cmd_done    (cmd_done),
    .issue_valid (issue_valid),
    .issue_cmd   (issue_cmd),
    .issue_data  (issue_data),
    .issue_meta  (issue_meta)
  );

  // DSS MAPPING
  wire         updating;
  wire [63:0]  expect0;
  wire [63:0]  expect1;
  wire         open_valid;
  wire         open_conn;
  wire         c_valid;
  wire         c_cmd;
  wire [1:0]   c_code;
  wire         c_conn;
  wire [6:0]   c_count;
  wire [63:0]  c_start;
  wire [63:0]  c_end;
  wire         c_mapped;
  wire [511:0] c_data;

  dsr_dss u_dss (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_cmd   (issue_cmd),
    .issue_data  (issue_data),
    .issue_meta  (issue_meta),
    .stall       (stall),
    .updating    (updating),
    .expect0     (expect0),
    .expect1     (expect1),
    .open_valid  (open_valid),
    .open_conn   (open_conn),
    .hold        (hold),
    .clear_done  (clear_done),
    .c_valid     (c_valid),
    .c_cmd       (c_cmd),
    .c_code      (c_code),
    .c_conn      (c_conn),
    .c_count     (c_count),
    .c_start     (c_start),
    .c_end       (c_end),
    .c_mapped    (c_mapped),
    .c_data      (c_data)
  );

  // TRIMMER
  wire [14:0]  window0;
  wire [14:0]  window1;
  wire         drained0;
  wire         drained1;
  wire [2:0]   host_level;
  wire         conflict;
  wire [12:0]  advance0;
  wire [12:0]  advance1;
  wire         may_write;
  wire         write_soon;
  wire         store;
  wire         trimmed;
  wire [5:0]   trim_pos;
  wire         host_push;
  wire [1:0]   host_kind;
  wire         host_conn;
  wire [6:0]   host_count;
  wire [63:0]  host_dsn;
  wire         set_valid;
  wire         set_conn;
  wire [63:0]  set_release;
  wire [15:0]  set_gap;

  dsr_trim #(
    .OOO_RANGES (OOO_RANGES),
    .HOST_DEPTH (HOST_DEPTH)
  ) u_trim (
    .clk         (clk),
    .rst_n       (rst_n),
    .c_valid     (c_valid),
    .c_cmd       (c_cmd),
    .c_code      (c_code),
    .c_conn      (c_conn),
    .c_count     (c_count),
    .c_start     (c_start),
    .c_end       (c_end),
    .c_mapped    (c_mapped),
    .window0     (window0),
    .window1     (window1),
    .drained0    (drained0),
    .drained1    (drained1),
    .host_level  (host_level),
    .conflict    (conflict),
    .stall       (stall),
    .updating    (updating),
    .expect0     (expect0),
    .expect1     (expect1),
    .advance0    (advance0),
    .advance1    (advance1),
    .may_write   (may_write),
    .write_soon  (write_soon),
    .store       (store),
    .trimmed     (trimmed),
    .trim_pos    (trim_pos),
    .host_push   (host_push),
    .host_kind   (host_kind),
    .host_conn   (host_conn),
    .host_count  (host_count),
    .host_dsn    (host_dsn),
    .cmd_done    (cmd_done),
    .open_valid  (open_valid),
    .open_conn   (open_conn),
    .set_valid   (set_valid),
    .set_conn    (set_conn),
    .set_release (set_release),
    .set_gap     (set_gap),
    .evt_dup     (evt_dup),
    .evt_trim    (evt_trim),
    .evt_oow     (evt_oow),
    .evt_full    (evt_full),
    .evt_drop    (evt_drop)
  );

  // ROTATOR
  wire [511:0] host_data;
  wire         d_conn;
  wire [5:0]   d_block;
  wire         carry_valid;
  wire [6:0]   carry_addr;
  wire [7:0]   ring_wen;
  wire [55:0]  ring_waddr;
  wire [511:0] ring_wdata;
  wire [63:0]  ring_wmask;

  dsr_rotate u_rotate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (!stall),
    .c_valid     (c_valid),
    .c_conn      (c_conn),
    .c_start     (c_start[11:0]),
    .c_end       (c_end[5:0]),
    .c_data      (c_data),
    .may_write   (may_write),
    .store       (store),
    .trimmed     (trimmed),
    .trim_pos    (trim_pos),
    .conflict    (conflict),
    .host_data   (host_data),
    .d_conn      (d_conn),
    .d_block     (d_block),
    .carry_valid (carry_valid),
    .carry_addr  (carry_addr),
    .ring_wen    (ring_wen),
    .ring_waddr  (ring_waddr),
    .ring_wdata  (ring_wdata),
    .ring_wmask  (ring_wmask)
  );

  // RING
  wire         ring_ren;
  wire [6:0]   ring_raddr;
  wire [511:0] ring_rdata;

  dsr_ring u_ring (
    .clk   (clk),
    .wen   (ring_wen),
    .waddr (ring_waddr),
    .wdata (ring_wdata),
    .wmask (ring_wmask),
    .ren   (ring_ren),
    .raddr (ring_raddr),
    .rdata (ring_rdata)
  );

  // RELEASE
  dsr_release u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance0    (advance0),
    .advance1    (advance1),
    .set_valid   (set_valid),
    .set_conn    (set_conn),
    .set_release (set_release),
    .set_gap     (set_gap),
    .host_push   (host_push),
    .host_kind   (host_kind),
    .host_conn   (host_conn),
    .host_count  (host_count),
    .host_dsn    (host_dsn),
    .host_data   (host_data),
    .write_soon  (write_soon),
    .write_conn  (d_conn),
    .write_block (d_block),
    .carry_valid (carry_valid),
    .carry_addr  (carry_addr),
    .ring_ren    (ring_ren),
    .ring_raddr  (ring_raddr),
    .ring_rdata  (ring_rdata),
    .window0     (window0),
    .window1     (window1),
    .drained0    (drained0),
    .drained1    (drained1),
    .host_level  (host_level),
    .out_avail   (out_avail),
    .out_grant   (out_grant),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_desc    (out_desc)
  );

endmodule
