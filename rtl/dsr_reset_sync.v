// Reset synchronizer with a test-mode bypass and an early output for the port flops.
module dsr_reset_sync (
  input  wire clk,
  input  wire rst_n_async,   // reset port, active low
  input  wire test_mode,
  output wire port_rst_n,    // port valid and ready flops, one cycle ahead of the logic
  output wire rst_n
);

  reg stage1;   // first stage, may go metastable
  reg stage2;
  reg logic_rst_n;

  // Assertion is synchronized as well as release, because every flop behind this has a synchronous reset.
  always @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
    logic_rst_n <= stage2;
  end

  assign port_rst_n = test_mode ? rst_n_async : stage2;
  assign rst_n = test_mode ? rst_n_async : logic_rst_n;

endmodule
