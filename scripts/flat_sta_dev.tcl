# Writes a placed level into the shape of a sign-off output folder (layout/final.v and
# parasitics/CORNER.spef), so that flat_sta.tcl can be tried before routed runs exist.
# The parasitics are placement estimates, never extraction.
source flow/platform.tcl

set database $::env(DB)
set out_dir $::env(OUT)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
set block_lib [expr {[info exists ::env(BLOCK_LIB)] ? $::env(BLOCK_LIB) : ""}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

read_db $database
foreach lib [concat [cell_libs SS {L R SL}] $macro_libs] {
  read_liberty $lib
}
if {$block_lib ne ""} {
  read_liberty $block_lib
}
set_platform_rc

# NETLIST
# Taps and other cells without signal pins have no Liberty view, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
file mkdir $out_dir/layout $out_dir/parasitics
write_verilog -remove_cells $physical $out_dir/layout/final.v

# PARASITICS

# Placement estimates are the same at every corner.
set first [lindex $corners 0]
estimate_parasitics -placement -spef_file $out_dir/parasitics/$first.spef
foreach corner [lrange $corners 1 end] {
  file copy -force $out_dir/parasitics/$first.spef $out_dir/parasitics/$corner.spef
}
puts "wrote $out_dir/layout/final.v and parasitics for $corners"
