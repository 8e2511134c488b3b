# dsr_top: settings read only by the ECO rounds (flow/eco.tcl, flow/eco_route.tcl). They stand
# apart from flow/dsr_top.tcl so that the stages before the ECO keep their stamps.

# A net whose routed slew at a load is over the margin while its driver's own output slew
# is under half of it is slow from its wire, not its driver: a larger driver does not help
# it, so its net is split (run t16: the BUFx6f wire43099 drove 184 um of wire, 6.1 kohm and
# 39 fF as extracted, to wire43098/A at 0.5285 ns for 287 ps, on scan_in[24]'s path into
# u_slice_6, the worst setup path at -136.2 ps; the round had sized other drivers up).
set eco_split_wire_slew 1

# The second round routes every signal net again from the guides it keeps, in its first
# attempt. With the wires kept, t16's second round stopped on DRT-1231 on an untouched pin
# (u_merge.u_egress.entries[2459]/SI) 33 minutes in, and after the local clearing on
# DRT-0206 with three nets broken, 36 minutes in; the first round, which routes every net
# again, has ended with no violation in t12, t15 and t16.
set eco_guided_reroute_rounds {15_eco 16_eco 17_eco}

# A net over a slice is routed again at double width and spacing on M6 and M7 where its
# wire is slow (flow/eco.tcl, WIDE WIRES OVER BLOCKS): no repeater can stand over a slice
# (run t17: -145.7 ps on scan_in[24]'s path, 283 ps in one 178 um span over u_slice_2).
set eco_wide_over_blocks 1
set eco_wide_min_overlap 50.0          ;# um of the net's pin box over a slice
set eco_wide_wire_delay 60.0           ;# ps of wire at SS, driver to load
set eco_wide_slack 50.0                ;# ps of setup slack on the driver's paths, at most

# Setup margin of the ECO rounds' repair. Each round's routes took back what its repair had
# made on estimates: t17's second round repaired to +10.5 ps and its merge paths into
# out_data read -13.4 ps routed; t18's third round +11.4 ps and -38.0 ps routed (49.4 ps).
set eco_setup_margin 50

# The fifth round keeps the wires of every net that it leaves alone (it is not in
# $eco_guided_reroute_rounds), so that only what its repair touches can move, and repairs to
# 80 ps. t19's guided reroute took 71 ps from the pass-through paths
# u_passthru.u_east.d[65] to pt_out_data[65] (seven repeaters, 100 to 120 um apart, along
# the spine at y = 193 um), which its repair had left at +50 ps on the estimates. And flat
# timing, which counts port budgets from the mean clock arrival of every register, the
# slices' included, reads 49 ps more on the top's input paths (in_valid to in_ready: +24.5
# ps at the top, -24.5 ps flat), 79 ps more on scan_in[25] into u_slice_6 (+45.0, -34.1)
# and about 33 ps more on the reset into the slices (u_slice_3/rst_n: +19 ps at the top,
# -13.3 ps flat inside the slice).
set eco_setup_margin_rounds {18_eco 80}
