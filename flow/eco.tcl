source flow/common.tcl

# A second round starts from the first one's routed database.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "13_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "14_eco"}]
open_stage $eco_from {SS FF}
# Settings that only the ECO rounds read, where the level has them.
if {[file exists flow/${design}_eco.tcl]} { source flow/${design}_eco.tcl }

# A level can leave the repair out: the stage then passes the routed database on as it is.
if {[info exists eco_repair] && !$eco_repair} {
  puts "eco: no repair at this level"
  save_stage ${eco_stage}_grt
  exit
}

# ECO ON THE ROUTED DATABASE
# Hold, slew and the last setup misses are repaired with the parasitics of the routes
# (extracted in a session of its own), and only the nets that the repair touched are
# routed again.
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/$eco_from.spef
}
set scan_en_free 1
# scan_en stays untimed here, so the scan enables count as unconstrained.
lappend unconstrained_allowed {*/SE}
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
report_stage_timing ${eco_stage}_before

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SLEW ON THE ROUTES
# repair_design judges slew on its own placement estimates, not on the routes' SPEF: in
# run s18 it found 2 slew violations where the routes read 4 pins at 0.326 ns on one net
# (a NOR2x1 driving 17 fF of wire), and sign-off read the same. Each driver of a net with
# a pin over $eco_routed_slew_margin percent below the limit, as the routes read it, is
# sized up to the next larger cell of its function and threshold voltage, up to three
# times.
proc next_larger_cell {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.+)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $name all base suffix]} { return "" }
  set area [get_property $lib_cell area]
  set best ""
  set library [lindex [split [get_full_name $lib_cell] /] 0]
  foreach other [get_lib_cells $library/${base}x*_$suffix] {
    if {![regexp "^[string map {. \\.} $base]x\[0-9p\]+f?_$suffix\$" [get_name $other]]} continue
    if {[get_property $other dont_use] || ![sta::equiv_cells $lib_cell $other]} continue
    set other_area [get_property $other area]
    if {$other_area <= $area} continue
    if {$best eq "" || $other_area < [get_property $best area]} { set best $other }
  }
  return $best
}

# The longest stretch (um) of a net's pin box over a hardened block. The blocks' boxes are
# read once: the top has some 400,000 instances with its fill.
set ::block_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::block_boxes [$inst getBBox] }
}
proc net_over_block {net} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} { return 0.0 }
  lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] x0 y0 x1 y1
  set longest 0
  foreach box $::block_boxes {
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width < 0 || $height < 0} continue
    set longest [expr {max($longest, $width, $height)}]
  }
  return [expr {$longest / double([$block getDbUnitsPerMicron])}]
}
set wide_candidates [dict create]

if {[info exists eco_routed_slew_margin]} {
  set limit [sta::max_slew_check_limit]
  set threshold [expr {$limit * (1 - $eco_routed_slew_margin / 100.0)}]
  set sized [dict create]
  set split_nets [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $threshold} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        # A slow wire behind a fast driver is split below, not sized ($eco_split_wire_slew).
        if {[info exists eco_split_wire_slew] && $eco_split_wire_slew
            && [get_property $driver slew_max] < $threshold / 2} {
          # Over a hardened block no buffer can stand on the way: such a net is widened below.
          if {[info exists eco_wide_over_blocks] && [net_over_block [sta::sta_to_db_net $net]] >= $eco_wide_min_overlap} {
            dict set wide_candidates [get_full_name $net] 1
            continue
          }
          if {![dict exists $split_nets [get_full_name $net]]} {
            puts [format "eco: net %s is slow from its wire: %.0f ps at %s, %.0f ps at its driver %s" \
              [get_full_name $net] $slew [get_full_name $pin] \
              [get_property $driver slew_max] [get_full_name $driver]]
          }
          dict set split_nets [get_full_name $net] 1
          continue
        }
        dict set drivers [get_full_name $cell] $cell
      }
    }
    if {![dict size $drivers]} break
    set count 0
    dict for {name cell} $drivers {
      set larger [next_larger_cell [get_lib_cells -of_objects $cell]]
      if {$larger eq ""} {
        puts "eco: $name ([get_property $cell ref_name]) drives a routed slew over [format %.0f $threshold] ps and has no larger cell"
        foreach driver [get_pins -of_objects $cell -filter "direction == output"] {
          set net [get_nets -quiet -of_objects $driver]
          if {$net ne ""} { dict set split_nets [get_full_name $net] 1 }
        }
        continue
      }
      replace_cell $cell $larger
      dict set sized $name [get_name $larger]
      incr count
    }
    puts "eco: round $round of routed slew, [dict size $drivers] drivers over [format %.0f $threshold] ps, $count sized up"
    if {!$count} break
  }
  dict for {name master} $sized { puts "eco: $name sized up to $master for the routed slew" }
}

