// Two pipeline stages of the transmit DMA bus and its word counter, read on reg_clk.
module dsr_passthru (
  input  wire         pt_clk,
  input  wire         pt_rst_n,
  input  wire         pt_port_rst_n,
  input  wire         scan_en,

  input  wire         pt_in_valid,
  input  wire [511:0] pt_in_data,
  input  wire [63:0]  pt_in_keep,
  input  wire         pt_in_last,
  output reg          pt_out_valid,
  output wire [511:0] pt_out_data,
  output wire [63:0]  pt_out_keep,
  output wire         pt_out_last,

  input  wire         reg_clk,
  output reg  [31:0]  pt_words
);

  // Cycles between the start of a pass-through reset and the counter clear. Covers the reg_clk freeze synchronizer
  // with margin and ends inside the shortest allowed reset.
  localparam CLEAR_DELAY = 12;

  // WEST STAGE

  reg          west_valid;
  wire [511:0] west_data;
  wire [63:0]  west_keep;
  wire         west_last;

  always @(posedge pt_clk) begin
    if (!pt_rst_n)
      west_valid <= 1'b0;
    else
      west_valid <= pt_in_valid;
  end

  // The word loads on every edge and is read only behind west_valid, so pt_in_valid drives
  // no enable of its 577 registers. As a clock gate's enable it missed by 108.0 ps after the
  // trees (run t6).
  reg [576:0] west_word;

  always @(posedge pt_clk)
    west_word <= {pt_in_last, pt_in_keep, pt_in_data};

  assign {west_last, west_keep, west_data} = west_word;

  // EAST STAGE

  // The output valid takes the early reset, so no word leaves from the third edge after pt_rst_n falls.
  always @(posedge pt_clk) begin
    if (!pt_port_rst_n)
      pt_out_valid <= 1'b0;
    else
      pt_out_valid <= west_valid;
  end

  dsr_gated_register #(.WIDTH(577)) u_east (
    .clk         (pt_clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .d           ({west_last, west_keep, west_data}),
    .q           ({pt_out_last, pt_out_keep, pt_out_data})
  );

  // WORD COUNTER

  reg  [15:0]            count_low;
  reg  [15:0]            count_high;
  reg                    low_full;      // the next word carries into the upper half
  wire [31:0]            word_count;
  reg  [31:0]            word_gray;     // crosses to reg_clk
  reg                    in_reset;      // crosses to reg_clk
  reg  [CLEAR_DELAY-1:0] reset_age;
  wire                   clear;

  // The counter is not cleared by the reset itself. It holds while the reg_clk side freezes its copy, and is
  // cleared later, so the Gray code seen on reg_clk never changes by more than one bit at a time.
  assign clear = in_reset & reset_age[CLEAR_DELAY-1];

  always @(posedge pt_clk) begin
    in_reset <= ~pt_rst_n;
    reset_age <= {reset_age[CLEAR_DELAY-2:0], in_reset};
  end

  // The carry into the upper half is decided one word ahead, so no increment is longer than 16 bits.
  always @(posedge pt_clk) begin
    if (clear) begin
      count_low <= 16'd0;
      count_high <= 16'd0;
      low_full <= 1'b0;
    end else if (pt_out_valid) begin
      count_low <= count_low + 16'd1;
      low_full <= count_low == 16'hfffe;
      if (low_full)
        count_high <= count_high + 16'd1;
    end
  end

  assign word_count = {count_high, count_low};

  // Gray code, one cycle behind
  always @(posedge pt_clk) begin
    if (clear)
      word_gray <= 32'd0;
    else
      word_gray <= word_count ^ {1'b0, word_count[31:1]};
  end

  // REGISTER SIDE

  wire [31:0] gray_synced;
  wire        frozen;
  reg  [31:0] gray_binary;
  integer     i;

  dsr_sync #(.WIDTH(32)) u_gray_sync (
    .clk      (reg_clk),
    .async_in (word_gray),
    .sync_out (gray_synced)
  );

  dsr_sync #(.WIDTH(1)) u_freeze_sync (
    .clk      (reg_clk),
    .async_in (in_reset),
    .sync_out (frozen)
  );

  always @(*) begin
    gray_binary[31] = gray_synced[31];
    for (i = 30; i >= 0; i = i - 1)
      gray_binary[i] = gray_binary[i+1] ^ gray_synced[i];
  end

  // No reset here: the copy follows the pass-through counter through a register reset.
  always @(posedge reg_clk) begin
    if (!frozen)
      pt_words <= gray_binary;
  end

endmodule
