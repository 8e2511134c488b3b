source flow/common.tcl
open_stage 2_scan SS

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# AREA
# Hold buffers on the macro inputs come on top of the synthesized cells, so the core is
# sized for them now.
set cell_area 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    continue
  }
  set macro_area [expr {$macro_area + [master_area $master]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![regexp {clk} [$mterm getName]]} {
      incr macro_inputs
    }
  }
}
set hold_area [expr {$macro_inputs * $hold_buffers_per_macro_input * [master_area [$db findMaster $hold_buffer]]}]
set area_side [expr {sqrt(($cell_area + $hold_area + $macro_area) / $target_utilization)}]

# The ring needs four mirrored pairs side by side along the south edge.
set ring [$db findMaster $ring_master]
set ring_row [expr {4 * (2.0 * [$ring getWidth] / $dbu + $ring_channel)}]
set core_side [expr {max($area_side, $ring_row + 2 * $macro_halo)}]
set core_side [expr {ceil($core_side / $floorplan_grid) * $floorplan_grid}]
set die_side [expr {$core_side + 2 * $core_margin}]

# DIE AND ROWS
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
make_platform_tracks
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# REPORT
set file [open $report_dir/floorplan.txt w]
puts $file [format "cell area          %9.1f um2" $cell_area]
puts $file [format "macro inputs       %9d" $macro_inputs]
puts $file [format "hold allowance     %9.1f um2 (%d BUFx2 per input)" $hold_area $hold_buffers_per_macro_input]
puts $file [format "macro area         %9.1f um2" $macro_area]
puts $file [format "side for %2.0f%%      %9.2f um" [expr {100 * $target_utilization}] $area_side]
puts $file [format "ring row           %9.2f um" $ring_row]
puts $file [format "core               %9.2f um square" $core_side]
puts $file [format "die                %9.2f um square" $die_side]
puts $file [format "planned use        %9.1f %%" [expr {100 * ($cell_area + $hold_area + $macro_area) / $core_side / $core_side}]]
close $file
puts [exec cat $report_dir/floorplan.txt]

save_stage 3_floorplan
