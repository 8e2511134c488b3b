source flow/common.tcl
open_stage 12_grt SS

# DETAILED ROUTING
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route \
  -output_drc $report_dir/13_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Each repair round needs the router again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -iterations 5
  detailed_route \
    -output_drc $report_dir/13_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $report_dir/13_route_antennas.rpt

save_stage 13_route
