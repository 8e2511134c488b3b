source flow/common.tcl

# One corner a session: with several loaded, the fast view gets the slow clock to output.
set corner $::env(CORNER)
open_stage 8_place $corner

# The model would count the clock port's driver into every arc.
set timing_view 1
read_constraints $func_sdc
estimate_parasitics -placement

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $out_dir/$name.lib
