source flow/platform.tcl

set level $::env(LEVEL)
set database $::env(DB)
if {![file readable $database]} {
  puts "ERROR: missing database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "ERROR: $database holds [$block getName], not $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc target {name figure limit verdict} {
  puts [join [list target $::level $name $figure $limit [expr {$verdict ? "PASS" : "FAIL"}]] \t]
}

# CELLS
# Taps, fill, end caps and decaps carry no signal and are not counted as cells.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
  if {![llength $signals] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match $slvt_pattern [$master getName]]} { incr slvt }
}
if {!$cells} {
  puts "ERROR: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
target slvt_share [format "%.1f %% (%d of %d cells)" $share $slvt $cells] "at most 25 %" [expr {$share <= 25.0}]

if {$level eq "dsr_slice"} {
  # UTILIZATION
  # Standard cells and macros over the core, as the floorplan was sized. The hold buffers
  # that the floorplan allowed for are real cells by then.
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  target utilization [format "%.1f %% ((%.0f + %.0f) / %.0f um2)" $utilization $cell_area $macro_area $core_area] \
    "at most 46 %" [expr {$utilization <= 46.0}]

  # SQUARENESS
  set difference [expr {abs([um [$die dx]] - [um [$die dy]])}]
  target square [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]] \
    "sides within $floorplan_grid um" [expr {$difference <= $floorplan_grid + 1e-6}]
} else {
  # ASPECT
  set difference [expr {abs([um [$die dx]] - 2 * [um [$die dy]])}]
  target aspect [format "%.2f x %.2f um (%.3f)" [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}]] \
    "2:1 within $floorplan_grid um" [expr {$difference <= $floorplan_grid + 1e-6}]

  # CHANNELS
  # Slices in the south and north rows, west to east. Only the gaps between neighbours in
  # a row are channels. The spine between the rows and the end columns are not.
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows {south {} north {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dsr_slice"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMax] <= $middle ? "south" : "north"}]
    dict lappend rows $row [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {row slices} $rows {
    if {[llength $slices] != 4} {
      puts "ERROR: [llength $slices] slices in the $row row, expected 4"
      exit 1
    }
    set slices [lsort -integer -index 0 $slices]
    foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
      set gap [um [expr {[lindex $east 0] - [lindex $west 1]}]]
      target "channel [lindex $west 2]-[lindex $east 2]" [format "%.2f um" $gap] "0 to 12 um" \
        [expr {$gap > 0 && $gap <= 12.0}]
    }
  }
}
puts "end\t$level"
