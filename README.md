# Vanderhoof-DSR

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words from the
receive parser are placed by data sequence number into a reorder ring per connection, duplicates from reinjection are
cut, out-of-window data goes to a host path, and in-order runs leave towards the host DMA. It is built in ASAP7 at
900 MHz as eight copies of one hardened slice partition (`dsr_slice`, two connections each, ten SRAM macros) and a
top (`dsr_top`) that steers, merges and carries the transmit DMA's pass-through bus.

![Top routed in detail with its third ECO round (run t18)](doc/images/top_routed_t18.png)

The picture shows run t18's top after its third ECO round, before fill: cell density in blue and the eight slices
in grey. The router left no marker to draw. It is drawn by `scripts/layout_boxes.tcl` and
`scripts/layout_picture.py` from `16_eco.odb` and the router's report. The spine between the slice rows holds the
steering, merge and pass-through logic, and the east and west columns hold the egress and the pass-through stages.
Earlier pictures: t16, t15 and t12 routed (`doc/images/top_routed_t16.png`, `top_routed_t15.png`,
`top_routed_t12.png`), t11 with its 36 markers, t9 after global routing, t7 and t6 with their overflow, and the
routed slice (s15).

## Status

The slice is signed off: run s19's whole sign-off run says SIGNOFF PASS. The top is not signed off. Revision B is
routed on t18 within its limits but misses its egress timing and is not signed off.

Slice. Run s19 ([runs/slice_s15.rst](runs/slice_s15.rst)) is the slice with three ECO rounds on its routed database;
the third one sizes up drivers whose slew on the routes' own extraction is within 5% of the limit (commit 6b15e31),
which `repair_design`, judging slew on placement estimates, had left at 0.327 ns on one net in s18. The whole sign-off
run on s19 from commit 1be3f39 says `SIGNOFF PASS dsr_slice: 28 passed` (setup +12.2 ps at SS, hold +8.1 ps at FF;
DRC, LVS, routing, clocks, IR drop, electrical, gate simulation, mutants, coverage all pass), recorded in
`runs/signoff.csv`. A run with `--release` from 019484a also says SIGNOFF PASS (29 checks, the record among
them); the top's configurations have not been run with `--release`.

Top. Runs t17 to t19 ([runs/top_twelfth_pass.rst](runs/top_twelfth_pass.rst)) keep t16's first ECO round and
change only the rounds after it:
- The second and later rounds route every signal net again from the guides they keep. t16's second round, with
  its wires kept, had stopped twice in detailed routing. t17's, t18's and t19's ended with no violation.
- A net that is slow from its wire, not its driver, is split rather than sized (t17).
- A slow net over a slice, where the top has only M6 and M7 and no repeater can stand, is routed again at three
  times the minimum width with doubled spacing (t18). That took the scan input paths off the worst list: t17's
  worst, `scan_in[24]` at -145.2 ps, had 283 ps in one span over `u_slice_2`.
- Each round's routes took back 40 to 50 ps of what its repair had made on estimates, so the ECO's setup repair now
  keeps a 50 ps margin, and a fourth round follows (t19).

