source flow/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

set block_lefs {}
set block_libs {}
set unconstrained_allowed {}
set hardened_blocks {}
set sdc_warnings_allowed {}
source flow/$design.tcl
if {![info exists min_clock_layer]} { set min_clock_layer $min_signal_layer }

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs $::block_lefs] {
    read_lef $lef
  }
}

# Corners are SS and FF. With one corner the session has a single scene.
proc read_timing {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : ""}]
    set libs [concat [cell_libs $corner $::repair_vts] $::macro_libs]
    if {[dict exists $::block_libs $corner]} {
      lappend libs [dict get $::block_libs $corner]
    }
    foreach lib $libs {
      read_liberty {*}$corner_args $lib
    }
  }
}

# Needs a linked design.
proc prepare_repair {} {
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
  set_platform_rc
}

proc open_stage {stage corners} {
  read_db $::out_dir/$stage.odb
  read_timing $corners
  prepare_repair
}

proc save_stage {stage} {
  write_db $::out_dir/$stage.odb
}

# A constraint that matches nothing is only a warning in OpenSTA, so fail on any but
# those that the level's settings name with their reason.
proc read_constraints {sdc} {
  tee -variable messages "read_sdc $sdc"
  set warnings {}
  foreach warning [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages] {
    set allowed 0
    foreach pattern $::sdc_warnings_allowed {
      if {[string match $pattern $warning]} { set allowed 1 }
    }
    if {!$allowed} { lappend warnings $warning }
  }
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Every macro placed, inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend errors "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend errors "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $errors]} {
    fail "illegal macros:\n[join $errors \n]"
  }
  puts "[llength $macros] macros legal"
}

# Every supply pin on its net, and each supply net one connected grid.
proc check_supplies {} {
  global_connect
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] supply pins unconnected: [lrange $loose 0 9]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::report_dir/power_grid_$net.rpt} message]} {
      fail "power grid $net: $message"
    }
  }
  puts "supplies connected"
}

# Unconstrained endpoints and unclocked registers fail the stage, except endpoints that
# the level's settings name with their reason.
proc check_constraints {} {
  tee -variable messages "check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops"
  set file [open $::report_dir/check_setup.txt w]
  puts $file $messages
  close $file
  set problems {}
  foreach line [split $messages \n] {
    if {[string trim $line] eq "" || [regexp {unconstrained endpoints\.$} $line]} continue
    set allowed 0
    foreach pattern $::unconstrained_allowed {
      if {[string match $pattern [string trim $line]]} { set allowed 1 }
    }
    if {!$allowed} { lappend problems $line }
  }
  if {[llength $problems]} {
    fail "check_setup:\n[join [lrange $problems 0 40] \n]"
  }
}

# Slack figures and worst paths for a stage, setup at SS and hold at FF where loaded.
proc report_stage_timing {stage} {
  set file [open $::report_dir/${stage}_timing.txt w]
  if {[info exists ::clock_tree_built]} {
    puts $file "clocks propagated through the tree"
  } else {
    puts $file "clocks ideal, before the tree"
  }
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $file [format "%-8s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $name $setup $tns $hold]
    puts [format "%s %-8s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $stage $name $setup $tns $hold]
  }
  close $file
  report_checks -path_delay max -scenes [lindex [sta::scenes] 0] -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $::report_dir/${stage}_timing.txt
  report_checks -path_delay min -scenes [lindex [sta::scenes] end] -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $::report_dir/${stage}_timing.txt
}

# Cells by kind and Vt. Taps and fill are counted apart from logic.
proc report_cell_counts {path} {
  set counts [dict create cells 0 taps 0 fill 0 macros 0 flops 0 scan_flops 0 clock_gates 0 L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr counts macros
    } elseif {[string match TAPCELL* $master]} {
      dict incr counts taps
    } elseif {[regexp {^(FILLER|DECAP)} $master]} {
      dict incr counts fill
    } else {
      dict incr counts cells
      regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
      dict incr counts $vt
      if {[regexp {^(DFF|SDF)} $master]} { dict incr counts flops }
      if {[string match SDFH* $master]} { dict incr counts scan_flops }
      if {[string match ICG* $master]} { dict incr counts clock_gates }
    }
  }
  set file [open $path w]
  dict for {key value} $counts {
    puts $file [format "%-12s %7d" $key $value]
  }
  puts $file [format "slvt_pct     %7.2f" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
  close $file
  puts [string trim [exec cat $path]]
}

# Cell and macro area over the core, as the floorplan counts it.
proc report_area {path} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $scale}]
  set file [open $path w]
  puts $file [format "cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $macros $core_area [expr {100 * ($cells + $macros) / $core_area}]]
  close $file
  puts [string trim [exec cat $path]]
}
