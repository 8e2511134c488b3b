source flow/common.tcl
source eco/revb.tcl
open_stage 1_pins {SS FF}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revb_unrouted_before 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} { incr revb_unrouted_before }
}

revb_routing_layers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# THE EGRESS CHAINS
# From each egress output back to its register. The registers keep their place and size.
set chains [lmap port [egress_outputs] {egress_chain $port}]
set chain_nets [dict create]
foreach chain $chains {
  lassign $chain port repeaters nets launch
  if {![regexp {^(SDF|DFF)} [[$launch getMaster] getName]]} {
    fail "$port is launched by [$launch getName] ([[$launch getMaster] getName]), not by a register"
  }
  set_dont_touch [sta::find_instance [$launch getName]]
  foreach net $nets { dict set chain_nets [$net getName] $net }
}
set ready_net [[$block findBTerm out_ready] getNet]
dict set chain_nets [$ready_net getName] $ready_net

# EDITS
# The global router follows the edits, so that only the touched nets get new guides.
global_route -start_incremental -verbose
remove_fillers

# PORT BUFFERS INTO THE BAND
# Each egress output's port buffer moves into the east column under the band: below its
# pin where the pin is over the column, and else at the column's west side, deeper the
# further west its pin lies, so that the wires fan out along the band. The wire from the
# buffer ahead of it, at revision A's pin, then rises through the east column.
set core [$block getCoreArea]
set column_west [expr {[[[$block findInst u_slice_7] getBBox] xMax] + round($macro_halo * $dbu)}]
set column_east [$core xMax]
set top [$core yMax]
lassign [revb_span] span_west
set span_west [expr {round($span_west * $dbu)}]
set moved_buffers 0
foreach chain $chains {
  lassign $chain port repeaters
  set buffer [lindex $repeaters 0]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    fail "$port has no port buffer"
  }
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set x [expr {max($column_west + $dbu / 2, min($pin_x - $width / 2, $column_east - $width - $dbu / 2))}]
  set depth [expr {$pin_x >= $column_west ? 0.0 : double($column_west - $pin_x) / ($column_west - $span_west)}]
  set y [expr {round($top - $dbu - $depth * $revb_buffer_depth * $dbu - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  incr moved_buffers
}
puts "revb: $moved_buffers port buffers moved into the east column under the band"

# OUT_READY'S INPUT
# Revision A's out_ready runs from its pin on the east edge through a hold buffer and the
# port buffer to the handshake logic by the egress registers. With the pin on the north
# edge, the wire still passed by the old pin (run t13: about 250 um there and back, and the
# hold buffer's 91 ps at SS; runs/revb_eco.rst). The buffer that drives the logic stays and
# moves under the new pin into the east column, as the egress outputs' port buffers do; the
# buffers between it and the pin, which revision A's hold repair put at its old pin, are
# removed, and the nets' repair below buffers the wire from the port buffer to the logic.
# Only non-inverting buffers count as the chain, so the function stays.
set ready_bterm [$block findBTerm out_ready]
set ready_chain {}
set net [$ready_bterm getNet]
while {1} {
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
  lappend ready_chain $inst
  set net ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
  if {$net eq "" || $net eq "NULL"} { fail "[$inst getName] on out_ready's input drives no net" }
}
if {![llength $ready_chain]} { fail "out_ready has no port buffer" }
set ready_buffer [lindex $ready_chain end]
set removed_cells {}
if {[llength $ready_chain] > 1} {
  set port_net [$ready_bterm getNet]
  set input [$ready_buffer findITerm A]
  if {$input eq "NULL"} { fail "[$ready_buffer getName] has no input A" }
  set old_nets {}
  foreach inst [lrange $ready_chain 0 end-1] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend old_nets [$iterm getNet] }
    }
  }
  $input disconnect
  $input connect $port_net
  foreach inst [lrange $ready_chain 0 end-1] {
    lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  foreach old $old_nets {
    dict unset chain_nets [$old getName]
    odb::dbNet_destroy $old
  }
}
set ready_out ""
foreach iterm [$ready_buffer getITerms] { if {[$iterm isOutputSignal]} { set ready_out [$iterm getNet] } }
dict set chain_nets [[$ready_bterm getNet] getName] [$ready_bterm getNet]
dict set chain_nets [$ready_out getName] $ready_out
set box [lindex [[lindex [$ready_bterm getBPins] 0] getBoxes] 0]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set width [[$ready_buffer getMaster] getWidth]
set x [expr {max($column_west + $dbu / 2, min($pin_x - $width / 2, $column_east - $width - $dbu / 2))}]
set depth [expr {$pin_x >= $column_west ? 0.0 : double($column_west - $pin_x) / ($column_west - $span_west)}]
$ready_buffer setLocation $x [expr {round($top - $dbu - $depth * $revb_buffer_depth * $dbu - [[$ready_buffer getMaster] getHeight])}]
puts "revb: out_ready's port buffer [$ready_buffer getName] moved under its pin; [llength $removed_cells] buffers between it and the pin removed: $removed_cells"