# WIDE WIRES OVER BLOCKS
# Over a hardened block the top has only M6 and M7, and no repeater can stand there: run
# t17's worst setup path (-145.7 ps) crossed u_slice_2 on M6 in one span, 5.26 kohm over
# 178 um as extracted, for 283 ps, and a split put its buffer beside the driver. Where a
# level asks for it ($eco_wide_over_blocks), a signal net whose pins span more than
# $eco_wide_min_overlap um over a block and whose wire takes more than
# $eco_wide_wire_delay ps at SS, on a path with less than $eco_wide_slack ps of setup
# slack, or that the routed slew step found slow from its wire, is routed again with the
# rule of double width and spacing.
set extra_nets [dict create]
if {[info exists eco_wide_over_blocks] && $eco_wide_over_blocks} {
  # As the block tree's rule (flow/global_route.tcl): wide on M6 and M7 only, where the
  # deck's M6.W.3 and M7.W.3 forbid an even multiple of the minimum width, so the doubled
  # width gets one minimum more; below M6 the layers' own width (Rect Only at the pins),
  # with the doubled spacing everywhere.
  if {[$block findNonDefaultRule eco_wide] eq "NULL"} {
    create_ndr -name eco_wide -spacing *2 -width *2
    set rule [$block findNonDefaultRule eco_wide]
    set wide_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      if {[$layer getRoutingLevel] < $wide_level} {
        $layer_rule setWidth [$layer getWidth]
      } elseif {[$layer_rule getWidth] % (2 * [$layer getMinWidth]) == 0} {
        $layer_rule setWidth [expr {[$layer_rule getWidth] + [$layer getMinWidth]}]
      }
    }
    puts "eco: rule eco_wide: [join [lmap layer [list M2 M5 M6 M7] {format {%s %.3f um} $layer [expr {[[$rule getLayerRule [[ord::get_db_tech] findLayer $layer]] getWidth] / double([$block getDbUnitsPerMicron])}]}] {, }]"
  }
  set wide_rule [$block findNonDefaultRule eco_wide]
  set widened 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    set name [$net getName]
    set reason ""
    if {[dict exists $wide_candidates $name]} {
      set reason "slow from its wire"
    } else {
      if {[net_over_block $net] < $eco_wide_min_overlap} continue
      set sta_net [sta::find_net $name]
      if {$sta_net eq "NULL" || $sta_net eq ""} continue
      set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set slack [get_property $driver slack_max]
      if {$slack eq "" || $slack >= $eco_wide_slack} continue
      set from [get_property $driver arrival_max_fall]
      set from_rise [get_property $driver arrival_max_rise]
      set delay 0
      foreach load [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
        foreach {at start} [list [get_property $load arrival_max_fall] $from [get_property $load arrival_max_rise] $from_rise] {
          if {$at ne "" && $start ne ""} { set delay [expr {max($delay, $at - $start)}] }
        }
      }
      if {$delay <= $eco_wide_wire_delay} continue
      set reason [format "%.0f ps of wire, %.1f ps of slack" $delay $slack]
    }
    $net setNonDefaultRule $wide_rule
    dict set extra_nets $name $net
    incr widened
    puts [format "eco: net %s over a block (%.0f um) routed again at double width and spacing: %s" \
      $name [net_over_block $net] $reason]
  }
  puts "eco: $widened nets over blocks routed again at double width and spacing"
}

