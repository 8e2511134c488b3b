Slice, run s15: routed with the ECO, whole sign-off
===================================================

Run s15 takes the slice from synthesis to its views in one ``make slice`` (flow and slice RTL of commit ``69e7c7f``,
8 threads, about 3 hours 40 minutes), the first slice since s11 that goes through the ECO on the routed database,
the final stage and the views. Its stages up to detailed routing repeat s14's figures exactly (the flow is
deterministic at a fixed thread count).

.. image:: ../doc/images/slice_routed_s15.png

The picture shows the routed slice before fill (``14_eco.odb``): cell density in blue and the macros in grey, the
mapping table's halves on the side walls and the ring banks along the south edge, pairs back to back around their
channels. Ring bank 0 is the narrow one on the west.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to repair
     - 17 min
     - 71,208 cells, 3,360 hold cells (3,356 HB4xp67); setup -1.3 ps, hold +1.9 ps at FF
   * - global routing
     - 18 min
     - 144 edges over; +32.3 ps after repair (placement estimate)
   * - detailed routing
     - 78 min, 28.7 GB
     - 16 violations after 64 passes
   * - ECO, global routing of the touched nets
     - 7 min
     - extracted before repair: setup +4.9 ps, hold -22.2 ps at SS and -39.0 ps at FF; 1,163 hold buffers for 923
       endpoints, 12 repair buffers; 1,180 cells new, resized or moved, 2,312 nets to route, 0 overflow
   * - ECO, detailed routing
     - 11 min (stopped) and 58 min, 29.2 GB
     - first attempt stopped on DRT-1231 (``u_in.entry_word[2937]/SI``); the wires around that flop were removed and
       the second attempt ended with 11 violations
   * - final, GDS, views
     - 7 min
     - setup +14.3 ps, hold -0.5 ps at FF (the flow's extraction); 72,429 cells, 48.4% utilization

The ECO now converges where s13's did not: s13's 4,968 repaired cells left 4,606 edges of overflow around the kept
wires, and its first detailed pass ended with 21,901 violations before the router ran out of memory. Here the tree
on M4 and M5 and the kit's hold cells leave 923 hold endpoints to the ECO, whose nets fit around the kept wires with
no overflow, and the first detailed pass of the second attempt ended with 4,180 violations, falling to 11. The
blocked-pin retry (``flow/eco_route.sh``) was needed once.

Sign-off
--------

``signoff run signoff/dsr_slice.toml --record`` on s15 (21 minutes, 8 cores)::

    SIGNOFF FAIL dsr_slice (not signed off): 23 passed; failed: clocks, record; open: routing, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - s13 (routed, no ECO)
     - s15
   * - slack
     - setup +5.4 ps; hold -53.1 ps at FF, 1,309 endpoints
     - setup +14.3 ps; hold -0.48 ps at FF at 1 of 33,235 endpoints (a scan input,
       ``u_rotate.carry_data[30]`` to ``u_release.g_host[1].data[147]``)
   * - electrical
     - 21 pins over 0.32 ns, worst 0.55 ns
     - 13 pins over, worst 0.43 ns (``_080410_/A``)
   * - clocks
     - passed
     - clock slew 130.6 ps at TT against 60 ps on ``u_release.g_host[0].data[212]/CLK``, 1 of 15,968 pins
   * - routing
     - 28 shorts at ring bank 0
     - 13 shorts on M4 and 3 short groups, all on read data bits 33 and 40 of ring bank 0
   * - lvs
     - 1 short group
     - 1 short group (VDD, VSS and the same two nets)
   * - record
     - not recorded
     - recorded in ``runs/signoff.csv``; fails only because its pending row was still listed
   * - power, IR drop
     - 87.08 mW, passes
     - 86.90 mW, passes

Gate-level simulation, DRC on the deck's windows, equivalence, crossings, mutants, coverage, the bench (460.8 Gb/s
both ways, 16 cycles) and the port-register skew pass.

Failures left
-------------