# STAGES ALONG THE NEW PATH
# Revision A's egress registers sit in the east column, 130 to 300 um below the band, and
# most chains are the register, an INVx1 beside it and a BUFx4 port buffer by revision A's
# pin on the east edge (run t10: 583 of 609 chains). Left to the nets' repair, the long
# wires from the INVx1 took 608 resizes and about 1,200 small buffers, over the budget of
# 1,500 before any setup repair; moving the INVx1 up the column did not help (run t10,
# runs/revb_eco.rst). So each such chain is laid out here: the path runs from the register
# up the column to its port buffer and then along the band to the pin, the INVx1 stays by
# the register (within $revb_inverter_reach um), the port buffer stands where the pin lies
# within $revb_repeater_reach um along the path (at the band's corner at the latest, since
# no cell stands over the north-east slice), and buffers of the port buffer's kind are
# added between them, evenly, each within $revb_repeater_reach um of the next. The
# register stays. Other chains have their repeaters moved, from the port buffer back, each
# one further than the reach from the next onto the line towards the register, the reach
# from the next one (or onto the register, which lies nearer).
set reach [expr {round($revb_repeater_reach * $dbu)}]
set inverter_reach [expr {round($revb_inverter_reach * $dbu)}]
set moved_repeaters 0
set added_stages 0
set laid_out 0
set band_drivers 0
set stage_master [[ord::get_db] findMaster $revb_stage_cell]
set band_driver [[ord::get_db] findMaster $revb_band_driver_cell]
if {$stage_master eq "NULL" || $band_driver eq "NULL"} { fail "no master $revb_stage_cell or $revb_band_driver_cell" }
proc path_point {lx ly cx cy p} {
  # The point at distance p from (lx, ly) along the path across to x = cx, then up to cy.
  set dx [expr {abs($cx - $lx)}]
  if {$p <= $dx} { return [list [expr {round($lx + ($cx > $lx ? $p : -$p))}] $ly] }
  return [list $cx [expr {round($ly + ($cy > $ly ? 1 : -1) * min($p - $dx, abs($cy - $ly)))}]]
}
foreach chain $chains {
  lassign $chain port repeaters nets launch
  lassign [$launch getLocation] lx ly
  set buffer [lindex $repeaters 0]
  if {[llength $repeaters] == 2 && [string match INV* [[[lindex $repeaters 1] getMaster] getName]]} {
    set inverter [lindex $repeaters 1]
    lassign [$buffer getLocation] cx cy
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [$box yMax]
    set vertical [expr {abs($cx - $lx) + abs($cy - $ly)}]
    set total [expr {$vertical + abs($px - $cx) + abs($py - $cy)}]
    lassign [$inverter getLocation] ix iy
    if {abs($ix - $lx) + abs($iy - $ly) > $inverter_reach} {
      $inverter setLocation $lx [expr {$ly + [[$launch getMaster] getHeight]}]
      incr moved_repeaters
    }
    # The port buffer's place on the path, and the stages ahead of it. A pin over the
    # north-east slice has its port buffer at the band's corner, level with the band, so
    # that its wire runs west along the band: placed up to the reach back from such a pin,
    # the buffer stood down to 145 um below the band, and the global router took 290 of
    # those wires west over the slice below the band and up again, up to 2.7 times their
    # direct length (revision B on t19, runs/revb_eco.rst).
    if {$px < $column_west} {
      set last $vertical
    } else {
      set last [expr {min($vertical, max(0, $total - $reach))}]
    }
    set stages [expr {$last <= $inverter_reach ? 0 : int(ceil(double($last - $inverter_reach) / $reach))}]
    $buffer setLocation {*}[path_point $lx $ly $cx $cy $last]
    if {$total - $last > $reach
        && [[$buffer getMaster] getName] ne $revb_band_driver_cell} {
      $buffer swapMaster $band_driver
      incr band_drivers
    }
    set master $stage_master
    set load [$buffer findITerm A]
    for {set i 0} {$i < $stages} {incr i} {
      set at [expr {$stages == 1 ? $inverter_reach : $inverter_reach + $i * double($last - $inverter_reach) / $stages}]
      set name revb_stage_${added_stages}
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation {*}[path_point $lx $ly $cx $cy $at]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      set feed [$load getNet]
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $net
      $load disconnect
      $load connect $net
      dict set chain_nets [$net getName] $net
      incr added_stages
    }
    incr laid_out
    continue
  }
  for {set m 1} {$m < [llength $repeaters]} {incr m} {
    lassign [[lindex $repeaters [expr {$m - 1}]] getLocation] nx ny
    set inst [lindex $repeaters $m]
    lassign [$inst getLocation] x y
    if {abs($x - $nx) + abs($y - $ny) <= $reach} continue
    set span [expr {abs($lx - $nx) + abs($ly - $ny)}]
    set t [expr {$span > $reach ? double($reach) / $span : 1.0}]
    $inst setLocation [expr {round($nx + $t * ($lx - $nx))}] [expr {round($ny + $t * ($ly - $ny))}]
    incr moved_repeaters
  }
}
global_connect
puts "revb: $laid_out chains laid out along their path with $added_stages buffers ($revb_stage_cell) added and $band_drivers port buffers sized to $revb_band_driver_cell; $moved_repeaters other repeaters moved"

