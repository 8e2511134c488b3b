source flow/platform.tcl

set design $::env(DESIGN)
set database $::env(DB)
set build_dir [file dirname $database]
set block_lefs {}
set block_libs {}
source flow/$design.tcl
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}

proc pass {message} {
  puts "ok:   $message"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# The side of a macro that its signal pins face, from the placed pin shapes.
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                     south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  }
}

# The die edge that a port's pin touches.
proc port_side {bterm} {
  set box [$bterm getBBox]
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  return none
}

proc port_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return [[$box getTechLayer] getName] }
  }
  return none
}

# ROUTING LAYERS
# The targets are the locked routing limits of the level.
set limits [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(M\d)"} [read $limits] -> top_layer
close $limits
if {$max_signal_layer ne $top_layer} {
  miss "settings route signals to $max_signal_layer, the limit is $top_layer"
}
set max_level [[$tech findLayer $top_layer] getRoutingLevel]
set min_level [[$tech findLayer M2] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $max_level || [$block getMinRoutingLayer] != $min_level} {
  miss "database routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], planned M2 to $top_layer"
} else {
  pass "signal layers M2 to $top_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [[$tech findLayer [port_layer $bterm]] getRoutingLevel] > $max_level} {
    incr high_pins
  }
}
if {$high_pins} { miss "$high_pins pins above $top_layer" } else { pass "every pin at or below $top_layer" }

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# KEEP-OUTS
# No row may come within the halo of a macro.
set halo [expr {round($macro_halo * $dbu) - 1}]
set crowded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      lappend crowded [$inst getName]
      break
    }
  }
}
if {[llength $crowded]} {
  miss "rows inside the $macro_halo um halo of [join $crowded {, }]"
} else {
  pass "$macro_halo um keep-out around every macro"
}