# CLOCK SINKS
# A register left far from its leaf buffer gets a slow clock edge on the routes (run s15:
# 138 ps at SS on one pin, 25 um from its buffer across two ring banks, the rest at most
# 58 ps). Each clock pin over $eco_clock_slew is moved to the nearest leaf net of the
# same clock gate whose arrival is within $eco_clock_tolerance of its own, no further than
# $clock_move_limit um: on run t16's routes the nearest such leaf of the pt_clk reset
# synchronizer stood 398 um away, and its registers read +393.7 ps there (the slice's
# moves have been 9.2 um at most).
set clock_move_limit 30.0
if {![info exists extra_nets]} { set extra_nets [dict create] }
set moved_clock_nets {}
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set root [regsub {^clknet_leaf_[0-9]+_} [$net getName] ""]
  dict lappend leaves $root [list $net [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise] \
    [[$driver getInst] getLocation]]
}
set unmoved {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] <= $eco_clock_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set root [regsub {^clknet_leaf_[0-9]+_} [$old_net getName] ""]
  if {![dict exists $leaves $root]} {
    puts "eco: clock pin [get_full_name $pin] over the slew, left on [$old_net getName], which is no leaf net"
    lappend unmoved $iterm
    continue
  }
  set arrival [get_property [get_pins [[[$old_net getFirstOutput] getInst] getName]/Y] arrival_max_rise]
  lassign [[$iterm getInst] getLocation] px py
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_arrival location
    if {$net eq $old_net || abs($leaf_arrival - $arrival) > $eco_clock_tolerance} continue
    set distance [expr {abs([lindex $location 0] - $px) + abs([lindex $location 1] - $py)}]
    if {$distance > $clock_move_limit * [$block getDbUnitsPerMicron]} continue
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  if {$best eq ""} {
    puts "eco: clock pin [get_full_name $pin] over the slew, left: no leaf net of $root within $eco_clock_tolerance ps and $clock_move_limit um"
    lappend unmoved $iterm
    continue
  }
  $iterm disconnect
  $iterm connect [lindex $best 0]
  lappend moved_clock_nets $old_net [lindex $best 0]
  dict set extra_nets [$old_net getName] $old_net
  dict set extra_nets [[lindex $best 0] getName] [lindex $best 0]
  puts [format "eco: clock pin %s from %s to %s (%.1f um away)" [get_full_name $pin] [$old_net getName] \
    [[lindex $best 0] getName] [expr {[lindex $best 1] / 1000.0}]]
}

# Where a level asks for it ($eco_clock_buffer), the registers over the slew that found no
# leaf net get a buffer of their own beside them, driven from their net, one for each net
# (run t11: the pt_clk reset synchronizer 130 um from its leaf buffer, 164 ps at TT against
# 60; five more registers on long tree nets, 71 to 163 ps). The buffer's delay adds about
# 20 ps to their clock; the repair below sees it. Hardened blocks' clock pins are left to
# the block tree, and registers with less than $eco_clock_buffer_slack ps of setup slack
# on the paths they launch.
if {[info exists eco_clock_buffer] && [llength $unmoved]} {
  set groups [dict create]
  foreach iterm $unmoved {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    # A register whose launch has little setup slack is left: the buffer would make its
    # paths late (run t12: pt_out_valid's output path at -25.7 ps after its buffer).
    set launch_slack ""
    foreach out_pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $out_pin slack_max]
      if {$pin_slack ne "" && ($launch_slack eq "" || $pin_slack < $launch_slack)} { set launch_slack $pin_slack }
    }
    if {$launch_slack ne "" && $launch_slack < $eco_clock_buffer_slack} {
      puts "eco: [$inst getName] left without a clock buffer: [format %.1f $launch_slack] ps of setup slack from it"
      continue
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {net_name iterms} $groups {
    set old_net [$block findNet $net_name]
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set name eco_clkbuf_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_clock_buffer] $name]
    if {$buffer eq "NULL"} { fail "$name: an instance of that name exists" }
    set new_net [odb::dbNet_create $block ${name}_clk]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new_net
    }
    lappend moved_clock_nets $old_net $new_net
    dict set extra_nets $net_name $old_net
    dict set extra_nets [$new_net getName] $new_net
    puts "eco: $name on $net_name for [join [lmap i $iterms {[$i getInst] getName}] {, }]"
    incr count
  }
}

