source flow/common.tcl
open_stage 5_pins SS

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, and M5 straps that the top reaches from above. The straps are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# MACROS
# The register files have their supply on M4 bars across the whole macro; the M5 straps
# pass over them and drop onto every bar.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $ring_master $dss_master] \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen

check_supplies
save_stage 6_pdn
