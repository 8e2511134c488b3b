# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Timing views for the top leave this driver out, since the model would add it to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# MODE
# Functional mode: scan shift is off. The flow leaves scan_en free instead, so that
# repair after the tree also sees the shift paths, whose hold is the tightest.
if {[info exists ::scan_en_free]} {
  set_input_delay -clock clk 0 [get_ports scan_en]
  # Sign-off holds scan_en constant in both modes, so the flow does not time it either.
  set_false_path -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/dsr_electrical.sdc

# The fakeregfiles have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

set scan_budget 500
source constraints/dsr_slice_ports.sdc
