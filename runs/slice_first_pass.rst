Slice first full pass (run s9)
==============================

Run s9 takes the slice from the RTL of commit ``bd2fdb9`` (the DSS change) through synthesis, scan, placement, the
clock tree, scan stitching, repair, global and detailed routing. Timing below is at SS for setup and FF for hold, with
parasitics estimated from placement or from the global routes, not extracted.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Notes
   * - synthesis
     -
     -
     - 64,432
     - 15,968 flip-flops
   * - placement
     - +13.1
     - -16.3
     - 64,332
     - 45% utilization, ideal clocks
   * - tree, stitching, repair
     - +2.9
     - -0.9
     - 74,335
     - 6,522 hold buffers, 75 SLVT cells, 49% utilization
   * - global route, before repair
     - -32.7
     - -64.3
     -
     - overflow 51 edges
   * - global route, after setup repair
     - +28.6
     - -1.1
     -
     - overflow 50 edges; both figures from placement estimates

The DSS change took placed setup from -103.5 ps (s8) to +13.1 ps. The worst placed path is now ``expect1`` to
``u_trim.d_start`` in the trimmer.

Clock tree and chains
---------------------

The tree builder's padding (16 delay buffers) was removed and each of the ten register files got a leaf buffer of its
own (:doc:`slice_clock_tree`). The four chains have 3,992 flip-flops each, stitched after the tree with each clock
leaf's flip-flops together. Repair after the tree met setup with a 10 ps margin::

    final |  0 |  126 |  4 |  0 |  1 | +0.0% |  10.272 | ... | u_dss.b_end_low\[16\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 6522 hold buffers.

Global routing
--------------

The overflow sits at the pin edge of ring bank 0 (``u_ring.g_bank[0].u_bank.rdata``) and at the rotator's write data
(``u_rotate.next_wdata``), in gcells that lie mostly under the macro halo::

    M2   667775   298938   44.77%   1 / 0 / 113
    M3   960186   507100   52.81%   0 / 4 /  90
    Total                           2 / 8 / 284     (run on the s8 netlist, 50 iterations)
    Total                           1 / 3 /  51     (s9, 30 iterations)

Global routing goes on with the overflow, and detailed routing decides. Two faults of the flow were found on the
way: the incremental router refuses a design with overflow (GRT-0232), so the repaired design is routed again from
scratch; and after antenna repair the routes carry no parasitics (EST-0005), so the stage's last report uses
placement estimates. Hold repair with global-route parasitics ran for over 25 minutes without a report line and was
stopped. Hold after global routing (-64.3 ps before setup repair, at the ring macros' ``wmask_in``) is left for an
ECO on the routed database.

Detailed routing and final stage
--------------------------------

Detailed routing took 43.5 minutes on 12 threads (30 GB) and ended clean::

    [INFO DRT-0199]   Number of violations = 27915.     (first pass)
    [INFO DRT-0199]   Number of violations = 3043.      (first optimization iteration)
    [INFO DRT-0199]   Number of violations = 0.         (seventh stubborn-tiles iteration)
    [INFO ANT-0002] Found 0 net violations.

The first final stage stopped at ``filler_placement`` (DPL-0050, no fillers for LVT): each Vt has its own implant
layer, so the fill list now holds the fillers of all three. With OpenRCX parasitics the final stage read setup
-17.6 ps at SS (TNS -0.18 ns) and hold -60.1 ps at FF, at 48.7% utilization. The GDS, abstract and the SS, TT and FF
views were then written, each view in a session of its own; the views give a clock insertion of 181 to 350 ps at SS
and 125 to 253 ps at FF.

The scan shift simulation of the final netlist passed: 4 chains of 3,992 flip-flops, 32,096 bits compared with none
wrong (113 s).

Sign-off
--------

The whole run of ``signoff run signoff/dsr_slice.toml`` on this database took 27 minutes and ended in SIGNOFF FAIL,
with 20 checks passed. Static IR drop is 0.77% on VDD and 0.75% on VSS (at most 1.0%), and power on the workload is
86.2 mW. The record check failed because ``runs/signoff.csv`` has no row yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - fail, passes now
     - 22 constant outputs and 17 unread inputs, the reserved and slice-number descriptor and metadata bits; they are
       now listed under ``[[allow]]`` with their reasons, and ``--only structure`` passes
   * - lvs
     - fail (``gds/wires``)
     - 11 M2 wires or vias of the database missing from the GDS; KLayout warns of joining paths with short-edged
       segments while streaming the DEF; not analysed yet
   * - electrical
     - fail (slew)
     - 28 pins over 0.32 ns at SS, worst ``u_rotate.carry_mask[7]`` at 0.76 ns; no repair after global routing
   * - slack
     - fail
     - setup -17.6 ps at SS (19 endpoints, DSS ``c_end``); hold -60.1 ps at FF (1,452 endpoints, -22 ns in all),
       worst from ``scan_in[1]`` into a ring write-data flip-flop whose clock leaf took 102 ps once routed
   * - drc
     - fail
     - the deck finds V1.M2.EN.2 (14,945), M3.S.6 (1,396), M2.S.6 (156), M4.S.2 (8) and V1.S.3 (1), classes that
       stock blocks do not have, and the same 11 missing shapes; the detailed router reported none
   * - routing
     - fail
     - the LEF rules check finds Min_Area (21,649 on M2), Corner_Spacing (6,092 on M3) and a few end-of-line
       violations that the detailed router did not report
   * - lock, placement, size, grid, design, coverage, equiv, rtl, crossings, parasitics, corners, macros, bench,
       gatesim, power, ir, mutants, exceptions, constrained, sdc
     - pass
     -

Hold after routing is the main miss. Hold was not repaired after global routing, and on the worst path the routed
clock leaf of the rotator's write gate (``clkbuf_leaf_5_u_rotate.u_write_gate.gated_clk``) took 102 ps. The next step is a scripted
hold and slew ECO on the routed database.

