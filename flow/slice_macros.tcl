source flow/common.tcl
open_stage 3_floorplan SS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value} {
  expr {round($value / $::site_width) * $::site_width}
}

# RING
# Bank b holds bytes 8b to 8b+7, so the banks run west to east in the order of out_data.
# Each pair stands back to back with its neighbours: the west bank mirrored (pins east),
# the east bank upright (pins west), both facing the shared channel.
set ring_banks [macros_of $ring_master]
if {[llength $ring_banks] != 8} { fail "expected 8 $ring_master, found [llength $ring_banks]" }
set ring_width [expr {[[[$block findInst [lindex $ring_banks 0]] getMaster] getWidth] / double($dbu)}]
set pair_width [expr {2 * $ring_width + $ring_channel}]
set ring_left [snap [expr {($core_left + $core_right - 4 * $pair_width) / 2}]]
foreach {west east} $ring_banks {
  place_macro -macro_name $west -location [list $ring_left $core_bottom] -orientation MY
  place_macro -macro_name $east -location [list [snap [expr {$ring_left + $ring_width + $ring_channel}]] $core_bottom] -orientation R0
  set ring_left [snap [expr {$ring_left + $pair_width}]]
}

# DSS TABLE
# The two halves of the mapping table stand on the side walls just below the port edge,
# pins facing inward, next to the metadata pins and the trimmer.
lassign [macros_of $dss_master] dss_west dss_east
set dss [[$block findInst $dss_west] getMaster]
set dss_bottom [expr {$core_top - $dss_depth - [$dss getHeight] / double($dbu)}]
place_macro -macro_name $dss_west -location [list $core_left $dss_bottom] -orientation MY
place_macro -macro_name $dss_east -location [list [snap [expr {$core_right - [$dss getWidth] / double($dbu)}]] $dss_bottom] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS AND TAPS
# Rows stop a halo short of every macro, so nothing is placed against its edges.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
save_stage 4_macros
