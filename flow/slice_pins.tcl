source flow/common.tcl
open_stage 4_macros SS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus {name high {low 0}} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ORDER
# West to east: the metadata and controls over the west DSS half, then the eight byte
# lanes above their ring banks with each input bit beside the output bit of the same
# lane, the clock in the middle, and the release and event outputs at the east end.
set order [concat in_valid in_cmd [bus in_meta 127] rst_n scan_en [bus scan_in 3]]
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} { lappend order clk }
  foreach in_bit [bus in_data [expr {64 * $lane + 63}] [expr {64 * $lane}]] \
          out_bit [bus out_data [expr {64 * $lane + 63}] [expr {64 * $lane}]] {
    lappend order $in_bit $out_bit
  }
}
lappend order out_grant out_avail out_valid in_credit {*}[bus out_desc 95] \
  evt_dup evt_trim evt_oow evt_full evt_drop {*}[bus scan_out 3]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} { lappend ports [$bterm getName] }
}
if {[lsort $ports] ne [lsort $order]} {
  fail "pin order and slice ports differ: [llength $order] listed, [llength $ports] ports"
}

# NORTH EDGE
# Pins alternate between M3 and M5, each on its own layer's tracks, spread evenly along
# the core's width.
set left [expr {[$core xMin] + $dbu}]
set right [expr {[$core xMax] - $dbu}]
set step [expr {double($right - $left) / ([llength $order] - 1)}]
set top [expr {[$die yMax] / double($dbu)}]
set index 0
foreach pin $order {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set pitch [lindex [$grid getGridPatternX 0] 2]
  set x [expr {$left + $index * $step}]
  set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$x / double($dbu)}] $top] \
    -pin_size [list $width $pin_depth] -force_to_die_boundary
  incr index
}

save_stage 5_pins
