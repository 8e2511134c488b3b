Top, seventh pass: t10 routed, t11 with the skid ring and the whole gate search
=================================================================================

Run t10 routed in detail
------------------------

Run t10 (flow of commit ``c62c6c7``, views of the routed slice s15) went on from its global routes through
detailed routing, extraction, the final stage and the GDS on 8 threads. It is the first top routed in detail since
t5. The top's ECO stage then still had ``eco_repair 0``, so no repair ran after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - t5
     - t10
   * - Detailed routing
     - 130 min, 20 GB, 1 violation after 64 passes
     - 176 min, 25 GB, 27 violations after 64 passes
   * - Setup WNS / TNS at SS, final stage (flow's extraction)
     - -497.5 ps / -70.2 ns
     - -178.1 ps / -55.7 ns
   * - Hold WNS at FF, final stage
     - -348.0 ps
     - -110.5 ps
   * - GDS
     - 285 MB
     - 245 MB

The 27 violations left are all of one kind, on the slices' clock tree built by the flow (the bar and the drop nets
``clkbuf_blocks_clk``, ``clkbuf_blocks_0_drop0_clk``, ``clkbuf_blocks_0_drop1_clk`` and
``clkbuf_blocks_1_drop1_clk``)::

    violation type: Rect Only
        srcs: net:clkbuf_blocks_0_drop0_clk
        bbox = (148.5600, 212.0640) - (148.5840, 212.1120) on Layer M5

These nets carry the tree's double-width rule, and the router leaves non-rectangular patches where they meet M5.
The cause was not traced further.

A sign-off run on t10 was started with the flow of ``c62c6c7``. The checks that finished before this record was
written passed (size, structure, design, crossings, equivalence, grid, rtl). The rest had not finished, and no
verdict is recorded. Revision B's first stage (the pin move and the incremental global route of the egress nets)
ran on t10's final database in 69 s; its repair stage had not ended either.

Cause of t10's hold and skew: a bounded gate search
---------------------------------------------------

The worst hold path of t10 after the trees, traced on its tree-stage database at FF, ends at the steering register::

    clkbuf_leaf_228_clk_regs/Y         331.5   cmd_code[1] launch, free register tree
    u_steer.u_steer_gate.u_icg/GCLK    418.2
    clkbuf_4_10_1_u_steer.steer_clk/Y  569.1   nine buffers below the gate
    u_steer.steer_meta[1]/CLK          649.4
    slack (VIOLATED)                  -285.8

The gated-branch step (``flow/cts.tcl``) finds a register's clock gate by walking up through the tree's buffers,
and stopped after six levels. The steering gate's subtree is 11 buffers deep, so its 640 registers counted as free
registers. They raised the free registers' mean to 671 ps at SS, every other gate was balanced to that figure, and
the steering gate itself was never moved. The walk now goes up to the root. In t11 the steering gate is found 237
ps late in the first round and ends within 11 ps, and the free registers' mean is 611 ps.

RTL changes from t10's routes
-----------------------------

Three families of t10's setup misses on the global routes had their cause in the RTL:

- The main word's enable came from ``main_send``, the credit check of the slice that the main word names (-176.4
  ps, 420 endpoints). The ingress skid is now two word slots in a ring. A free slot loads the port's word at every
  edge, so the 1,280 word registers' enables are the slots' own valid flops. The ordering, ``in_ready`` and the
  latency are unchanged (bench: 460.8 Gb/s both ways, 16 cycles).
- The slice words were masked with the slices' ``out_valid`` pins, 608 loads each (-103.8 ps to the egress). Each
  merge node now masks with its own registered copy of the grant, which the slice boundary rule makes equal to
  ``out_valid``. An assertion in the node checks that rule in every bench run. On a scratch copy of the RTL whose
  ``out_valid`` comes a cycle late, it failed all twelve runs
  (``Assertion failed in dsr_tb.dut.u_merge.u_node_0``), and on the repository's RTL the bench passes 17 of 17.
- A copy of ``pt_out_valid`` for the pass-through word counter (-89.4 ps) was merged into the port's flop by
  synthesis, so t11 has a buffer there instead. That path reads -0.3 ps in t11, and the copy was taken out again.

The top's mutant check on the new RTL passes (survivors 1, 107 and 108, the rotator, table-clear and ring-read
classes of :doc:`mutants`).

Run t11
-------

