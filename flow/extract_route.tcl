# Parasitics of the routed database for the ECO, in a session that saves nothing.
source flow/common.tcl
source flow/extract.tcl
read_db $out_dir/13_route.odb
extract_routed $out_dir/13_route.spef
