# ROUTED PORT REGISTERS
# Sourced by flow/eco.tcl in a round that routes every net again (ECO_REROUTE_ALL=1, the
# top's first), on a level that bounds port skew. The tree stage balances the port
# registers on placement estimates, and routed they spread further: on run t15 the tree
# stage had every clk port register from -28 to +13 ps of the mean, and the routes read
# -75.8 to +50.0 ps (54 of 1,908 over the 55.6 ps bound, the egress pointers and skid
# slot words early, the groups that the tree stage had fed from earlier nets by chains),
# and pt_out_valid +133.6 ps on pt_clk (a register that the tree stage had fed by a chain
# whose last buffer stands 122 um away).
# Here the offsets are read on the routes' extraction, as sign-off reads them, at SS:
#  - a port register later than the target is moved to the nearest tree net of the same
#    clock gate (or of the free tree) whose registers' mean arrival lies within the target
#    of the clock's mean, no further than $port_move_distance um from one of that net's
#    loads or its driver; failing that, it gets a delay buffer beside it, driven from the
#    nearest such net whose driver's output comes a buffer's delay ahead of the mean, or a
#    chain of them from the nearest earlier net within $port_chain_distance um;
#  - the port registers of one net that are earlier than the target get a chain of
#    $port_delay_buffer cells between that net and their clock pins, one for each
#    $port_stage_delay ps of their mean offset, placed at their centre.
# Each round measures again: the nets whose pins changed take placement estimates and the
# rest keep the routes' parasitics, as after the clock sink moves above.

set port_target_share 0.5                  ;# of the bound, the offset aimed for
set port_stage_delay 20.0                  ;# ps at SS for one delay buffer (the tree stage's gate_delay_step)
set port_delay_buffer BUFx4_ASAP7_75t_L
set port_move_distance 30.0                ;# um, from a late register to a load or the driver of its new net
set port_chain_distance 60.0               ;# um, to the source of a late register's delay chain
set port_rounds 3

proc pb_clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::hardened_blocks} continue
    set name [[sta::sta_to_db_inst $cell] getName]
    dict set arrivals $name [get_property $pin arrival_max_rise]
    set ::pb_pins($name) [sta::sta_to_db_pin $pin]
  }
  return $arrivals
}

proc pb_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The clock gate above a clock pin through the tree's buffers, by name; empty if none.
proc pb_gate_above {iterm} {
  for {set level 0} {$level < 64} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![string match BUF* $master]} { return "" }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Registers on paths from the inputs or to the outputs, as in the tree stage; scan_en and
# test_mode are held constant in both of sign-off's modes.
proc pb_port_registers {members} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode}} { lappend inputs $port }
  }
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set cell [[$iterm getInst] getName]
    if {[dict exists $members $cell]} { dict set found $cell 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set cell [[$iterm getInst] getName]
    if {[dict exists $members $cell]} { dict set found $cell 1 }
  }
  return [dict keys $found]
}

# Placement estimates for every net, the routes' parasitics for the rest, and estimates
# again for the nets whose pins changed.
proc pb_measure {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $::out_dir/$::eco_from.spef
  }
  foreach net $::moved_clock_nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Tree nets of CLOCK: each net that a tree buffer drives, with the mean arrival of its
# registers (or, with none on it, the arrival at its driver's output), the gate above, the
# places of its loads and its driver, and the arrival at its driver's output.
proc pb_tree_nets {clock arrivals} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set pin [get_pins [[$driver getInst] getName]/Y]
    if {[get_name [get_property $pin clocks]] ne $clock} continue
    set driven [get_property $pin arrival_max_rise]
    set values {}
    set places [list [[$driver getInst] getLocation]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend places [[$iterm getInst] getLocation]
      set name [[$iterm getInst] getName]
      if {[dict exists $arrivals $name]} { lappend values [dict get $arrivals $name] }
    }
    set reference [expr {[llength $values] ? [pb_mean $values] : $driven}]
    lappend nets [list $net $reference [pb_gate_above [[$driver getInst] findITerm A]] $places $driven]
  }
  return $nets
}

