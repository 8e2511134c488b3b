# Vanderhoof-DSR

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words from the
receive parser are placed by data sequence number into a reorder ring per connection, duplicates from reinjection are
cut, out-of-window data goes to a host path, and in-order runs leave towards the host DMA. It is built in ASAP7 at
900 MHz as eight copies of one hardened slice partition (`dsr_slice`, two connections each, ten SRAM macros) and a
top (`dsr_top`) that steers, merges and carries the transmit DMA's pass-through bus.

![Top after the clock trees and repair, eight slices about the spine (run t3)](doc/images/top_placed.png)

The picture shows cell density (blue) and the slices (grey) of the top after its clock trees and repair (run t3),
drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`. The slice after global routing (run s9), with
its overflowing gcells in red at the mouth of a ring-bank channel, is in `doc/images/slice_global_route.png`.

## Status

The design is not signed off. The slice (run s9) is built from the frozen RTL to a routed database and a GDS with
no detailed-routing violation, its views are written, and its whole sign-off run has been made (20 checks pass): it fails on hold and
setup after routing, slew, port-register skew, DRC and LEF-rule classes that the detailed router did not report, and
11 wires missing from the GDS (`signoff/pending`). The top (run
t3) is built through its clock trees and repair, but its global routing overflows by 850,764 edges, all
horizontal in the spine, so it has no detailed routing, GDS or whole sign-off run yet, and flat timing across the
levels has not been measured.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Ingress throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload` |
| Release throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload` |
| In-order latency | at most 16 cycles | 16 cycles | bench `test=workload` |
| Coverage | 90% of lines and branches | slice 100% / 100%, top 99.5% / 98.6% | sign-off `coverage` |
| Slice cells | about 26,000 | 64,432 synthesized, 74,357 routed | s9 |
| Top cells | about 18,000 | 28,917 synthesized, 55,597 after the trees and repair | t3 |
| Slice setup at SS | WNS 0 | -17.6 ps, extracted | s9 sign-off |
| Slice hold at FF | WNS 0 | -60.1 ps, extracted | s9 sign-off |
| Slice port-register skew | at most 55.6 ps | 82.9 ps at SS | s9 sign-off |
| Top setup at SS | WNS 0 | -81.9 ps after the trees (reset synchronizer input `pt_rst_n`), estimated | t3 |
| Top hold at FF | WNS 0 | +2.9 ps after the trees, estimated | t3 |
| Slice utilization | 46% | 45% placed, 48.7% routed | s9 |
| Top aspect, channels | 2:1, channels at most 12 um | 760.3 x 380.2 um, 10 um channels | t3 |
| Top global routing | no overflow | 850,764 edges over, horizontal, in the spine | t3 |
| SLVT share | at most 25% | slice 0.24% routed, top 0.45% after the trees | s9, t3 |
| Slice DRC | no class beyond a stock block's | router 0, but the kit's deck finds 5 classes (V1.M2.EN.2 14,945) | s9 sign-off |
| Slice static IR drop | at most 1.0% of the 3% shared | 0.77% on VDD, 0.75% on VSS | s9 sign-off |
| Slice power | | 86.2 mW on the workload | s9 sign-off |
| Top IR drop, flat timing, top sign-off | sign-off | not run yet | |

Runs are recorded in [runs/runs.rst](runs/runs.rst). The figures above come from the runs named: the RTL of commit
bd2fdb9 and the flow of the commits up to 4d29d91, whose stages ran with the settings committed there.

Open:

- The top's spine lacks horizontal routing capacity ([runs/top_first_pass.rst](runs/top_first_pass.rst),
  `doc/images/top_congestion.png`). The floorplan must change before the top can be routed.
- Slice hold and slew after routing, to be fixed by a scripted ECO on the routed database; slice port-register skew;
  the DRC and LEF-rule violations that the router did not report, and the GDS streaming fault
  ([runs/slice_first_pass.rst](runs/slice_first_pass.rst)).
- The top's clock tree: the slices' own tree arrives about 100 ps later than it should, and the `pt_clk` and `clk`
  port nets are long.
- The project's own checks that need both levels routed: flat timing and the floorplan targets with IR drop
  (`make checks`). The scan shift simulation of the slice's final netlist passes.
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
simulation's bad-input cases, and `signoff run --early` at both levels. `build/` is output only. `make signoff`
takes several hours and runs outside CI.