Run t11 is ``make top-grt`` from synthesis with the RTL and the tree fix above, on s15's views, 6 threads. Its
placement first stopped on one repair buffer over a slice (DPL-0036), further than the legalizer's default reach
of 27 um from a row. The reach is now 108 um (``flow/place.tcl``), and the run went on from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - t10
     - t11
   * - Synthesized cells
     - 29,734
     - 31,277
   * - Setup WNS / TNS at SS after placement
     - -368.6 ps / -102.7 ns
     - -111.4 ps / -0.47 ns
   * - Free registers' mean at SS, gated-branch step
     - 671 ps
     - 611 ps
   * - Block padding buffers
     - 8
     - 4
   * - ``clk`` / ``pt_clk`` port registers against the mean at the tree stage
     - -28 to +50 ps / -24 to +112 ps
     - -28 to +154 ps / -24 to +227 ps
   * - Hold endpoints before repair, WNS
     - 2,872, -350.4 ps
     - 2,003, -124.1 ps
   * - Setup WNS / TNS at SS after the trees and repair
     - -98.6 ps / -9.95 ns
     - -25.2 ps / -0.07 ns
   * - Hold WNS at FF after repair
     - -168.2 ps
     - -8.1 ps
   * - Global routing
     - 0 overflow
     - 0 overflow
   * - Setup WNS / TNS at SS after global routing and repair
     - -176.4 ps (fresh session)
     - -55.3 ps / -0.12 ns
   * - Hold WNS at FF after global routing and repair
     - -121.5 ps (fresh session)
     - -8.9 ps
   * - Cells after global routing
     - 50,805
     - 48,527

The worst families on t11's routes, read in a fresh session (``probe_paths.tcl``; these read worse than the stage's
own report)::

     2   -103.5  scan_in -> u_slice_6/scan_in
     1    -98.1  u_core_reset_sync.logic_rst_n -> u_slice_1/rst_n
     1    -78.3  in_valid -> in_ready
    31    -49.9  u_passthru.u_east.d -> pt_out_data
    28    -22.7  u_steer.slot_valid -> u_steer.gen_skid_slot.word

- The scan input of slice 6 and the core reset of slices 0 and 1 cross most of the die to a single slice pin.
- ``in_ready`` now depends on both slots' next state. The next step is to compute the full flag from flops where
  the logic allows it.
- The pass-through output registers launch late. Their gated groups are balanced, but ``pt_clk``'s port registers
  still reach +227 ps against the mean, and the port-register step only delays early registers.
- The gated branches of ``clk`` had not converged after the step's three rounds (egress output groups at up to
  +50 ps in the last round).

Not done: t11's detailed routing (about three hours and 25 GB), its repair on the routed database, sign-off, and
revision B on a routed t11.

Sign-off on t10, partial
------------------------

The sign-off run on t10 (``signoff run signoff/dsr_top.toml``, from a checkout of ``c62c6c7``, so without the lock
comparison) had given these results when this record was updated. Routing, IR drop, DRC, LVS, clocks and the later
checks had not finished, and the run has no verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, design, crossings, equiv, grid, rtl, bench, placement, coverage, power, parasitics,
       corners, gatesim
     - pass
   * - macros
     - 7 of 8 pass; the eighth fails only because the pending row for the stale slice view no longer fails, so the
       row was removed
   * - slack
     - setup -178.1 ps at SS at 933 endpoints (``u_steer.main_meta[3]`` to ``u_steer.main_data[61]``), output setup
       -28.3 ps at ``pt_out_valid``, hold -110.5 ps at FF at 136 endpoints (``u_steer.main_valid`` to the scan input
       of ``u_steer.steer_meta[2]``)
   * - electrical
     - 204 slew pins over at SS (worst 0.485 ns), 74 at TT, 65 at FF; ``scan_in[34]`` meets logic with no buffer

The setup and hold figures equal the flow's own final-stage figures. Both families are the ones that t11 removes.

Run t11 routed in detail
------------------------

t11's global routes (flow of ``0b6da69``, RTL of ``9556fda``, slice views of s15) were routed in detail with 14
threads at commit ``9e32e0a`` (the detailed-routing script is unchanged since ``c62c6c7``): 117 minutes, 23.9 GB, 25,033
violations after the first pass, 36 after 64 passes. All 36 are "Rect Only" (33 on M5, 3 on M4) on five nets of
the slices' clock tree (``clkbuf_blocks_clk`` 9, ``clkbuf_blocks_0_drop1_clk`` 9, the other three drops 6 each),
in boxes of 24 to 50 nm at the tree buffers' pins: where a double-width wire of the tree's rule meets a pin or a
via, the union is not a rectangle, which M2 to M7 forbid. t10 had 27 of the same kind. The ECO stage now routes
such nets again with the rule's double spacing at the layers' own width (``flow/eco.tcl``, commit ``67095c4``).

.. image:: ../doc/images/top_routed_t11.png

Cell density (blue), slices (grey) and the router's 36 markers (red, enlarged) of ``13_route.odb``, drawn by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` with the router's report.

Timing on the routes, read by the ECO stage from the flow's extraction before its repair::

    14_eco_before ss       setup wns    -91.3 ps  tns    -3265.2 ps  hold wns    -51.2 ps
    14_eco_before ff       setup wns    112.4 ps  tns        0.0 ps  hold wns    -38.3 ps