proc pb_distance {places x y} {
  set distance ""
  foreach place $places {
    set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance eq "" || $d < $distance} { set distance $d }
  }
  return $distance
}

proc pb_report {label clock registers} {
  set arrivals [pb_clock_arrivals $clock]
  set mean [pb_mean [dict values $arrivals]]
  set limit [expr {$::port_skew_share * [get_property [get_clocks $clock] period]}]
  set offsets [lmap r $registers {expr {[dict get $arrivals $r] - $mean}}]
  set over 0
  foreach offset $offsets { if {abs($offset) > $limit} { incr over } }
  puts [format "eco port registers %s: %s %d from %+.1f to %+.1f ps of the mean %.1f ps, %d over the bound of %.1f ps" \
    $label $clock [llength $registers] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean \
    $over $limit]
}

if {![info exists port_skew_share] || ![info exists port_skew_clocks]} {
  fail "ECO_PORT_BALANCE is set, but the level has no port_skew_share and port_skew_clocks"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength $moved_clock_nets]} { pb_measure }
set pb_registers [dict create]
foreach clock $port_skew_clocks {
  dict set pb_registers $clock [pb_port_registers [pb_clock_arrivals $clock]]
  pb_report before $clock [dict get $pb_registers $clock]
}
set pb_buffers 0
set pb_moves 0
for {set round 0} {$round < $port_rounds} {incr round} {
  set edits 0
  foreach clock $port_skew_clocks {
    set limit [expr {$port_skew_share * [get_property [get_clocks $clock] period]}]
    set target [expr {$port_target_share * $limit}]
    set arrivals [pb_clock_arrivals $clock]
    set mean [pb_mean [dict values $arrivals]]
    set tree_nets [pb_tree_nets $clock $arrivals]
    set early {}
    foreach name [dict get $pb_registers $clock] {
      set offset [expr {[dict get $arrivals $name] - $mean}]
      set iterm $::pb_pins($name)
      set old_net [$iterm getNet]
      if {$offset < -$target} {
        dict lappend early [$old_net getName] $iterm
        continue
      }
      if {$offset <= $target} continue
      # Late: the nearest tree net of the same gate whose registers come near the mean;
      # failing that, a delay buffer beside the register, driven from the nearest tree
      # net of the same gate whose driver's output comes that much earlier.
      set gate [pb_gate_above $iterm]
      lassign [[$iterm getInst] getLocation] px py
      set best ""
      set buffered ""
      set chained ""
      foreach tree_net $tree_nets {
        lassign $tree_net net reference net_gate places driven
        if {$net eq $old_net || $net_gate ne $gate} continue
        set distance [pb_distance $places $px $py]
        if {$distance <= $port_chain_distance * $dbu && $driven + $port_stage_delay < $mean - $target} {
          if {$chained eq "" || $distance < [lindex $chained 1]} { set chained [list $net $distance $driven] }
        }
        if {$distance > $port_move_distance * $dbu} continue
        set direct [expr {$reference - $mean}]
        if {$direct >= -$target && $direct <= $target / 2} {
          if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $direct] }
        }
        set through [expr {$driven + $port_stage_delay - $mean}]
        if {$through >= -$target && $through <= $target / 2} {
          if {$buffered eq "" || $distance < [lindex $buffered 1]} { set buffered [list $net $distance $through] }
        }
      }
      if {$best ne ""} {
        lassign $best new_net distance expected
        $iterm disconnect
        $iterm connect $new_net
        set how "moved"
      } elseif {$buffered ne "" || $chained ne ""} {
        if {$buffered ne ""} {
          lassign $buffered source distance expected
          set stages 1
        } else {
          # A chain one stage short of the mean: the wire to it adds some, and a register
          # that comes early gets the early registers' buffers in the next round.
          lassign $chained source distance driven
          set stages [expr {max(1, min(8, int(($mean - $driven) / $port_stage_delay) - 1))}]
          set expected [expr {$driven + $stages * $port_stage_delay - $mean}]
        }
        set input $source
        for {set k 0} {$k < $stages} {incr k} {
          set buffer_name eco_portbuf_${clock}_${round}_${pb_buffers}
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_delay_buffer] $buffer_name]
          if {$buffer eq "NULL"} { fail "$buffer_name: an instance of that name exists" }
          set new_net [odb::dbNet_create $block ${buffer_name}_clk]
          $new_net setSigType CLOCK
          [$buffer findITerm A] connect $input
          [$buffer findITerm Y] connect $new_net
          $buffer setLocation $px $py
          $buffer setPlacementStatus PLACED
          lappend moved_clock_nets $new_net
          set input $new_net
          incr pb_buffers
        }
        $iterm disconnect
        $iterm connect $new_net
        lappend moved_clock_nets $source
        dict set extra_nets [$source getName] $source
        set how "given $stages buffers from [$source getName]"
      } else {
        puts [format "eco port registers: %s %s %+.1f ps, no tree net of its gate near the mean within %.0f um" \
          $clock $name $offset $port_chain_distance]
        continue
      }
      lappend moved_clock_nets $old_net $new_net
      dict set extra_nets [$old_net getName] $old_net
      dict set extra_nets [$new_net getName] $new_net
      puts [format "eco port registers: %s %s %+.1f ps, %s to %s (%.1f um, expected %+.1f ps)" \
        $clock $name $offset $how [$new_net getName] [expr {$distance / double($dbu)}] $expected]
      incr pb_moves
      incr edits
    }
    # Early: a chain of delay buffers for the early registers of each net.
    dict for {net_name iterms} $early {
      set offsets [lmap i $iterms {expr {[dict get $arrivals [[$i getInst] getName]] - $mean}}]
      set stages [expr {max(1, min(4, int(round(-[pb_mean $offsets] / $port_stage_delay))))}]
      set sx 0
      set sy 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      set location [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
      set old_net [$block findNet $net_name]
      set input $old_net
      dict set extra_nets $net_name $old_net
      lappend moved_clock_nets $old_net
      for {set k 0} {$k < $stages} {incr k} {
        set name eco_portbuf_${clock}_${round}_${pb_buffers}
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_delay_buffer] $name]
        if {$buffer eq "NULL"} { fail "$name: an instance of that name exists" }
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        lappend moved_clock_nets $net
        dict set extra_nets [$net getName] $net
        set input $net
        incr pb_buffers
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $input
      }
      puts [format "eco port registers: %s %d registers on %s from %+.1f to %+.1f ps, %d delay buffers" \
        $clock [llength $iterms] $net_name [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $stages]
      incr edits
    }
  }
  if {!$edits} break
  pb_measure
}
# A tree buffer whose registers have all moved drives nothing, and the detailed router
# stops on its output pin, which no guide visits (DRT-0222 on 18 such buffers in run t16's
# first try). Such buffers go, and then any buffer that drove only them.
set pb_removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    lappend dead $inst
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    set net_name [$net getName]
    set moved_clock_nets [lmap n $moved_clock_nets {expr {[$n getName] eq $net_name ? [continue] : $n}}]
    dict unset extra_nets $net_name
    lappend pb_removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      lappend moved_clock_nets $input
      dict set extra_nets [$input getName] $input
    }
  }
}
if {[llength $pb_removed]} {
  puts "eco port registers: [llength $pb_removed] tree buffers left without loads removed: [join $pb_removed {, }]"
  pb_measure
}
foreach clock $port_skew_clocks {
  pb_report after $clock [dict get $pb_registers $clock]
}
puts "eco port registers: $pb_buffers delay buffers, $pb_moves clock pins moved, in $round rounds"
