# BLOCKED PINS
# A kept wire can cover the only access point of a pin that an ECO's nets must reach, and
# the detailed router then stops (DRT-1231) on a pin it found access to before.
# flow/eco_route.sh lists each such instance in $BLOCKED_FILE, and the wires of every net
# around it are removed too, so that the router can reach the pin. Returns the number of
# wires removed.
proc clear_blocked_pins {} {
  set block [ord::get_db_block]
  set blocked {}
  if {[info exists ::env(BLOCKED_FILE)] && [file exists $::env(BLOCKED_FILE)]} {
    set file [open $::env(BLOCKED_FILE)]
    set blocked [split [string trim [read $file]] \n]
    close $file
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set cleared 0
  foreach name $blocked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "blocked instance $name is not in the block" }
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - 10 * $site}]
    set x_max [expr {[$box xMax] + 10 * $site}]
    set y_min [expr {[$box yMin] - $row}]
    set y_max [expr {[$box yMax] + $row}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max ||
          [$other_box yMax] < $y_min || [$other_box yMin] > $y_max} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr cleared
        }
      }
    }
  }
  puts "eco: [llength $blocked] blocked instances, $cleared more wires removed around them"
  return $cleared
}

# Revision A's ECO rounds take a different way round a blocked pin: every signal net loses
# its wires and keeps its guides, and the router routes them all again with no new global
# route. The local clearing above, followed by a global route of the cleared nets, left
# 14 nets open around the two cleared instances of run t13 (sign-off's lvs and parasitics),
# while the router reported no violation. Returns the number of wires removed.
proc remove_signal_wires {} {
  set removed 0
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  if {[llength $unguided]} { fail "[llength $unguided] nets have no guides to route from: [lrange $unguided 0 9]" }
  puts "eco: the wires of all $removed routed signal nets removed, their guides kept"
  return $removed
}
