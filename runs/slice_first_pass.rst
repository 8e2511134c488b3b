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

Not run yet in s9: detailed routing to the end, extraction, GDS, views, sign-off.
