# Vanderhoof-DSR

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words from the
receive parser are placed by data sequence number into a reorder ring per connection, duplicates from reinjection are
cut, out-of-window data goes to a host path, and in-order runs leave towards the host DMA. It is built in ASAP7 at
900 MHz as eight copies of one hardened slice partition (`dsr_slice`, two connections each, ten SRAM macros) and a
top (`dsr_top`) that steers, merges and carries the transmit DMA's pass-through bus.

![Top after global routing and repair (run t9)](doc/images/top_global_route_t9.png)

The picture shows cell density (blue) and the slices (grey) of the top of run t9 after global routing and repair,
drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`. No gcell overflows. The egress and the
pass-through east stage fill the east column, the pass-through west stage and the ingress skid the west column.
Earlier pictures: t7 after its first routing pass (`doc/images/top_global_route_t7.png`, overflow in red), t6 after
its full global route and the slice after global routing (run s9).

## Status

The design is not signed off. Neither level has a whole sign-off run that passes, and revision B is not built.

Slice. Run s15 takes the slice from synthesis through detailed routing, the ECO on the routed database, the final
stage and its views (flow of commit 69e7c7f; RTL unchanged for the slice since). The ECO added 1,163 hold buffers
and routed only the 2,312 touched nets around the kept wires, with no overflow; its detailed routing met a pin
without access point once, cleared the wires around it and ended with 11 violations. The whole sign-off run on s15
([runs/slice_s15.rst](runs/slice_s15.rst): 23 checks pass, among them setup, port-register skew, DRC, equivalence,
crossings, gate-level simulation, mutants, coverage, IR drop and power) is recorded in `runs/signoff.csv`. Setup passes at SS and hold misses by 0.5 ps at one
endpoint at FF (s13: -53.1 ps at 1,309 endpoints). The failures left are 13 shorts (sign-off's count; the router's is 11) of two read
data nets of ring bank 0 on M4 over the bank's own pins, the LVS short that follows from them, 13 slew pins (worst 0.43 ns against
0.32) and one clock pin at 130.6 ps of slew at TT against 60 ps.

Top. The last whole sign-off run is still on run t5 ([runs/top_signoff.rst](runs/top_signoff.rst)). Runs t8, t9
and t9g ([runs/top_fifth_pass.rst](runs/top_fifth_pass.rst), [runs/top_sixth_pass.rst](runs/top_sixth_pass.rst))
take the top to global routing with the fixes of the H-tree review and the congestion record, on slice views written
from s15's repair stage: the global route has no overflow and takes 3 to 6 minutes (t6: 4,051 edges in 102 minutes),
the slices' clock pins lie within 1.9 ps of each other on the routes, setup on the routes after repair is -73.0 ps
(t9) and -103.9 ps (t9g), and balancing the clock gates' groups took the hold cells from 5,386 to 3,557 (t9g). Run t10 is the
first top that `make top-grt` builds on the routed slice's views, and it was routed in detail
([runs/top_seventh_pass.rst](runs/top_seventh_pass.rst)): 176 minutes, 27 violations left (all "Rect Only" on M5
on the slices' clock tree nets), -178.1 ps setup and -110.5 ps hold at the final stage with no repair after
routing. Its sign-off run gave the same setup and hold, 204 slew pins over at SS (t5: 3,769) and the slice view
check passing, before it was stopped with routing, IR drop, DRC and LVS still running. Revision B's pin stage ran on
it; its repair stage did not finish. t10's hold and skew came
from a bounded gate search in the tree step, which took the steering gate's 640 registers for free ones. With that
fixed and two RTL changes from t10's paths (two-slot skid ring, merge nodes masking with their own grant copy,
each with its reason in its commit), run t11 reaches global routing with no overflow at -55.3 ps setup and -8.9 ps
hold after repair, and 48,527 cells (t10: -176.4 ps, -121.5 ps, 50,805). t11 is not routed in detail.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Ingress throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s15 sign-off |
| Release throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload`, s15 sign-off |
| In-order latency | at most 16 cycles | 16 cycles | bench `test=workload`, s15 sign-off |
| Coverage | 90% of lines and branches | slice 100% / 100% (s15), top 99.5% / 98.6% (RTL of 960e8ce) | sign-off `coverage` |
| Slice cells | about 26,000 first estimated, 64,432 planned | 64,432 synthesized, 71,208 after the tree and repair, 72,429 routed | s15 |
| Top cells | about 18,000 first estimated, 32,396 planned | 31,277 synthesized, 48,527 after global routing | t11 |
| Slice setup at SS | WNS 0 | +14.3 ps, extracted | s15 sign-off |
| Slice hold at FF | WNS 0 | -0.5 ps at 1 of 33,235 endpoints | s15 sign-off |
| Slice port-register skew | at most 55.6 ps | met | s15 sign-off |
| Slice slew | at most 0.32 ns | 13 pins over, worst 0.43 ns | s15 sign-off |
| Slice clock slew | at most 60 ps at TT | 130.6 ps at one clock pin | s15 sign-off |
| Slice DRC, LVS, routing | clean | DRC clean on the deck's windows; 13 shorts at ring bank 0, 1 LVS short | s15 sign-off |
| Slice die area | at most 31,000 um2 | 30,611 um2 | s15 sign-off |
| Top setup at SS | WNS 0 | -178.1 ps routed, no repair after routing (t10, flow extraction); -55.3 ps on the global routes after repair (t11) | t10, t11 |
| Top hold at FF | WNS 0 | -110.5 ps routed, no repair after routing (t10, flow extraction); -8.9 ps on the global routes after repair (t11) | t10, t11 |
| Top port-register skew | at most 55.6 ps (`clk`), 50 ps (`pt_clk`) | 230.6 ps (`clk`), 366.1 ps (`pt_clk`) routed (t5); at the tree stage of t9g, `clk` -28 to +100 ps, `pt_clk` -21 to +262 ps | t5, t9g |
| Top global routing | no overflow | 0 (t8 to t11) | t11 |
| Top detailed routing | no violation | 27 "Rect Only" on M5, on the slices' clock tree nets, after 64 passes | t10 |
| Top static IR drop | at most 2.0% of the 3% shared | 6.08% on VDD, 29.9% on VSS (t5); trial grid 0.60% and 0.69% with the slice's pins in pieces | t5, trial on t6 |
| Top DRC, LVS | clean | M6.W.2 2,555, V7.M7.EN.1 406, M4.AUX.3 9 on 740 windows; 6 shorts into slices | t5 sign-off |
| Top die area | at most 366,000 um2 | 362,135 um2 | t5 |
| Top scan shift | every chain | 36 chains pass | t5 |
| Slice utilization | 46% | 48.4% routed | s15 |
| Top aspect, channels | 2:1, channels at most 12 um | 851.0 x 425.5 um, 10 um channels, 73.4 um spine | t5 |
| SLVT share | at most 25% | slice 0.31% (s15), top 2.66% after the trees (t8) | s15, t8 |
| Slice static IR drop | at most 1.0% of the 3% shared | passes | s15 sign-off |
| Slice power | | 86.9 mW on the workload | s15 sign-off |
| Top power | | 741.2 mW on the workload, slices included | t5 sign-off (nets renamed) |
| Revision B | sign-off at every level, at most 1,500 cells added or resized and 3,000 moved | 1,388 added or resized, 641 moved; not routed | trial on t5 |

