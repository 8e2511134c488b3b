source flow/common.tcl
open_stage 14_eco_grt SS

if {[info exists eco_repair] && !$eco_repair} {
  save_stage 14_eco
  exit
}

source flow/blocked_pins.tcl
set cleared [clear_blocked_pins]

# ROUTING
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
if {$cleared} {
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $report_dir/14_eco_congestion_blocked.rpt -verbose
}
detailed_route \
  -output_drc $report_dir/14_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/14_eco_antennas.rpt
save_stage 14_eco