# PORT REGISTERS ON THE ROUTES
# A round that routes every net again (the top's first) balances the port registers of
# a level that bounds their skew, on the routes' extraction (flow/port_balance.tcl).
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) && [info exists port_skew_clocks]} {
  source flow/port_balance.tcl
}

# LEFTOVER ROUTING VIOLATIONS
# The nets in the last detailed route's violations, and those with a pin within
# $eco_clear_margin um of one, lose their wires and are routed again with the ECO's nets
# (run s15: 11 shorts of two read data nets of ring bank 0 over the bank's pin field).
set drc_report $report_dir/${eco_from}_drc.rpt
if {![file exists $drc_report]} { fail "$drc_report: no detailed-routing report of $eco_from" }
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($eco_clear_margin * $dbu)}]
set boxes {}
set channel [open $drc_report]
foreach line [split [read $channel] \n] {
  if {[regexp {srcs:} $line]} {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net eq "NULL"} { set net [$block findNet $name] }
      if {$net eq "NULL"} { fail "$drc_report: net $name is not in the database" }
      if {[$net getSigType] ni {POWER GROUND}} { dict set extra_nets [$net getName] $net }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line all x1 y1 x2 y2]} {
    lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
  }
}
close $channel
set violation_nets [dict size $extra_nets]

# A wire of double width meets a cell's pin or a via in a shape that is not a rectangle,
# which M2 to M7 forbid (Rect Only): the top's slice clock tree kept 36 such markers at
# its buffers' pins after 64 routing passes (run t11; 27 in t10). Such a net of the ECO
# is routed again with the rule's double spacing and the layer's own width.
set narrowed 0
dict for {name net} $extra_nets {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "block_tree"} continue
  if {[$block findNonDefaultRule block_tree_narrow] eq "NULL"} {
    create_ndr -name block_tree_narrow -spacing *2
  }
  $net setNonDefaultRule [$block findNonDefaultRule block_tree_narrow]
  incr narrowed
}
if {$narrowed} { puts "eco: $narrowed slice clock tree nets in violations routed again at the layers' own width" }
if {[llength $boxes]} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
      foreach area $boxes {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          dict set extra_nets [$net getName] $net
          break
        }
      }
    }
  }
}
puts "eco: [llength $boxes] violations of $eco_from, [dict size $extra_nets] nets to route again"

# PARASITICS FOR THE REPAIR
# Every net is estimated from placement, and the SPEF then replaces the estimates of the
# routed nets, so that a net that the repair creates or splits is estimated from
# placement too. Without the estimator set up, such nets fell back to the wire-load model
# (EST-0027), which read a buffered register output too slow, and hold repair missed
# three endpoints that the routes then showed at -17.4 ps (run s16). The estimator is set
# up after the clock pins have moved: an edit made while it watches leaves its nets
# invalid, and the resizer then stops (EST-0104). The clock nets whose pins moved keep
# placement estimates.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/$eco_from.spef
}
foreach net $moved_clock_nets {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
report_stage_timing ${eco_stage}_estimated

# SPLIT NETS
# A driver with no larger cell and a routed slew over the margin (run t13: five BUFx24
# repeaters on the spine's long nets) has its net split: the resizer repairs it with a
# wire length bound of half the net's span, so that it puts a buffer on the way.
if {[info exists split_nets]} {
  set dbu [$block getDbUnitsPerMicron]
  dict for {name unused} $split_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "net $name to split is not in the block" }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set bound [expr {max(20.0, $span / 2)}]
    if {[catch {rsz::repair_net_cmd [sta::find_net $name] [sta::distance_ui_sta $bound] 0 0} message]} {
      fail "the split of net $name stopped: $message"
    }
    puts [format "eco: net %s (%.0f um across) repaired with a wire length bound of %.0f um" $name $span $bound]
  }
}

