# CLOCKS
set clk_period 1111
set reg_period [expr {2 * $clk_period}]
set pt_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 2 [get_ports reg_clk]
create_clock -name pt_clk -period $pt_period [get_ports pt_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 33 [get_clocks {clk reg_clk}]
set_clock_uncertainty -setup 30 [get_clocks pt_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and reg_clk come from the chip clock generator on separate ports, so their arrivals
# at our ports may differ. We budget 20 ps for that on top of the uncertainty, and chip
# integration must keep the two port arrivals within 20 ps of each other.
set_clock_uncertainty -setup 53 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 53 -from [get_clocks reg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks reg_clk] -to [get_clocks clk]

# Timing views leave these drivers out, since a model would add them to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk pt_clk}]
}

# MODE
# Functional mode: scan shift is off and the reset synchronizers are in use.
# The flow leaves scan_en free, so that repair after the tree also sees the shift paths,
# whose hold is the tightest.
if {[info exists ::scan_en_free]} {
  set_input_delay -clock clk 0 [get_ports scan_en]
  # Sign-off holds scan_en constant in both modes, so the flow does not time it either.
  set_false_path -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

source constraints/dsr_electrical.sdc

# The scan ports are static in functional mode, so their budgets only keep those paths
# bounded. They are small because a chain's input crosses the die to its slice.
set scan_budgets {clk 100 reg_clk 100 pt_clk 100}
source constraints/dsr_top_ports.sdc
