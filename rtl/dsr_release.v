// Release reader: in-order runs, ring reads, host path queue, release queue and the release output register.
module dsr_release (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [12:0]  advance0,
  input  wire [12:0]  advance1,
  input  wire         set_valid,
  input  wire         set_conn,
  input  wire [63:0]  set_release,
  input  wire [15:0]  set_gap,
  input  wire         host_push,
  input  wire [1:0]   host_kind,
  input  wire         host_conn,
  input  wire [6:0]   host_count,
  input  wire [63:0]  host_dsn,
  input  wire [511:0] host_data,
  input  wire         write_soon,       // the update-stage word may write the ring two edges from now
  input  wire         write_conn,
  input  wire [5:0]   write_block,
  input  wire         carry_valid,
  input  wire [6:0]   carry_addr,
  output reg          ring_ren,
  output reg  [6:0]   ring_raddr,
  input  wire [511:0] ring_rdata,
  output wire [14:0]  window0,
  output wire [14:0]  window1,
  output reg          drained0,
  output reg          drained1,
  output reg  [2:0]   host_level,
  output reg          out_avail,
  input  wire         out_grant,
  output reg          out_valid,
  output reg  [511:0] out_data,
  output reg  [95:0]  out_desc
);

  // Four release queue entries cover the shortest grant loop (announce, sample, two-cycle gap, registered grant),
  // so one slice alone can release a word per cycle.
  localparam QUEUE_DEPTH = 4;
  localparam HOST_DEPTH = 4;
  localparam DESC_BITS = 74;          // conn, kind, count, dsn

  wire [1:0]  run_request;
  wire [6:0]  run_count [0:1];
  wire [63:0] run_start [0:1];
  wire [1:0]  run_grant;
  wire [1:0]  run_drained;

  // IN-ORDER RUNS
  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : g_conn
      localparam [0:0] CONN = c;
      reg  [63:0]        release_ptr;  // R
      reg  signed [15:0] backlog;      // E one cycle ago minus R
      reg                settle;       // R was set by a command in the last cycle
      reg  [22:0]        upper_low_next;
      reg                upper_low_full;
      reg  [22:0]        upper_high_next;
      wire [12:0]        advance = (c == 0) ? advance0 : advance1;
      wire signed [15:0] ready_bytes = backlog + {3'd0, advance};
      wire [6:0]         room = 7'd64 - {1'b0, release_ptr[5:0]};
      wire signed [15:0] rest = backlog + {3'd0, advance} - {9'd0, room};
      wire [7:0]         low_sum = {2'd0, backlog[5:0]} + {2'd0, advance[5:0]} + {2'd0, release_ptr[5:0]};
      wire               whole = (backlog[14:6] != 9'd0) || (advance[12:6] != 7'd0) || (low_sum[7:6] != 2'd0);
      wire               any = !settle && ((backlog != 16'sd0) || (advance != 13'd0));
      // A read is held while the update-stage word or the carried bank may write the same ring word at the read's
      // edge. A word that is still waiting is left out, since it waits for this very read.
      wire [5:0]         next_block = write_block + 6'd1;
      wire               write_here = write_soon && (write_conn == CONN) && ((write_block == release_ptr[11:6]) || (next_block == release_ptr[11:6]));
      wire               carry_here = carry_valid && (carry_addr == {CONN, release_ptr[11:6]});
      wire [12:0]        lower_next = {1'b0, release_ptr[17:6]} + 13'd1;
      wire [45:0]        upper_next = {upper_low_full ? upper_high_next : release_ptr[63:41], upper_low_next};
      wire [57:0]        block_next = {lower_next[12] ? upper_next : release_ptr[63:18], lower_next[11:0]};
      wire [5:0]         pos_next = release_ptr[5:0] + ready_bytes[5:0];

      assign run_request[c] = any && !write_here && !carry_here;
      assign run_count[c] = whole ? room : ready_bytes[6:0];
      assign run_start[c] = release_ptr;
      assign run_drained[c] = (ready_bytes == 16'sd0);

      // The block number above bit 17 is incremented one cycle ahead. It changes only on a set, after which settle
      // holds the first grant, or on a carry out of the low twelve bits, which needs 4096 more grants to recur.
      always @(posedge clk) begin
        upper_low_next <= release_ptr[40:18] + 23'd1;
        upper_low_full <= &release_ptr[40:18];
        upper_high_next <= release_ptr[63:41] + 23'd1;
      end

      // A command leaves a negative backlog for one cycle, which the next advance brings back to E - R. Settle holds
      // the grant in that cycle, so whole looks only at a backlog that is not negative and needs no 16-bit carry.
      always @(posedge clk) begin
        if (!rst_n) begin
          release_ptr <= 64'd0;
          backlog <= 16'sd0;
          settle <= 1'b0;
        end else if (set_valid && (set_conn == CONN)) begin
          release_ptr <= set_release;
          backlog <= set_gap;
          settle <= 1'b1;
        end else begin
          settle <= 1'b0;
          if (run_grant[c]) begin
            if (whole) begin
              release_ptr <= {block_next, 6'd0};
              backlog <= rest;
            end else begin
              release_ptr <= {release_ptr[63:6], pos_next};
              backlog <= 16'sd0;
            end
          end else begin
            backlog <= ready_bytes;
          end
        end
      end
    end
  endgenerate

  assign window0 = {run_start[0][14:12] + 3'd1, run_start[0][11:0]};
  assign window1 = {run_start[1][14:12] + 3'd1, run_start[1][11:0]};


  // HOST PATH QUEUE
  reg  [1:0]  host_write_ptr;
  reg  [1:0]  host_read_ptr;
  wire        host_pop;
  wire [DESC_BITS-1:0] host_desc_entry [0:HOST_DEPTH-1];
  wire [511:0]         host_data_entry [0:HOST_DEPTH-1];

  generate
    for (c = 0; c < HOST_DEPTH; c = c + 1) begin : g_host
      localparam [1:0] INDEX = c;
      reg  [DESC_BITS-1:0] desc;
      reg  [511:0]         data;
      wire                 entry_clk;

      dsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (host_push && (host_write_ptr == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        desc <= {host_conn, host_kind, host_count, host_dsn};
        data <= host_data;
      end

      assign host_desc_entry[c] = desc;
      assign host_data_entry[c] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      host_write_ptr <= 2'd0;
      host_read_ptr <= 2'd0;
      host_level <= 3'd0;
    end else begin
      if (host_push) begin
        host_write_ptr <= host_write_ptr + 2'd1;
      end
      if (host_pop) begin
        host_read_ptr <= host_read_ptr + 2'd1;
      end
      host_level <= host_level + {2'd0, host_push} - {2'd0, host_pop};
    end
  end

  // ARBITRATION
  reg  [1:0] turn;
  reg  [2:0] queue_level;
  reg  [2:0] pick;                    // conn 0, conn 1, host
  wire [2:0] request = {(host_level != 3'd0), run_request};
  wire       queue_open = (queue_level != QUEUE_DEPTH);
  wire       announce = (pick != 3'd0);

  always @* begin
    pick = 3'd0;
    if (queue_open) begin
      case (turn)
        2'd0: begin
          if (request[0]) begin
            pick = 3'b001;
          end else if (request[1]) begin
            pick = 3'b010;
          end else if (request[2]) begin
            pick = 3'b100;
          end
        end
        2'd1: begin
          if (request[1]) begin
            pick = 3'b010;
          end else if (request[2]) begin
            pick = 3'b100;
          end else if (request[0]) begin
            pick = 3'b001;
          end
        end
        default: begin
          if (request[2]) begin
            pick = 3'b100;
          end else if (request[0]) begin
            pick = 3'b001;
          end else if (request[1]) begin
            pick = 3'b010;
          end
        end
      endcase
    end
  end

  assign run_grant = pick[1:0];
  assign host_pop = pick[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (pick[0]) begin
      turn <= 2'd1;
    end else if (pick[1]) begin
      turn <= 2'd2;
    end else if (pick[2]) begin
      turn <= 2'd0;
    end
  end

  // RING READ
  reg       fill1_valid;
  reg [1:0] fill1_index;
  reg       fill2_valid;
  reg [1:0] fill2_index;
  reg [1:0] queue_write_ptr;
  reg [1:0] queue_head;

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_ren <= 1'b0;
      fill1_valid <= 1'b0;
      fill2_valid <= 1'b0;
    end else begin
      ring_ren <= pick[0] || pick[1];
      fill1_valid <= pick[0] || pick[1];
      fill2_valid <= fill1_valid;
    end
  end

  always @(posedge clk) begin
    ring_raddr <= {pick[1], pick[1] ? run_start[1][11:6] : run_start[0][11:6]};
    fill1_index <= queue_write_ptr;
    fill2_index <= fill1_index;
  end

  // A command waits until the words already released have left the slice, so its connection's earlier in-order
  // words reach egress before it takes effect.
  wire queue_empty = (queue_level == 3'd0) && !announce;

  always @(posedge clk) begin
    if (!rst_n) begin
      drained0 <= 1'b1;
      drained1 <= 1'b1;
    end else begin
      drained0 <= run_drained[0] && queue_empty;
      drained1 <= run_drained[1] && queue_empty;
    end
  end

  // RELEASE QUEUE
  wire [DESC_BITS-1:0] run_desc = pick[1] ? {1'b1, 2'd0, run_count[1], run_start[1]} : {1'b0, 2'd0, run_count[0], run_start[0]};
  wire [DESC_BITS-1:0] new_desc = pick[2] ? host_desc_entry[host_read_ptr] : run_desc;
  wire [DESC_BITS-1:0] queue_desc_entry [0:QUEUE_DEPTH-1];
  wire [511:0]         queue_data_entry [0:QUEUE_DEPTH-1];

  // Ring data lands in its entry two edges after the announcement, one edge before the earliest grant.
  generate
    for (c = 0; c < QUEUE_DEPTH; c = c + 1) begin : g_queue
      localparam [1:0] INDEX = c;
      reg  [DESC_BITS-1:0] desc;
      reg  [511:0]         data;
      wire                 from_ring = fill2_valid && (fill2_index == INDEX);
      wire                 from_host = pick[2] && (queue_write_ptr == INDEX);
      wire                 data_clk;

      always @(posedge clk) begin
        if (announce && (queue_write_ptr == INDEX)) begin
          desc <= new_desc;
        end
      end

      dsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (from_ring || from_host),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        data <= from_ring ? ring_rdata : host_data_entry[host_read_ptr];
      end

      assign queue_desc_entry[c] = desc;
      assign queue_data_entry[c] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= 2'd0;
      queue_head <= 2'd0;
      queue_level <= 3'd0;
      out_avail <= 1'b0;
    end else begin
      out_avail <= announce;
      if (announce) begin
        queue_write_ptr <= queue_write_ptr + 2'd1;
      end
      if (out_grant) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_level <= queue_level + {2'd0, announce} - {2'd0, out_grant};
    end
  end

  // RELEASE OUTPUT REGISTER
  wire [DESC_BITS-1:0] head_desc = queue_desc_entry[queue_head];
  wire                 out_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_grant;
    end
  end

  dsr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_grant),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= queue_data_entry[queue_head];
    out_desc <= {head_desc[63:0], 17'd0, head_desc[70:64], 2'd0, head_desc[72:71], 3'd0, head_desc[73]};
  end

endmodule
