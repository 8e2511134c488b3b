# Vanderhoof-DSR

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words from the
receive parser are placed by data sequence number into a reorder ring per connection, duplicates from reinjection are
cut, out-of-window data goes to a host path, and in-order runs leave towards the host DMA. It is built in ASAP7 at
900 MHz as eight copies of one hardened slice partition (`dsr_slice`, two connections each, ten SRAM macros) and a
top (`dsr_top`) that steers, merges and carries the transmit DMA's pass-through bus.

![Top after global routing, eight slices about the spine (run t6)](doc/images/top_global_route_t6.png)

The picture shows cell density (blue), the slices (grey) and the gcells that still overflow (red) of the top after
global routing (run t6), drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`. Run t5 after global
routing is in `doc/images/top_global_route.png`, before the overflow iterations in `doc/images/top_congestion.png`,
and the slice after global routing (run s9) in `doc/images/slice_global_route.png`.

## Status

The design is not signed off.

The slice of run s11 (s9's routes through the final stage) has 21 checks passing in its whole sign-off run, among
them routing, DRC, LVS, equivalence, crossings, gate-level simulation, mutants, coverage, IR drop and power, and
fails on setup and hold after routing, slew and port-register skew (`signoff/pending`). Run s13 takes the slice again
from synthesis with a tie cell for every constant's load, port registers balanced at the tree stage and the ECO on the
routed database with every signal net routed again ([runs/slice_eco.rst](runs/slice_eco.rst)); its ECO's detailed
routing was not finished in this session.

The top of run t5 is routed with one short left and streamed to a GDS with the slice of s11. Its whole sign-off run
([runs/top_signoff.rst](runs/top_signoff.rst)) has 13 checks passing and fails on the rest. Two of the causes are the
flow's own and are fixed: buffer nets named like their buffers, which made the netlist illegal Verilog, and a slice
view older than the routed slice in the top's database. With its nets renamed, t5 passes rtl, equiv, gatesim, power
and parasitics, and structure and crossings pass with the top's settings completed. Flat timing across the levels
gives -586.8 ps of setup at SS and -356.1 ps of hold at FF: the slices' clock reaches their pins at 844 ps after
routing, against 422 ps estimated at the tree stage. The top's VSS drop (29.9%) lies on the spine's two edge rows,
whose rails lost their vias under the slices' grid halo; the flow now halves that halo. Run t6 (clock gates in groups
of 64 bits, clock nets on M4 and above) brought the worst path after the trees from -285.3 to -149.6 ps and the
overflow to 4,051 edges, but its block tree is still late after global routing, so it was stopped there
([runs/top_third_pass.rst](runs/top_third_pass.rst)).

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
| Top setup at SS | WNS 0 | -595.6 ps routed (sign-off, nets renamed), -586.8 ps flat; -149.6 ps after the trees in t6 | t5, t6 |
| Top hold at FF | WNS 0 | -343.9 ps routed (sign-off, nets renamed), -356.1 ps flat | t5 |
| Top port-register skew | at most 55.6 ps (`clk`), 50 ps (`pt_clk`) | 230.6 ps (`clk`), 366.1 ps (`pt_clk`) at SS | t5 sign-off |
| Top global routing | no overflow | 5,194 edges over (t5), 4,051 (t6) | t5, t6 |
| Top detailed routing | no violation | 1 short on M6 (64 passes, 130 minutes) | t5 |
| Top static IR drop | at most 2.0% of the 3% shared | 6.08% on VDD, 29.9% on VSS | t5 sign-off |
| Top DRC, LVS | clean | M6.W.2 2,555, V7.M7.EN.1 406, M4.AUX.3 9 on 740 windows; 6 shorts into slices | t5 sign-off |
| Top scan shift | every chain | 36 chains pass | t5 |
| Slice utilization | 46% | 45% placed, 48.7% routed | s9 |
| Top aspect, channels | 2:1, channels at most 12 um | 851.0 x 425.5 um, 10 um channels, 73.4 um spine | t5 |
| SLVT share | at most 25% | slice 0.24% routed, top 0.18% after the trees | s9, t5 |
| Slice static IR drop | at most 1.0% of the 3% shared | 0.77% on VDD, 0.75% on VSS | s11 sign-off |
| Slice power | | 86.2 mW on the workload | s11 sign-off |
| Top power | | 741.2 mW on the workload, slices included | t5 sign-off (nets renamed) |

Runs are recorded in [runs/runs.rst](runs/runs.rst). The figures above come from the runs named: slice s11 (RTL of
bd2fdb9, flow of dfb68ac), top t5 (RTL of bd2fdb9, flow of 9f7691f up to global routing and dfb68ac after it, with its
final stage run again at a51f7c1 to rename nets) and top t6 (RTL and flow of 6190d16, through global routing).

Open:

- Top clock: the slices' block tree is late after routing (844 ps at their pins against 422 ps estimated), most of
  it on the trunk along the middle of the spine, through the spine's overflowing east half; the trunk must avoid
  those gcells or have its tracks reserved.
- Top timing: repair after global routing or on the routed database, and the `in_valid` and `pt_in_valid` paths to
  the grouped clock gates (-149.6 and -108.0 ps after the trees in t6), which need load enables in place of gates.
- Top static drop (6.1% and 29.9%; the edge rows' vias are fixed in the flow, not yet run), the grid's M6 pads
  (fixed in the flow, not yet run) and V7.M7.EN.1 at the same
  stacks, the M6 short by the north edge, and a top run with the routed slice's view from the floorplan on (lvs,
  macros).
- Slice: run s13 (tie cells per load, port registers balanced at the tree stage) routed with 24 violations left and
  reached +11.2 ps of setup and -53.1 ps of hold extracted; its ECO's detailed routing from incremental guides with
  8,091 edges of overflow converged slowly (3,024 violations after six passes) and was not finished. The next ECO
  routes every net globally again before detailed routing.
- Both levels are more than twice their planned cell counts ([runs/slice_synthesis_size.rst](runs/slice_synthesis_size.rst)).
  `OOO_RANGES` is 2, the nearest setting.

## RTL freeze

The RTL is frozen at commit bd2fdb9 (DSS stage change for slice timing). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since the freeze: commit 78664c9 gates the steering skid,
the pass-through stages and the egress output register in groups of 64 bits (t5's worst path after the trees).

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
