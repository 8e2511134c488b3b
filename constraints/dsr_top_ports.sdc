source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set pt_outside [at_mean_arrival pt_clk]

# INGRESS
set ingress [get_ports {in_valid in_data[*] in_meta[*]}]
set_input_delay {*}$clk_outside -max 500 $ingress
set_input_delay {*}$clk_outside -min 0 $ingress
set_output_delay {*}$clk_outside -max 500 [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports in_ready]

# EGRESS
set egress [get_ports {out_valid out_data[*] out_desc[*]}]
set_output_delay {*}$clk_outside -max 500 $egress
set_output_delay {*}$clk_outside -min 0 $egress
set_input_delay {*}$clk_outside -max 500 [get_ports out_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports out_ready]

# PASS-THROUGH
set pass_in [get_ports {pt_in_valid pt_in_data[*] pt_in_keep[*] pt_in_last}]
set pass_out [get_ports {pt_out_valid pt_out_data[*] pt_out_keep[*] pt_out_last}]
set_input_delay {*}$pt_outside -max 400 $pass_in
set_input_delay {*}$pt_outside -min 0 $pass_in
set_output_delay {*}$pt_outside -max 400 $pass_out
set_output_delay {*}$pt_outside -min 0 $pass_out

# AXI4-LITE
set axi_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*]
                       s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*]
                       s_axil_rready}]
set axi_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                        s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$reg_outside -max 1000 $axi_in
set_input_delay {*}$reg_outside -min 0 $axi_in
set_output_delay {*}$reg_outside -max 1000 $axi_out
set_output_delay {*}$reg_outside -min 0 $axi_out

# SCAN
# Chains 0 to 33 shift on clk, 34 on reg_clk and 35 on pt_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max [dict get $scan_budgets clk] [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max [dict get $scan_budgets clk] [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$reg_outside -max [dict get $scan_budgets reg_clk] [get_ports {scan_in[34]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$reg_outside -max [dict get $scan_budgets reg_clk] [get_ports {scan_out[34]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[34]}]
set_input_delay {*}$pt_outside -max [dict get $scan_budgets pt_clk] [get_ports {scan_in[35]}]
set_input_delay {*}$pt_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$pt_outside -max [dict get $scan_budgets pt_clk] [get_ports {scan_out[35]}]
set_output_delay {*}$pt_outside -min 0 [get_ports {scan_out[35]}]

# ASYNCHRONOUS INPUTS
# The reset ports are asynchronous and end in reset synchronizers, which take care of
# metastability. Each is given a zero input delay so that its paths start from a clock,
# bounded to one period of the receiving clock (the faster one where it reaches two) so
# that the synchronizers see the port within a cycle, and released from hold, which has
# no meaning here.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is synchronized into reg_clk only, as rst_n is above.
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
# pt_rst_n is synchronized into pt_clk and into reg_clk, which freezes the counter copy.
set_input_delay {*}$pt_outside 0 [get_ports pt_rst_n]
set_max_delay [expr {min($pt_period, $reg_period)}] -ignore_clock_latency -from [get_ports pt_rst_n]
set_false_path -hold -from [get_ports pt_rst_n]
# test_mode is held by case analysis in both modes, so it has no path to bound.

# CROSSINGS
# The pass-through word counter crosses to reg_clk as a Gray code through a two-flop
# synchronizer. Keep every bit within one pt_clk period so that the register side never
# samples two bits changing at once; hold has no meaning between asynchronous clocks.
# No path runs from reg_clk back to pt_clk.
set_max_delay $pt_period -ignore_clock_latency -from [get_clocks pt_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks pt_clk] -to [get_clocks reg_clk]
