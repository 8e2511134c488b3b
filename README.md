# Vanderhoof-DSR

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words from the
receive parser are placed by data sequence number into a reorder ring per connection, duplicates from reinjection are
cut, out-of-window data goes to a host path, and in-order runs leave towards the host DMA. It is built in ASAP7 at
900 MHz as eight copies of one hardened slice partition (`dsr_slice`, two connections each, ten SRAM macros) and a
top (`dsr_top`) that steers, merges and carries the transmit DMA's pass-through bus.

![Top after global routing, eight slices about the spine (run t5)](doc/images/top_global_route.png)

The picture shows cell density (blue), the slices (grey) and the gcells that still overflow (red) of the top after
global routing (run t5), drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`. The same top before the
overflow iterations is in `doc/images/top_congestion.png`, and the slice after global routing (run s9) in
`doc/images/slice_global_route.png`.

## Status

The design is not signed off.

The slice is routed (run s9) and taken through the final stage again (run s11): its whole sign-off run has 21 checks
passing, among them routing, DRC, LVS, equivalence, crossings, gate-level simulation, mutants, coverage, IR drop and
power, and fails on setup and hold after routing, slew, and port-register skew (`signoff/pending`). An ECO on the
routed database (run s10) repaired hold, setup and slew but its detailed routing did not converge, so the ECO's
repair is off for now.

The top (run t5) has a spine of 73.4 um, new clock trees (repeaters from the clock ports, a buffered tree for the
slices, the top's own trees padded to meet the slices, and port registers brought to their clock's mean). It is
globally routed with 5,194 edges still over (from 850,764 in run t3 at a 36.7 um spine), detail-routed with one
short left (M6, by the north edge), and streamed to a GDS with the slice of run s11. It has had no repair after the
tree: its extracted setup at SS is -497.5 ps and hold at FF -348.0 ps (the flow's own report). Its whole sign-off
run, flat timing across the levels, its scan shift simulation and the floorplan targets were not run in this
session.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Ingress throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s11 sign-off |
| Release throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s11 sign-off |
| In-order latency | at most 16 cycles | 16 cycles | bench `test=workload`, s11 sign-off |
| Coverage | 90% of lines and branches | slice 100% / 100%, top 99.5% / 98.6% | sign-off `coverage` |
| Slice cells | about 26,000 | 64,432 synthesized, 74,357 routed | s9 |
| Top cells | about 18,000 | 28,917 synthesized, 54,597 after the trees and repair | t5 |
| Slice setup at SS | WNS 0 | -17.6 ps, extracted | s11 sign-off |
| Slice hold at FF | WNS 0 | -60.1 ps, extracted | s11 sign-off |
| Slice port-register skew | at most 55.6 ps | 82.9 ps at SS | s11 sign-off |
| Slice slew | at most 0.32 ns | 28 pins over, worst 0.76 ns | s11 sign-off |
| Slice DRC, LEF rules, LVS | clean | clean (DRC on the deck's 65 sampled windows) | s11 sign-off |
| Top setup at SS | WNS 0 | -285.3 ps after the trees, estimated; -497.5 ps routed and extracted (flow's report), `in_valid` to a clock gate's enable | t5 |
| Top hold at FF | WNS 0 | +2.1 ps after the trees, estimated; -348.0 ps routed and extracted (flow's report) | t5 |
| Top port-register skew | at most 55.6 ps (`clk`), 50 ps (`pt_clk`) | `clk` -28 to +64 ps, `pt_clk` -18 to +124 ps of the mean, estimated | t5 tree stage |
| Top global routing | no overflow | 5,194 edges over after 15 iterations | t5 |
| Top detailed routing | no violation | 1 short on M6 (64 passes, 130 minutes) | t5 |
| Top sign-off, IR drop, flat timing | sign-off | not run yet | |
| Slice utilization | 46% | 45% placed, 48.7% routed | s9 |
| Top aspect, channels | 2:1, channels at most 12 um | 851.0 x 425.5 um, 10 um channels, 73.4 um spine | t5 |
| SLVT share | at most 25% | slice 0.24% routed, top 0.18% after the trees | s9, t5 |
| Slice static IR drop | at most 1.0% of the 3% shared | 0.77% on VDD, 0.75% on VSS | s11 sign-off |
| Slice power | | 86.2 mW on the workload | s11 sign-off |

Runs are recorded in [runs/runs.rst](runs/runs.rst). The figures above come from the runs named: the RTL of commit
bd2fdb9 and the flow of the commits named in each run's record (slice s11: dfb68ac; top t5: 9f7691f up to global
routing, dfb68ac after it; the top's detailed routing read the s11 slice views).

Open:

- The top's whole sign-off run, IR drop, flat timing across the levels, its scan shift simulation and the floorplan
  targets (`make checks`), on t5's GDS or the next run's; the one short left by the detailed router
  ([runs/top_second_pass.rst](runs/top_second_pass.rst)).
- Top timing: repair after global routing (left out at the top, since one global route takes 85 minutes), the
  `in_valid` to clock-gate-enable path of the steering unit's skid stage (-285 ps; needs an RTL change, with its
  reason from this report), and the late port registers of `u_steer.skid_data` and `pt_out_data`.
- The ECO on the routed slice: it repairs hold, setup and slew, but its detailed routing did not converge with the
  old wires kept (run s10, [runs/slice_eco.rst](runs/slice_eco.rst)); the next attempt routes every signal net again
  from its guides. Until then the ECO's repair is off at both levels.
- Slice slew: synthesis maps every constant to one tie cell and the flow never splits it, so one TIELOx1 drives a
  flip-flop and 22 buffers (0.76 ns). `repair_tie_fanout` must leave the scan stage's own tie net (which holds every
  SI until stitching) alone.
- Slice port-register skew (82.9 ps at SS): the flow's port-register step, used at the top since run t5, is not yet
  in the slice's flow. Run alone at the slice's tree stage (a probe on s9's placement, estimated parasitics) it took
  the 1,929 port registers from 90 ps early to between 28 ps early and 22 ps late of the mean, with 406 buffers.
- Both levels are more than twice their planned cell counts ([runs/slice_synthesis_size.rst](runs/slice_synthesis_size.rst)).
  `OOO_RANGES` is 2, the nearest setting.

## RTL freeze

The RTL is frozen at commit bd2fdb9 (DSS stage change for slice timing). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification (levels, clocks, memories, test, power).
- [doc/interface.rst](doc/interface.rst): ports, descriptors, reassembly rules, commands, registers and resets.
- [doc/slice_boundary.rst](doc/slice_boundary.rst): the slice's ports and boundary timing.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them.
- [doc/models.rst](doc/models.rst): the Murphi models and what they found.

## Tools

The flow uses the tools installed on the machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed
`signoff` command, and only its verdict SIGNOFF PASS counts as signed off. `make model` needs Debian's `rumur`.

## Use

```
make ci               # the test command: what CI runs
make model            # Murphi models (outside CI, about 3 minutes)
make slice            # slice to GDS and its views (LEF, Liberty SS/TT/FF) in build/dsr_slice
make top              # top to GDS in build/dsr_top, with the slice's views
make checks           # the project's own checks on the final databases and sign-off runs
make signoff          # both levels from a clean checkout, the sign-off command whole, then make checks
```

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice's flow through
global placement, the floorplan check, the four-state reset simulation with its bad-input cases, the scan shift
simulation's bad-input cases, and `signoff run --early` at both levels.

The flow's stages for each level are synthesis, scan, floorplan, macros, pins, power grid, global and detailed
placement, clock tree, scan stitching, repair, global routing, detailed routing, extraction, the ECO on the routed
database, the final stage (fill, database, DEF, SPEF) and the GDS; each saves its database under `build/`, and a
stage runs again only when the content of its inputs changes. `build/` is output only. `make signoff`
takes several hours and runs outside CI.