The worst setup paths run from the merge's bus registers to the egress output registers (``u_merge.bus_data_1[59]``
to ``out_data[59]``, -91.3 ps; bits 61 and 0 follow at -79.4 and -72.8 ps). t10 read -178.1 ps and -110.5 ps at
the same point. The first ECO stage (commit ``f95432f``'s estimator under the SPEF) found 1,156 slew violations
with the 25% margin and inserted 1,085 buffers, and repaired setup at 125 endpoints; its own estimate afterwards
read +7.0 ps setup and +10.0 ps hold at FF. It was run again with the clock tree rule change before routing
(7.6 minutes): the five clock tree nets in violations narrowed, 37 nets around the violations, 2,195 cells new,
resized or moved, 4,430 nets to route, no pin without access point after legalization.

Its detailed routing (14 threads, beside the slice's s17 and later the t11 sign-off run) did not end:

- Attempt 1: 37,227 violations after the first pass and 1,496 after the second; stopped in the third pass, 50
  minutes in, with DRT-1231 (no access point) on the scan input of ``u_steer.gen_skid_slot[0].word[457]``.
- Attempt 2, with that cell's nets cleared (``flow/eco_route.sh``): 37,320 and 1,516; stopped in the third pass,
  52 minutes in, with DRT-1231 on the scan input of ``u_merge.u_egress.entries[2303]``.
- Attempt 3 was stopped by hand, since it could not end before this session's runs had to stop.

The ECO's 1,085 slew buffers make its routing nearly a full one (37,000 violations after the first pass, against
25,033 for t11's own route), and each blocked pin, which the ECO stage's own check after legalization did not see,
costs a whole attempt. Of the two blocked flops, neither moved nor changed size; ``entries[2303]`` has a new hold
buffer (``hold44935``) in the row below, 0.8 um to its west, and ``word[457]`` has no new, moved or resized cell within
2 um (read from the stage's database against the detailed route's); both scan nets kept their wires. Open: find why the stage's check and the router disagree on those pins (the kept wires are
not in the stage's pin access), clear such pins before routing, and take the slew margin at the top from 25% down
to what sign-off's extraction needs (t11 without its ECO: 134 pins over at SS, against the 1,156 that the 25% margin
gave the repair).

The clock-pin step moved no pin at the top: the pins over 60 ps of slew at SS are the slices' clock pins (on the
tree's drops, which are no leaf nets), the two reset synchronizers of ``pt_clk`` (no leaf net within 15 ps), and
five registers on non-leaf nets.

Sign-off on t11 without its ECO, partial
----------------------------------------

While t11's ECO was routed, its detailed route was taken through the final stage on its own (``FINAL_FROM=13_route``,
with the s17 slice and its views; final stage -91.3 / -38.3 ps, GDS 234 MB), and ``signoff run
signoff/dsr_top.toml -j 4`` ran on it from a checkout of ``14f1518`` (so without the lock comparison). Results when
this record was written (the run had not ended; routing, DRC and mutants were still running):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, design, placement, grid, equiv, bench, crossings, coverage, rtl, macros, power, parasitics,
       corners, gatesim (24 of 24), exceptions, constrained, sdc
     - pass
   * - lvs
     - passes (t5: 6 shorts into slices); fails only on its pending row, removed since
   * - ir
     - passes: static drop 0.73% on VDD and 1.00% on VSS against 2.0% (t5: 6.08% and 29.9%), fed over 39 and 40 pin
       shapes on M9; fails only on its pending row, removed since
   * - slack
     - setup -91.3 ps at SS at 157 endpoints (``u_merge.bus_data_1[59]`` to ``out_data[59]``), output setup -49.7 ps
       at ``in_ready``, hold -50.2 ps at SS (``scan_in[34]`` to the scan input of ``u_regs.aw_word[5]``), -33.9 ps
       at TT and -38.0 ps at FF at 271 endpoints (``in_data[120]`` to ``u_steer.gen_skid_slot[1].word[120]``)
   * - electrical
     - 134 slew pins over at SS (worst ``column_meta[49]`` D, 0.464 ns), 42 at TT, 37 at FF; ``scan_in[34]`` meets
       logic with no buffer (t10: 204, 74, 65)
   * - clocks
     - port skew 144.1 ps on ``clk`` (271 of 1,907 port registers over; t5: 230.6) and 257.0 ps on ``pt_clk`` (2
       of 1,156, ``pt_out_valid``; t5: 366.1), clock slew 164.1 ps at TT at 8 pins (``u_pt_reset_sync.stage1``)

Later in the same run: routing open with the 36 "Rect Only" markers of the router (33 on M5, 3 on M4, all on the
slices' clock tree nets), and mutants passing (2 of 2). DRC had not ended when the session's runs stopped, so the run
has no verdict and no record in ``runs/signoff.csv``.

These are the figures before the ECO on the routed database, which takes slew, setup and hold; the ports' skew and
the clock slew at the ``pt_clk`` reset synchronizers are not in its reach.
