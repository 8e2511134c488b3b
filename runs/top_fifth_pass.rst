Top, fifth pass (run t8)
========================

Run t8 takes the top from synthesis to global routing with the fixes of the H-tree review (doc/design_review.rst,
rows 17 to 20) and of the congestion record (:doc:`top_congestion`, fix 1), on the RTL of commit ``8cf7ae3`` and the
flow of ``f630659`` with the block tree and balance of ``03895bc`` (not yet that commit's port-register order, its
late-gate step, its end-column fences or its repair after global routing, which came from t8's reports):

- The skid and main words of the ingress and the pass-through west stage load whenever they are free, so
  ``in_valid`` and ``pt_in_valid`` drive no enable of their 1,280 and 577 registers (commit ``8cf7ae3``).
- Each release merge node is mapped on its own in synthesis (commit ``f630659``). No cell now merges slice outputs
  of two columns (1,212 before), and synthesis gives 30,531 cells against 31,141 on the same RTL.
- The block tree's bar lies in the middle of the free gap between two M8 straps (y 158.98 to 164.98 um, bar at
  161.73 um), found from the grid's shapes, where t7's lay in a band of M6 stack pads.
- Each channel buffer of t7 is split into one drop buffer for each neighbouring column, so every net below the bar
  has one load and the router can only choose between the two legs of an L.
- Clock nets that drive buffers and gates route on M6 and M7 (``min_clock_layer``), so that the trunk, the bar and
  the drops stay off the spine's lower layers.
- The padding balances the slices against the top's registers on the mean of the SS offset (late arrivals) and the
  FF offset (early arrivals), and measures the pins again after every buffer.

The slices are placed from views written from run s15's repaired database (``11_repair``, placement parasitics) in
a scratch folder, because s15 was still routing. These views are for judging the top at placement and global
routing only: their LEF has the routed slice's pins and supply pin pieces, but the Liberty models come from
estimated parasitics (insertion 238.1 ps at SS, 148.5 ps at FF). The stages ran as the Makefile runs them, at 7
threads, without the view check of the floorplan stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - t7
     - t8
   * - Synthesized cells
     - 32,396
     - 30,531
   * - Global placement time
     - 16 min
     - 14 min
   * - Setup WNS / TNS at SS after placement
     - -75.3 ps / -45.8 ns
     - -146.9 ps / -75.3 ns
   * - Block padding, offsets after it (SS / FF)
     - SS only, 17 ps early at SS, 39 ps late at FF
     - 4 buffers, -0 / -1 ps
   * - Setup WNS / TNS at SS after the trees and repair
     - -68.6 ps / -42.5 ns
     - -30.2 ps / -0.03 ns
   * - Hold WNS at FF after repair
     - +1.7 ps
     - -1.8 ps
   * - Hold cells after repair
     - 2,627
     - 5,410 (5,384 HB4xp67)
   * - Cells after the trees and repair
     - 52,602
     - 50,946
   * - Global routing
     - stopped after 67 min (GRT-0273, the bar's rule taken off)
     - 0 overflow after 10 of 15 iterations, 5 min 49 s; no GRT-0273
   * - Slice clock pins on the global routes (SS late / FF early)
     - 313 to 318 ps (first pass only)
     - 376.0 to 377.9 ps / 204.5 to 206.3 ps
   * - Setup WNS / TNS at SS on the global routes, before repair
     - -145.5 ps (first pass only)
     - -208.0 ps / -274.4 ns
   * - Hold WNS at FF on the global routes
     - n/a
     - -24.8 ps

The global route of t6 took 102 minutes and left 4,051 edges of overflow; t8's has none. The usage by layer is
35.2% on M2, 20.3% on M3, 28.1% on M4, 13.5% on M5, 12.7% on M6 and 0.5% on M7.

The block tree
--------------

The guides of the tree's nets after global routing (lengths in um by layer, read from the database; a via's guide
counts about 1 um on each layer it crosses)::

    clkbuf_blocks_r1_clk       block_tree  M7 55
    clkbuf_blocks_r2_clk       block_tree  M7 54
    clkbuf_blocks_clk          block_tree  M6 377, M7 7          (bar)
    clkbuf_blocks_0_drop0_clk  block_tree  M6 93, M7 52
    clkbuf_blocks_0_drop1_clk  block_tree  M6 96, M7 52
    clkbuf_blocks_1_drop0_clk  block_tree  M6 93, M7 52
    clkbuf_blocks_1_drop1_clk  block_tree  M6 96, M7 52
    clkbuf_blocks_0_0_clk      block_tree  M3 75               (column net to the two slice pins)

