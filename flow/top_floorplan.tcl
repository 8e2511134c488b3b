source flow/common.tcl
open_stage 2_scan SS

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE
# Two rows of four slices either side of the spine. With the height set by the slices
# and the spine, the end columns take what the 2:1 aspect leaves.
set slice [$db findMaster $slice_master]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set core_height [expr {2 * $slice_height + $spine}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $floorplan_grid) * $floorplan_grid}]
set die_width [expr {$aspect * $die_height}]
set end_column [expr {($die_width - 2 * $core_margin - 4 * $slice_width - 3 * $slice_channel) / 2}]
if {$slice_channel > 12.0 || $end_column < $slice_channel} {
  fail "channel $slice_channel um and end column $end_column um do not fit the plan"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_platform_tracks
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# REPORT
set file [open $report_dir/floorplan.txt w]
puts $file [format "slice          %8.2f x %.2f um" $slice_width $slice_height]
puts $file [format "channel        %8.2f um" $slice_channel]
puts $file [format "spine          %8.2f um" [expr {$die_height - 2 * $core_margin - 2 * $slice_height}]]
puts $file [format "end column     %8.2f um" $end_column]
puts $file [format "die            %8.2f x %.2f um" $die_width $die_height]
close $file
puts [exec cat $report_dir/floorplan.txt]

save_stage 3_floorplan
