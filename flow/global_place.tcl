source flow/common.tcl
open_stage 6_pdn SS

read_constraints $func_sdc
check_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# END COLUMNS
# Port registers and the logic at the pins are held to the end columns beside their pins,
# where the data flow puts them. Left free, the egress sat over column 3 of the spine and
# its buses took the largest share of its overflow (run t6), and both pass-through stages
# sat over column 1, 500 um from the pt_out pins (run t8: -146 ps at the outputs).
if {[info exists column_cells]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [$core xMax]
  set east [$core xMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set west [expr {min($west, [[$inst getBBox] xMin])}]
    set east [expr {max($east, [[$inst getBBox] xMax])}]
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set half [expr {round($column_height * $dbu / 2)}]
  dict for {side patterns} $column_cells {
    set region [odb::dbRegion_create $block ${side}_column]
    $region setRegionType INCLUSIVE
    if {$side eq "east"} {
      odb::dbBox_create $region [expr {$east + $halo}] [expr {$middle - $half}] [$core xMax] [expr {$middle + $half}]
    } else {
      odb::dbBox_create $region [$core xMin] [expr {$middle - $half}] [expr {$west - $halo}] [expr {$middle + $half}]
    }
    set group [odb::dbGroup_create $region ${side}_column]
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          break
        }
      }
    }
    puts "$side column: [llength [$group getInsts]] cells"
  }
}

global_placement -timing_driven -routability_driven -density $placement_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage_timing 7_gpl
save_stage 7_gpl