t19's sign-off run (every check but drc and mutants, from the checkout at 8bd32c6) says `SIGNOFF PARTIAL dsr_top
(not signed off): 26 passed; open: slack`. Every check that ran passes but slack, whose one failing item stands on
its pending row:
- Setup -21.2 ps at SS at 2 endpoints: two pass-through east stages into `pt_out_data`, through chains of small
  repeaters (t18: -38.0 ps at 17, t17: -145.2 ps at 12, t16: -136.2 ps at 91).
- Hold passes at every corner (t18: -0.32 ps, t16: -15.7 ps). Slew passes (t16: 53 pins over).
- Port skew (36.3 ps), clock slew (41.1 ps at TT), routing (no violation, no open net), LVS, IR drop (1.04%),
  power (747.5 mW), gate simulation and bench pass.

The clock report and the scan shift simulation pass on t19. Flat timing fails on setup only (see Open). Sign-off's
drc and mutants have not run on t17 to t19; on t16 drc found no marker on its 740 windows.

Revision B ([runs/revb_eco.rst](runs/revb_eco.rst)) reached a routed, final database for the first time, on t18:
- The egress chains' added stages now stand within 150 um of each other (180 before). On estimates that is worth
  15 ps, and at 120 um the chains went over the cell budget.
- The routing stage kept every other wire and ended with no violation in 81.8 minutes.
- The ECO's own check passes: 819 cells added and 199 resized (1,018 of 1,500), 810 moved (of 3,000), and the clock
  network is unchanged (2,023 nets, 12,809 sinks, 0 differing). Sign-off's `frozen` check passes too.
- Timing fails on the routes. The egress outputs read -380.9 ps at SS at 295 outputs (-59.7 ps on the repair
  stage's estimates), and `out_ready` -92.4 ps.
- The cause is the last span of each egress net: over the north-east slice the top has M6 as its only horizontal
  layer, and the 42 um band that revision A reserves holds about 656 M6 tracks, before the straps, for 610 nets.
  The nets detour (median 49.8 fF, up to 86.6 fF, against about 41 fF for a straight run). The worst path's last
  wire takes 405 ps, with a 1.2 ns slew at the pin.
- Closing this needs revision A's floorplan (a deeper band or a wider east column), that is, a new revision A from
  its floorplan on.
- Its sign-off run on t18 (every check but drc and mutants) fails slack, electrical (17 slew pins at SS) and IR
  drop (3.39% VDD at the port buffers packed under the band's corner, `doc/images/revb_ne_corner.png`); `frozen`,
  `equiv`, LVS, clocks, the bench and the gate simulation pass. The kernel killed the run for memory (a CI dry run
  had started beside t19's routing) before its routing, levels and goals checks, so it gave no verdict line and no
  record.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Ingress throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s19 and t19 sign-off |
| Release throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s19 and t19 sign-off |
| In-order latency | at most 16 cycles | 16 cycles | bench `test=workload`, s19 and t19 sign-off |
| Coverage | 90% of lines and branches | slice 100% / 100% (s19), top 99.5% / 98.6% (RTL of 960e8ce) | sign-off `coverage` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with `--release`, 29 checks | s19 sign-off |
| Slice cells | about 26,000 first estimated, 64,432 planned | 64,432 synthesized, 72,537 routed | s19 |
| Top cells | about 18,000 first estimated, 32,396 planned | 31,277 synthesized, 51,278 routed with four ECO rounds | t19 |
| Slice setup at SS | WNS 0 | +12.2 ps, extracted | s19 sign-off |
| Slice hold at FF | WNS 0 | +8.1 ps | s19 sign-off |
| Slice port-register skew, clock slew, slew | 55.6 ps, 60 ps at TT, 0.32 ns | met | s19 sign-off |
| Slice DRC, LVS, routing | clean | clean (DRC on the deck's sampled windows) | s19 sign-off |
| Slice die area | at most 31,000 um2 | 30,611 um2 | s19 sign-off |
| Slice static IR drop | at most 1.0% of the 3% shared | passes | s19 sign-off |
| Slice utilization | 46% | 48.5% routed | s19 |
| Top setup at SS | WNS 0 | -21.2 ps at 2 endpoints (t18: -38.0 ps at 17, t17: -145.2 ps at 12, t16: -136.2 ps at 91) | t19 sign-off |
| Top hold at FF | WNS 0 | met (t18: -0.32 ps at 2 endpoints, t16: -15.7 ps at 17) | t19 sign-off |
| Top port-register skew | at most 55.6 ps (`clk`), 50 ps (`pt_clk`) | met: 36.3 ps, every port register within its bound (t15: 68.8 and 129.4 ps) | t19 sign-off, clock report |
| Top global routing | no overflow | 0 (t8 to t16) | t16 |
| Top clock slew | at most 60 ps at TT | met: 41.1 ps (t15: 152.1 ps) | t19 sign-off |
| Top slew | at most 0.32 ns | met (t17: 4 pins over, t16: 53) | t19 sign-off |
| Top detailed routing | no violation | met: 0 violations, 0 opens (routing check) | t19 sign-off |
| Top static IR drop | at most 2.0% of the 3% shared | passes (1.04% worst) | t19 sign-off |
| Top DRC, LVS | clean | met on the 740 windows the deck drew (t13: 4 M4.W.3); LVS passes | t16 drc run and sign-off |
| Top die area | at most 366,000 um2 | 362,135 um2 | t5 |
| Top scan shift | every chain | 36 chains pass | t19 (`make scan-shift`) |
| Top aspect, channels | 2:1, channels at most 12 um | 851.0 x 425.5 um, 10 um channels, 73.4 um spine | t5 |
| SLVT share | at most 25% | slice 0.31% (s15), top 1.36% (t19) | s15, t19 |
| Slice power | | 86.9 mW on the workload | s19 sign-off |
| Top power | | 747.5 mW on the workload, slices included | t19 sign-off |
| Revision B | sign-off at every level, at most 1,500 cells added or resized and 3,000 moved | routed on t18: 1,018 added or resized, 810 moved, clock network unchanged (own check and `frozen` pass); egress -380.9 ps at SS, `out_ready` -92.4 ps (revision A at its own pins: +166.2 ps against 611 ps); not signed off | t18 revB |

Runs are recorded in [runs/runs.rst](runs/runs.rst). The slice figures come from the whole sign-off run on s19 (slice
RTL of 69e7c7f, flow of 6b15e31, run from a checkout of 1be3f39, recorded in `runs/signoff.csv`). The top's come
from t19's sign-off run (RTL of 9556fda; t16's stages to its first ECO round as listed in
[runs/top_eleventh_pass.rst](runs/top_eleventh_pass.rst); the second ECO round with the content of bde9506, the third
with 5d06bdb, the fourth with ee45e29; slice views of s19; sign-off from the checkout at 8bd32c6, recorded in
`runs/signoff.csv`), from `make clock-report`, `make scan-shift` and `make flat-timing` on the same build, from t16's
drc run, and from t5 (die area, aspect and channels; RTL of bd2fdb9). Revision B's come from its stages on t18
(checkout c9d3dc5: pins, repair, routing, final, `make revb-check`) and its sign-off run there.

Open:

- Top setup (t19): -21.2 ps at SS at 2 pass-through outputs. The fourth round's repair had read them as passing with
  its 50 ps margin; the chains of small repeaters on them were not sized up.
- Flat timing across the levels (t19 with s19): functional setup -34.08 ps (`scan_in[25]` into `u_slice_6`'s first
  scan flop, deeper flat than at the slice's Liberty view; then `in_ready` -24.49 ps). Hold passes in both modes
  (+4.56 and +2.85 ps) and shift-mode setup passes.
- Sign-off's drc and mutants have not run on t17 to t19 (drc takes about 84 minutes at the top).
- Revision B: routed within its limits on t18, but the egress outputs miss by up to 380.9 ps on the routes,
  `out_ready` by 92.4 ps, and its IR drop reads 3.39% at the port buffers under the band's corner. Its cause is
  revision A's band for the egress wires (above), so it needs a new revision A from its floorplan on.
- Neither of the top's configurations has been run with `--release`: a whole run takes about two hours at the top,
  and there was no such window beside the routing runs in this session.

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
placement, clock tree, scan stitching, repair, global routing, detailed routing, extraction, the ECO rounds on the
routed database (three at the slice, four at the top, whose first one routes every net again and balances the port
registers on the routes' extraction while the later ones route every signal net again from their guides), each with its global route and detailed routing, the final stage (fill,
database, DEF, SPEF) and the GDS; each saves its database under `build/`, and a stage runs again only when the
content of its inputs changes. `build/` is output only. `make signoff` takes several hours and runs outside CI.
