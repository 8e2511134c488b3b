source flow/common.tcl
open_stage 13_route {SS FF}

# FILLER
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final_check_placement.rpt

# EXTRACTION
# One extracted SPEF serves the views of every corner; sign-off extracts its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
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

# OUTPUTS
save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final.pg.v
