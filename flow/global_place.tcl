source flow/common.tcl
open_stage 6_pdn SS

read_constraints $func_sdc
check_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
global_placement -timing_driven -routability_driven -density $placement_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage_timing 7_gpl
save_stage 7_gpl
