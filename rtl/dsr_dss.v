// DSS mapping table, mapping lookup and 64-bit data sequence numbers.
module dsr_dss (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         issue_valid,
  input  wire         issue_cmd,
  input  wire [511:0] issue_data,
  input  wire [127:0] issue_meta,
  input  wire         stall,
  input  wire         updating,
  input  wire [63:0]  expect0,
  input  wire [63:0]  expect1,
  input  wire         open_valid,
  input  wire         open_conn,
  output wire         hold,
  output reg          clear_done,
  output reg          c_valid,
  output reg          c_cmd,
  output reg  [1:0]   c_code,
  output reg          c_conn,
  output reg  [6:0]   c_count,
  output reg  [63:0]  c_start,
  output reg  [63:0]  c_end,
  output reg          c_mapped,
  output reg  [511:0] c_data
);

  // An entry holds K = mapping DSN - mapping SSN (64 bits) and the mapping SSN, so a lookup needs one add.

  // TABLE CLEAR
  reg  [5:0] clear_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= 6'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_index <= clear_index + 6'd1;
      if (clear_index == 6'd63) begin
        clear_done <= 1'b1;
      end
    end
  end

  // STAGE A
  reg         a_valid;
  reg         a_cmd;
  reg [127:0] a_meta;
  reg [511:0] a_data;
  reg         b_valid;
  wire        a_clk;
  wire        a_hold;

  dsr_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (!stall && !a_hold) begin
      a_valid <= issue_valid;
    end
  end

  always @(posedge a_clk) begin
    a_cmd <= issue_cmd;
    a_meta <= issue_meta;
    a_data <= issue_data;
  end

  // MAPPING FROM THE WORD ITSELF
  // The subtract is split at bit 16 with both upper results ready, so its borrow chain stays short.
  wire        a_conn = a_meta[0];
  wire [5:0]  a_entry = {a_meta[0], a_meta[8:4]};
  wire [31:0] map_dsn = a_meta[95:64];
  wire [31:0] map_ssn = a_meta[127:96];
  wire [16:0] base_low = {1'b0, map_dsn[15:0]} - {1'b0, map_ssn[15:0]};
  wire [15:0] base_high = map_dsn[31:16] - map_ssn[31:16];
  wire [15:0] base_high_less = map_dsn[31:16] + ~map_ssn[31:16];
  wire [31:0] map_base = {base_low[16] ? base_high_less : base_high, base_low[15:0]};
  wire        base_borrow = (map_dsn[31:16] < map_ssn[31:16]) || ((map_dsn[31:16] == map_ssn[31:16]) && base_low[16]);

  // EXTENSION CANDIDATES
  // The upper halves are registered from E a cycle old. E moves forward by less than 2^14 a cycle, so a carry into
  // E[63:32] shows as E[31] falling, and either E[31] set picks the candidates one higher. An OPEN sets E freely, but
  // nothing issues behind it until it has committed, so stage A is empty for the cycle the copies lag.
  reg  [31:0] upper0_up;
  reg  [31:0] upper0;
  reg  [31:0] upper0_down;
  reg  [31:0] upper0_down2;
  reg         top0;
  reg  [31:0] upper1_up;
  reg  [31:0] upper1;
  reg  [31:0] upper1_down;
  reg  [31:0] upper1_down2;
  reg         top1;

  always @(posedge clk) begin
    upper0_up <= expect0[63:32] + 32'd1;
    upper0 <= expect0[63:32];
    upper0_down <= expect0[63:32] - 32'd1;
    upper0_down2 <= expect0[63:32] - 32'd2;
    top0 <= expect0[31];
    upper1_up <= expect1[63:32] + 32'd1;
    upper1 <= expect1[63:32];
    upper1_down <= expect1[63:32] - 32'd1;
    upper1_down2 <= expect1[63:32] - 32'd2;
    top1 <= expect1[31];
  end

  // DSS EXTENSION
  // The extended DSN is E plus the signed 32-bit distance, taking the lower value at a tie. Its upper half is
  // E[63:32] + E[31] below the flip point E[31:0] + 2^31 and one less from it on. K takes one more off when map_dsn
  // is below map_ssn. Each candidate carries a flag that its bits 17 to 2 are all ones, for stage B's increment.
  function [32:0] extend_hi;
    input [131:0] upper;              // {+1, 0, -1, -2} around E[63:32] a cycle old
    input         rise;
    input         past_flip;
    input         borrow;
    reg   [98:0]  around;
    begin
      around = rise ? upper[131:33] : upper[98:0];
      case ({past_flip, borrow})
        2'b00: extend_hi = around[98:66];
        2'b11: extend_hi = around[32:0];
        default: extend_hi = around[65:33];
      endcase
    end
  endfunction

  // The compare with the flip point is split at bit 16 like the subtract.
  function at_or_past;
    input [31:0] dsn;
    input [31:0] point;
    begin
      at_or_past = (dsn[31:16] > point[31:16]) || ((dsn[31:16] == point[31:16]) && (dsn[15:0] >= point[15:0]));
    end
  endfunction

  wire        past_flip0 = at_or_past(map_dsn, {~expect0[31], expect0[30:0]});
  wire        past_flip1 = at_or_past(map_dsn, {~expect1[31], expect1[30:0]});
  wire        rise0 = expect0[31] || top0;
  wire        rise1 = expect1[31] || top1;
  wire [131:0] around0 = {&upper0_up[17:2], upper0_up, &upper0[17:2], upper0,
                          &upper0_down[17:2], upper0_down, &upper0_down2[17:2], upper0_down2};
  wire [131:0] around1 = {&upper1_up[17:2], upper1_up, &upper1[17:2], upper1,
                          &upper1_down[17:2], upper1_down, &upper1_down2[17:2], upper1_down2};
  wire [32:0] own_hi0 = extend_hi(around0, rise0, past_flip0, base_borrow);
  wire [32:0] own_hi1 = extend_hi(around1, rise1, past_flip1, base_borrow);
  wire [32:0] own_hi = a_conn ? own_hi1 : own_hi0;   // {bits 17 to 2 set, upper half}

  // HOLD NEAR THE FLIP POINT
  // The extension reads E before the words ahead of this one have moved it. The nearest value flips where map_dsn
  // passes E[31:0] + 2^31, so a mapping word within 2^16 of that point waits here until the words ahead have
  // committed. They move E by at most 4 KB each, five updates at most lie between the flip registers and the final
  // E, and so a word outside the margin extends the same against the E it reads as against the final one.
  reg  [15:0] flip0;
  reg  [15:0] flip0_up;
  reg  [15:0] flip0_down;
  reg  [15:0] flip1;
  reg  [15:0] flip1_up;
  reg  [15:0] flip1_down;
  reg         a_settled;

  always @(posedge clk) begin
    flip0 <= {~expect0[31], expect0[30:16]};
    flip0_up <= {~expect0[31], expect0[30:16]} + 16'd1;
    flip0_down <= {~expect0[31], expect0[30:16]} - 16'd1;
    flip1 <= {~expect1[31], expect1[30:16]};
    flip1_up <= {~expect1[31], expect1[30:16]} + 16'd1;
    flip1_down <= {~expect1[31], expect1[30:16]} - 16'd1;
  end

  wire [15:0] map_top = map_dsn[31:16];
  wire        near0 = (map_top == flip0) || (map_top == flip0_up) || (map_top == flip0_down);
  wire        near1 = (map_top == flip1) || (map_top == flip1_up) || (map_top == flip1_down);
  wire        a_near = a_valid && !a_cmd && a_meta[16] && (a_conn ? near1 : near0);

  assign a_hold = a_near && !a_settled;
  assign hold = a_hold;

  // Nothing ahead for a cycle while held means expect0 and expect1 now hold the final E.
  always @(posedge clk) begin
    if (!rst_n) begin
      a_settled <= 1'b0;
    end else begin
      a_settled <= a_hold && !b_valid && !c_valid && !updating;
    end
  end

  // TABLE
  reg  [63:0] valid_bits;
  reg         b_cmd;
  reg  [95:0] b_meta;
  reg  [95:0] b_key;              // {mapping SSN, K} of the mapping the word uses
  reg         b_hi_ones;          // K bits 49 to 34 all set
  reg         b_known;
  reg         b_from_table;
  reg [511:0] b_data;
  wire [5:0]  b_entry = {b_meta[0], b_meta[8:4]};
  wire        b_map_valid = b_meta[16] && !b_cmd;
  wire        table_write = !clear_done || (b_valid && b_map_valid);
  wire [5:0]  table_waddr = clear_done ? b_entry : clear_index;
  wire [127:0] table_wdata = clear_done ? {32'd0, b_key} : 128'd0;
  wire [5:0]  issue_entry = {issue_meta[0], issue_meta[8:4]};
  wire        table_read = issue_valid && !issue_cmd && !(table_write && (table_waddr == issue_entry));
  wire [127:0] table_rdata;

  // A read of the entry being written is dropped, and the write reaches the word through the history below.
  dsr_sram_64x64 u_table_lo (
    .clk   (clk),
    .ren   (table_read),
    .raddr (issue_entry),
    .rdata (table_rdata[63:0]),
    .wen   (table_write),
    .waddr (table_waddr),
    .wdata (table_wdata[63:0]),
    .wmask ({64{1'b1}})
  );

  dsr_sram_64x64 u_table_hi (
    .clk   (clk),
    .ren   (table_read),
    .raddr (issue_entry),
    .rdata (table_rdata[127:64]),
    .wen   (table_write),
    .waddr (table_waddr),
    .wdata (table_wdata[127:64]),
    .wmask ({64{1'b1}})
  );

  // HISTORY HITS
  // The hits are taken against the history as it will stand once this word is in stage B.
  reg         history1_valid;
  reg [5:0]   history1_entry;
  reg [95:0]  history1_map;
  reg         history2_valid;
  reg [5:0]   history2_entry;
  reg [95:0]  history2_map;
  wire        history_shift = !stall && b_valid && b_map_valid;
  wire        a_hit1 = history_shift ? (b_entry == a_entry) : (history1_valid && (history1_entry == a_entry));
  wire        a_hit2 = history_shift ? (history1_valid && (history1_entry == a_entry)) : (history2_valid && (history2_entry == a_entry));

  // MAPPING SELECT
  // A shifting history moves B's mapping into entry 1 and entry 1 into entry 2, so five sources can serve.
  wire        a_own = a_meta[16] && !a_cmd;
  wire        pick_b = !a_own && a_hit1 && history_shift;
  wire        pick_history1 = !a_own && ((a_hit1 && !history_shift) || (!a_hit1 && a_hit2 && history_shift));
  wire        pick_history2 = !a_own && !a_hit1 && a_hit2 && !history_shift;
  wire        pick_table = !a_own && !a_hit1 && !a_hit2;

  // The table arrives late from its macro, so it enters each select last.
  wire [95:0] own_map = {map_ssn, own_hi[31:0], map_base};
  wire [95:0] early_key = ({96{a_own}} & own_map) | ({96{pick_b}} & b_key) |
                          ({96{pick_history1}} & history1_map) | ({96{pick_history2}} & history2_map);
  wire [95:0] a_key = pick_table ? table_rdata[95:0] : early_key;
  wire        early_hi_ones = (a_own && own_hi[32]) || (pick_b && (&b_key[49:34])) ||
                              (pick_history1 && (&history1_map[49:34])) || (pick_history2 && (&history2_map[49:34]));
  wire        a_hi_ones = pick_table ? (&table_rdata[49:34]) : early_hi_ones;

  // LOW SUMS
  // The lower 16 bits of the start and end sums and of the wrap compare are taken here for every source, and the
  // carries into bit 16 go to stage B with them. The end adds the count here, so its carry can be 2.
  function [35:0] low_sums;       // {below, end, start}
    input [15:0] key_low;
    input [15:0] key_ssn;
    input [15:0] word_ssn;
    input [6:0]  word_count;
    begin
      low_sums[16:0] = {1'b0, key_low} + {1'b0, word_ssn};
      low_sums[34:17] = {2'b0, key_low} + {2'b0, word_ssn} + {11'd0, word_count};
      low_sums[35] = (word_ssn < key_ssn);
    end
  endfunction

  wire [15:0] a_ssn = a_meta[47:32];
  wire [6:0]  a_count = a_meta[15:9];
  wire [35:0] own_sums = low_sums(map_base[15:0], map_ssn[15:0], a_ssn, a_count);
  wire [35:0] b_sums = low_sums(b_key[15:0], b_key[79:64], a_ssn, a_count);
  wire [35:0] history1_sums = low_sums(history1_map[15:0], history1_map[79:64], a_ssn, a_count);
  wire [35:0] history2_sums = low_sums(history2_map[15:0], history2_map[79:64], a_ssn, a_count);
  wire [35:0] table_sums = low_sums(table_rdata[15:0], table_rdata[79:64], a_ssn, a_count);
  wire [35:0] early_sums = ({36{a_own}} & own_sums) | ({36{pick_b}} & b_sums) |
                           ({36{pick_history1}} & history1_sums) | ({36{pick_history2}} & history2_sums);
  wire [35:0] a_sums = pick_table ? table_sums : early_sums;

  // STAGE B
  reg  [16:0] b_start_low;
  reg  [17:0] b_end_low;
  reg         b_below_low;
  wire        b_clk;

  dsr_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  // B loads a held word too, but b_valid stays low until it is released.
  always @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (!stall) begin
      b_valid <= a_valid && !a_hold;
    end
  end

  always @(posedge b_clk) begin
    b_cmd <= a_cmd;
    b_meta <= a_meta[95:0];
    b_key <= a_key;
    b_hi_ones <= a_hi_ones;
    b_known <= valid_bits[a_entry];
    b_from_table <= pick_table;
    b_start_low <= a_sums[16:0];
    b_end_low <= a_sums[34:17];
    b_below_low <= a_sums[35];
    b_data <= a_data;
  end

  // VALID BITS AND WRITE HISTORY
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= 64'd0;
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else if (open_valid) begin
      if (open_conn) begin
        valid_bits[63:32] <= 32'd0;
      end else begin
        valid_bits[31:0] <= 32'd0;
      end
      if (history1_entry[5] == open_conn) begin
        history1_valid <= 1'b0;
      end
      if (history2_entry[5] == open_conn) begin
        history2_valid <= 1'b0;
      end
    end else begin
      if (b_valid && b_map_valid) begin
        valid_bits[b_entry] <= 1'b1;
      end
      if (history_shift) begin
        history1_valid <= 1'b1;
        history2_valid <= history1_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (history_shift) begin
      history1_entry <= b_entry;
      history1_map <= b_key;
      history2_entry <= history1_entry;
      history2_map <= history1_map;
    end
  end

  // DATA SEQUENCE NUMBER
  wire [15:0] ssn_high = b_meta[63:48];
  wire [6:0]  count = b_meta[15:9];
  wire [16:0] start_mid = {1'b0, b_key[31:16]} + {1'b0, ssn_high} + {16'd0, b_start_low[16]};
  wire [17:0] end_mid = {2'b0, b_key[31:16]} + {2'b0, ssn_high} + {16'd0, b_end_low[17:16]};
  wire        wrap = (ssn_high < b_key[95:80]) || ((ssn_high == b_key[95:80]) && b_below_low);

  // UPPER HALVES
  // K[63:32] takes a step of 0 to 3, so one increment of bits 31 to 2 serves every step. Its carry into bit 18 comes
  // registered from stage A. The wrap picks the steps early, and the carry out of bit 31 picks last.
  function [31:0] step_up;
    input [31:0] key_hi;
    input [29:0] key_hi_up;           // key_hi[31:2] + 1
    input [1:0]  step;
    reg   [2:0]  low;
    begin
      low = {1'b0, key_hi[1:0]} + {1'b0, step};
      step_up = {low[2] ? key_hi_up : key_hi[31:2], low[1:0]};
    end
  endfunction

  wire [31:0] key_hi = b_key[63:32];
  wire [29:0] key_hi_up = {key_hi[31:18] + {13'd0, b_hi_ones}, key_hi[17:2] + 16'd1};
  wire [31:0] hi_stay = step_up(key_hi, key_hi_up, {1'b0, wrap});
  wire [31:0] hi_carry = step_up(key_hi, key_hi_up, {wrap, !wrap});
  wire [31:0] hi_carry2 = step_up(key_hi, key_hi_up, {1'b1, wrap});
  wire [31:0] start_hi = start_mid[16] ? hi_carry : hi_stay;
  wire [31:0] end_hi = end_mid[17] ? hi_carry2 : (end_mid[16] ? hi_carry : hi_stay);

  // STAGE C
  wire c_clk;

  dsr_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (!stall) begin
      c_valid <= b_valid;
    end
  end

  // A command carries its DSN in both fields.
  always @(posedge c_clk) begin
    c_cmd <= b_cmd;
    c_code <= b_meta[1:0];
    c_conn <= b_cmd ? b_meta[4] : b_meta[0];
    c_count <= count;
    c_start <= b_cmd ? b_meta[95:32] : {start_hi, start_mid[15:0], b_start_low[15:0]};
    c_end <= b_cmd ? b_meta[95:32] : {end_hi, end_mid[15:0], b_end_low[15:0]};
    c_mapped <= !b_from_table || b_known;
    c_data <= b_data;
  end

endmodule
