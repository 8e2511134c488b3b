# Vanderhoof-DSR

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words from the
receive parser are placed by data sequence number into a reorder ring per connection, duplicates from reinjection are
cut, out-of-window data goes to a host path, and in-order runs leave towards the host DMA. It is built in ASAP7 at
900 MHz as eight copies of one hardened slice partition (`dsr_slice`, two connections each, ten SRAM macros) and a
top (`dsr_top`) that steers, merges and carries the transmit DMA's pass-through bus.

![Top routed in detail (run t11)](doc/images/top_routed_t11.png)

The picture shows run t11's top after detailed routing, before its ECO and fill: cell density in blue, the eight
slices in grey and the router's 36 remaining markers in red (enlarged), at the slice clock tree's buffers in the
spine and its drops in the channels. It is drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`
from `13_route.odb` and the router's report. The spine between the slice rows holds the steering, merge and
pass-through logic, the east and west columns the egress and the pass-through stages. Earlier pictures: t9 after
global routing (`doc/images/top_global_route_t9.png`), t7 and t6 with their overflow, and the routed slice (s15).

## Status

The design is not signed off. Neither level has a whole sign-off run that passes, and revision B is not routed.

Slice. Run s17 ([runs/slice_s15.rst](runs/slice_s15.rst)) is s15 with a second ECO round on the routed database
(flow of f95432f): a clock pin over the slew moved to a nearer leaf, the nets around s15's 11 routing violations
routed again, slew repaired with a 25% margin and hold repaired with the placement estimator under the SPEF. It
routed clean in 22 minutes. Its whole sign-off run (`runs/signoff.csv`) reads setup +9.3 ps at SS and hold +9.7 ps at
FF; DRC, LVS, routing, clock slew, port-register skew, IR drop, equivalence, crossings, mutants and coverage pass.
Its verdict is SIGNOFF FAIL: four of the failures are pending rows that no longer fail (removed since), the gate
simulation failed on an RTL assertion that judged before reset had acted (guarded in 14f1518; `--only gatesim` then
passes 24 of 24), and 4 pins are over the slew limit at SS (0.326 ns against 0.32). The slew pins are the one item
left; a whole sign-off run after them is not done.

Top. Run t11 (RTL of 9556fda, flow of 0b6da69 to global routing) was routed in detail in 117 minutes with 36
violations, all "Rect Only" at the slice clock tree's buffer pins ([runs/top_seventh_pass.rst](runs/top_seventh_pass.rst)).
On its routes before repair the flow reads setup -91.3 ps at SS and hold -38.3 ps at FF (t10: -178.1 and -110.5). Its
ECO on the routed database (1,085 slew buffers, setup repair at 125 endpoints, the clock tree's violating nets
narrowed to the layers' width; its own estimate +7.0 ps and +10.0 ps) was not routed: two attempts stopped after
about 50 minutes each on a pin without access point (DRT-1231) that the stage's own check had not seen, and the third
was stopped at the end of the session's runs. A sign-off run on t11 without the ECO (final stage from the detailed route, with the s17
slice) passes LVS and IR drop (0.73% and 1.00% against 2.0%) and reads setup -91.3 ps, hold -50.2 ps, 134 slew pins
and port skew 144.1 / 257.0 ps; mutants pass and routing shows the 36 markers; its DRC check had not ended when the
session's runs stopped, so it has no verdict (t11 record). The last whole top sign-off run is
still t5's ([runs/top_signoff.rst](runs/top_signoff.rst)).

Revision B. On t10's routed database, the repair stage now lays each egress chain out along its new path and stays
within the limits: 655 cells added, 269 resized and 857 moved (budgets 1,500 and 3,000), egress setup -109.5 ps at
55 outputs and `out_ready` -419.4 ps ([runs/revb_eco.rst](runs/revb_eco.rst)). It has not been routed or signed
off, and not run on t11.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Ingress throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s17 sign-off |
| Release throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s17 sign-off |
| In-order latency | at most 16 cycles | 16 cycles | bench `test=workload`, s17 sign-off |
| Coverage | 90% of lines and branches | slice 100% / 100% (s17), top 99.5% / 98.6% (RTL of 960e8ce) | sign-off `coverage` |
| Slice cells | about 26,000 first estimated, 64,432 planned | 64,432 synthesized, 71,208 after the tree and repair, 72,528 routed | s17 |
| Top cells | about 18,000 first estimated, 32,396 planned | 31,277 synthesized, 48,527 after global routing | t11 |
| Slice setup at SS | WNS 0 | +9.3 ps, extracted | s17 sign-off |
| Slice hold at FF | WNS 0 | +9.7 ps | s17 sign-off |
| Slice port-register skew | at most 55.6 ps | met | s15 sign-off |
| Slice slew | at most 0.32 ns | 4 pins over, worst 0.326 ns | s17 sign-off |
| Slice clock slew | at most 60 ps at TT | met | s17 sign-off |
| Slice DRC, LVS, routing | clean | clean (DRC on the deck's 65 sampled windows) | s17 sign-off |
| Slice die area | at most 31,000 um2 | 30,611 um2 | s17 sign-off |
| Top setup at SS | WNS 0 | -91.3 ps routed before repair (t11, flow extraction); ECO repair estimated +7.0 ps, not routed yet | t11 |
| Top hold at FF | WNS 0 | -38.3 ps routed before repair (t11, flow extraction); ECO repair estimated +10.0 ps, not routed yet | t11 |
| Top port-register skew | at most 55.6 ps (`clk`), 50 ps (`pt_clk`) | 144.1 ps (`clk`, 271 of 1,907 over), 257.0 ps (`pt_clk`, 2 of 1,156) | t11 without its ECO, sign-off |
| Top global routing | no overflow | 0 (t8 to t11) | t11 |
| Top detailed routing | no violation | 36 "Rect Only" (M5, M4) at the slice clock tree's buffer pins, after 64 passes | t11 |
| Top static IR drop | at most 2.0% of the 3% shared | 0.73% on VDD, 1.00% on VSS | t11 without its ECO, sign-off |
| Top DRC, LVS | clean | LVS clean (t11 without its ECO); DRC on a routed top last seen on t5: M6.W.2 2,555, V7.M7.EN.1 406, M4.AUX.3 9 | t11, t5 sign-off |
| Top die area | at most 366,000 um2 | 362,135 um2 | t5 |
| Top scan shift | every chain | 36 chains pass | t5 |
| Slice utilization | 46% | 48.5% routed | s17 |
| Top aspect, channels | 2:1, channels at most 12 um | 851.0 x 425.5 um, 10 um channels, 73.4 um spine | t5 |
| SLVT share | at most 25% | slice 0.31% (s15), top 2.66% after the trees (t8) | s15, t8 |
| Slice static IR drop | at most 1.0% of the 3% shared | passes | s17 sign-off |
| Slice power | | 86.9 mW on the workload | s17 sign-off |
| Top power | | 741.2 mW on the workload, slices included | t5 sign-off (nets renamed) |
| Revision B | sign-off at every level, at most 1,500 cells added or resized and 3,000 moved | repair stage on t10: 924 added or resized, 857 moved, egress -109.5 ps; not routed | t10 |

Runs are recorded in [runs/runs.rst](runs/runs.rst). The slice figures come from the whole sign-off run on s17 (slice
RTL of 69e7c7f, flow of f95432f, recorded in `runs/signoff.csv` at a1d0cd8); the top's from t5
(RTL of bd2fdb9), t8 to t10 (flows as their records give) and t11 (RTL of 9556fda, flow of 0b6da69 to global routing,
detailed routing at 9e32e0a), whose figures are the flow's own reports, not sign-off's. Revision B's come from its
repair stage on t10 (commit c23f642).

Open:

- Slice: 4 pins over the slew limit at SS (0.326 ns), on nets of s17's second ECO round; a repair with the routes'
  extraction of that round would take them. After it, a whole sign-off run.
- Top: the ECO on t11's routed database (its routing stops on pins without access point; the 25% slew margin gave
  1,085 buffers where sign-off reads 134 pins over) and a whole sign-off run on it. Seen on the routes
  before the ECO: the merge's bus registers into the egress output registers (-91.3 ps), the clock pins of the
  slices over 60 ps of slew at SS (on the tree's drops) and the `pt_clk` reset synchronizers; from the global routes,
  the pass-through output registers launched late (`pt_clk` port registers up to +227 ps at the tree stage) and the
  gated branches of `clk`, which had not converged in three rounds. The 36 "Rect Only" violations at the slice clock
  tree's buffer pins, which the ECO routes again at the layers' own width.
- Top DRC: not seen on a routed top since t5; on the sign-off run of t11 without its ECO the DRC check had not
  ended when the session's runs stopped. LVS and IR drop pass on that run. Port-register skew (144.1 ps on `clk`, 257.0 ps on `pt_clk`) and the
  clock slew at the `pt_clk` reset synchronizers (164.1 ps at TT) are open.
- Revision B: routing, final stage and sign-off, on t11 once its ECO is routed; `out_ready` (-419.4 ps on t10) and
  `out_valid` (-109.5 ps), the chains that keep the older repeater moves.
- The flat timing, the scan shift simulation on the top and the own clock report need the routed top with its ECO.

## RTL freeze

The RTL is frozen at commit bd2fdb9 (DSS stage change for slice timing). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since the freeze: commit 78664c9 gates the steering skid,
the pass-through stages and the egress output register in groups of 64 bits (t5's worst path after the trees), and
commit 305615f gives the skid and the pass-through west stage load enables in place of those gates (t6's worst paths
into the gates' enables). Commit 8cf7ae3 lets those words load whenever they are free, so that `in_valid` and
`pt_in_valid` drive no enable (t7's worst path, -68.6 ps), and commit 960e8ce lets the skid word load on every edge
while the skid is empty (t8's worst path on the global routes, -208.0 ps). Commit 9556fda turns the skid into two
word slots in a ring and has the merge nodes mask the slice words with their own copy of the grant (t10's two worst
families, -176.4 and -103.8 ps), and commit cf37f16 asserts the slice boundary rule that the masks rely on. Commit 14f1518 starts that assertion
once the reset has acted (the gate simulation of run s17 failed it at the first edge from a random start). The
bench, coverage and mutant checks pass after each.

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
