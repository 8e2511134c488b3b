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

# A hardened block's timing view gives the insertion delay of its own tree, which the
# tree builder balances against, so a block stays on the tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $hardened_blocks} continue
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

# MACRO LEAF BUFFERS
set leaf_master [[ord::get_db] findMaster $macro_leaf_buffer]
foreach macro $macro_clocks {
  lassign $macro inst pins flop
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

# DELAY BUFFERS
# In the slice the tree builder pads the free registers' root to match the clock gates'
# branches and overshoots, leaving the free registers about 100 ps behind the gated ones
# at FF. There the padding is taken out again.
set padding 0
if {$remove_clock_padding} {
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
}
puts "$padding delay buffers removed"

save_stage 9_cts
