# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Timing views for the top leave this driver out, since the model would add it to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# MODE
# Shift mode: every flop takes SI, and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

source constraints/dsr_electrical.sdc

# The fakeregfiles have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

set scan_budget 3000
source constraints/dsr_slice_ports.sdc
