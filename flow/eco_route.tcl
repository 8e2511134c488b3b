source flow/common.tcl
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "14_eco"}]
open_stage ${eco_stage}_grt SS

if {[info exists eco_repair] && !$eco_repair} {
  save_stage $eco_stage
  exit
}

source flow/blocked_pins.tcl
set cleared [clear_blocked_pins]

# ROUTING
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
if {$cleared} {
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $report_dir/${eco_stage}_congestion_blocked.rpt -verbose
}
detailed_route \
  -output_drc $report_dir/${eco_stage}_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/${eco_stage}_antennas.rpt
save_stage $eco_stage
