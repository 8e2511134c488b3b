// Integrated clock gate for registers that load only with a valid word.
module dsr_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,   // scan_en
  output wire gated_clk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
