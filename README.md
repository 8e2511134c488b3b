# Vanderhoof-DSR

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words from the
receive parser are placed by data sequence number into a reorder ring per connection, duplicates from reinjection are
cut, out-of-window data goes to a host path, and in-order runs leave towards the host DMA. It is built in ASAP7 at
900 MHz as eight copies of one hardened slice partition (`dsr_slice`, two connections each, ten SRAM macros) and a
top (`dsr_top`) that steers, merges and carries the transmit DMA's pass-through bus.

![Top routed in detail with its fifth ECO round (run t20)](doc/images/top_routed_t20.png)

The picture shows run t20's top after its fifth ECO round, before fill: cell density in blue and the eight slices
in grey. The router left no marker to draw. It is drawn by `scripts/layout_boxes.tcl` and
`scripts/layout_picture.py` from `18_eco.odb` and the router's report. The spine between the slice rows holds the
steering, merge and pass-through logic, and the east and west columns hold the egress and the pass-through stages.
Earlier pictures: t18, t16, t15 and t12 routed (`doc/images/top_routed_t18.png`, `top_routed_t16.png`,
`top_routed_t15.png`, `top_routed_t12.png`), t11 with its 36 markers, t9 after global routing, t7 and t6 with their
overflow, and the routed slice (s15).

## Status

The build folders that held runs s19, t20 and revision B on t20, and then the rebuild's runs s20 and t21, did not
survive changes of machine, so none of their databases or sign-off folders exists any more. Their figures and
verdicts below are from those runs' records (`runs/`, `runs/signoff.csv`). The flow rebuilds every result from the
committed files. Run s20 ([runs/slice_s20.rst](runs/slice_s20.rst)) took the slice from them through its three ECO
rounds to its views (setup +11.8 ps at SS and hold +8.9 ps at FF on the flow's extraction, no router violation,
72,363 cells, 48.5% utilization), and sign-off's timing, routing and placement checks passed on it (setup +11.8 ps
at SS, hold +8.9 ps at FF), but its whole run was not made before its database was lost. Run t21 of the top had
reached detailed placement. The rebuild has to start again from the slice.

The slice is signed off: run s19's whole sign-off run says SIGNOFF PASS. The top is not signed off: t20 passes every
check that its sign-off ran, timing included, but drc and mutants have not run on it. Revision B is routed on t20
within its limits but misses its egress timing by up to 98.4 ps and is not signed off.

Slice. Run s19 ([runs/slice_s15.rst](runs/slice_s15.rst)) is the slice with three ECO rounds on its routed database;
the third one sizes up drivers whose slew on the routes' own extraction is within 5% of the limit (commit 6b15e31),
which `repair_design`, judging slew on placement estimates, had left at 0.327 ns on one net in s18. The whole sign-off
run on s19 from commit 1be3f39 says `SIGNOFF PASS dsr_slice: 28 passed` (setup +12.2 ps at SS, hold +8.1 ps at FF;
DRC, LVS, routing, clocks, IR drop, electrical, gate simulation, mutants, coverage all pass), recorded in
`runs/signoff.csv`. A run with `--release` from 019484a also says SIGNOFF PASS (29 checks, the record among
them); the top's configurations have not been run with `--release`.

Top. Run t20 ([runs/top_thirteenth_pass.rst](runs/top_thirteenth_pass.rst)) adds a fifth ECO round to t19's four
(t17 to t19: [runs/top_twelfth_pass.rst](runs/top_twelfth_pass.rst)):
- The round repairs setup to an 80 ps margin (50 ps before). t19's reroute had taken 71 ps from two pass-through
  paths, and flat timing reads the top's input paths 48 to 78 ps more harshly than the top's own sign-off.
- It was to keep the wires of every net it left alone. With them kept, the router stopped on DRT-1231 on an
  untouched pin and, after clearing the wires around it, on DRT-0206. Its third attempt routed every signal net
  again from its guides and ended with no violation. The stage took 2 hours 34 minutes.

