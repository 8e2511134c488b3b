// Core-domain word counters and their snapshot for register reads.
module dsr_counters (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        evt_in,
  input  wire        evt_out,
  input  wire [7:0]  evt_dup,
  input  wire [7:0]  evt_trim,
  input  wire [7:0]  evt_oow,
  input  wire [7:0]  evt_full,
  input  wire [7:0]  evt_drop,

  input  wire        snapshot_request,   // reg_clk level, held until acknowledged
  input  wire [2:0]  snapshot_index,
  output reg         snapshot_ack,
  output reg  [31:0] snapshot_data
);

  function [3:0] pulses;
    input [7:0] evt;
    integer i;
    begin
      pulses = 4'd0;
      for (i = 0; i < 8; i = i + 1)
        pulses = pulses + {3'd0, evt[i]};
    end
  endfunction

  // SLICE EVENT SUMS

  reg [3:0] dup_sum;
  reg [3:0] trim_sum;
  reg [3:0] oow_sum;
  reg [3:0] full_sum;
  reg [3:0] drop_sum;

  always @(posedge clk) begin
    if (!rst_n) begin
      dup_sum <= 4'd0;
      trim_sum <= 4'd0;
      oow_sum <= 4'd0;
      full_sum <= 4'd0;
      drop_sum <= 4'd0;
    end else begin
      dup_sum <= pulses(evt_dup);
      trim_sum <= pulses(evt_trim);
      oow_sum <= pulses(evt_oow);
      full_sum <= pulses(evt_full);
      drop_sum <= pulses(evt_drop);
    end
  end

  // COUNTERS

  wire [27:0]  steps;    // four bits per counter, in snapshot index order
  wire [223:0] counts;

  assign steps = {drop_sum, full_sum, oow_sum, trim_sum, dup_sum, 3'd0, evt_out, 3'd0, evt_in};

  genvar k;
  generate
    for (k = 0; k < 7; k = k + 1) begin : gen_counter
      reg  [15:0] low;
      reg  [15:0] high;
      reg         low_top;    // bits 15:4 of low all ones
      wire [3:0]  step;
      wire [4:0]  nibble;
      wire [15:0] low_next;

      assign step = steps[4*k+3:4*k];
      assign nibble = {1'b0, low[3:0]} + {1'b0, step};
      assign low_next = low + {12'd0, step};

      // The carry into the high half comes from the low nibble and a flag kept one step ahead, so it never
      // waits for the whole low half.
      always @(posedge clk) begin
        if (!rst_n) begin
          low <= 16'd0;
          high <= 16'd0;
          low_top <= 1'b0;
        end else begin
          low <= low_next;
          low_top <= &low_next[15:4];
          if (low_top & nibble[4])
            high <= high + 16'd1;
        end
      end

      assign counts[32*k+31:32*k] = {high, low};
    end
  endgenerate

  // SNAPSHOT

  reg [31:0] selected;

  always @(*) begin
    case (snapshot_index)
      3'd0:    selected = counts[31:0];
      3'd1:    selected = counts[63:32];
      3'd2:    selected = counts[95:64];
      3'd3:    selected = counts[127:96];
      3'd4:    selected = counts[159:128];
      3'd5:    selected = counts[191:160];
      default: selected = counts[223:192];
    endcase
  end

  // The snapshot takes the counter before the increment of the same edge.
  always @(posedge clk) begin
    if (!rst_n)
      snapshot_ack <= 1'b0;
    else
      snapshot_ack <= snapshot_request;
  end

  always @(posedge clk) begin
    if (snapshot_request & ~snapshot_ack)
      snapshot_data <= selected;
  end

endmodule
