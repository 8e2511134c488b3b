# Writes the boxes (um) of revision B's north-east corner for scripts/layout_picture.py:
# the window as the die, every placed cell in it ('touched' where revision B added it or
# changed its master or place against revision A, 'cell' otherwise), the slices, and
# revision B's egress pins ('pin').
#
#   REVA_DB=.../dsr_top/final.odb REVB_DB=.../dsr_top_revb/final.odb OUT=boxes.txt \
#     [WINDOW="x0 y0 x1 y1"] openroad -exit scripts/revb_corner_boxes.tcl
#
# Without WINDOW: the east third of the die, 120 um deep from the north edge.
foreach var {REVA_DB REVB_DB OUT} {
  if {![info exists ::env($var)]} { puts "revb_corner_boxes: $var is not set"; exit 1 }
}
foreach var {REVA_DB REVB_DB} {
  if {![file exists $::env($var)]} { puts "revb_corner_boxes: $::env($var) does not exist"; exit 1 }
}

# Revision A's cells, from a database of their own: master and place by name.
set reva [odb::dbDatabase_create]
odb::read_db $reva $::env(REVA_DB)
set before [dict create]
foreach inst [[[$reva getChip] getBlock] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
odb::dbDatabase_destroy $reva

read_db $::env(REVB_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
lassign [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
  [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]] dx0 dy0 dx1 dy1
if {[info exists ::env(WINDOW)]} {
  lassign $::env(WINDOW) wx0 wy0 wx1 wy1
} else {
  lassign [list [expr {$dx1 - ($dx1 - $dx0) / 3.0}] [expr {$dy1 - 120.0}] $dx1 $dy1] wx0 wy0 wx1 wy1
}
set file [open $::env(OUT) w]
puts $file "die $wx0 $wy0 $wx1 $wy1"
proc inside {box} {
  upvar scale scale wx0 wx0 wy0 wy0 wx1 wx1 wy1 wy1
  return [expr {[$box xMax] / $scale > $wx0 && [$box xMin] / $scale < $wx1 &&
                [$box yMax] / $scale > $wy0 && [$box yMin] / $scale < $wy1}]
}
set counts [dict create cell 0 touched 0 macro 0 pin 0]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  # Taps, fill and decap are left out, as in scripts/check_revb_eco.tcl: the final stage
  # fills each revision afresh.
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  if {![inside $box]} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {![dict exists $before $name] || [dict get $before $name] ne [list [$master getName] [$inst getLocation]]} {
    set kind touched
  } else {
    set kind cell
  }
  dict incr counts $kind
  puts $file "$kind [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}
foreach bterm [$block getBTerms] {
  if {![regexp {^out_(valid|ready|data|desc)} [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {![inside $box]} continue
    dict incr counts pin
    # A pin is drawn at least 1 um across, so that it shows.
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    puts $file "pin [expr {$cx - 0.5}] [expr {$cy - 1.0}] [expr {$cx + 0.5}] $cy"
  }
}
close $file
puts "revb_corner_boxes: window $wx0 $wy0 $wx1 $wy1: $counts"