# PARASITICS
# Revision A's extracted parasitics serve every net that keeps its route. The egress
# chains' nets, whose pins and port buffers moved, get placement estimates, and so does
# every net that the repair touches. The estimator is set up by one estimate of every net
# (estimating a single net before that crashed in computeAverageCutResistance), which the
# SPEF then replaces. It is set up after the moves: a cell moved once it watches leaves
# its nets invalid, and the resizer then stops (EST-0104, inconsistent parasitics state).
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $reva_dir/final.spef
}
set ::clock_tree_built 1
read_constraints $revb_sdc
set_propagated_clock [all_clocks]
dict for {name net} $chain_nets {
  est::estimate_parasitic_net [sta::find_net $name]
}
puts "revb: [llength $chains] egress outputs, [dict size $chain_nets] nets on their chains and out_ready estimated from placement"
report_egress_timing 2_repair_moved

# BUDGET
proc changes {} {
  set counts [dict create added 0 resized 0 moved 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {![dict exists $::before $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $::before $name] master location
    if {$master ne [[$inst getMaster] getName]} { dict incr counts resized }
    if {$location ne [$inst getLocation]} { dict incr counts moved }
  }
  # A removed cell counts as a change too, with the added ones' budget.
  dict set counts removed [llength $::removed_cells]
  return $counts
}

# REPAIR
# Only the egress chains and out_ready's input net: their wire lengths, slews and loads,
# then setup at each egress output. Nothing else in the top is touched.
set max_length [sta::distance_ui_sta $max_wire_length]
set unrepaired {}
dict for {name net} $chain_nets {
  set sta_net [sta::find_net $name]
  if {$sta_net ne "NULL" && [catch {rsz::repair_net_cmd $sta_net $max_length 0 0} message]} {
    lappend unrepaired $name
    puts "revb: the repair of net $name stopped: $message"
  }
}
puts "revb: [llength $unrepaired] chain nets left unrepaired: [lrange $unrepaired 0 9]"
report_egress_timing 2_repair_nets

# Setup at the egress outputs by sizing alone, within what the nets' repair left of the
# budget: every cell but the repeaters on the egress chains (the new ones among them) is
# dont_touch, and every endpoint but the egress outputs is false for setup in this session,
# so that the resizer spends its moves on the egress paths. Buffering is left out: the
# rebuffering move crashed on a path to an egress port (rsz::repair_setup_pin, run t5, in
# Network::isTopLevelPort), and cloning would copy the chains' inverters. Swaps of Vt are
# left out too: they come on top of the iterations (run t5: 1,926 cells resized in 931
# iterations, 1,386 of them Vt swaps).
set_dont_touch [get_cells *]
set free 0
foreach port [egress_outputs] {
  foreach inst [lindex [egress_chain $port] 1] {
    unset_dont_touch [sta::find_instance [$inst getName]]
    incr free
  }
}
# out_ready's port buffer, its wire's buffers and the handshake logic behind them, up to
# the registers and clock gates, are free for sizing too: their paths end at the entry
# gates' enables, which stay endpoints in this session (run t13: -116.1 ps there, after the
# port buffer's move, with an AND4x1 at a 98 ps slew into the gate).
set cone {}
set frontier [list [$ready_bterm getNet]]
for {set level 0} {$level < 16 && [llength $frontier]} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
      if {[dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
      }
    }
  }
  set frontier $next
}
foreach name [dict keys $cone] { unset_dont_touch [sta::find_instance $name] }
puts "revb: [dict size $cone] cells on out_ready's paths free for sizing"
set egress [get_ports [egress_outputs]]
set others [concat [all_registers -data_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet u_slice_*] -filter "direction == input"] \
  [lmap port [all_outputs] {expr {$port in $egress ? [continue] : $port}}]]