if {$design eq "dsr_slice"} {
  # SLICE SIZE
  set macro_inputs 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![regexp {clk} [$mterm getName]]} {
        incr macro_inputs
      }
    }
  }
  set hold_area [expr {$macro_inputs * $hold_buffers_per_macro_input * 0.0729}]
  set utilization [expr {100 * ($cell_area + $hold_area + $macro_area) / $core_area}]
  if {abs($utilization - 46) > 3} {
    miss [format "utilization %.1f%% with the hold allowance, target 46%%" $utilization]
  } else {
    pass [format "utilization %.1f%% with the hold allowance" $utilization]
  }
  if {[$die dx] != [$die dy]} {
    miss "die [um [$die dx]] x [um [$die dy]] um is not square"
  } else {
    pass "die [um [$die dx]] um square"
  }

  # PINS
  set strays {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[port_side $bterm] ne "north" || [port_layer $bterm] ni $pin_layers} {
      lappend strays [$bterm getName]
    }
  }
  if {[llength $strays]} {
    miss "[llength $strays] ports off the north edge or off [join $pin_layers /]: [lrange $strays 0 5]"
  } else {
    pass "every port on the north edge on [join $pin_layers /]"
  }

  # RING
  # Eight upright banks along the south edge, in pairs whose pin edges face a channel of
  # at most 12 um.
  set ring {}
  foreach inst [instances_of $ring_master] {
    lappend ring [list [[$inst getBBox] xMin] $inst]
  }
  set ring [lmap entry [lsort -integer -index 0 $ring] {lindex $entry 1}]
  if {[llength $ring] != 8} { miss "[llength $ring] ring macros, expected 8" }
  foreach inst $ring {
    set box [$inst getBBox]
    if {[$box getDY] < [$box getDX]} { miss "[$inst getName] lies on its side" }
    if {[$box yMin] - [$core yMin] > $dbu} { miss "[$inst getName] is not on the south edge" }
  }
  foreach {west east} $ring {
    set names "[$west getName] and [$east getName]"
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
      miss "$names do not face each other (pins [pin_side $west] and [pin_side $east])"
    } elseif {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
      miss "$names are not level"
    } elseif {$channel > 12.0 || $channel <= 0} {
      miss "$names face a channel of $channel um"
    } else {
      pass "$names face a $channel um channel"
    }
  }

  # DSS TABLE
  foreach inst [instances_of $dss_master] {
    set box [$inst getBBox]
    set wall [expr {[$box xMin] - [$core xMin] < $dbu ? "west" : ([$core xMax] - [$box xMax] < $dbu ? "east" : "none")}]
    set inward [dict get {west east east west none none} $wall]
    if {$wall eq "none" || [pin_side $inst] ne $inward} {
      miss "[$inst getName] is not on a side wall facing inward"
    } elseif {[um [expr {[$core yMax] - [$box yMax]}]] > $dss_depth + 1.0} {
      miss "[$inst getName] is not near the port edge"
    } else {
      pass "[$inst getName] on the $wall wall, pins inward"
    }
  }
} else {
  # TOP SIZE
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 2.0) > 0.02} { miss [format "die aspect %.3f, target 2" $aspect] } else { pass [format "die aspect %.3f" $aspect] }
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  pass [format "utilization %.1f%%" $utilization]

  # SLICES
  # u_slice_k stands in column k/2 and row k%2: the south row upright, the north row
  # mirrored so that both face the spine.
  set columns {}
  for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst u_slice_$k]
    if {$inst eq "NULL"} { miss "u_slice_$k missing"; continue }
    set box [$inst getBBox]
    set row [expr {$k % 2}]
    set orientation [$inst getOrient]
    if {$orientation ne [lindex {R0 MX} $row]} { miss "u_slice_$k is $orientation" }
    if {($row == 0) != ([$box yMax] < ([$die yMin] + [$die yMax]) / 2)} { miss "u_slice_$k in the wrong row" }
    dict lappend columns [expr {$k / 2}] $box
  }
  set widest 0
  for {set column 0} {$column < 3} {incr column} {
    set gap [um [expr {[[lindex [dict get $columns [expr {$column + 1}]] 0] xMin] - [[lindex [dict get $columns $column] 0] xMax]}]]
    set widest [expr {max($widest, $gap)}]
    if {$gap <= 0} { miss "columns $column and [expr {$column + 1}] overlap or are out of order" }
  }
  if {$widest > 12.0} { miss "channel of $widest um between slice columns" } else { pass "channels at most $widest um" }
  set south_top [[lindex [dict get $columns 0] 0] yMax]
  set north_bottom [[lindex [dict get $columns 0] 1] yMin]
  set spine_low [um $south_top]
  set spine_high [um $north_bottom]
  pass [format "spine %.2f um" [expr {$spine_high - $spine_low}]]

  # PINS
  set middle_left [um [[lindex [dict get $columns 1] 0] xMax]]
  set middle_right [um [[lindex [dict get $columns 2] 0] xMin]]
  set strays {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set side [port_side $bterm]
    set box [$bterm getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    switch -glob $name {
      pt_in_* - pt_clk - pt_rst_n { set wanted west; set at_spine 1 }
      pt_out_* { set wanted east; set at_spine 1 }
      in_* { set wanted west; set at_spine 0 }
      out_* { set wanted east; set at_spine 0 }
      default { set wanted south; set at_spine 0 }
    }
    if {$side ne $wanted} {
      lappend strays "$name ($side)"
    } elseif {$at_spine && ($y < $spine_low || $y > $spine_high)} {
      lappend strays "$name (off the spine)"
    } elseif {[string match s_axil_* $name] && ($x < $middle_left || $x > $middle_right)} {
      lappend strays "$name (off the middle channel)"
    }
  }
  if {[llength $strays]} {
    miss "[llength $strays] ports on the wrong edge: [lrange $strays 0 5]"
  } else {
    pass "ports on their edges"
  }

  # REVISION B
  # One M6 band over the north-east slice and the east column, and no other reservation.
  set obstructions [$block getObstructions]
  set bands 0
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $revision_b_layer && [$box yMax] == [$die yMax] && [$box xMax] == [$die xMax]} {
      incr bands
    }
  }
  if {$bands != 1 || [llength $obstructions] != 1} {
    miss "expected one $revision_b_layer band for revision B, found [llength $obstructions] routing blockages"
  } else {
    pass "$revision_b_layer band for revision B"
  }
}

# SCAN
# Every flop outside the synchronizers is an SDFH whose SE comes from scan_en, through
# buffers at most.
set unscanned {}
set file [open $build_dir/scan_exclude.txt]
foreach pattern [split [string trim [read $file]] \n] { lappend unscanned $pattern }
close $file

proc from_port {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set plain {}
set chained {}
set loose {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded && [string match ${scan_flop_prefix}* $master]} {
    lappend chained $name
    continue
  }
  if {$excluded} continue
  if {![string match ${scan_flop_prefix}* $master]} {
    lappend plain $name
    continue
  }
  incr scan_flops
  set se [[$inst findITerm SE] getNet]
  if {$se eq "NULL" || [from_port $se] ne "scan_en"} { lappend loose $name }
}
if {[llength $plain]} { miss "[llength $plain] flops without scan: [lrange $plain 0 5]" }
if {[llength $loose]} { miss "[llength $loose] scan flops with SE off scan_en: [lrange $loose 0 5]" }
if {[llength $chained]} { miss "[llength $chained] synchronizer flops made scan flops: [lrange $chained 0 5]" }
if {![llength $plain] && ![llength $loose] && ![llength $chained]} { pass "$scan_flops scan flops, SE on scan_en" }

if {$misses} {
  puts "floorplan check of $database: $misses misses"
  exit 1
}
puts "floorplan check of $database: passed"