The trunk runs up its channel on M7, the bar along its gap on M6, and every drop takes the leg over the south slice
on M6 and then M7 up into the spine. No tree net has a guide along the spine below M6. The column nets, which are
leaf nets and take the signal layers, cross the spine on M3 (row 22). The eight slice pins lie within 1.9 ps of each
other at SS.

Setup on the global routes
--------------------------

Failing endpoints at SS on the global routes, by startpoint and endpoint register (``probe_paths.tcl`` in a scratch
session, estimate from the routes)::

    count    worst  family
      512   -208.0  u_steer.main_meta -> u_steer.skid_data
      128   -180.1  u_steer.main_meta -> u_steer.skid_meta
      512   -172.5  u_steer.main_meta -> u_steer.main_data
      599   -168.7  u_slice_5/out_valid -> u_merge.u_egress.entries
      203   -162.0  u_slice_4/out_valid -> out_data
       49   -149.0  cmd_conn -> u_steer.steer_meta
      325   -146.5  u_steer.steer_data -> column_data
      183   -146.1  pt_out_data -> pt_out_data (output ports)
      721   -128.5  u_slice_4/out_valid -> u_merge.u_egress.entries

- The skid and main words' enables come from ``main_send``, which reads the credit of the slice that the main word's
  metadata names. The enable crosses the west column to 640 registers through five repeaters of 80 to 125 ps each.
  The skid word needs no such enable: it may load on every edge while the skid is empty, since the skid is filled only
  from an edge at which it is empty. Its enable is now the inverse of ``skid_valid``, a flop (commit ``960e8ce``).
- Both pass-through stages were placed over column 1 (x 324 to 359 um), between the ``pt_in`` pins on the west edge
  and the ``pt_out`` pins on the east edge, so that the east stage's outputs cross about 500 um of spine to their
  pins (-146.1 ps against the 400 ps output delay). The west stage now goes to the west column and the east stage
  with its clock gates to the east column, as fences for global placement.
- The top repaired nothing after global routing (``grt_repair`` 0), because a global route had taken over an hour.
  At six minutes it now repairs setup on the routes and routes again.

Hold and the top's own tree
---------------------------

The hold passes added 5,410 hold cells (5,384 HB4xp67) against t7's 2,627. By class, from
``scripts/hold_classes.tcl`` on t8's repaired database at FF::

    Class              Buffers  Mixed  Logic Endpoints   Skew (mean, ps)
    scan shift (SI)        540    147     32       358    54.2
    top into slice           3      0      0         6   100.9
    port paths             688    515    663       762    50.3
    slice into top         757      0    434       370   122.4
    other registers       3422     48    933      1702    90.8

Every class is skew-driven, and the skew is now the top's own tree, not the slices' pins: the ``clk`` registers
arrive from 489.5 to 905.1 ps at SS at the tree stage (mean 661.3 ps). The tree builder hangs each clock gate on the
free registers' tree as a sink and builds the gated registers' tree below it. Measured against the free registers'
mean, the steering column gates' registers come 98 to 161 ps late and the egress output groups' 122 to 188 ps early.
Three changes to the tree were tried on t8's placement in scratch sessions (the flow of ``03895bc`` otherwise), and
none went into the flow:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` port registers against the mean
     - Port register buffers
   * - As in the flow (the builder's 91 delay buffers removed)
     - -188 ps, after the buffers -28 to +70 ps
     - 742
   * - The builder's 91 delay buffers kept
     - -71 ps, after the buffers -21 to +206 ps, mean 819 ps
     - 10
   * - ``-balance_levels``
     - the same as the flow to the picosecond
     - 742
   * - Gates later than the free registers by 20 ps taken up one level a round (4 rounds, 17 moves)
     - -244 ps, after the buffers -28 to +6 ps; the latest column gate went from +161 to +212 ps
     - 1,232

Taking a gate up one level makes it later where the parent's driver is further away than its leaf, as it did for the
first column gate. What the tree needs is a gate fed from a point of the free tree chosen by its own subtree's
insertion, earlier for a deep subtree and later for a shallow one. That is not written yet.

Not done
--------

- Detailed routing, the repair on the routed database and sign-off: the run stops at global routing.
- The slices' views are from placement, not from the routed slice.
- 19 skid registers on ``clk`` are 68 to 70 ps late at the tree stage against the 55.6 ps bound (scripts/clock_report.tcl
  at the tree stage); they hang from a leaf with no gate above them.
