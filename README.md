# Vanderhoof-DSR

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words from the
receive parser are placed by data sequence number into a reorder ring per connection, duplicates from reinjection are
cut, out-of-window data goes to a host path, and in-order runs leave towards the host DMA. It is built in ASAP7 at
900 MHz as eight copies of one hardened slice partition (`dsr_slice`, two connections each, ten SRAM macros) and a
top (`dsr_top`) that steers, merges and carries the transmit DMA's pass-through bus.

![Top routed in detail with its two ECO rounds (run t15)](doc/images/top_routed_t15.png)

The picture shows run t15's top after its second ECO round, before fill: cell density in blue and the eight slices
in grey; the router's 3 markers (Rect Only on one block tree net, in the channel at x 241.7 um) in red. It is drawn
by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py` from `15_eco.odb` and the router's report. The spine
between the slice rows holds the steering, merge and pass-through logic, the east and west columns the egress and
the pass-through stages. Earlier pictures: t12 routed (`doc/images/top_routed_t12.png`), t11 with its 36 markers,
t9 after global routing, t7 and t6 with their overflow, and the routed slice (s15).

## Status

The slice is signed off: run s19's whole sign-off run says SIGNOFF PASS. The top is not signed off, and revision B is
not routed.

Slice. Run s19 ([runs/slice_s15.rst](runs/slice_s15.rst)) is the slice with three ECO rounds on its routed database;
the third one sizes up drivers whose slew on the routes' own extraction is within 5% of the limit (commit 6b15e31),
which `repair_design`, judging slew on placement estimates, had left at 0.327 ns on one net in s18. The whole sign-off
run on s19 from commit 1be3f39 says `SIGNOFF PASS dsr_slice: 28 passed` (setup +12.2 ps at SS, hold +8.1 ps at FF;
DRC, LVS, routing, clocks, IR drop, electrical, gate simulation, mutants, coverage all pass), recorded in
`runs/signoff.csv`. A run with `--release` from 019484a also says SIGNOFF PASS (29 checks, the record among
them); the top's configurations have not been run with `--release`.

Top. Run t15 ([runs/top_tenth_pass.rst](runs/top_tenth_pass.rst)) starts again from the tree stage on t12's
placement, with the late port registers fed from earlier nets of their tree (every register keeps its clock gate),
a port buffer on each unbuffered scan input, the ECO's split of long nets, the tree legalized before each of its
measurements (t15's first tree had 14 clock buffers moved by up to 86 um in the repair stage's legalization, after
its arrivals had been reckoned, and missed hold by 28.7 ps at FF there), and the block tree's widths made odd
multiples of each layer's minimum (the deck's M4.W.3 to M7.W.3, which t13's 4 markers broke). On placement
estimates every port register of the three clocks is within its bound at SS and FF. Global routing: no overflow,
setup -30.0 ps, hold -6.8 ps at FF. Detailed routing (81 minutes at 12 threads) left 6 Rect Only markers on two
block tree nets; the first ECO round (every net routed again, 60 minutes) ended with none. The second round stopped
on a pin without access (DRT-1231) and routed every net again from its kept guides, the first run of that path.
Its sign-off run (every check but drc and mutants, 8 threads, from the checkout at 6984f05 against s19's run)
says SIGNOFF FAIL: setup -127.0 ps at SS at 31 endpoints (`scan_in[25]` into a slice's scan input, where the
second round's reroute left one repeater driving 41 fF for 283 ps; the round had been repaired to +10.4 ps on its
estimates), hold -0.6 ps at FF at one endpoint, 9 slew pins over 0.32 ns on the same scan nets, port skew 68.8 ps
on `clk` (54 of 1,907 over, early) and 129.4 ps on `pt_clk` (`pt_out_valid`, 122 um from its clock buffer, with a
152.1 ps clock slew at TT). LVS and parasitics now pass (t13's open nets are gone); the routing check finds the router's 3 Rect Only markers on
M4 of one block tree net; the levels check passes with s19's views; IR drop (0.79% VDD, 1.00% VSS),
power (747.4 mW), gate simulation, bench and the rest pass. The clock report on the routes agrees (57 of 3,220 port registers
over at SS, 2 at FF; t13: 271 over), the scan shift simulation passes through all 36 chains, and flat timing
across the levels reads -231.87 ps setup in functional mode (the same scan nets, into u_slice_6) and -7.75 ps hold
at FF on `out_data` outputs; shift mode passes. ECO routing now
answers a blocked pin with a local clearing that keeps the other routes, and the block tree is widened on M6 and
M7 only; neither has been run on a full top. Sign-off's drc has not been run on t15.

The previous top, t13 ([runs/top_ninth_pass.rst](runs/top_ninth_pass.rst)), said SIGNOFF FAIL: setup -26.6 ps,
hold -25.9 ps at FF on `scan_in[34]`, port skew 124.3 ps (`clk`) and 271.8 ps (`pt_clk`), 14 open nets from a
routing retry, 4 M4.W.3 markers; t14 is void (its tree took three egress output groups off their gates).

Revision B. Its pin and repair stages were changed from the paths of their run on t13: the egress pins are placed
east to west, so that the handshake stands nearest the egress logic; `out_ready`'s port buffer moves under its
pin and revision A's hold buffer at its old pin goes; the added chain stages are BUFx12f; `out_ready`'s logic is
free for the sizing repair. On t13 that took the egress outputs from -107.1 ps to -60.0 ps and `out_ready` from
-419.5 ps to -83.8 ps on placement estimates, with 886 cells added, resized or removed (against 1,500) and 810
moved (against 3,000); on t15 they leave -69.2 ps and -110.0 ps, with 887 and 809 ([runs/revb_eco.rst](runs/revb_eco.rst)).
Its routing stage now routes the nets around a
blocked pin from their kept guides. Revision B has not been routed or signed off.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Ingress throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s19 and t15 sign-off |
| Release throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s19 and t15 sign-off |
| In-order latency | at most 16 cycles | 16 cycles | bench `test=workload`, s19 and t15 sign-off |
| Coverage | 90% of lines and branches | slice 100% / 100% (s19), top 99.5% / 98.6% (RTL of 960e8ce) | sign-off `coverage` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with `--release`, 29 checks | s19 sign-off |
| Slice cells | about 26,000 first estimated, 64,432 planned | 64,432 synthesized, 72,537 routed | s19 |
| Top cells | about 18,000 first estimated, 32,396 planned | 31,277 synthesized, 50,910 routed with two ECO rounds | t15 |
| Slice setup at SS | WNS 0 | +12.2 ps, extracted | s19 sign-off |
| Slice hold at FF | WNS 0 | +8.1 ps | s19 sign-off |
| Slice port-register skew, clock slew, slew | 55.6 ps, 60 ps at TT, 0.32 ns | met | s19 sign-off |
| Slice DRC, LVS, routing | clean | clean (DRC on the deck's sampled windows) | s19 sign-off |
| Slice die area | at most 31,000 um2 | 30,611 um2 | s19 sign-off |
| Slice static IR drop | at most 1.0% of the 3% shared | passes | s19 sign-off |
| Slice utilization | 46% | 48.5% routed | s19 |
| Top setup at SS | WNS 0 | -127.0 ps at 31 endpoints (t13: -26.6 ps) | t15 sign-off |
| Top hold at FF | WNS 0 | -0.6 ps at 1 endpoint (t13: -25.9 ps) | t15 sign-off |
| Top port-register skew | at most 55.6 ps (`clk`), 50 ps (`pt_clk`) | 68.8 ps (`clk`, 54 of 1,907 over), 129.4 ps (`pt_clk`, 2 of 1,156); t13: 124.3 and 271.8 ps | t15 sign-off |
| Top global routing | no overflow | 0 (t8 to t15) | t15 |
| Top clock slew | at most 60 ps at TT | 152.1 ps at one pin (`pt_out_valid`); t13 met | t15 sign-off |
| Top slew | at most 0.32 ns | 9 pins over, worst 0.513 ns (rerouted scan nets); t13 met | t15 sign-off |
| Top detailed routing | no violation | 3 Rect Only markers on M4, one block tree net (routing check); t13: 14 open nets | t15 sign-off |
| Top static IR drop | at most 2.0% of the 3% shared | passes (0.79% VDD, 1.00% VSS) | t15 sign-off |
| Top DRC, LVS | clean | DRC: not run on t15; 4 M4.W.3 on the 740 drawn windows of t13 (the block tree's doubled widths, now odd multiples); LVS: passes | t13, t15 sign-off |
| Top die area | at most 366,000 um2 | 362,135 um2 | t5 |
| Top scan shift | every chain | 36 chains pass | t15 (`make scan-shift`) |
| Top aspect, channels | 2:1, channels at most 12 um | 851.0 x 425.5 um, 10 um channels, 73.4 um spine | t5 |
| SLVT share | at most 25% | slice 0.31% (s15), top 1.13% (t15) | s15, t15 |
| Slice power | | 86.9 mW on the workload | s19 sign-off |
| Top power | | 747.4 mW on the workload, slices included | t15 sign-off |
| Revision B | sign-off at every level, at most 1,500 cells added or resized and 3,000 moved | repair stage on t15: 887 added, resized or removed, 809 moved, egress -69.2 ps, `out_ready` -110.0 ps on placement estimates (revision A at its own pins: +177.9 ps against 611 ps); not routed | t15 revB |

Runs are recorded in [runs/runs.rst](runs/runs.rst). The slice figures come from the whole sign-off run on s19 (slice
RTL of 69e7c7f, flow of 6b15e31, run from a checkout of 1be3f39, recorded in `runs/signoff.csv`). The top's come
from t15's sign-off run (RTL of 9556fda, t12's synthesis and placement from 0b6da69, tree to repair with the content
of 942dbf4, global routing to GDS with the content of ea885ea, slice views of s19; sign-off started from the
checkout at 6984f05 against s19's run, recorded in `runs/signoff.csv`), from `make clock-report`, `make scan-shift`
and `make flat-timing` on the same build, from t5 (die area, aspect and channels; RTL of bd2fdb9) and from t13's
drc run (content of 6877d34). Revision B's come from its repair stage on t15 (content of ea885ea).

Open:

- Top timing: setup -127.0 ps and 9 slew pins on the scan nets that the second ECO round's reroute lengthened;
  ECO routing now answers a blocked pin with a local clearing that keeps the other routes (not yet run). Hold
  -0.6 ps at FF on one skid slot input.
- Top port-register skew: 68.8 ps on `clk` (skid slots and egress pointers early after routing) and 129.4 ps on
  `pt_clk` (`pt_out_valid`, 122 um from its clock buffer, clock slew 152.1 ps at TT).
- Top routing: 3 Rect Only markers of the block tree on M4; the tree is now widened on M6 and M7 only (not yet run).
- Top DRC: not run on t15; t13's 4 M4.W.3 markers came from the block tree's doubled widths, now odd multiples.
- Flat timing across the levels (t15 with s19): functional setup -231.87 ps (the same scan nets into u_slice_6) and
  hold -7.75 ps at FF on six `out_data` outputs; shift mode passes.
- Revision B: on t15 the repair stage leaves the egress outputs at -69.2 ps and `out_ready` at -110.0 ps on
  placement estimates; routing, final stage and sign-off are not run. The top's configurations have not been run
  with `--release`.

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
routed database (three at the slice, two at the top, whose first one routes every net again and balances the port
registers on the routes' extraction), each with its global route and detailed routing, the final stage (fill,
database, DEF, SPEF) and the GDS; each saves its database under `build/`, and a stage runs again only when the
content of its inputs changes. `build/` is output only. `make signoff` takes several hours and runs outside CI.