set_false_path -setup -to $others
# An iteration may resize several cells (run t5: 616 in the first 58 iterations, and 202
# in a round of 2), so the repair runs in rounds, each of as many iterations as half the
# budget left allows at the most cells an iteration has cost so far (at first an assumed
# rate). A round that ends over the budget is taken back whole, and the repair stops.
set rounds 0
set rate $revb_assumed_rate
while {$rounds < $revb_max_rounds} {
  set counts [changes]
  set used [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts removed]}]
  set room [expr {$revb_max_added_resized - $used - $revb_budget_reserve}]
  set iterations [expr {min($revb_round_iterations, int($room / (2 * $rate)))}]
  if {$iterations < 1} break
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp \
    -max_iterations $iterations -max_utilization $max_utilization
  incr rounds
  set counts [changes]
  set now [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts removed]}]
  puts "revb: setup round $rounds, $iterations iterations, $used to $now cells added or resized"
  if {$now > $revb_max_added_resized - $revb_budget_reserve} {
    set undone 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne [$inst getMaster]} {
        $inst swapMaster [dict get $masters $name]
        incr undone
      }
    }
    puts "revb: setup round $rounds over the budget, its $undone resized cells taken back"
    break
  }
  set rate [expr {max($rate, double($now - $used) / $iterations)}]
  if {$now == $used} break
}
puts "revb: setup repair on the $free repeaters of the egress chains in $rounds rounds"
unset_dont_touch [get_cells *]