# REPAIR
# Sign-off's own extraction reads some slews higher than ours (run s15: 13 pins over at SS
# where the repair saw 5), so the repair keeps a margin below the limit.
repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
# A level can keep a wider setup margin in its ECO rounds ($eco_setup_margin), for what the
# legalization and the routing of the repaired nets take back.
# A round of its own can have a wider one ($eco_setup_margin_rounds, round to margin).
set round_setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
if {[info exists eco_setup_margin_rounds] && [dict exists $eco_setup_margin_rounds $eco_stage]} {
  set round_setup_margin [dict get $eco_setup_margin_rounds $eco_stage]
}
puts "eco: setup margin $round_setup_margin ps in $eco_stage"
repair_timing -setup -setup_margin $round_setup_margin -repair_tns 100 -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -max_buffer_percent 40
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -max_buffer_percent 40
report_stage_timing ${eco_stage}_repaired

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
# New cells keep a site clear on either side, so that they close no neighbour's pin.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend new_cells [sta::find_instance [$inst getName]] }
}
set_placement_padding -instances $new_cells -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# PIN ACCESS
# A new cell can close the last access point of a neighbour's pin, and the detailed
# router then stops when it reroutes that net (DRT-1231, about forty minutes into the
# first ECO of the slice). Pin access is computed once the cells are legal; new or moved
# cells beside a pin without access get two sites of padding and are placed again, until
# every pin has access.
proc changed {inst} {
  set name [$inst getName]
  if {![dict exists $::before $name]} { return 1 }
  lassign [dict get $::before $name] master location
  return [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
}

proc blind_instances {} {
  set blind {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![llength [$iterm getPrefAccessPoints]]} {
        lappend blind $inst
        break
      }
    }
  }
  return $blind
}

set changed_cells {}
foreach inst [$block getInsts] {
  if {[changed $inst]} { lappend changed_cells $inst }
}
set margin_x [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
for {set round 0} {1} {incr round} {
  pin_access
  set blind [blind_instances]
  puts "eco: round $round, [llength $blind] cells with a pin that has no access point"
  if {![llength $blind]} break
  if {$round == 3} { fail "pins without access after three rounds: [lmap i [lrange $blind 0 9] {$i getName}]" }
  set blockers {}
  foreach inst $blind {
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach other $changed_cells {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $margin_x && [$other_box xMin] <= [$box xMax] + $margin_x &&
          [$other_box yMax] >= [$box yMin] - $height && [$other_box yMin] <= [$box yMax] + $height} {
        dict set blockers [$other getName] $other
      }
    }
  }
  if {![dict size $blockers]} { fail "pins without access and no new cell beside them: [lmap i [lrange $blind 0 9] {$i getName}]" }
  set_placement_padding -instances [lmap name [dict keys $blockers] {sta::find_instance $name}] -left 2 -right 2
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $blockers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $report_dir/${eco_stage}_check_placement.rpt

# ROUTING
# The touched nets lose their wires and the global router routes only the nets without
# wires, around the wires that are kept (on the routed slice of run s13, with 2% of the
# wires removed, it routed those 1,522 nets and no others, with no overflow). The
# incremental router does not serve: it counts a wire removed after -start_incremental
# as used (8,091 edges of overflow in run s13), and where it finds overflow it rips up
# nets until every wire in the block is gone.
set changed_insts 0
set nets [dict create]
foreach inst [$block getInsts] {
  if {![changed $inst]} continue
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $extra_nets {
  dict set nets $name $net
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
# A round can route every net again (ECO_REROUTE_ALL=1 from the Makefile). At the top,
# the detailed router twice stopped on a pin without access point beside a new cell, on a
# net that kept its wires, each time about 45 minutes into the ECO's routing (run t11,
# DRT-1231 on u_steer.gen_skid_slot[0].word[457]/SI and u_merge.u_egress.entries[2303]/SI);
# the ECO's first two passes already took as long as a whole route's. With no wire kept,
# no pin is reached through an old wire (run t12: routed clean in about 70 minutes).
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: every net routed again"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: $changed_insts new, resized or moved cells, [dict size $nets] nets, $destroyed wires removed, $unrouted nets to route"
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $report_dir/${eco_stage}_congestion.rpt -verbose
report_cell_counts $report_dir/${eco_stage}_cells.txt
save_stage ${eco_stage}_grt