Runs are recorded in [runs/runs.rst](runs/runs.rst). The slice figures come from the whole sign-off run on s15 (flow
and slice RTL of 69e7c7f); the top's from t5 (RTL of bd2fdb9), from t8 to t10 (RTL of 8cf7ae3 and 960e8ce,
flows as their records give) and t11 (RTL of 9556fda, flow of 0b6da69), whose figures are the flow's own reports and scratch timing sessions, not sign-off's.

Open:

- Slice: the two read data nets of ring bank 0 that detailed routing shorts on M4 over the bank's pins (s13 and s15
  alike), the 13 slew pins and the clock pin's slew, and the last hold endpoint (-0.5 ps). A second ECO round
  (`15_eco`, run s16 in [runs/slice_s15.rst](runs/slice_s15.rst)) takes all four, but its routing was killed for
  memory and has not run.
- Top: detailed routing of t11, its repair on the routed database (now on at the top) and sign-off. On t11's
  routes: the scan input of slice 6 and the core reset of slices 0 and 1 (-103.5 and -98.1 ps in a fresh session),
  `in_ready` (-78.3 ps), the pass-through output registers launched late (`pt_clk` port registers up to +227 ps),
  and the gated branches of `clk`, which had not converged in three rounds. t10's 27 "Rect Only" violations on the
  slices' clock tree nets.
- Top power grid: the slice's supply pins in pieces reach a routed top only with its next sign-off run; the M6 and V7
  stacks' DRC and the M6 short by the north edge are to be seen on that run.
- Revision B: `make revb` ([runs/revb_eco.rst](runs/revb_eco.rst)) moved the 610 egress pins on t5 within the limits
  (1,388 cells added or resized, 641 moved, clock network unchanged), but its detailed routing stopped on a pin without
  access point (DRT-1231). Its routing stage now runs under the same blocked-pin retry as the ECO stage
  (`flow/eco_route.sh`), which cleared such a stop on s15; it has not been run on a routed top.
- The flat timing, the scan shift simulation and the own clock report need routed databases of both levels.

## RTL freeze

The RTL is frozen at commit bd2fdb9 (DSS stage change for slice timing). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since the freeze: commit 78664c9 gates the steering skid,
the pass-through stages and the egress output register in groups of 64 bits (t5's worst path after the trees), and
commit 305615f gives the skid and the pass-through west stage load enables in place of those gates (t6's worst paths
into the gates' enables). Commit 8cf7ae3 lets those words load whenever they are free, so that `in_valid` and
`pt_in_valid` drive no enable (t7's worst path, -68.6 ps), and commit 960e8ce lets the skid word load on every edge
while the skid is empty (t8's worst path on the global routes, -208.0 ps). Commit 9556fda turns the skid into two
word slots in a ring and has the merge nodes mask the slice words with their own copy of the grant (t10's two worst
families, -176.4 and -103.8 ps), and commit cf37f16 asserts the slice boundary rule that the masks rely on. The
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
