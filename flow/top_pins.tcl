source flow/common.tcl
open_stage 4_macros SS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc bus {name high {low 0}} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins spread from start to end (microns) along one edge, cycling through the layers,
# each on its own layer's tracks.
proc place_edge {side pins layers start end} {
  set step [expr {($end - $start) / max(1, [llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    set layer [$::tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$::block findTrackGrid $layer]
    set along [expr {$start + $index * $step}]
    set pattern [expr {$side in {north south} ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
    lassign $pattern origin count pitch
    set along [expr {($origin + round(($along * $::dbu - $origin) / $pitch) * $pitch) / double($::dbu)}]
    set width [expr {[$layer getWidth] / double($::dbu)}]
    switch $side {
      west  { set location [list 0 $along]; set size [list $::pin_depth $width] }
      east  { set location [list [expr {[$::die xMax] / double($::dbu)}] $along]; set size [list $::pin_depth $width] }
      south { set location [list $along 0]; set size [list $width $::pin_depth] }
    }
    place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc slice_box {k} {
  set box [[$::block findInst u_slice_$k] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

lassign [slice_box 0] - - column0_right south_top
lassign [slice_box 1] - north_bottom
lassign [slice_box 2] column1_left - column1_right
lassign [slice_box 4] column2_left - column2_right
lassign [slice_box 6] column3_left
set spine_middle [expr {($south_top + $north_bottom) / 2}]
set step [expr {($north_bottom - $south_top - 2.0) / 580}]

# WEST EDGE
# The pass-through bus enters at the spine, and the ingress bus around it, each half
# beside the spine.
set pass_in [concat pt_clk pt_rst_n pt_in_valid pt_in_last [bus pt_in_keep 63] [bus pt_in_data 511]]
set ingress [concat in_valid in_ready [bus in_meta 127] [bus in_data 511]]
set half [expr {[llength $ingress] / 2}]
place_edge west $pass_in $side_layers [expr {$spine_middle - $step * [llength $pass_in] / 2}] [expr {$spine_middle + $step * [llength $pass_in] / 2}]
place_edge west [lrange $ingress 0 [expr {$half - 1}]] $side_layers [expr {$south_top - $step * $half}] [expr {$south_top - $step}]
place_edge west [lrange $ingress $half end] $side_layers [expr {$north_bottom + $step}] [expr {$north_bottom + $step * ([llength $ingress] - $half)}]

# EAST EDGE
set pass_out [concat pt_out_valid pt_out_last [bus pt_out_keep 63] [bus pt_out_data 511]]
set egress [concat out_valid out_ready [bus out_desc 95] [bus out_data 511]]
set half [expr {[llength $egress] / 2}]
place_edge east $pass_out $side_layers [expr {$spine_middle - $step * [llength $pass_out] / 2}] [expr {$spine_middle + $step * [llength $pass_out] / 2}]
place_edge east [lrange $egress 0 [expr {$half - 1}]] $side_layers [expr {$south_top - $step * $half}] [expr {$south_top - $step}]
place_edge east [lrange $egress $half end] $side_layers [expr {$north_bottom + $step}] [expr {$north_bottom + $step * ([llength $egress] - $half)}]

# SOUTH EDGE
# The register bus sits under the middle channel with the clocks, resets and test pins at
# its centre; scan inputs and outputs use the channels either side.
set axi [concat s_axil_awvalid s_axil_awready [bus s_axil_awaddr 7] [bus s_axil_awprot 2] \
  s_axil_wvalid s_axil_wready [bus s_axil_wdata 31] [bus s_axil_wstrb 3] \
  s_axil_bvalid s_axil_bready [bus s_axil_bresp 1] \
  s_axil_arvalid s_axil_arready [bus s_axil_araddr 7] [bus s_axil_arprot 2] \
  s_axil_rvalid s_axil_rready [bus s_axil_rdata 31] [bus s_axil_rresp 1]]
set half [expr {[llength $axi] / 2}]
set middle [concat [lrange $axi 0 [expr {$half - 1}]] rst_n clk reg_clk reg_rst_n test_mode scan_en [lrange $axi $half end]]
place_edge south $middle $south_layers [expr {$column1_right + 1.0}] [expr {$column2_left - 1.0}]
place_edge south [bus scan_in 35] $south_layers [expr {$column0_right + 1.0}] [expr {$column1_left - 1.0}]
place_edge south [bus scan_out 35] $south_layers [expr {$column2_right + 1.0}] [expr {$column3_left - 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} { fail "pins without a place: [lrange $unplaced 0 9]" }

save_stage 5_pins
