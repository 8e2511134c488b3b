source flow/common.tcl
open_stage 3_floorplan SS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set end_column [expr {($core_right - $core_left - 4 * $slice_width - 3 * $slice_channel) / 2}]

# SLICES
# u_slice_k stands in column k/2 from the west and row k%2 from the south. The south row
# is upright and the north row mirrored, so every port edge faces the spine.
for {set k 0} {$k < 8} {incr k} {
  set column [expr {$k / 2}]
  set row [expr {$k % 2}]
  set x [expr {$core_left + $end_column + $column * ($slice_width + $slice_channel)}]
  set y [expr {$row == 0 ? $core_bottom : $core_top - $slice_height}]
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name u_slice_$k -location [list $x $y] -orientation [lindex {R0 MX} $row]
  [$block findInst u_slice_$k] setPlacementStatus FIRM
}

# KEEP-OUTS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REVISION B
# Revision B moves the egress pins to the east third of the north edge. Its wires need
# a band of M6 over the north-east slice and the east column, kept free of routing now.
set north_east [[$block findInst u_slice_7] getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $revision_b_layer] \
  [$north_east xMin] [expr {[$die yMax] - round($revision_b_band * $dbu)}] [$die xMax] [$die yMax]

check_macros
save_stage 4_macros
