# REVISION B: SETTINGS AND PROCEDURES OF THE ECO STAGES
# Sourced after flow/common.tcl (and so after flow/dsr_top.tcl) by every eco/revb_*.tcl.
# Revision B moves every egress pin to the east third of the north edge, on M7, over the
# M6 band that revision A kept free of routing (flow/top_macros.tcl, revision_b_layer and
# revision_b_band in flow/dsr_top.tcl), and raises the egress output delay to 611 ps.
# Everything else of revision A's routed top stays: partitions, clock tree, flip-flops.

set reva_dir $::env(REVA_DIR)             ;# revision A's routed top: final.odb, final.spef
set revb_sdc constraints/dsr_top_revb_func.sdc
set revb_pin_layer M7                     ;# vertical, for the north edge
set revb_pin_margin 2.0                   ;# um kept clear at either end of the pin span
set revb_max_added_resized 1500           ;# top cells added or resized
set revb_max_moved 3000                   ;# top cells moved
set revb_budget_reserve 50                ;# cells kept back from the setup repair
set revb_round_iterations 100             ;# the setup repair's iterations a round, at most
set revb_assumed_rate 8.0                 ;# cells an iteration may resize, until measured
set revb_max_rounds 20
# Each egress output's port buffer moves into the east column under the band, at most
# this far below the core's top edge, so that its wire runs west along the band. At 12 um
# the 457 port buffers of the pins over the north-east slice stood packed at the band's
# corner, where sign-off's IR drop check read 3.39% on VDD at output37662 (791.8, 412.3)
# (revision B on t18, runs/revb_eco.rst). Spread over most of the band's 42 um, they
# stand level with the tracks that their wires take west (eco/revb_repair.tcl keeps the
# port buffers of those pins at these places when it lays the chains out).
set revb_buffer_depth 36.0
# The global router's capacity of the band's layer. The flow keeps a quarter of every
# layer's tracks back (routing_adjustment 0.25); the band then had 74 rows of 0.57 um
# gcells with 6 tracks each, 444 in all, for the 457 egress nets over the north-east slice,
# and on t18 the router sent 400 of them south over the slice, up to 220 um below the band
# (guides 2.6 times the direct length, and the routed out_desc[25] 482 um against 165 um).
# The band holds no cell and no other net's wire (revision A kept it empty), so nothing
# needs the reserve there; with none, it has about 656 tracks.
set revb_band_adjustment 0.0
# Egress wires a gcell row of the band takes on M6 in the track plan (eco/revb_repair.tcl):
# a row of 0.57 um holds 8 or 9 M6 tracks at 0.064 um, and 7 leaves the router one or two.
set revb_band_row_nets 7
# A repeater of an egress chain further than this from the next one towards the pin moves
# onto the path to its register. A stage's delay is about g + k s^2 for a span of s um; on
# t16's repair stage a BUFx12f stage took 137.6 ps for 180 um (29.9 fF) and its gate about
# 30 ps, so k is about 0.0033 ps/um2 and the delay per um, g/s + k s, is least near 95 um
# (0.70 ps/um at 150 um, 0.78 at 180). The budget of 1,500 cells binds first: at 120 um
# the chains took 1,193 added stages and 151 band drivers, 1,385 cells before any setup
# repair, and the repair's first round went over the budget (t16, runs/revb_eco.rst).
set revb_repeater_reach 150.0
# An egress chain's inverter stays within this of its register, whose own drive is small.
set revb_inverter_reach 10.0
# The buffers added along a chain drive up to the reach; the port buffer's own kind
# (BUFx4) took 150 to 177 ps a stage there, with slews of 86 to 108 ps (run t13, placement
# estimates, runs/revb_eco.rst), so the added stages are stronger.
set revb_stage_cell BUFx12f_ASAP7_75t_R
# A port buffer that stands at the band's corner, with its pin further along the band
# than the reach (over the north-east slice, where no cell stands), is sized to the band
# driver. Sizing every port buffer took 589 of the budget (run t13, runs/revb_eco.rst).
set revb_band_driver_cell BUFx16f_ASAP7_75t_R

