// Top level of the receive data-sequence reassembler: eight slices, steering, release merge and registers.
module dsr_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         pt_clk,
  input  wire         pt_rst_n,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [511:0] in_data,
  input  wire [127:0] in_meta,

  output wire         out_valid,
  input  wire         out_ready,
  output wire [511:0] out_data,
  output wire [95:0]  out_desc,

  input  wire         pt_in_valid,
  input  wire [511:0] pt_in_data,
  input  wire [63:0]  pt_in_keep,
  input  wire         pt_in_last,
  output wire         pt_out_valid,
  output wire [511:0] pt_out_data,
  output wire [63:0]  pt_out_keep,
  output wire         pt_out_last,

  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [7:0]   s_axil_awaddr,
  input  wire [2:0]   s_axil_awprot,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  input  wire [7:0]   s_axil_araddr,
  input  wire [2:0]   s_axil_arprot,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [35:0]  scan_in,
  output wire [35:0]  scan_out
);

  // RESET SYNCHRONIZERS

  wire core_port_rst_n;
  wire core_rst_n;
  wire reg_port_rst_n;
  wire reg_logic_rst_n;
  wire pt_port_rst_n;
  wire pt_logic_rst_n;

  dsr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (core_port_rst_n),
    .rst_n       (core_rst_n)
  );

  dsr_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (reg_port_rst_n),
    .rst_n       (reg_logic_rst_n)
  );

  dsr_reset_sync u_pt_reset_sync (
    .clk         (pt_clk),
    .rst_n_async (pt_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (pt_port_rst_n),
    .rst_n       (pt_logic_rst_n)
  );

  // STEERING

  wire          cmd_valid;
  wire [1:0]    cmd_code;
  wire [3:0]    cmd_conn;
  wire [63:0]   cmd_dsn;
  wire          cmd_taken;
  wire [7:0]    slice_credit;
  wire [7:0]    slice_in_valid;
  wire [3:0]    column_cmd;
  wire [2047:0] column_data;
  wire [511:0]  column_meta;
  wire          core_ready;
  wire          evt_in;

  dsr_steer u_steer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_meta      (in_meta),
    .cmd_valid    (cmd_valid),
    .cmd_code     (cmd_code),
    .cmd_conn     (cmd_conn),
    .cmd_dsn      (cmd_dsn),
    .cmd_taken    (cmd_taken),
    .slice_credit (slice_credit),
    .slice_valid  (slice_in_valid),
    .column_cmd   (column_cmd),
    .column_data  (column_data),
    .column_meta  (column_meta),
    .core_ready   (core_ready),
    .evt_in       (evt_in)
  );

  // SLICES

  wire [7:0]    slice_avail;
  wire [7:0]    slice_grant;
  wire [7:0]    slice_out_valid;
  wire [4095:0] slice_out_data;
  wire [767:0]  slice_out_desc;
  wire [7:0]    evt_dup;
  wire [7:0]    evt_trim;
  wire [7:0]    evt_oow;
  wire [7:0]    evt_full;
  wire [7:0]    evt_drop;

  dsr_slice u_slice_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .in_valid  (slice_in_valid[0]),
    .in_cmd    (column_cmd[0]),
    .in_data   (column_data[511:0]),
    .in_meta   (column_meta[127:0]),
    .in_credit (slice_credit[0]),
    .out_avail (slice_avail[0]),
    .out_grant (slice_grant[0]),
    .out_valid (slice_out_valid[0]),
    .out_data  (slice_out_data[511:0]),
    .out_desc  (slice_out_desc[95:0]),
    .evt_dup   (evt_dup[0]),
    .evt_trim  (evt_trim[0]),
    .evt_oow   (evt_oow[0]),
    .evt_full  (evt_full[0]),
    .evt_drop  (evt_drop[0])
  );

  dsr_slice u_slice_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .in_valid  (slice_in_valid[1]),
    .in_cmd    (column_cmd[0]),
    .in_data   (column_data[511:0]),
    .in_meta   (column_meta[127:0]),
    .in_credit (slice_credit[1]),
    .out_avail (slice_avail[1]),
    .out_grant (slice_grant[1]),
    .out_valid (slice_out_valid[1]),
    .out_data  (slice_out_data[1023:512]),
    .out_desc  (slice_out_desc[191:96]),
    .evt_dup   (evt_dup[1]),
    .evt_trim  (evt_trim[1]),
    .evt_oow   (evt_oow[1]),
    .evt_full  (evt_full[1]),
    .evt_drop  (evt_drop[1])
  );

  dsr_slice u_slice_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .in_valid  (slice_in_valid[2]),
    .in_cmd    (column_cmd[1]),
    .in_data   (column_data[1023:512]),
    .in_meta   (column_meta[255:128]),
    .in_credit (slice_credit[2]),
    .out_avail (slice_avail[2]),
    .out_grant (slice_grant[2]),
    .out_valid (slice_out_valid[2]),
    .out_data  (slice_out_data[1535:1024]),
    .out_desc  (slice_out_desc[287:192]),
    .evt_dup   (evt_dup[2]),
    .evt_trim  (evt_trim[2]),
    .evt_oow   (evt_oow[2]),
    .evt_full  (evt_full[2]),
    .evt_drop  (evt_drop[2])
  );

  dsr_slice u_slice_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .in_valid  (slice_in_valid[3]),
    .in_cmd    (column_cmd[1]),
    .in_data   (column_data[1023:512]),
    .in_meta   (column_meta[255:128]),
    .in_credit (slice_credit[3]),
    .out_avail (slice_avail[3]),
    .out_grant (slice_grant[3]),
    .out_valid (slice_out_valid[3]),
    .out_data  (slice_out_data[2047:1536]),
    .out_desc  (slice_out_desc[383:288]),
    .evt_dup   (evt_dup[3]),
    .evt_trim  (evt_trim[3]),
    .evt_oow   (evt_oow[3]),
    .evt_full  (evt_full[3]),
    .evt_drop  (evt_drop[3])
  );

  dsr_slice u_slice_4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .in_valid  (slice_in_valid[4]),
    .in_cmd    (column_cmd[2]),
    .in_data   (column_data[1535:1024]),
    .in_meta   (column_meta[383:256]),
    .in_credit (slice_credit[4]),
    .out_avail (slice_avail[4]),
    .out_grant (slice_grant[4]),
    .out_valid (slice_out_valid[4]),
    .out_data  (slice_out_data[2559:2048]),
    .out_desc  (slice_out_desc[479:384]),
    .evt_dup   (evt_dup[4]),
    .evt_trim  (evt_trim[4]),
    .evt_oow   (evt_oow[4]),
    .evt_full  (evt_full[4]),
    .evt_drop  (evt_drop[4])
  );

  dsr_slice u_slice_5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20]),
    .in_valid  (slice_in_valid[5]),
    .in_cmd    (column_cmd[2]),
    .in_data   (column_data[1535:1024]),
    .in_meta   (column_meta[383:256]),
    .in_credit (slice_credit[5]),
    .out_avail (slice_avail[5]),
    .out_grant (slice_grant[5]),
    .out_valid (slice_out_valid[5]),
    .out_data  (slice_out_data[3071:2560]),
    .out_desc  (slice_out_desc[575:480]),
    .evt_dup   (evt_dup[5]),
    .evt_trim  (evt_trim[5]),
    .evt_oow   (evt_oow[5]),
    .evt_full  (evt_full[5]),
    .evt_drop  (evt_drop[5])
  );

  dsr_slice u_slice_6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24]),
    .in_valid  (slice_in_valid[6]),
    .in_cmd    (column_cmd[3]),
    .in_data   (column_data[2047:1536]),
    .in_meta   (column_meta[511:384]),
    .in_credit (slice_credit[6]),
    .out_avail (slice_avail[6]),
    .out_grant (slice_grant[6]),
    .out_valid (slice_out_valid[6]),
    .out_data  (slice_out_data[3583:3072]),
    .out_desc  (slice_out_desc[671:576]),
    .evt_dup   (evt_dup[6]),
    .evt_trim  (evt_trim[6]),
    .evt_oow   (evt_oow[6]),
    .evt_full  (evt_full[6]),
    .evt_drop  (evt_drop[6])
  );

  dsr_slice u_slice_7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28]),
    .in_valid  (slice_in_valid[7]),
    .in_cmd    (column_cmd[3]),
    .in_data   (column_data[2047:1536]),
    .in_meta   (column_meta[511:384]),
    .in_credit (slice_credit[7]),
    .out_avail (slice_avail[7]),
    .out_grant (slice_grant[7]),
    .out_valid (slice_out_valid[7]),
    .out_data  (slice_out_data[4095:3584]),
    .out_desc  (slice_out_desc[767:672]),
    .evt_dup   (evt_dup[7]),
    .evt_trim  (evt_trim[7]),
    .evt_oow   (evt_oow[7]),
    .evt_full  (evt_full[7]),
    .evt_drop  (evt_drop[7])
  );

  // Chains 32 to 35 belong to the top's own flops and are stitched by the scan flow.
  assign scan_out[35:32] = 4'd0;

  // RELEASE MERGE

  wire evt_out;

  dsr_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .scan_en     (scan_en),
    .slice_avail (slice_avail),
    .slice_grant (slice_grant),
    .slice_valid (slice_out_valid),
    .slice_data  (slice_out_data),
    .slice_desc  (slice_out_desc),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_desc    (out_desc),
    .evt_out     (evt_out)
  );

  // PASS-THROUGH

  wire [31:0] pt_words;

  dsr_passthru u_passthru (
    .pt_clk        (pt_clk),
    .pt_rst_n      (pt_logic_rst_n),
    .pt_port_rst_n (pt_port_rst_n),
    .scan_en       (scan_en),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_in_keep    (pt_in_keep),
    .pt_in_last    (pt_in_last),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_keep   (pt_out_keep),
    .pt_out_last   (pt_out_last),
    .reg_clk       (reg_clk),
    .pt_words      (pt_words)
  );

  // REGISTERS

  dsr_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_logic_rst_n),
    .reg_port_rst_n  (reg_port_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .pt_words        (pt_words),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_ready      (core_ready),
    .cmd_valid       (cmd_valid),
    .cmd_code        (cmd_code),
    .cmd_conn        (cmd_conn),
    .cmd_dsn         (cmd_dsn),
    .cmd_taken       (cmd_taken),
    .evt_in          (evt_in),
    .evt_out         (evt_out),
    .evt_dup         (evt_dup),
    .evt_trim        (evt_trim),
    .evt_oow         (evt_oow),
    .evt_full        (evt_full),
    .evt_drop        (evt_drop)
  );

endmodule
