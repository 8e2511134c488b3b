source flow/common.tcl
open_stage 8_place {SS FF}

set scan_en_free 1
read_constraints $func_sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the register files a macro tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the net before the tree is built.
# Afterwards each macro gets a leaf buffer of its own beside its pins, driven from the
# parent of the leaf that clocks the nearest flop, so that it is clocked with the flops.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  set nearest ""
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      set flop [$sink getInst]
      if {![string match ${scan_flop_prefix}* [[$flop getMaster] getName]]} continue
      if {$nearest eq "" || [distance $flop $inst] < [distance $nearest $inst]} { set nearest $flop }
    }
    lappend pins $iterm
  }
  if {![llength $pins]} continue
  if {$nearest eq ""} { fail "[$inst getName]: no flop shares its clock" }
  foreach iterm $pins { $iterm disconnect }
  lappend macro_clocks [list $inst $pins $nearest]
}
puts "[llength $macro_clocks] macros taken off the tree"

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -dont_use_dummy_load

# DELAY BUFFERS
# The tree builder pads the free registers' root to match the clock gates' branches and
# overshoots: in the slice the free registers came about 100 ps behind the gated ones at
# FF. The padding is taken out again.
set padding 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads { $iterm connect $input }
  odb::dbNet_destroy $output
  incr padding
}
puts "$padding delay buffers removed"

# MACRO LEAF BUFFERS
set leaf_master [[ord::get_db] findMaster $macro_leaf_buffer]
set block_pins {}
foreach macro $macro_clocks {
  lassign $macro inst pins flop
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    lappend block_pins {*}$pins
    continue
  }
  set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL"} { fail "[$flop getName]: clock net has no driver" }
  set parent [[[$leaf getInst] findITerm A] getNet]
  if {$parent eq "NULL"} { fail "[[$leaf getInst] getName] has no input net" }
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$name]
  set net [odb::dbNet_create $block clk_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }
  lassign [[lindex $pins 0] getAvgXY] found x y
  $buffer setLocation [expr {$x - 2 * [$leaf_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
}

# BLOCK CLOCK TREE
# A hardened block brings a tree of its own, so its clock pin must arrive one block
# insertion delay ahead of our registers. The tree builder's balancing against the
# blocks' views overshot by several hundred picoseconds, so the blocks get a tree of their
# own from the clock port: a buffer at the centre of each group of pins, halving the
# group until one pin is left. Buffers are then added at its root until the pins arrive
# one insertion delay ahead of the mean of our registers.
proc centre_of {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc tree_buffer {name master input location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

proc block_tree {input pins name} {
  set net [tree_buffer $name $::block_tree_buffer $input [centre_of $pins]]
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $net
    return
  }
  set keyed {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend keyed [list $x $y $pin]
  }
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis $keyed] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  block_tree $net [lrange $sorted 0 [expr {$half - 1}]] ${name}_0
  block_tree $net [lrange $sorted $half end] ${name}_1
}

if {[llength $block_pins]} {
  set file [open [dict get $block_libs SS]]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> late] ||
      ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> early]} {
    fail "no clock insertion delay in [dict get $block_libs SS]"
  }
  set block_insertion [expr {($early + $late) / 2}]
  set root [$block findNet $block_clock]
  block_tree $root $block_pins clkbuf_blocks
  set pad_input $root
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set registers {}
  foreach pin [all_registers -clock $block_clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $hardened_blocks} continue
    lappend registers [get_property $pin arrival_max_rise]
  }
  set target [expr {[tcl::mathfunc::max {*}$registers] / 2 + [tcl::mathfunc::min {*}$registers] / 2 - $block_insertion}]
  set padding 0
  lassign [centre_of $block_pins] x y
  while 1 {
    set pins [lmap pin $block_pins {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2}]
    if {$mean >= $target - 10 || $padding >= 40} break
    set pad_input [tree_buffer clkbuf_blocks_pad_$padding $block_tree_buffer $pad_input [list $x $y]]
    [[$block findInst clkbuf_blocks] findITerm A] disconnect
    [[$block findInst clkbuf_blocks] findITerm A] connect $pad_input
    incr padding
    estimate_parasitics -placement
  }
  puts [format "block tree: %d pins at %.0f ps, registers at %.0f to %.0f ps, %d padding buffers" \
    [llength $block_pins] $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $padding]
}

save_stage 9_cts
