source flow/common.tcl
source eco/revb.tcl
open_stage 2_repair SS

# DETAILED ROUTING WITH THE KEPT WIRES
# Every net that the ECO left alone keeps its wires; the router routes the nets that have
# none, from the guides that the incremental router gave them.
revb_routing_layers
source flow/blocked_pins.tcl
if {[clear_blocked_pins]} {
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $report_dir/3_route_congestion_blocked.rpt -verbose
}
detailed_route \
  -output_drc $report_dir/3_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Reported; a repair would add diodes and route again, which the run record counts.
check_antennas -report_file $report_dir/3_route_antennas.rpt

report_cell_counts $report_dir/3_route_cells.txt
save_stage 3_route
