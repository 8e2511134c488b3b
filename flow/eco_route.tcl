source flow/common.tcl
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "14_eco"}]
open_stage ${eco_stage}_grt SS
if {[file exists flow/${design}_eco.tcl]} { source flow/${design}_eco.tcl }

if {[info exists eco_repair] && !$eco_repair} {
  save_stage $eco_stage
  exit
}

# BLOCKED PINS
# After a stop on a blocked pin or a broken net (flow/eco_route.sh), the second attempt
# removes the wires around the instances listed and routes those nets from the guides they
# keep, with no new global route, as revision B does; later attempts route every signal
# net again from its guides. Routing every net again cost the ECO its repair: run t15's
# second round was repaired to +10.4 ps on its estimates and read -126.7 ps after such a
# reroute (its first round, which routes every net again by design, -116.6 ps). On t13 the
# local clearing followed by a new global route left 14 nets open (flow/blocked_pins.tcl).
source flow/blocked_pins.tcl
# A level can route every signal net of a round again from its guides in the first
# attempt ($eco_guided_reroute_rounds, flow/dsr_top_eco.tcl).
if {[info exists eco_guided_reroute_rounds] && $eco_stage in $eco_guided_reroute_rounds} {
  puts "eco: $eco_stage routes every signal net again from its guides"
  remove_signal_wires
} elseif {[info exists ::env(BLOCKED_FILE)] && [file exists $::env(BLOCKED_FILE)] && [file size $::env(BLOCKED_FILE)]} {
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 2}]
  if {$attempt <= 2} {
    clear_blocked_pins
    set unguided {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        lappend unguided [$net getName]
      }
    }
    if {[llength $unguided]} { fail "[llength $unguided] nets without wires have no guides: [lrange $unguided 0 9]" }
  } else {
    remove_signal_wires
  }
}

# ROUTING
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route \
  -output_drc $report_dir/${eco_stage}_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/${eco_stage}_antennas.rpt
save_stage $eco_stage
