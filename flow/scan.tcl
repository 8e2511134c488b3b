source flow/common.tcl

read_physical
read_timing SS
read_verilog $out_dir/1_synth.v
link_design $design
prepare_repair

set db [ord::get_db]
set block [ord::get_db_block]

# TIE CELLS
# Synthesis leaves one tie cell for each constant, which reached a flop and 22 buffers in
# the slice. Every load gets its own tie cell before the scan inputs are tied below.
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout [get_lib_pins */[join $tie /]]
}

# The new tie cells are left at the origin as placed; global placement places them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
    $inst setPlacementStatus NONE
  }
}

# SYNCHRONIZERS
set file [open $out_dir/scan_exclude.txt]
set unscanned [split [string trim [read $file]] \n]
close $file

proc is_unscanned {name} {
  foreach pattern $::unscanned {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# SCAN FLOPS
# scan_replace crashes on ASAP7, so each flop is rebuilt as an SDFH of the same drive
# and Vt. SI is tied low until the chains are stitched by location after placement.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { fail "no scan_en net" }

set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFF} $master_name]} continue
  set name [$inst getName]
  if {[is_unscanned $name]} {
    lappend kept "$name $master_name"
    continue
  }
  if {![regsub {^DFFHQN(x\d)_} $master_name "${scan_flop_prefix}\\1_" scan_name]} {
    fail "$name: $master_name has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect $tie_net
  incr swapped
}

# Constant nets are left alone by repair.
set_dont_touch [get_nets scan_in_tie]

# REPORTS
set file [open $report_dir/scan.txt w]
puts $file "scan flops $swapped"
puts $file "plain flops [llength $kept]"
foreach line $kept {
  puts $file "  $line"
}
close $file
puts "scan flops $swapped, plain flops [llength $kept]"

save_stage 2_scan
