# Turns the first ring bank of a placed slice the wrong way round, so that the floorplan
# check has a known bad input: make a copy with tests/flip_ring_macro.tcl, then run
# scripts/check_floorplan.tcl on it and expect a miss.
set source $::env(DB)
set copy $::env(BAD_DB)
read_db $source

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get {R0 MY MY R0} [$inst getOrient]]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "turned [$inst getName] to [$inst getOrient]"
  break
}

file mkdir [file dirname $copy]
file copy -force [file dirname $source]/scan_exclude.txt [file dirname $copy]/scan_exclude.txt
write_db $copy