- Ring bank 0. The router runs bits 33 and 40 of the bank's read data on M4 across the bank's own pin field and
  supply rails at x 30 to 38 um, y 10 to 18 um, the same bank as in s13. The bank is the west one of the first pair,
  mirrored so that its pins face the pair's channel, and the channel's lowest rows are full of cells (picture). The
  two pins sit low on the bank's east edge (``rdata_out[33]`` at 38.37, 5.92 um and ``rdata_out[40]`` at 38.37, 6.92
  um), while their four loads each were placed west of the bank, above its top edge (x 26 um, y 54 to 70 um; the bank
  spans x 30.0 to 38.4 um and y 1.1 to 34.7 um). Each net must climb the pair's 12 um channel past the bank's other
  data pins and turn west over the bank's top; the router cut across the bank on M4 instead. The fix is not made:
  keeping lane 0's read logic east of bank 0, or a wider first channel, are the first candidates.
- The clock slew. The leaf buffer (``clkbuf_leaf_101``, BUFx8) and the flop lie 25 um apart in the crowded corner by
  ring bank 0 (x 48.5 and 73.6 um, y 5 um). Its route was not traced.
- The last hold endpoint (-0.48 ps) and the 13 slew pins. A second ECO round would take them, but none was run.

Not done: the slice's own clock report and flat timing with a routed top.

Second ECO round (run s16)
--------------------------

Run s16 is a second ECO round on s15's routed database (``14_eco`` to ``15_eco``, flow of commit ``d4fd44d``), for
what s15's own ECO left. Its repair stage ran in 10.7 minutes:

- The clock pin over the slew limit was moved to the nearest leaf net of its gate within 15 ps of arrival::

      eco: clock pin u_release.g_host[0].data[212]$_DFF_P_/CLK from clknet_leaf_101_u_release.g_host\[0\].entry_clk
           to clknet_leaf_100_u_release.g_host\[0\].entry_clk (9.2 um away)

- The 11 violations left by s15's ECO routing gave 126 nets to route again (the two read data nets of ring bank 0
  and those with a pin within 3 um of a violation).
- With a slew margin of 25%, repair found 40 slew violations (5 without the margin) and inserted 36 buffers, and
  hold repair inserted 43 buffers at 45 endpoints. 364 nets were left to route.

Its detailed routing was killed by the kernel for memory two minutes into the first pass (26 GB), with the top's
sign-off run and revision B's repair stage running beside it. The round has not been routed, so none of its fixes
is confirmed.

Its detailed routing was run again alone (12 threads): 1,647 violations after the first pass, 138, 100, 23, 22,
22, then 0 after the seventh, in 28.7 minutes with a peak of 30.1 GB. The final stage (flow extraction) read::

    final ss       setup wns      8.8 ps  tns        0.0 ps  hold wns     18.4 ps
    final ff       setup wns    388.4 ps  tns        0.0 ps  hold wns    -17.4 ps

Three hold endpoints miss at FF, all from the rotator's carry registers into the ring write data registers
(``u_rotate.carry_data[46]`` to ``ring_wdata[46]`` at -17.4 ps, ``carry_data[39]`` to ``ring_wdata[103]`` at
-13.2 ps and to ``ring_wdata[39]`` at -10.2 ps). The capture clock is unchanged (220.3 ps in s15, 220.5 ps in s16);
the launch got faster: ``carry_data[46]``'s output drove 6 loads and 18.7 fF in s15 and drives 2 loads and 2.0 fF in
s16, since the slew repair split its net with a buffer, so its clock-to-output fell from 66.1 ps to 34.8 ps. The
ECO read the routed nets from the SPEF but had no estimator set up, so the nets that repair created fell back to
the wire-load model (EST-0027 in the log), which read the split net slow, and hold repair did not see the three
endpoints. The fix in ``flow/eco.tcl`` sets up the placement estimator under the SPEF (after the clock-pin moves,
since an edit under the estimator stops the resizer with EST-0104), so that new nets are estimated from placement.
With it, the same round's hold repair finds 54 endpoints (45 before) and inserts 62 buffers (43 before); that is run
s17 below.

