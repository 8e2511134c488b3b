// Trimmer: window classification, the connection update stage and the host path decision.
module dsr_trim #(
  parameter OOO_RANGES = 4,
  parameter HOST_DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         c_valid,
  input  wire         c_cmd,
  input  wire [1:0]   c_code,
  input  wire         c_conn,
  input  wire [6:0]   c_count,
  input  wire [63:0]  c_start,
  input  wire [63:0]  c_end,
  input  wire         c_mapped,
  input  wire [14:0]  window0,        // (R + 4096) mod 2^15
  input  wire [14:0]  window1,
  input  wire         drained0,
  input  wire         drained1,
  input  wire [2:0]   host_level,
  input  wire         conflict,
  output wire         stall,
  output wire         updating,
  output wire [63:0]  expect0,
  output wire [63:0]  expect1,
  output wire [12:0]  advance0,
  output wire [12:0]  advance1,
  output wire         may_write,
  output wire         write_soon,
  output wire         store,
  output wire         trimmed,
  output wire [5:0]   trim_pos,
  output wire         host_push,
  output wire [1:0]   host_kind,
  output wire         host_conn,
  output wire [6:0]   host_count,
  output wire [63:0]  host_dsn,
  output wire         cmd_done,
  output wire         open_valid,
  output wire         open_conn,
  output wire         set_valid,
  output wire         set_conn,
  output wire [63:0]  set_release,
  output wire [15:0]  set_gap,
  output reg          evt_dup,
  output reg          evt_trim,
  output reg          evt_oow,
  output reg          evt_full,
  output reg          evt_drop
);

  localparam [1:0] CMD_OPEN = 2'd1;
  localparam [1:0] CMD_ADVANCE = 2'd3;
  localparam [1:0] KIND_WINDOW = 2'd1;
  localparam [1:0] KIND_FULL = 2'd2;
  localparam signed [15:0] OFFSET_MAX = 16'sd16383;
  localparam signed [15:0] OFFSET_MIN = -16'sd16384;
  localparam signed [15:0] OFFSET_FAR = 16'sd12288;

  // Offsets saturate at 16 KB, so a saturated end stays out of window after two advances of up to 4 KB each. An
  // offset inside the saturation range puts X[63:16] within one of E[63:16], so the upper half is matched against
  // registered copies of E[63:16] and its neighbours, and only its sign is subtracted, to pick the saturation side.
  // The compares of the classification are taken on the low difference, so they need not wait for the saturation.
  function [17:0] saturate;           // {offset > 0, offset >= OFFSET_FAR, offset}
    input [16:0] low;                 // {borrow, X[15:0] - E[15:0]}
    input        upper_same;          // X[63:16] equals E[63:16]
    input        upper_one;           // X[63:16] equals E[63:16] + 1
    input        upper_minus;         // X[63:16] equals E[63:16] - 1
    input        upper_below;         // X[63:16] - E[63:16] is negative in 48 bits
    reg          lap_up;              // low half wrapped up: true low difference at or above 2^15
    reg          lap_down;            // low half wrapped down: true low difference below -2^15
    reg          same_lap;
    reg          far_up;
    reg          above;
    reg          beyond;
    begin
      lap_up = !low[16] && low[15];
      lap_down = low[16] && !low[15];
      same_lap = (upper_same && !lap_up && !lap_down) || (upper_one && lap_down) || (upper_minus && lap_up);
      far_up = upper_same ? lap_up : (upper_one || (!upper_minus && !upper_below));
      above = same_lap ? (!low[15] && (low[14:0] != 15'd0)) : far_up;
      beyond = same_lap ? (!low[15] && (low[14:0] >= OFFSET_FAR[14:0])) : far_up;
      if (same_lap && (low[15] == low[14])) begin
        saturate = {above, beyond, low[15:0]};
      end else if (same_lap ? !low[15] : far_up) begin
        saturate = {above, beyond, OFFSET_MAX};
      end else begin
        saturate = {above, beyond, OFFSET_MIN};
      end
    end
  endfunction

  wire        open0;
  wire        open1;
  wire [47:0] upper_up0;
  wire [47:0] upper_up1;
  wire [47:0] upper_down0;
  wire [47:0] upper_down1;
  wire [5:0]  expect_pos0;
  wire [5:0]  expect_pos1;

  // CLASSIFICATION
  // Both connections are classified in parallel, so the connection select comes after the subtractions.
  wire [47:0]        start_upper = c_start[63:16];
  wire [47:0]        end_upper = c_end[63:16];
  wire [47:0]        start_rise0 = start_upper - expect0[63:16];
  wire [47:0]        start_rise1 = start_upper - expect1[63:16];
  wire [47:0]        end_rise0 = end_upper - expect0[63:16];
  wire [47:0]        end_rise1 = end_upper - expect1[63:16];
  wire [16:0]        start_low0 = {1'b0, c_start[15:0]} - {1'b0, expect0[15:0]};
  wire [16:0]        start_low1 = {1'b0, c_start[15:0]} - {1'b0, expect1[15:0]};
  wire [16:0]        end_low0 = {1'b0, c_end[15:0]} - {1'b0, expect0[15:0]};
  wire [16:0]        end_low1 = {1'b0, c_end[15:0]} - {1'b0, expect1[15:0]};
  wire [17:0]        start_class0 = saturate(start_low0, start_upper == expect0[63:16], start_upper == upper_up0,
                                             start_upper == upper_down0, start_rise0[47]);
  wire [17:0]        start_class1 = saturate(start_low1, start_upper == expect1[63:16], start_upper == upper_up1,
                                             start_upper == upper_down1, start_rise1[47]);
  wire [17:0]        end_class0 = saturate(end_low0, end_upper == expect0[63:16], end_upper == upper_up0,
                                           end_upper == upper_down0, end_rise0[47]);
  wire [17:0]        end_class1 = saturate(end_low1, end_upper == expect1[63:16], end_upper == upper_up1,
                                           end_upper == upper_down1, end_rise1[47]);
  wire [14:0]        over0 = c_end[14:0] - window0;
  wire [14:0]        over1 = c_end[14:0] - window1;
  wire               beyond0 = !over0[14] && (over0 != 15'd0);
  wire               beyond1 = !over1[14] && (over1 != 15'd0);
  wire [17:0]        start_class = c_conn ? start_class1 : start_class0;
  wire [17:0]        end_class = c_conn ? end_class1 : end_class0;
  wire signed [15:0] class_start = c_cmd ? OFFSET_MIN : start_class[15:0];
  wire signed [15:0] class_end = end_class[15:0];
  wire               class_open = c_conn ? open1 : open0;
  wire               class_beyond = c_conn ? beyond1 : beyond0;
  wire               end_positive = end_class[17];
  wire               end_far = end_class[16];
  wire               start_positive = !c_cmd && start_class[17];
  wire               host_tight = (host_level >= HOST_DEPTH - 1);
  wire               class_data = class_open && c_mapped;

  // A word flagged here can wait, so it takes the slow path in the update stage: one cycle to decide, one to commit.
  wire class_wait = c_cmd || (class_data && ((end_positive && (end_far || class_beyond)) || (host_tight && start_positive)));

  // UPDATE STAGE REGISTER
  reg               d_valid;
  reg               d_cmd;
  reg [1:0]         d_code;
  reg               d_conn;
  reg [6:0]         d_count;
  reg [63:0]        d_dsn;
  reg signed [15:0] d_start;
  reg signed [15:0] d_end;
  reg [14:0]        d_tail;           // (DSN + count) mod 2^15
  reg               d_mapped;
  reg               d_open;
  reg               d_slow;           // may have to wait
  reg               d_ready;          // a slow word found nothing to wait for

  wire              d_data = d_open && d_mapped && !d_cmd;
  wire              commit = d_valid && !conflict && (!d_slow || d_ready);
  wire              wait_now;
  wire signed [15:0] start_rebased0;
  wire signed [15:0] start_rebased1;
  wire signed [15:0] end_rebased0;
  wire signed [15:0] end_rebased1;

  assign stall = d_valid && (d_slow || conflict);
  assign updating = d_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_ready <= 1'b0;
    end else if (!stall) begin
      d_valid <= c_valid;
      d_ready <= 1'b0;
    end else if (commit) begin
      d_valid <= 1'b0;
    end else begin
      d_ready <= d_slow && !wait_now;
    end
  end

  // A held word follows the base of its connection.
  always @(posedge clk) begin
    if (!stall) begin
      d_cmd <= c_cmd;
      d_code <= c_code;
      d_conn <= c_conn;
      d_count <= c_count;
      d_dsn <= c_start;
      d_start <= class_start;
      d_end <= class_end;
      d_tail <= c_end[14:0];
      d_mapped <= c_mapped;
      d_open <= class_open;
      d_slow <= class_wait;
    end else begin
      d_start <= d_conn ? start_rebased1 : start_rebased0;
      d_end <= d_conn ? end_rebased1 : end_rebased0;
    end
  end

  // OPEN NEIGHBOURS
  // An OPEN commits two cycles after it loads at the earliest, so the neighbours of its DSN are built a cycle ahead,
  // in halves like those of E.
  reg  [23:0] dsn_low_up;
  reg         dsn_low_full;
  reg  [23:0] dsn_high_up;
  reg  [23:0] dsn_low_down;
  reg         dsn_low_empty;
  reg  [23:0] dsn_high_down;

  always @(posedge clk) begin
    dsn_low_up <= d_dsn[39:16] + 24'd1;
    dsn_low_full <= &d_dsn[39:16];
    dsn_high_up <= d_dsn[63:40] + 24'd1;
    dsn_low_down <= d_dsn[39:16] - 24'd1;
    dsn_low_empty <= ~|d_dsn[39:16];
    dsn_high_down <= d_dsn[63:40] - 24'd1;
  end

  wire [47:0] dsn_upper_up = {dsn_low_full ? dsn_high_up : d_dsn[63:40], dsn_low_up};
  wire [47:0] dsn_upper_down = {dsn_low_empty ? dsn_high_down : d_dsn[63:40], dsn_low_down};

  // CONNECTIONS
  wire        dup0;
  wire        dup1;
  wire        out_of_window0;
  wire        out_of_window1;
  wire        in_order0;
  wire        in_order1;
  wire        trimmed0;
  wire        trimmed1;
  wire        full0;
  wire        full1;
  wire signed [15:0] gap0;
  wire signed [15:0] gap1;

  dsr_trim_conn #(
    .RANGES          (OOO_RANGES)
  ) u_conn0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .apply           (commit && !d_conn),
    .word_cmd        (d_cmd),
    .word_code       (d_code),
    .word_data       (d_data),
    .word_start      (d_start),
    .word_end        (d_end),
    .word_dsn        (d_dsn),
    .word_upper_up   (dsn_upper_up),
    .word_upper_down (dsn_upper_down),
    .open            (open0),
    .expect_prev     (expect0),
    .upper_up        (upper_up0),
    .upper_down      (upper_down0),
    .advance         (advance0),
    .expect_pos      (expect_pos0),
    .dup             (dup0),
    .out_of_window   (out_of_window0),
    .in_order        (in_order0),
    .trimmed         (trimmed0),
    .full            (full0),
    .start_rebased   (start_rebased0),
    .end_rebased     (end_rebased0),
    .gap             (gap0)
  );

  dsr_trim_conn #(
    .RANGES          (OOO_RANGES)
  ) u_conn1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .apply           (commit && d_conn),
    .word_cmd        (d_cmd),
    .word_code       (d_code),
    .word_data       (d_data),
    .word_start      (d_start),
    .word_end        (d_end),
    .word_dsn        (d_dsn),
    .word_upper_up   (dsn_upper_up),
    .word_upper_down (dsn_upper_down),
    .open            (open1),
    .expect_prev     (expect1),
    .upper_up        (upper_up1),
    .upper_down      (upper_down1),
    .advance         (advance1),
    .expect_pos      (expect_pos1),
    .dup             (dup1),
    .out_of_window   (out_of_window1),
    .in_order        (in_order1),
    .trimmed         (trimmed1),
    .full            (full1),
    .start_rebased   (start_rebased1),
    .end_rebased     (end_rebased1),
    .gap             (gap1)
  );

  // DECISIONS
  wire dup = d_conn ? dup1 : dup0;
  wire out_of_window = d_conn ? out_of_window1 : out_of_window0;
  wire in_order = d_conn ? in_order1 : in_order0;
  wire cut = d_conn ? trimmed1 : trimmed0;
  wire range_full = d_conn ? full1 : full0;
  wire is_drop = !d_cmd && !(d_open && d_mapped);
  wire is_dup = d_data && dup;
  wire is_window = d_data && !dup && out_of_window;
  wire is_full = d_data && !dup && !out_of_window && !in_order && range_full;
  wire is_store = d_data && !dup && !out_of_window && (in_order || !range_full);
  wire is_trim = d_data && !dup && !out_of_window && cut;

  // WAIT CONDITIONS
  wire        drained = d_conn ? drained1 : drained0;
  wire [12:0] advance = d_conn ? advance1 : advance0;
  wire [14:0] window = d_conn ? window1 : window0;
  wire [14:0] over = d_tail - window;
  wire        beyond = !over[14] && (over != 15'd0);
  wire        ring_blocked = d_data && !dup && !out_of_window && beyond;
  wire        host_blocked = d_data && !dup && (out_of_window || !in_order) && (host_level == HOST_DEPTH);
  wire        cmd_blocked = !(drained && (advance == 13'd0));

  assign wait_now = d_cmd ? cmd_blocked : (ring_blocked || host_blocked);

  // OUTPUTS TO THE ROTATOR AND RELEASE
  assign may_write = d_valid && d_data;
  assign write_soon = may_write && (!d_slow || d_ready);
  assign store = commit && is_store;
  assign trimmed = is_trim;
  assign trim_pos = d_conn ? expect_pos1 : expect_pos0;

  assign host_push = commit && (is_window || is_full);
  assign host_kind = is_window ? KIND_WINDOW : KIND_FULL;
  assign host_conn = d_conn;
  assign host_count = d_count;
  assign host_dsn = d_dsn;

  assign cmd_done = commit && d_cmd;
  assign open_valid = cmd_done && (d_code == CMD_OPEN);
  assign open_conn = d_conn;
  assign set_valid = open_valid || (cmd_done && (d_code == CMD_ADVANCE) && !dup && !out_of_window);
  assign set_conn = d_conn;
  assign set_release = d_dsn;
  assign set_gap = (d_code == CMD_OPEN) ? 16'd0 : (d_conn ? gap1 : gap0);

  // EVENTS
  always @(posedge clk) begin
    if (!rst_n) begin
      evt_dup <= 1'b0;
      evt_trim <= 1'b0;
      evt_oow <= 1'b0;
      evt_full <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      evt_dup <= commit && is_dup;
      evt_trim <= commit && is_trim;
      evt_oow <= commit && is_window;
      evt_full <= commit && is_full;
      evt_drop <= commit && is_drop;
    end
  end

endmodule
