source flow/common.tcl
source flow/extract.tcl
open_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "14_eco"}] {SS FF}

# FILLER
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final_check_placement.rpt

# NET NAMES
# A net named like an instance makes the netlist illegal Verilog, which yosys refuses.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# OUTPUTS
# Written before extraction, which drops the detailed router's patches.
save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final.pg.v

# EXTRACTION
# One extracted SPEF serves the views of every corner; sign-off extracts its own.
extract_routed $out_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/final.spef
}

# REPORTS
set ::clock_tree_built 1
read_constraints $func_sdc
report_stage_timing final
report_cell_counts $report_dir/final_cells.txt
report_area $report_dir/final_area.txt
check_antennas -report_file $report_dir/final_antennas.rpt
