// Register without reset whose clock is gated in groups of about 64 bits.
module dsr_gated_register #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             enable,
  input  wire             test_enable,   // scan_en
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  // Each group has a clock gate of its own, so that every gated tree stays shallow and its
  // gate takes the clock almost as late as the registers do. A single gate for a wide bus
  // sits at the root of its tree and leaves the enable a few hundred picoseconds less.
  localparam GROUP = 64;
  localparam GROUPS = WIDTH > GROUP ? WIDTH / GROUP : 1;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
      localparam LOW = g * GROUP;
      localparam HIGH = (g == GROUPS - 1) ? WIDTH - 1 : LOW + GROUP - 1;

      reg  [HIGH-LOW:0] word;
      wire              group_clk;

      dsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        word <= d[HIGH:LOW];
      end

      assign q[HIGH:LOW] = word;
    end
  endgenerate

endmodule
