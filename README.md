# Vanderhoof-DSR

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words from the
receive parser are placed by data sequence number into a reorder ring per connection, duplicates from reinjection are
cut, out-of-window data goes to a host path, and in-order runs leave towards the host DMA. It is built in ASAP7 at
900 MHz as eight copies of one hardened slice partition (`dsr_slice`, two connections each, ten SRAM macros) and a
top (`dsr_top`) that steers, merges and carries the transmit DMA's pass-through bus.

![Top after the first pass of global routing (run t7)](doc/images/top_global_route_t7.png)

The picture shows cell density (blue), the slices (grey) and the gcells that overflow (red) of the top of run t7
after the first pass of global routing, drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`. The
egress cells stand in the east column, and the overflow left is in the spine over columns 1 and 3. Run t6 after its
full global route is in `doc/images/top_global_route_t6.png`, and the slice after global routing (run s9) in
`doc/images/slice_global_route.png`.

## Status

The design is not signed off. Neither level has a whole sign-off run that passes, and revision B is not built.

Slice. The last whole sign-off run is on run s13 routed without its ECO, through the flow's final stage of this
session: 23 checks pass, among them setup (+5.4 ps at SS), port-register skew, DRC,
equivalence, crossings, gate-level simulation, mutants, coverage, IR drop and power. It fails on hold (-53.1 ps at
FF, 1,309 endpoints), 21 slew pins, 28 shorts at ring bank 0's pins that detailed routing left, the LVS short that
follows from them, and the record check (its figures were not recorded). Every hold class is skew-driven
([runs/hold_classes.rst](runs/hold_classes.rst)). The ECO on the routed database now routes only the touched nets
around the kept wires, but s13's 4,968 repaired cells did not fit around them ([runs/slice_eco.rst](runs/slice_eco.rst)).
Run s14 takes the slice from synthesis with its clock nets on M4 and M5 and the kit's hold cells: 3,360 hold cells
after the tree against 7,014 buffers, +32.3 ps of setup after global routing and repair, 144 edges of overflow; its
detailed routing ended with 16 violations after 64 passes (85 minutes); it was not extracted or signed off.

Top. The last whole sign-off run is on run t5 ([runs/top_signoff.rst](runs/top_signoff.rst)), with 13 checks passing
and its nets renamed for seven more. Run t7 ([runs/top_fourth_pass.rst](runs/top_fourth_pass.rst)) brings load
enables for the ingress skid and the pass-through west stage (commit 305615f, after the freeze, with t6's report as
reason), an H-tree for the slices' clock pins over the south slices, and the egress cells fenced to the east column.
At the first pass of global routing its overflow is 12,684 edges against t6's 53,576, the slice pins arrive at 313 to
318 ps against 420 to 423, and setup is -145.5 ps against -258.3. Its full global route was stopped when the router
took the tree's rule off a bar and started its iterations again. The top's IR analysis reads each slice's current at
the middle of its strap pins; a trial grid with the slice's supply pins written as pieces reads 0.60% and 0.69%
(doc/plan.rst, Power and IR drop), and the slice's abstract now writes them so.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Ingress throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s13 sign-off |
| Release throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s13 sign-off |
| In-order latency | at most 16 cycles | 16 cycles | bench `test=workload`, s13 sign-off |
| Coverage | 90% of lines and branches | slice 100% / 100%, top 99.5% / 98.6% | sign-off `coverage` |
| Slice cells | about 26,000 first estimated, 64,432 planned | 64,432 synthesized, 74,862 after the tree and repair (s13), 71,208 (s14) | s13, s14 |
| Top cells | about 18,000 first estimated, 32,396 planned | 32,396 synthesized, 52,602 after the trees and repair | t7 |
| Slice setup at SS | WNS 0 | +5.4 ps, extracted | s13 sign-off |
| Slice hold at FF | WNS 0 | -53.1 ps, extracted | s13 sign-off |
| Slice port-register skew | at most 55.6 ps | met | s13 sign-off |
| Slice slew | at most 0.32 ns | 21 pins over, worst 0.55 ns | s13 sign-off |
| Slice DRC, LVS, routing | clean | DRC clean on the deck's windows; 28 shorts at ring bank 0, 1 LVS short | s13 sign-off |
| Slice die area | at most 31,000 um2 | 30,611 um2 | s13 sign-off |
| Top setup at SS | WNS 0 | -595.6 ps routed (t5); -68.6 ps after the trees, -145.5 ps at the first pass of global routing (t7) | t5, t7 |
| Top hold at FF | WNS 0 | -343.9 ps routed (t5); +1.7 ps after the trees (t7) | t5, t7 |
| Top port-register skew | at most 55.6 ps (`clk`), 50 ps (`pt_clk`) | 230.6 ps (`clk`), 366.1 ps (`pt_clk`) routed (t5); after the trees in t7, `clk` from 28 ps early to 104 ps late, `pt_clk` within 23 ps | t5, t7 |
| Top global routing | no overflow | 4,051 edges (t6, 15 iterations); 12,684 at the first pass against t6's 53,576 (t7) | t6, t7 |
| Top detailed routing | no violation | 1 short on M6 | t5 |
| Top static IR drop | at most 2.0% of the 3% shared | 6.08% on VDD, 29.9% on VSS (t5); trial grid 0.60% and 0.69% with the slice's pins in pieces | t5, trial on t6 |
| Top DRC, LVS | clean | M6.W.2 2,555, V7.M7.EN.1 406, M4.AUX.3 9 on 740 windows; 6 shorts into slices | t5 sign-off |
| Top die area | at most 366,000 um2 | 362,135 um2 | t5 |
| Top scan shift | every chain | 36 chains pass | t5 |
| Slice utilization | 46% | 48.7% routed (s13), 48.1% after the tree (s14) | s13, s14 |
| Top aspect, channels | 2:1, channels at most 12 um | 851.0 x 425.5 um, 10 um channels, 73.4 um spine | t5 |
| SLVT share | at most 25% | slice 0.30% (s14), top 2.02% after the trees (t7) | s14, t7 |
| Slice static IR drop | at most 1.0% of the 3% shared | passes | s13 sign-off |
| Slice power | | 87.1 mW on the workload | s13 sign-off |
| Top power | | 741.2 mW on the workload, slices included | t5 sign-off (nets renamed) |
| Revision B | sign-off at every level, at most 1,500 cells added or resized and 3,000 moved | 1,388 added or resized, 641 moved; not routed | trial on t5 |

Runs are recorded in [runs/runs.rst](runs/runs.rst). The slice figures come from the whole sign-off run on s13
(RTL of bd2fdb9); the top's from t5 (RTL of bd2fdb9, flow of 9f7691f to global routing and dfb68ac after it) and t7
(RTL of 305615f, flows as its record gives). The figures of s14 and t7 are the flow's own reports, not sign-off's.

Open:

- Top: a full global route of t7's placement with no overflow, which needs the release merge per column and the
  pass-through bus off the spine ([runs/top_congestion.rst](runs/top_congestion.rst)), and the tree's rule kept
  through the overflow iterations; then detailed routing, repair on the routed database and sign-off.
- Top: the `in_valid` load enable fans out to 1,280 flip-flops (-68.6 ps after the trees); late `clk` port registers
  (up to 104 ps) behind the egress clock gates.
- Top power grid: the slice's supply pins in pieces reach the top's next run; the M6 and V7 stacks' DRC and the M6
  short by the north edge are to be seen on that run.
- Slice: hold after routing (skew at the register files, the scan paths and the port paths), the shorts at ring bank
  0's pins, 21 slew pins, and utilization (48.1% against 46%).
- Revision B: `make revb` ([runs/revb_eco.rst](runs/revb_eco.rst)) moved the 610 egress pins on t5 within the limits
  (1,388 cells added or resized, 641 moved, clock network unchanged), but its detailed routing stopped on a pin without
  access point (DRT-1231), so it has no final database, no sign-off and no hand-off views; egress setup was -607.6 ps.
- The flat timing, the scan shift and the own clock report have not been run on these runs (they need routed
  databases of both levels).

## RTL freeze

The RTL is frozen at commit bd2fdb9 (DSS stage change for slice timing). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since the freeze: commit 78664c9 gates the steering skid,
the pass-through stages and the egress output register in groups of 64 bits (t5's worst path after the trees), and
commit 305615f gives the skid and the pass-through west stage load enables in place of those gates (t6's worst paths
into the gates' enables). Commit 8cf7ae3 lets those words load whenever they are free, so that `in_valid` and
`pt_in_valid` drive no enable (t7's worst path, -68.6 ps), and commit 960e8ce lets the skid word load on every edge
while the skid is empty (t8's worst path on the global routes, -208.0 ps). The bench, coverage and mutant checks pass
after each.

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
simulation's bad-input cases, the slice-view check's case, and `signoff run --early` at both levels.

`make checks` runs flat timing across the levels, the scan shift simulation, the four-state reset simulation, the
floorplan and utilization targets, and the clock report (`scripts/clock_report.tcl`: insertion, the slices' clock
pins and the port registers at each level). `scripts/hold_classes.tcl` and `scripts/congestion_buses.py` are
analysis scripts for a run's record.

The flow's stages for each level are synthesis, scan, floorplan, macros, pins, power grid, global and detailed
placement, clock tree, scan stitching, repair, global routing, detailed routing, extraction, the ECO on the routed
database (its global route and its detailed routing), the final stage (fill, database, DEF, SPEF) and the GDS; each saves its database under `build/`, and a
stage runs again only when the content of its inputs changes. `build/` is output only. `make signoff`
takes several hours and runs outside CI.
