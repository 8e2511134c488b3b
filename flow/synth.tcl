yosys -import
source flow/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
source flow/$design.tcl
set libs [cell_libs SS $synthesis_vts]

# LIBRARIES
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synthesis_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# RTL
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set blackbox_args {}
foreach module $blackboxes {
  lappend blackbox_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy {*}$blackbox_args --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The RTL's assertions are for simulation only.
chformal -remove

# GENERIC SYNTHESIS
# A module mapped on its own stays whole through generic synthesis. Flattening it afterwards
# with -scopename tags each of its gates with the instance path, which selects it for ABC.
# The gates that constant inputs leave idle, and the flops behind them, go in the opt after
# flattening (bit 3 of node 1's descriptor register is always zero).
set separate_modules [expr {[info exists separate_map_modules] ? $separate_map_modules : {}}]
foreach module $separate_modules {
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}

# Carry chains become Kogge-Stone prefix trees. Left to ripple, the trimmer's 64-bit
# compares missed the period by 900 ps.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v

set separate_scopes {}
if {[llength $separate_modules]} {
  foreach module $separate_modules {
    setattr -mod -unset keep_hierarchy $module $module\$*
  }
  flatten -scopename
  opt
  foreach scope [split [string trim [tee -q -s result.string select -list {t:$scopeinfo}]] \n] {
    set cell [lindex [split $scope /] 1]
    set module [lindex [split [rtlil::get_attr -string $design $cell module] $] 0]
    if {$module ni $separate_modules} continue
    lappend separate_scopes [string map {[ \\[ ] \\]} [join [rtlil::get_attr -string $design $cell hdlname] .]]
  }
}

# Reset synchronizers and the first stage of every synchronizer stay out of the scan
# chains. The scopes left by flattening tell which instances those are.
set unscanned {dsr_reset_sync * dsr_sync stage1*}
set file [open $out_dir/scan_exclude.txt w]
foreach scope [split [string trim [tee -q -s result.string select -list {t:$scopeinfo}]] \n] {
  set cell [lindex [split $scope /] 1]
  set module [lindex [split [rtlil::get_attr -string $design $cell module] $] 0]
  if {![dict exists $unscanned $module]} continue
  set path [join [rtlil::get_attr -string $design $cell hdlname] .]
  puts $file [string map {[ \\[ ] \\]} $path].[dict get $unscanned $module]
}
close $file
opt_clean -purge

# Name each flop after its register before mapping splits and renames them.
yosys rename -wire {t:$_*DFF*_} {t:$_*DLATCH*_}
splitnets

# TECHNOLOGY MAPPING
set seq_lib [lindex [lsearch -all -inline $libs *SEQ*] 0]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# No adder map: the full and half adders are slow at SS, so ABC maps the
# arithmetic for delay along with the rest.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx4_ASAP7_75t_L"
puts $file "set_load 4.0"
close $file

# Each instance of a separately mapped module goes through ABC alone, so that no gate merges
# its logic with that of its neighbours. The rest follows in one piece.
foreach scope $separate_scopes {
  select -assert-min 1 a:scopename=$scope
  abc -D $clock_period -constr $constraints {*}$lib_args {*}$dont_use_args a:scopename=$scope
}
abc -D $clock_period -constr $constraints {*}$lib_args {*}$dont_use_args
opt_clean -purge

# A black box keeps the RTL's default parameters, which the netlist readers refuse. The
# slice takes no override, so they carry nothing.
foreach module $blackboxes {
  set text [tee -q -s result.string dump t:$module]
  foreach {- name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -q -o $report_dir/synth_check.txt check
tee -q -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# CELL COUNT BY VT
set counts [dict create total 0 flops 0 macros 0 L 0 R 0 SL 0]
set file [open $report_dir/synth_stat.txt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} continue
  if {$cell in {wires ports cells}} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    dict incr counts total $count
    dict incr counts $vt $count
    if {[regexp {^(DFF|SDF)} $cell]} { dict incr counts flops $count }
  } else {
    dict incr counts macros $count
  }
}
close $file
set file [open $report_dir/synth_cells.txt w]
dict for {key value} $counts {
  puts $file [format "%-8s %7d" $key $value]
}
puts $file [format "slvt_pct %7.2f" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts total])}]]
close $file
puts [exec cat $report_dir/synth_cells.txt]
