# Parasitics of the routed database for the ECO, in a session that saves nothing.
source flow/common.tcl
source flow/extract.tcl
set stage [expr {[info exists ::env(EXTRACT_FROM)] ? $::env(EXTRACT_FROM) : "13_route"}]
read_db $out_dir/$stage.odb
extract_routed $out_dir/$stage.spef
