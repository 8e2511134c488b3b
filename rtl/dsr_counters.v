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

  reg [31:0] in_words;
  reg [31:0] out_words;
  reg [31:0] dup_words;
  reg [31:0] trim_words;
  reg [31:0] oow_words;
  reg [31:0] full_words;
  reg [31:0] drop_words;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_words <= 32'd0;
      out_words <= 32'd0;
      dup_words <= 32'd0;
      trim_words <= 32'd0;
      oow_words <= 32'd0;
      full_words <= 32'd0;
      drop_words <= 32'd0;
    end else begin
      in_words <= in_words + {31'd0, evt_in};
      out_words <= out_words + {31'd0, evt_out};
      dup_words <= dup_words + {28'd0, dup_sum};
      trim_words <= trim_words + {28'd0, trim_sum};
      oow_words <= oow_words + {28'd0, oow_sum};
      full_words <= full_words + {28'd0, full_sum};
      drop_words <= drop_words + {28'd0, drop_sum};
    end
  end

  // SNAPSHOT

  reg [31:0] selected;

  always @(*) begin
    case (snapshot_index)
      3'd0:    selected = in_words;
      3'd1:    selected = out_words;
      3'd2:    selected = dup_words;
      3'd3:    selected = trim_words;
      3'd4:    selected = oow_words;
      3'd5:    selected = full_words;
      default: selected = drop_words;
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
