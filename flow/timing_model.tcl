source flow/common.tcl

# One corner a session: with several loaded, the fast view gets the slow clock to output.
set corner $::env(CORNER)
open_stage final $corner
read_spef $out_dir/final.spef

# The model would count the clock port's driver into every arc.
set timing_view 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $out_dir/$name.lib