t20's sign-off run (every check but drc and mutants, from the checkout at 8269620) passes every timing item. Its one
failure was the pending row for setup, which no longer failed and was then removed:
- setup +15.5 ps at SS (t19: -21.2 ps at 2 endpoints), hold +5.4 ps at FF;
- port skew at most 34.9 ps, clock slew 42.4 ps at TT, slew with no pin over;
- IR drop 0.77% VDD and 1.08% VSS, power 747.6 mW;
- routing with no violation and no open net; LVS, gate simulation and bench pass.

The clock report and the scan shift simulation pass on t20. Flat timing fails on functional setup only (see Open).
Sign-off's drc and mutants have not run on t20 (see Open).

Revision B ([runs/revb_eco.rst](runs/revb_eco.rst)) is routed on t20 within its limits, and misses its egress
timing by less than before:
- On t18 the global router had sent 400 of the 457 egress wires to pins over the north-east slice south over the
  slice and back (guides 2.6 times their direct length), though the 42 um band that revision A keeps for them has
  room. Three trials on t19, judged at the global route, found the cause in the router's choice, not the band's
  capacity. The repair stage now writes those wires' guides itself: from the port buffer, level with the band in the
  east column, west along one row of the band on M6 and up on M7 to the pin, at most 7 wires a row.
- Routed on t20 (79.9 minutes, no violation, every other wire kept), the median wire over the slice is 104.8 um
  long against 379.6 um on t18, and at most 202.1 um against 568.0 um.
- The ECO's own check passes: 1,023 cells added and 239 resized (1,262 of 1,500), 808 moved (of 3,000), and the
  clock network is unchanged (2,023 nets, 12,809 sinks, 0 differing).
- Timing on the routes: the egress outputs read -98.4 ps at SS at 39 outputs (t18: -380.9 ps at 295), and
  `out_ready` -34.5 ps (t18: -92.4 ps). The worst is one of eight chains whose port buffers stand west of the slice
  and which keep a revision A repeater after them.
