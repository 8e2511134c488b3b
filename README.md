# Vanderhoof-DSR

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words from the
receive parser are placed by data sequence number into a reorder ring per connection, duplicates from reinjection are
cut, out-of-window data goes to a host path, and in-order runs leave towards the host DMA. It is built in ASAP7 at
900 MHz as eight copies of one hardened slice partition (`dsr_slice`, two connections each, ten SRAM macros) and a
top (`dsr_top`) that steers, merges and carries the transmit DMA's pass-through bus.

![Placed top, eight slices about the spine (run t2)](doc/images/top_placed.png)

The picture shows cell density (blue) and the slices (grey) of the placed top (run t2), drawn by `scripts/layout_boxes.tcl`
and `scripts/layout_picture.py`. The placed slice (run s8) is in `doc/images/slice_placed.png`.

## Status

The design is not signed off. The RTL, testbench, models, constraints and the flow through placement exist for both
levels, at full size. Clock trees, routing, GDS and the whole sign-off run have not been done yet.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Ingress throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload` |
| Release throughput | at least 460 Gb/s | 460.8 Gb/s | bench `test=workload` |
| In-order latency | at most 16 cycles | 16 cycles | bench `test=workload` |
| Slice cells | about 26,000 | 65,047 synthesized, 64,533 placed | s8 |
| Top cells | about 18,000 | 28,917 synthesized, 42,151 placed | t2 |
| Slice setup at SS, placed | WNS no worse than -55 ps | -103.5 ps | s8 |
| Top setup at SS, placed | WNS no worse than -55 ps | +35.4 ps (against the slice model of run s3) | t2 |
| Slice utilization | 46% | 45% | s8 |
| Top aspect | 2:1 | 760.3 x 380.2 um | t2 |
| SLVT share | at most 25% | 0% (no repair yet) | s8, t2 |
| Clock, hold, IR drop, DRC, LVS | sign-off | not run | |

Runs are recorded in [runs/runs.rst](runs/runs.rst). Figures are from the commits that added them to that table.

Open:

- Slice timing is 49 ps short of the placement goal (-103.5 ps against -55 ps). The remaining paths and their RTL changes are listed in
  [runs/slice_placement_timing.rst](runs/slice_placement_timing.rst).
- Top timing meets the placement goal (+35 ps), but against a slice model from an earlier slice RTL, and the
  top's global placement needed 83% routability inflation, so the spine is crowded.
- Both levels are more than twice their planned cell counts ([runs/slice_synthesis_size.rst](runs/slice_synthesis_size.rst)).
  `OOO_RANGES` is 2, the nearest setting. Runs s2 to s6 used 4.
- Scan chains are not stitched, and the shift mode is not timed by the flow.
- Everything after placement: clock trees, routing, GDS, sign-off in both modes at every corner, the project's own
  scripts (flat timing, scan shift simulation, four-state reset simulation, IR and skew), coverage and RTL freeze.
- Items that fail now stand in `signoff/pending`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification (levels, clocks, memories, test, power).
- [doc/interface.rst](doc/interface.rst): ports, descriptors, reassembly rules, commands, registers and resets.
- [doc/slice_boundary.rst](doc/slice_boundary.rst): the slice's ports and boundary timing.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them.
- [doc/models.rst](doc/models.rst): the Murphi models and what they found.

## Tools

The flow uses the tools installed on the machine: Yosys (with `read_slang`), OpenROAD, Verilator, KLayout and GNU
make, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed
`signoff` command, and only its verdict SIGNOFF PASS counts as signed off. `make model` needs Debian's `rumur`.

## Use

```
make ci               # the test command: what CI runs
make model            # Murphi models (outside CI, about 3 minutes)
make slice-place      # slice through placement into build/dsr_slice
make slice-views      # slice abstract and timing models for the top
make top-place        # top through placement into build/dsr_top
make floorplan-check  # floorplan and scan targets on the placed design
```

`make ci` runs `signoff run --only lock,design,bench,mutants` at both levels, the slice's flow through global
placement, the floorplan check, and `signoff run --early` at both levels. `build/` is output only.