s16's whole sign-off run was killed by the kernel for memory (its Python process, 6.9 GB, beside the top's detailed
routing of run t11) after the equivalence check; it has no verdict. s16 is superseded by s17.

Second ECO round with the estimator (run s17)
---------------------------------------------

Run s17 repeats the second ECO round on s15's first round (``14_eco``, taken over unchanged from s15) with the ECO
stage of commit ``f95432f``, which sets up the placement estimator under the SPEF. Its repair stage: the same clock
pin moved, the same 126 nets around the 11 violations, 40 slew violations (37 buffers, 16 resized), and hold repair
at 54 endpoints with 62 buffers; 115 cells new, resized or moved, 390 nets to route. Its own estimate after the
repair::

    15_eco_repaired ss       setup wns     14.3 ps  tns        0.0 ps  hold wns     18.3 ps
    15_eco_repaired ff       setup wns    388.5 ps  tns        0.0 ps  hold wns     10.0 ps

Detailed routing (10 threads, beside the top's ECO repair): 1,696 violations after the first pass, then 132, 109, 7,
6, 6 and 0, in 22.2 minutes (peak 28.9 GB). The final stage read +9.3 ps setup at SS and +9.7 ps hold at FF (flow
extraction); 72,528 cells, 48.5% utilization.

``signoff run signoff/dsr_slice.toml -j 6 --record`` on s17 from a checkout of ``f95432f``'s successors (38 minutes),
``SIGNOFF FAIL dsr_slice (not signed off): 22 passed; failed: gatesim, routing, lvs, slack, clocks; open:
electrical``. By check:

- slack, routing, lvs and clocks fail only because their pending rows no longer fail: setup +9.3 ps at SS, hold
  +9.7 ps at FF, ring bank 0's shorts and the LVS short gone, the clock pin's slew within 60 ps. The rows are removed.
- electrical: 4 pins over the 0.32 ns slew limit at SS, worst ``_065945_/A1`` and ``_064807_/A1`` at 0.326 ns (s15:
  13 pins, 0.43 ns). Open.
- gatesim: 12 of 48 runs failed, all from the first random start (seed1), all at 1,000 ps on the merge node's
  slice-boundary assertion (``dsr_merge_node.v``), in the top RTL that the slice's bench runs around it. The
  assertion was guarded by the merge node's ``rst_n``, the output of a synchronous reset synchronizer, which reads
  high at random on the first edges, before any register was reset. Commit ``14f1518`` starts the check once the
  reset has acted (a register that only the check reads, with an initial value, removed by synthesis with the
  assertion); the top's ``design`` and ``rtl`` checks pass with it. The gate simulation has been run again with
  ``--only gatesim`` (below, if it finished).
- Passed: lock, placement, size, structure, grid, design, equiv, crossings, parasitics, corners, macros, coverage,
  power (86.9 mW), exceptions, constrained, sdc, bench, ir, rtl, drc (65 of 324 windows), mutants (survivors 18,
  24 and 95, as listed in runs/mutants.rst), goals.

With commit ``14f1518``, ``signoff run signoff/dsr_slice.toml --only gatesim`` on s17 (12 minutes):
``PASS  gatesim      24 of 24 items passed``. The whole run has not been repeated, so s17's verdict stays the one
above; with the gate simulation passing and the four pending rows removed, only the electrical item (4 slew pins at
0.326 ns) is open on s17.

Third ECO round (run s18)
-------------------------

Run s18 adds a third ECO round (``16_eco``, Makefile of ``9e9e284``) on s17's second round, with the routes of
``15_eco`` extracted in a session of their own: the repair found 2 slew violations (1 buffer), 1 setup endpoint
(1 cell swapped to a faster threshold voltage) and 9 hold endpoints (8 buffers); 10 cells new, resized or moved,
72 nets to route. Its own estimate after the repair: setup +14.3 ps at SS, hold +10.0 ps at FF. Detailed routing
(14 threads): 20, 20, 1, 1 and 0 violations. The final stage read +12.2 ps setup at SS and +8.1 ps hold at FF
(flow extraction); 72,537 cells.

``signoff run signoff/dsr_slice.toml -j 6 --record`` on s18 from the project's checkout at ``9e9e284``'s successor
``06c0dff`` (43 minutes): ``SIGNOFF OPEN dsr_slice (not signed off): 27 passed; open: electrical``. Setup +12.2 ps
at SS and hold +8.1 ps at FF; DRC, LVS, routing, clocks, gate simulation (24 of 24), mutants, IR drop, coverage and
the rest pass. Open: the same 4 pins over the slew limit at SS, now 0.327 ns (``_065945_/A1``, ``_064807_/A1``,
``_062418_/A2``, ``_067083_/A1``), all loads of one net, ``_023680_``, driven by a NOR2x1 (``_062416_``) over 26 um
of wire (17.3 fF).

Cause: the flow's own extraction of ``15_eco`` reads the same 326 ps at these pins (a scratch session on
``15_eco.odb`` with ``15_eco.spef``), yet ``repair_design`` found only 2 slew violations elsewhere. The resizer
judges slew on its own estimates from placement, not on the SPEF that the session has read, so a net whose wire the
routes made longer than the estimate is never seen. Commit ``6b15e31`` gives the ECO stage a step of its own ahead of
the repair: each driver of a net with a pin within ``eco_routed_slew_margin`` (5%) of the limit, as the routes read
it, is sized up to the next larger cell of its function and threshold voltage. On ``15_eco`` it sizes ``_062416_``
up to NOR2x1p5 and no pin is then over (scratch session, 29 s). That is run s19.

