# SYNTHESIS AND TIMING
set clock_period 1111
set func_sdc constraints/dsr_slice_func.sdc

# FLOORPLAN
set target_utilization 0.46
# Every macro input needs 50 ps of hold at every corner, about four BUFx2 deep.
set hold_buffers_per_macro_input 4
set core_margin 1.08

# MACROS
set ring_master fakeregfile_128x64
set dss_master fakeregfile_64x64
set ring_channel 12.0                     ;# between the pin edges of a pair
set dss_depth 10.8                        ;# from the port edge to the top of the DSS macros
set macro_halo 1.08
set channel_halo 0.54                     ;# on the pin edge, for the hold buffers

# PINS
set pin_layers {M3 M5}
set pin_depth 0.5

# POWER GRID
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set supply_pin_piece 10.8                 ;# um, the top's M8 pitch

# SCAN
# Chain number and the clock port of its flops.
set scan_chains {0 clk 1 clk 2 clk 3 clk}

# CLOCK TREE AND REPAIR
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_leaf_buffer BUFx12f_ASAP7_75t_L
set port_skew_share 0.05                  ;# port registers within 5% of the period of the mean arrival
set port_skew_clocks {clk}
set port_register_buffer BUFx4_ASAP7_75t_L
set max_wire_length 150                 ;# um, between repeaters
set setup_margin 10
set hold_margin 5                         ;# flat timing reads hold inside a block a little worse
set eco_hold_margin 10                     ;# on the routed database, where moved nets are routed again
set eco_repair 1
set eco_clock_slew 60                    ;# ps at SS, clock pins moved to a nearer leaf above it
set eco_clock_tolerance 15               ;# ps, between the old and the new leaf's arrival
set eco_clear_margin 3.0                 ;# um, around a violation left by detailed routing
set eco_slew_margin 25                   ;# percent below the slew limit, after routing
set eco_routed_slew_margin 5            ;# percent below the slew limit, read on the routes (drivers sized up)
set max_utilization 70

# PLACEMENT AND ROUTING
set min_signal_layer M2
set max_signal_layer M5
# Clock nets keep to M4 and M5, whose resistance the tree was built for. On M2 and M3
# (51 of the 63 mm of clock wire in run s13) the skew after routing rose to 65 ps at the
# register files' inputs, against 33 ps estimated.
set min_clock_layer M4
set placement_density 0.60
set routing_adjustment 0.25
set congestion_iterations 30
