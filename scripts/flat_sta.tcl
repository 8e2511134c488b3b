source flow/platform.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

set start [clock seconds]
proc step {name} {
  puts "flat_sta: $name at [expr {[clock seconds] - $::start}] s"
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set slice_out [setting SLICE_OUT build/signoff/dsr_slice]
set top_out [setting TOP_OUT build/signoff/dsr_top]
set session_dir [setting FLAT_SESSION_DIR build/flat_sta/${mode}_$corner]
set development [expr {[setting FLAT_DEV 0] eq "1"}]
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set check [dict get {SS setup FF hold} $corner]
set side [dict get {setup max hold min} $check]

file mkdir $session_dir
set results [open $session_dir/result.txt w]
proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}
result session $mode $corner $check

# LIBRARIES
# The fakeregfiles have a typical view only, which the SDC derates.
suppress_msg 1212
if {$development} {
  suppress_msg 1652
}
foreach lib [concat [cell_libs $corner {L R SL}] $macro_libs] {
  read_liberty $lib
}

# NETLISTS
step "netlists"
foreach netlist [list $slice_out/layout/final.v $top_out/layout/final.v] {
  if {![file readable $netlist]} { fail "missing netlist $netlist" }
  read_verilog $netlist
}
link_design -no_black_boxes dsr_top
foreach slice $slices {
  set inst [get_cells -quiet $slice]
  if {![llength $inst]} { fail "$slice is not in the top netlist" }
  if {![get_property $inst is_hierarchical]} { fail "$slice is a leaf cell, not the slice netlist" }
}
result cells [llength [get_cells -hierarchical *]]

# PARASITICS
step "parasitics"
proc read_parasitics {file args} {
  if {![file readable $file]} {
    if {!$::development} { fail "missing parasitics $file" }
    result parasitics missing $file
    return
  }
  read_spef {*}$args $file
  result parasitics read $file {*}$args
}
read_parasitics $top_out/parasitics/$corner.spef
foreach slice $slices {
  read_parasitics $slice_out/parasitics/$corner.spef -path $slice
}

# A driver without parasitics is only allowed where nothing loads it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set bare {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} { set section bare; continue }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    if {$count} { lappend bare "$count partially annotated drivers" }
    continue
  }
  if {$section ne "bare" || ![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} { fail "unannotated driver $name is neither pin nor port" }
  if {[llength [get_fanout -from $driver -flat -endpoints_only]]} {
    lappend bare $name
  } else {
    incr unloaded
  }
}
result annotation unloaded_drivers $unloaded loaded_without_parasitics [llength $bare]
if {[llength $bare] && !$development} {
  fail "loaded drivers without parasitics: [lrange $bare 0 9]"
}

# CONSTRAINTS
step "constraints"
# The helper's at_mean_arrival takes a reference register only once the tree is built.
# Flat, its mean counts every register of the clock, so the slices' registers are in it.
set ::clock_tree_built 1
set sdc constraints/dsr_top_$mode.sdc
if {![file readable $sdc]} { fail "missing constraints $sdc" }
source $sdc
set_propagated_clock [all_clocks]

# The fakeregfiles sit inside the slices, so their derates are taken from the slice's SDC.
set file [open constraints/dsr_slice_$mode.sdc]
set derates [regexp -all -inline -line {^set_timing_derate .*fakeregfile_.*$} [read $file]]
close $file
if {[llength $derates] != 2} { fail "expected an early and a late fakeregfile derate in the slice SDC" }
foreach derate $derates {
  eval $derate
  result derate {*}[lrange $derate 1 3]
}

foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  result reference $clock $label
}

# SLACK
step "slack"
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
if {abs($worst) > 1e20} { fail "no constrained $check paths" }
result slack $check wns [format %.2f $worst] tns [format %.2f $total]
report_checks -path_delay $side -group_path_count 20 -format end > $session_dir/worst_ends.rpt
report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} > $session_dir/worst_paths.rpt

# SLICE CROSSINGS
step "crossings"
set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin lib_pin_name] ne "clk"} { lappend boundary $pin }
  }
}
set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
                -endpoint_path_count 1 -sort_by_slack]
set rank 0
foreach path [lrange $crossing 0 9] {
  incr rank
  result crossing $rank [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} > $session_dir/crossing_paths.rpt

# PORT REGISTERS
step "port registers"
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
}

proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::registers $inst]} { dict set found $inst [dict get $::registers $inst] }
  }
  dict values $found
}

proc inside {pins slice} {
  lmap pin $pins { expr {[string match $slice/* [get_full_name $pin]] ? $pin : [continue]} }
}

proc outside {pins} {
  lmap pin $pins { expr {[string match u_slice_* [get_full_name $pin]] ? [continue] : $pin} }
}

# {count unclocked min max mean} of the clock arrival, early for min and late for the rest.
# A register that no clock edge reaches in this mode is counted apart.
proc arrivals {pins} {
  set early {}
  set late {}
  set unclocked 0
  foreach pin $pins {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {abs($low) > 1e20 || abs($high) > 1e20} {
      incr unclocked
      continue
    }
    lappend early $low
    lappend late $high
  }
  if {![llength $late]} { return [list [llength $pins] $unclocked 0 0 0] }
  list [llength $pins] $unclocked [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

proc report_group {slice group pins} {
  lassign [arrivals $pins] count unclocked low high mean
  if {$count == $unclocked} { fail "no clocked $group registers found for $slice" }
  result clock $slice $group $count $unclocked [format %.2f $low] [format %.2f $high] [format %.2f $mean]
  return [list $low $high $mean]
}

foreach slice $slices {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice/*] {
    # scan_en and rst_n reach every flop of the slice, so they would make every flop a port register.
    if {[get_property $pin lib_pin_name] in {clk rst_n scan_en}} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set top_launch [clock_pins [outside [get_fanin -to $inputs -flat -startpoints_only]]]
  set slice_capture [clock_pins [inside [get_fanout -from $inputs -flat -endpoints_only] $slice]]
  set slice_launch [clock_pins [inside [get_fanin -to $outputs -flat -startpoints_only] $slice]]
  set top_capture [clock_pins [outside [get_fanout -from $outputs -flat -endpoints_only]]]

  set launch [report_group $slice top_to_slice $top_launch]
  set capture [report_group $slice slice_inputs $slice_capture]
  result skew $slice inputs [format %.2f [expr {[lindex $capture 2] - [lindex $launch 2]}]] \
    [format %.2f [expr {[lindex $capture 0] - [lindex $launch 1]}]] \
    [format %.2f [expr {[lindex $capture 1] - [lindex $launch 0]}]]
  set launch [report_group $slice slice_outputs $slice_launch]
  set capture [report_group $slice slice_to_top $top_capture]
  result skew $slice outputs [format %.2f [expr {[lindex $capture 2] - [lindex $launch 2]}]] \
    [format %.2f [expr {[lindex $capture 0] - [lindex $launch 1]}]] \
    [format %.2f [expr {[lindex $capture 1] - [lindex $launch 0]}]]
}

step done
result done [expr {$development ? "development" : "complete"}]
close $results