Routed slew step (run s19)
--------------------------

Run s19 is s18's third ECO round again with the stage of commit ``6b15e31`` (routed-slew sizing ahead of the repair),
from s18's ``15_eco`` and its extraction. The new step sized ``_062416_`` up from NOR2x1 to NOR2x1p5 (one round, no
pin over 304 ps after it); the repair then found 1 slew violation (1 buffer), 1 setup endpoint (1 cell to a faster
threshold voltage) and 9 hold endpoints (8 buffers). Estimate after the repair: setup +12.8 ps at SS, hold +10.0 ps
at FF. Detailed routing (12 threads): 76, 71, 28, 23, 23 and 0 violations in 38 minutes, beside the top's t13 stage.
The final stage read +12.2 ps setup at SS and +8.1 ps hold at FF (flow extraction); 72,537 cells. The slice's LEF
is the same as s18's byte for byte; its Liberty views differ by under 0.1 ps.

``signoff run signoff/dsr_slice.toml -j 6 --record`` on s19 from a checkout of ``52251a7``: every check passed
except that the electrical check failed only on the pending row ``dsr_slice:electrical``, which no longer fails
(``nothing fails under the pending row``): the slew pins are gone. The row is removed, and the whole run is repeated
below.

The whole run repeated with the row removed, from a checkout of ``1be3f39`` (40 minutes), is the slice's first
SIGNOFF PASS (figures recorded in ``runs/signoff.csv``)::

    PASS  lock, placement, size, structure, design, grid, crossings, equiv, lvs, coverage, electrical (13 of 13),
          parasitics, corners, slack (36 of 36), macros, exceptions, clocks (10 of 10), constrained, sdc, power,
          bench (15 of 15), ir, routing (6 of 6), gatesim (24 of 24), rtl, drc (3 of 3), mutants, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +12.2 ps at SS, hold +8.1 ps at FF, 67,666 timed endpoints, 86.9 mW, 647,000 um of wire, die
30,611 um2. The cell count (72,537 routed against 64,432 planned) and the utilization (48.5% against 46%) stay
open as the project's own targets (``signoff/pending`` rows ``slice_cells`` and ``slice_utilization``).

Release bars on s19
-------------------

``signoff run signoff/dsr_slice.toml -j 6 --release --out build/signoff/dsr_slice_release`` on s19, from a checkout
of ``019484a`` (29 minutes): every check passed, the record check among them (the figures within 2% of
``runs/signoff.csv``)::

    SIGNOFF PASS dsr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's configurations (``dsr_top``, ``dsr_top_revb``) have not been run with ``--release``.
