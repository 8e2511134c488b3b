source flow/common.tcl
open_stage 5_pins SS

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the cells in the spine, channels and end columns. M8 and M9
# carry the block's supply across the die and are its pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing 1.6 -pitch $m8_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing 1.6 -pitch $m9_pitch -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks cross M6 and M7, whose vias need a wider cut pitch than pdngen's default.
# Six rows of cuts keep each stack's M6 pad 0.44 um tall: under the full 1.6 um strap it
# was 1.54 um and broke M6.W.2, the deck's 0.64 um limit on M6 width (run t5).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice ends in M5 straps; the M8 straps drop onto them through via stacks.
# Half the placement halo, so that the spine's edge rows keep their rail vias: with the
# full halo their VSS rails had none along the spine and dropped 209 mV (run t5).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

check_supplies
save_stage 6_pdn