# EGRESS PORTS
# Found by name, in the order of the data flow: the handshake (valid, then ready), the data
# bits from 0 up, the descriptor bits from 0 up (placed east to west, eco/revb_pins.tcl).
proc egress_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^out_(valid|ready)$} $name -> kind]} {
      lappend found [list [expr {$kind eq "valid" ? 0 : 1}] 0 $name]
    } elseif {[regexp {^out_(data|desc)\[(\d+)\]$} $name -> kind bit]} {
      lappend found [list [expr {$kind eq "data" ? 2 : 3}] $bit $name]
    }
  }
  if {![llength $found]} { fail "no egress port found by name" }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

proc egress_outputs {} {
  set block [ord::get_db_block]
  lmap name [egress_ports] {
    if {[[$block findBTerm $name] getIoType] ne "OUTPUT"} continue
    set name
  }
}

# The pin span: the M6 band runs from the north-east slice's west edge to the die's east
# edge, and lies inside the east third of the north edge.
proc revb_span {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band_west [[[$block findInst u_slice_7] getBBox] xMin]
  set third_west [expr {[$die xMin] + 2 * [$die dx] / 3.0}]
  if {$band_west < $third_west} { fail "the band starts west of the east third of the north edge" }
  return [list [expr {$band_west / double($dbu) + $::revb_pin_margin}] \
               [expr {[$die xMax] / double($dbu) - $::revb_pin_margin}] \
               [expr {$third_west / double($dbu)}]]
}

# The band's obstruction as flow/top_macros.tcl made it, or an empty list.
proc revb_band_obstructions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set north_east [[$block findInst u_slice_7] getBBox]
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $::revision_b_layer && [$box xMin] == [$north_east xMin]
        && [$box yMin] == [$die yMax] - round($::revision_b_band * $dbu) && [$box xMax] == [$die xMax]
        && [$box yMax] == [$die yMax]} {
      lappend found $obstruction
    }
  }
  return $found
}

# THE EGRESS CHAINS
# From each egress output back through its repeaters (buffers and inverters) to the cell
# that launches it, an egress register. {port {repeaters} {nets} launch}.
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc egress_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set repeaters {}
  set nets [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "$port: [$net getName] has no driver" }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [list $port $repeaters $nets $inst] }
    lappend repeaters $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
    }
    lappend nets $net
  }
}

# TIMING OF THE EGRESS
# Setup at the slow corner and hold at the fast one of the egress outputs, and the paths
# from out_ready; one line for the log and the worst paths in the report.
proc report_egress_timing {stage} {
  set outputs [get_ports [egress_outputs]]
  set setup 1e30
  set hold 1e30
  set failing 0
  foreach port $outputs {
    set slack [get_property $port slack_max]
    if {$slack < $setup} { set setup $slack; set worst [get_full_name $port] }
    if {$slack < 0} { incr failing }
    set hold [expr {min($hold, [get_property $port slack_min])}]
  }
  set ready [get_ports out_ready]
  set line [format "%s egress outputs: %d ports, setup wns %.1f ps at %s (%d negative), hold wns %.1f ps; out_ready setup %.1f ps, hold %.1f ps" \
    $stage [llength $outputs] $setup $worst $failing $hold [get_property $ready slack_max] [get_property $ready slack_min]]
  puts $line
  set file [open $::report_dir/${stage}_egress.txt w]
  puts $file $line
  close $file
  report_checks -to [get_ports $worst] -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $::report_dir/${stage}_egress.txt
  report_checks -from $ready -path_delay max -fields {slew capacitance fanout} -digits 1 \
    >> $::report_dir/${stage}_egress.txt
}

# ROUTING LAYERS, as the top's stages set them
proc revb_routing_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
  set_global_routing_layer_adjustment $::min_signal_layer-$::max_signal_layer $::routing_adjustment
  set_global_routing_layer_adjustment $::revision_b_layer $::revb_band_adjustment
}

# The incremental router's count of rerouted nets, from the log of -end_incremental.
proc rerouted_count {log} {
  if {![regexp {GRT-0009\] rerouting (\d+) nets} $log -> count]} { return 0 }
  return $count
}
