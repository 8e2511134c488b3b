// Build parameters of the slice, shared with the reference model of the testbench.
package dsr_cfg_pkg;

  // Out-of-order ranges stored per connection. The architecture accepts 2 to 6; the hardened slice is built at 2.
  localparam int OOO_RANGES = 2;

endpackage
