// Expected number, out-of-order ranges and their one-cycle update for one connection.
module dsr_trim_conn #(
  parameter RANGES = 4
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               apply,
  input  wire               word_cmd,
  input  wire [1:0]         word_code,
  input  wire               word_data,       // data word on an open connection with a mapping
  input  wire signed [15:0] word_start,
  input  wire signed [15:0] word_end,
  input  wire [63:0]        word_dsn,
  input  wire [47:0]        word_upper_up,   // word_dsn[63:16] + 1
  input  wire [47:0]        word_upper_down, // word_dsn[63:16] - 1
  output reg                open,
  output reg  [63:0]        expect_prev,     // E as it was one cycle ago
  output wire [47:0]        upper_up,        // expect_prev[63:16] + 1
  output wire [47:0]        upper_down,      // expect_prev[63:16] - 1
  output wire [12:0]        advance,         // E minus expect_prev
  output wire [5:0]         expect_pos,
  output wire               dup,
  output wire               out_of_window,
  output wire               in_order,
  output wire               trimmed,
  output wire               full,
  output wire signed [15:0] start_rebased,
  output wire signed [15:0] end_rebased,
  output wire signed [15:0] gap
);

  // Offsets are relative to a base that trails E by two updates: the word's offsets come from the classification
  // one stage earlier against expect_prev, and the ranges are kept against the same base. The update then compares
  // registers directly, and every value it stores has the previous advance already subtracted in parallel.

  localparam [1:0] CMD_OPEN = 2'd1;
  localparam [1:0] CMD_CLOSE = 2'd2;
  localparam [1:0] CMD_ADVANCE = 2'd3;
  localparam W = 16;

  reg signed [W-1:0]   ahead;            // E minus the base
  reg signed [W-1:0]   step;             // advance made in the last cycle
  reg signed [W-1:0]   step_prev;        // advance made the cycle before
  reg [RANGES-1:0]     range_valid;      // valid ranges fill the low slots, sorted
  reg [W*RANGES-1:0]   range_start;
  reg [W*RANGES-1:0]   range_end;

  // WORD AGAINST E
  wire signed [W-1:0] window_end = ahead + 16'sd4096;

  assign dup = (word_end <= ahead);
  assign out_of_window = (word_end > window_end);
  assign in_order = (word_start <= ahead);
  assign trimmed = (word_start < ahead);

  assign start_rebased = word_start - step_prev;
  assign end_rebased = word_end - step_prev;
  assign gap = ahead - word_end;

  wire signed [W-1:0] end_advance = word_end - ahead;

  assign advance = step[12:0];

  // E moves by less than 2^14 per cycle, so a carry out of the low sixteen bits never follows another on the next
  // cycle, nor the cycle after an OPEN. The upper part is therefore incremented one cycle ahead.
  reg  [23:0] upper_low_next;
  reg         upper_low_full;
  reg  [23:0] upper_high_next;
  wire [16:0] expect_low = {1'b0, expect_prev[15:0]} + {1'b0, step};
  wire [47:0] expect_upper_next = {upper_low_full ? upper_high_next : expect_prev[63:40], upper_low_next};
  wire [63:0] expect_now = {expect_low[16] ? expect_upper_next : expect_prev[63:16], expect_low[15:0]};

  always @(posedge clk) begin
    upper_low_next <= expect_prev[39:16] + 24'd1;
    upper_low_full <= &expect_prev[39:16];
    upper_high_next <= expect_prev[63:40] + 24'd1;
  end

  // The neighbours of the upper part follow a carry one cycle late, which keeps the carry off their enables. For
  // that cycle they come from copies of the upper part taken before the carry.
  reg  [47:0] upper_before;
  reg  [23:0] upper_low_two;
  reg         upper_low_wrap;
  reg  [47:0] upper_up_held;
  reg  [47:0] upper_down_held;
  reg         upper_carried;

  always @(posedge clk) begin
    upper_before <= expect_prev[63:16];
    upper_low_two <= expect_prev[39:16] + 24'd2;
    upper_low_wrap <= (expect_prev[39:16] >= 24'hfffffe);
  end

  wire [47:0] upper_plus_two = {upper_low_wrap ? upper_high_next : upper_before[47:24], upper_low_two};

  assign upper_up = upper_carried ? upper_plus_two : upper_up_held;
  assign upper_down = upper_carried ? upper_before : upper_down_held;

  assign expect_pos = expect_now[5:0];

  // RANGES AGAINST THE WORD
  reg [RANGES-1:0]   lower;           // range ends below the word start
  reg [RANGES-1:0]   reached;         // range starts at or below the word end
  reg [RANGES-1:0]   starts_below;    // range starts below the word start
  reg [RANGES-1:0]   ends_beyond;     // range ends beyond the word end
  reg [W*RANGES-1:0] start_next;
  reg [W*RANGES-1:0] end_next;
  reg [W*RANGES-1:0] end_step;
  integer i;

  always @* begin
    for (i = 0; i < RANGES; i = i + 1) begin
      lower[i] = range_valid[i] && ($signed(range_end[W*i +: W]) < word_start);
      reached[i] = range_valid[i] && ($signed(range_start[W*i +: W]) <= word_end);
      starts_below[i] = $signed(range_start[W*i +: W]) < word_start;
      ends_beyond[i] = $signed(range_end[W*i +: W]) > word_end;
      start_next[W*i +: W] = range_start[W*i +: W] - step_prev;
      end_next[W*i +: W] = range_end[W*i +: W] - step_prev;
      end_step[W*i +: W] = range_end[W*i +: W] - ahead;
    end
  end

  // PREFIX COUNTS
  // lower and reached are thermometers over the sorted ranges. first_slot is one-hot on the number of ranges below
  // the word, last_slot on the number reached.
  wire [RANGES+1:0] lower_edge = {1'b0, lower, 1'b1};
  wire [RANGES+1:0] reached_edge = {1'b0, reached, 1'b1};
  wire [RANGES:0]   first_slot = lower_edge[RANGES:0] & ~lower_edge[RANGES+1:1];
  wire [RANGES:0]   last_slot = reached_edge[RANGES:0] & ~reached_edge[RANGES+1:1];
  wire [RANGES-1:0] touched = reached & ~lower;
  wire              any_touched = |touched;

  assign full = !any_touched && range_valid[RANGES-1];

  // MERGED BOUNDS
  reg          first_below;
  reg          last_beyond;
  reg [W-1:0]  first_start;
  reg [W-1:0]  last_end;
  reg [W-1:0]  last_end_step;
  integer k;

  always @* begin
    first_below = 1'b0;
    last_beyond = 1'b0;
    first_start = {W{1'b0}};
    last_end = {W{1'b0}};
    last_end_step = {W{1'b0}};
    for (k = 0; k < RANGES; k = k + 1) begin
      first_below = first_below | (first_slot[k] & starts_below[k]);
      first_start = first_start | ({W{first_slot[k]}} & start_next[W*k +: W]);
      last_beyond = last_beyond | (last_slot[k+1] & ends_beyond[k]);
      last_end = last_end | ({W{last_slot[k+1]}} & end_next[W*k +: W]);
      last_end_step = last_end_step | ({W{last_slot[k+1]}} & end_step[W*k +: W]);
    end
  end

  // The new E of an in-order word and the end of a merged range are the same choice.
  wire [W-1:0] merged_start = (any_touched && first_below) ? first_start : start_rebased;
  wire [W-1:0] merged_end = last_beyond ? last_end : end_rebased;
  wire [W-1:0] merged_step = last_beyond ? last_end_step : end_advance;

  // NEW RANGE LISTS
  reg [RANGES-1:0]   absorb_valid;
  reg [W*RANGES-1:0] absorb_start;
  reg [W*RANGES-1:0] absorb_end;
  reg [RANGES-1:0]   merge_valid;
  reg [W*RANGES-1:0] merge_start;
  reg [W*RANGES-1:0] merge_end;
  integer j;
  integer p;
  integer q;

  always @* begin
    for (j = 0; j < RANGES; j = j + 1) begin
      // in order: the ranges left above the absorbed prefix
      absorb_valid[j] = 1'b0;
      absorb_start[W*j +: W] = {W{1'b0}};
      absorb_end[W*j +: W] = {W{1'b0}};
      for (q = 0; q <= RANGES; q = q + 1) begin
        if (j + q < RANGES) begin
          absorb_valid[j] = absorb_valid[j] | (last_slot[q] & range_valid[j+q]);
          absorb_start[W*j +: W] = absorb_start[W*j +: W] | ({W{last_slot[q]}} & start_next[W*(j+q) +: W]);
          absorb_end[W*j +: W] = absorb_end[W*j +: W] | ({W{last_slot[q]}} & end_next[W*(j+q) +: W]);
        end
      end

      // out of order: the ranges below, the merged range, then the ranges above
      merge_valid[j] = lower[j] | first_slot[j];
      merge_start[W*j +: W] = ({W{lower[j]}} & start_next[W*j +: W]) | ({W{first_slot[j]}} & merged_start);
      merge_end[W*j +: W] = ({W{lower[j]}} & end_next[W*j +: W]) | ({W{first_slot[j]}} & merged_end);
      for (p = 0; p < j; p = p + 1) begin
        for (q = p; q <= RANGES; q = q + 1) begin
          if (q + j - p - 1 < RANGES) begin
            merge_valid[j] = merge_valid[j] | (first_slot[p] & last_slot[q] & range_valid[q+j-p-1]);
            merge_start[W*j +: W] = merge_start[W*j +: W] | ({W{first_slot[p] & last_slot[q]}} & start_next[W*(q+j-p-1) +: W]);
            merge_end[W*j +: W] = merge_end[W*j +: W] | ({W{first_slot[p] & last_slot[q]}} & end_next[W*(q+j-p-1) +: W]);
          end
        end
      end
    end
  end

  // STATE UPDATE
  wire open_cmd = apply && word_cmd && (word_code == CMD_OPEN);
  wire close_cmd = apply && word_cmd && (word_code == CMD_CLOSE);
  wire advance_cmd = apply && word_cmd && (word_code == CMD_ADVANCE) && !dup && !out_of_window;
  wire take_in_order = (apply && word_data && in_order && !dup && !out_of_window) || advance_cmd;
  wire take_range = apply && word_data && !in_order && !dup && !out_of_window && !full;

  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      expect_prev <= 64'd0;
      upper_up_held <= 48'd1;
      upper_down_held <= {48{1'b1}};
      upper_carried <= 1'b0;
      ahead <= {W{1'b0}};
      step <= {W{1'b0}};
      step_prev <= {W{1'b0}};
      range_valid <= {RANGES{1'b0}};
    end else if (open_cmd) begin
      open <= 1'b1;
      expect_prev <= word_dsn;
      upper_up_held <= word_upper_up;
      upper_down_held <= word_upper_down;
      upper_carried <= 1'b0;
      ahead <= {W{1'b0}};
      step <= {W{1'b0}};
      step_prev <= {W{1'b0}};
      range_valid <= {RANGES{1'b0}};
    end else begin
      if (close_cmd) begin
        open <= 1'b0;
      end
      expect_prev <= expect_now;
      upper_carried <= expect_low[16];
      if (upper_carried) begin
        upper_up_held <= upper_plus_two;
        upper_down_held <= upper_before;
      end
      step_prev <= step;
      if (take_in_order) begin
        ahead <= merged_end;
        step <= merged_step;
        range_valid <= absorb_valid;
      end else begin
        ahead <= step;
        step <= {W{1'b0}};
        if (take_range) begin
          range_valid <= merge_valid;
        end
      end
    end
  end

  // Bounds carry no reset: a slot is read only while its valid bit is set.
  always @(posedge clk) begin
    if (take_in_order) begin
      range_start <= absorb_start;
      range_end <= absorb_end;
    end else if (take_range) begin
      range_start <= merge_start;
      range_end <= merge_end;
    end else begin
      range_start <= start_next;
      range_end <= end_next;
    end
  end

endmodule