- Its sign-off run on t20 (every check but drc and mutants, from the checkout at 1669e84) says `SIGNOFF FAIL
  dsr_top_revb`: 24 passed (`frozen`, `equiv`, LVS, clocks, the bench, the gate simulation and the goals of 1,262
  cells added or resized and 808 moved among them); failed: slack (output setup -97.9 ps at 38 outputs, `out_ready`
  -35.0 ps, and one scan hold path at -8.4 ps), electrical (1 slew pin at 0.327 ns), IR drop (4.90% VDD at the
  port buffers standing in one strip along the column's west edge) and routing (54 M6 and M7 spacing markers by
  the column's west edge near y = 182 um). Each stands on a pending row with its cause.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Ingress throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s19 and t20 sign-off |
| Release throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s19 and t20 sign-off |
| In-order latency | at most 16 cycles | 16 cycles | bench `test=workload`, s19 and t20 sign-off |
| Coverage | 90% of lines and branches | slice 100% / 100% (s19), top 99.5% / 98.6% (RTL of 960e8ce) | sign-off `coverage` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with `--release`, 29 checks | s19 sign-off |
| Slice cells | about 26,000 first estimated, 64,432 planned | 64,432 synthesized, 72,537 routed | s19 |
| Out-of-order ranges per connection | 4 planned (2 to 6 accepted) | missed: 2 built, set to come nearer the first cell estimate (see Open). The slice synthesizes to 64,432 cells at 2, 68,086 at 4 and 71,320 at 6; the bench passes every run at each | `make range-runs` |
| Top cells | about 18,000 first estimated, 32,396 planned | 31,277 synthesized, 51,369 routed with five ECO rounds | t20 |
| Slice setup at SS | WNS 0 | +12.2 ps, extracted | s19 sign-off |
| Slice hold at FF | WNS 0 | +8.1 ps | s19 sign-off |
| Slice port-register skew, clock slew, slew | 55.6 ps, 60 ps at TT, 0.32 ns | met | s19 sign-off |
| Slice DRC, LVS, routing | clean | clean (DRC on the deck's sampled windows) | s19 sign-off |
| Slice die area | at most 31,000 um2 | 30,611 um2 | s19 sign-off |
| Slice static IR drop | at most 1.0% of the 3% shared | passes | s19 sign-off |
| Slice utilization | 46% | 48.5% routed | s19 |
| Top setup at SS | WNS 0 | met: +15.5 ps (t19: -21.2 ps at 2 endpoints, t18: -38.0 ps at 17, t16: -136.2 ps at 91) | t20 sign-off |
| Top hold at FF | WNS 0 | met: +5.4 ps (t18: -0.32 ps at 2 endpoints, t16: -15.7 ps at 17) | t20 sign-off |
| Top port-register skew | at most 55.6 ps (`clk`), 50 ps (`pt_clk`) | met: 34.9 ps (`clk`), 26.2 ps (`pt_clk`), every port register within its bound (t15: 68.8 and 129.4 ps) | t20 sign-off, clock report |
| Top global routing | no overflow | 0 (t8 to t16) | t16 |
| Top clock slew | at most 60 ps at TT | met: 42.4 ps (t15: 152.1 ps) | t20 sign-off |
| Top slew | at most 0.32 ns | met: 0.306 ns worst (t17: 4 pins over, t16: 53) | t20 sign-off |
| Top detailed routing | no violation | met: 0 violations, 0 of 57,656 nets open (routing check) | t20 sign-off |
| Top static IR drop | at most 2.0% of the 3% shared | met: 0.77% VDD, 1.08% VSS; with the slice's, 1.47% and 1.91% of 3% | t20 sign-off, `make targets` |
| Top DRC, LVS | clean | met on the 740 windows the deck drew (t13: 4 M4.W.3); LVS passes | t16 drc run and sign-off |
| Top die area | at most 366,000 um2 | 362,135 um2 | t5 |
| Top scan shift | every chain | 36 chains pass | t20 (`make scan-shift`) |
| Top aspect, channels | 2:1, channels at most 12 um | 851.0 x 425.5 um, 10 um channels, 73.4 um spine | t5 |
| SLVT share | at most 25% | slice 0.3% (s19), top 1.8% (t20) | `make targets` on s19 and t20 |
| Slice power | | 86.9 mW on the workload | s19 sign-off |
| Top power | | 747.6 mW on the workload, slices included | t20 sign-off |
| Revision B | sign-off at every level, at most 1,500 cells added or resized and 3,000 moved | routed on t20: 1,262 added or resized, 808 moved, clock network unchanged (own check passes); egress -98.4 ps at SS at 39 outputs, `out_ready` -34.5 ps (revision A at its own pins: +172.7 ps against 611 ps); not signed off | t20 revB |

Runs are recorded in [runs/runs.rst](runs/runs.rst). The slice figures come from the whole sign-off run on s19 (slice
RTL of 69e7c7f, flow of 6b15e31, run from a checkout of 1be3f39, recorded in `runs/signoff.csv`). The top's come
from t20's sign-off run (RTL of 9556fda; t16's stages to its first ECO round as listed in
[runs/top_eleventh_pass.rst](runs/top_eleventh_pass.rst); the second ECO round with the content of bde9506, the third
with 5d06bdb, the fourth with ee45e29, the fifth with 04d3fac; slice views of s19; sign-off from the checkout at
8269620, recorded in `runs/signoff.csv`), from `make clock-report`, `make scan-shift`, `make flat-timing` and
`make targets` on the same build, from t16's drc run, and from t5 (die area, aspect and channels; RTL of bd2fdb9).
Revision B's come from its stages on t20 and its sign-off run there (checkout 1669e84, recorded in `runs/signoff.csv`).

Open:

- The rebuild after the loss of the build folders: the slice again (s20's database is gone) and its whole sign-off
  run, then the top with its five ECO rounds, its sign-off, and revision B on it.
- Flat timing across the levels (t20 with s19): functional setup -8.18 ps (`in_valid` into `in_ready`; then
  `scan_in[25]` into `u_slice_6`'s first scan flop at -6.85 ps and `in_valid` into `evt_in` at -0.99 ps; t19:
  -34.08 ps). Flat timing counts input budgets from the mean clock arrival of every register, the slices' own
  included, 47.6 ps later than the top's sign-off does, and these paths have 39.4 to 70.7 ps at the top. Hold
  passes in both modes and shift-mode setup passes.
- The slice's utilization (48.5% against 46%) and both levels' cell growth stand in `signoff/pending` with their
  causes.
- The slice tracks 2 out-of-order ranges per connection against the 4 planned (row `ooo_ranges` in
  `signoff/pending`). It was set to 2 to come nearer the first cell estimate. At 4 the slice synthesizes to 3,654
  cells more (132 flip-flops), and at 2 it is already at 48.5% utilization against the 46% required within the
  locked outline, so it was not laid out at 4. A connection with more than two holes sends its further out-of-order
  words to the host path as kind 2 words, counted in `FULL_WORDS`, and the host must keep them and issue `ADVANCE`
  or leave them to the sender's retransmission. `make range-runs` builds the design and the reference model at 2, 4
  and 6 from one package (`rtl/dsr_cfg_pkg.v`) and runs every bench run at each; all pass.
- Revision B (t20): the egress outputs miss by up to 98.4 ps at 39 outputs on the routes and `out_ready` by 34.5
  ps; see its sign-off above. The eight chains to `out_desc[88]` to `[95]`, whose port buffers stand west of the
  slice, are not laid out along the band.
- Sign-off's drc and mutants have not run on t20, so the top is not signed off. Its `--release` run was started
  beside revision B's detailed routing and the kernel killed it for memory 4.5 minutes in; a whole run of the top
  takes about two hours and needs the machine without a top route beside it. Sign-off's drc last ran on t16 and
  found no marker. Neither of the top's configurations has passed a `--release` run.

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
once the reset has acted (the gate simulation of run s17 failed it at the first edge from a random start). Commit
dbefa15 takes the slice's `OOO_RANGES` from a package that the reference model imports as well, so that the bench can
be run at 2, 4 and 6 with the model at the design's value; the slice's synthesized netlist is unchanged, byte for
byte. The bench, coverage and mutant checks pass after each.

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
simulation's bad-input cases, the slice-view check's case, the range runs at 2, 4 and 6 with their bad-input case,
and `signoff run --early` at both levels.

`make checks` runs flat timing across the levels, the scan shift simulation, the four-state reset simulation, the
floorplan and utilization targets, the range runs with the slice's synthesis at each range count, and the clock report (`scripts/clock_report.tcl`: insertion, the slices' clock
pins and the port registers at each level). `scripts/hold_classes.tcl` and `scripts/congestion_buses.py` are
analysis scripts for a run's record.

The flow's stages for each level are synthesis, scan, floorplan, macros, pins, power grid, global and detailed
placement, clock tree, scan stitching, repair, global routing, detailed routing, extraction, the ECO rounds on the
routed database (three at the slice, five at the top, whose first one routes every net again and balances the port
registers on the routes' extraction; the second to fourth route every signal net again from their guides, and the
fifth keeps the wires of the nets it leaves alone until the router stops on a pin), each with its global route and
detailed routing, the final stage (fill,
database, DEF, SPEF) and the GDS; each saves its database under `build/`, and a stage runs again only when the
content of its inputs changes. `build/` is output only. `make signoff` takes several hours and runs outside CI.