# LEGALIZATION
# Cells that the ECO left alone are locked, so that only new, resized and moved cells are
# placed. New cells keep a site clear on either side, so that they close no neighbour's pin.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend new_cells [sta::find_instance [$inst getName]] }
}
if {[llength $new_cells]} { set_placement_padding -instances $new_cells -left 1 -right 1 }
proc changed {inst} {
  set name [$inst getName]
  if {![dict exists $::before $name]} { return 1 }
  lassign [dict get $::before $name] master location
  return [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
}
proc place_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_changed
check_placement -verbose -report_file_name $report_dir/2_repair_check_placement.rpt

# ROUTING
# The touched nets get their guides while every old wire still counts, and the incremental
# router may rip up nets in congested gcells to make room (no -allow_congestion). It takes
# the wires off the nets that it reroutes; a touched net that still has wires loses them
# here. Every other net keeps its wires, which the stage checks.
if {[catch {tee -variable log {global_route -end_incremental \
      -congestion_report_file $report_dir/2_repair_congestion.rpt -verbose}} message]} {
  fail "incremental global routing left overflow: $message"
}
set nets [dict create]
foreach inst [$block getInsts] {
  if {![changed $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $chain_nets {
  if {[$net getBTerms] ne ""} { dict set nets $name $net }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "revb: the incremental router rerouted [rerouted_count $log] nets; [dict size $nets] nets touched, $destroyed of them still had wires (removed here), $unrouted nets to route"

# THE BAND'S TRACK PLAN
# The global router did not take the band: of the 457 egress wires to pins over the
# north-east slice it sent 400 south over the slice and back on t18 (guides 2.6 times their
# direct length on average; routed, out_desc[25] took 482 um and 405 ps), and on t19, with
# the band's adjustment at 0 and the port buffers level with it, still 244 (2.3 times),
# while its guides used only 7 to 26% of each band row's M6 (runs/revb_eco.rst). So each of these
# wires gets its guides here, on the plan's layers: from its port buffer in the east
# column up or down on M5 to a row of the band, west along that row on M6 to its pin's
# column, and up on M7 to the pin. No two of them share a track of M7 (one pin each), and
# each gcell row of the band takes at most $revb_band_row_nets of them on M6, the nearest
# row to the buffer that has room. The M6 guide spans a row either side, so that the
# detailed router can shift a wire to a neighbouring track. The other egress wires, whose
# pins lie over the column, keep the global router's guides.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set gcell 0
dict for {name net} $chain_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set side [expr {min([$box dx], [$box dy])}]
    if {$side > 0 && ($gcell == 0 || $side < $gcell)} { set gcell $side }
  }
}
if {$gcell <= 0} { fail "no global routing guide to take the gcell size from" }
set band_low [expr {int(ceil(double([$die yMax] - round($revision_b_band * $dbu)) / $gcell))}]
set band_high [expr {int(floor(double([$die yMax]) / $gcell)) - 1}]
set row_nets [dict create]
set planned 0
set moved_rows 0
set layers [dict create]
foreach name {M1 M2 M3 M4 M5 M6 M7} { dict set layers $name [$tech findLayer $name] }
proc band_rect {x1 y1 x2 y2} {
  set rect [odb::Rect]
  $rect init $x1 $y1 $x2 $y2
  return $rect
}
proc band_guide {net layer via box term} {
  set guide [odb::dbGuide_create $net [dict get $::layers $layer] [dict get $::layers $via] $box 0]
  if {$term} { $guide setIsConnectedToTerm 1 }
}
set band_plan {}
foreach port [egress_outputs] {
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$px >= $column_west} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} { fail "$port has no driver" }
  lassign [$driver getAvgXY] found dx dy
  if {!$found} { fail "$port: no place for [[$driver getInst] getName]/[[$driver getMTerm] getName]" }
  lappend band_plan [list $dy $port $net $driver $px $dx]
}
foreach entry [lsort -integer -index 0 $band_plan] {
  lassign $entry dy port net driver px dx
  set row [expr {$dy / $gcell}]
  set wanted [expr {max($band_low, min($band_high, $row))}]
  set found ""
  for {set step 0} {$step <= $band_high - $band_low} {incr step} {
    foreach candidate [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
      if {$candidate < $band_low || $candidate > $band_high} continue
      if {![dict exists $row_nets $candidate]} { dict set row_nets $candidate 0 }
      if {[dict get $row_nets $candidate] < $revb_band_row_nets} { set found $candidate; break }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} { fail "no row of the band has room for $port" }
  dict incr row_nets $found
  if {$found != $row} { incr moved_rows }
  $net clearGuides
  set dc [expr {$dx / $gcell}]
  set pc [expr {$px / $gcell}]
  set cell_box [list [expr {$dc * $gcell}] [expr {$row * $gcell}] [expr {($dc + 1) * $gcell}] [expr {($row + 1) * $gcell}]]
  band_guide $net M1 M2 [band_rect {*}$cell_box] 1
  band_guide $net M2 M3 [band_rect {*}$cell_box] 0
  band_guide $net M3 M4 [band_rect {*}$cell_box] 0
  band_guide $net M4 M5 [band_rect {*}$cell_box] 0
  set low [expr {min($row, $found)}]
  set high [expr {max($row, $found)}]
  band_guide $net M5 M5 [band_rect [expr {$dc * $gcell}] [expr {$low * $gcell}] [expr {($dc + 1) * $gcell}] [expr {($high + 1) * $gcell}]] 0
  band_guide $net M5 M6 [band_rect [expr {$dc * $gcell}] [expr {$found * $gcell}] [expr {($dc + 1) * $gcell}] [expr {($found + 1) * $gcell}]] 0
  # A port buffer can stand west of its pin, in the channel west of the slice (out_desc[88]
  # to [95] on t20), so the row's guide spans both columns whichever is east.
  band_guide $net M6 M6 [band_rect [expr {min($pc, $dc) * $gcell}] [expr {max($band_low, $found - 1) * $gcell}] [expr {(max($pc, $dc) + 1) * $gcell}] [expr {(min($band_high, $found + 1) + 1) * $gcell}]] 0
  band_guide $net M6 M7 [band_rect [expr {$pc * $gcell}] [expr {$found * $gcell}] [expr {($pc + 1) * $gcell}] [expr {($found + 1) * $gcell}]] 0
  band_guide $net M7 M7 [band_rect [expr {$pc * $gcell}] [expr {$found * $gcell}] [expr {($pc + 1) * $gcell}] [$die yMax]] 1
  incr planned
}
set fullest [expr {[dict size $row_nets] ? [tcl::mathfunc::max {*}[dict values $row_nets]] : 0}]
puts "revb: band track plan for $planned egress wires over [dict size $row_nets] rows of [expr {$gcell / double($dbu)}] um (rows $band_low to $band_high), at most $fullest a row; $moved_rows moved off their buffer's row"

# PIN ACCESS
# A changed cell can close the last access point of a neighbour's pin, and the detailed
# router then stops when it reroutes that net (DRT-1231, in the slice's first ECO). Every
# pin is checked once the cells are legal and the touched nets have their guides: with
# pin_access run inside the incremental window, -end_incremental took the wires off every
# signal net of the top (60,884 of them, against the 2 rerouted nets without it; run t5),
# so the check comes after the window, and a pin without access fails the stage.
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
pin_access
set blind [blind_instances]
puts "revb: [llength $blind] cells with a pin that has no access point"
if {[llength $blind]} { fail "pins without access: [lmap i [lrange $blind 0 9] {$i getName}]" }
if {$unrouted > [dict size $nets] + $revb_unrouted_before} {
  fail "$unrouted nets without wires, more than the [dict size $nets] touched and the $revb_unrouted_before without wires at the start"
}

# REPORTS
report_egress_timing 2_repair
report_cell_counts $report_dir/2_repair_cells.txt
set counts [changes]
puts "revb: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts removed] removed, [dict get $counts moved] moved"
set file [open $report_dir/2_repair_changes.txt w]
dict for {key value} $counts { puts $file [format "%-8s %6d" $key $value] }
close $file
if {[dict get $counts added] + [dict get $counts resized] + [dict get $counts removed] > $revb_max_added_resized} {
  fail "[expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts removed]}] cells added or resized, more than $revb_max_added_resized"
}
if {[dict get $counts moved] > $revb_max_moved} {
  fail "[dict get $counts moved] cells moved, more than $revb_max_moved"
}
save_stage 2_repair

