Top, sixth pass (run t9)
========================

Run t9 takes the top from synthesis to global routing with the changes that t8's reports gave (:doc:`top_fifth_pass`),
on the RTL of commit ``960e8ce`` and the flow of ``03895bc``, with the same slice views from s15's repair stage and
the same scratch stage driver (7 threads):

- The skid word loads on every edge while the skid is empty, so its 640 registers' enable is the inverse of a flop
  (``960e8ce``).
- Both pass-through stages are fenced for global placement: the west stage to the west column beside the ``pt_in``
  pins, the east stage and its clock gates to the east column beside the ``pt_out`` pins (``column_cells``).
- The tree stage handles the port registers first and builds and balances the block tree after them, and a late
  port register's clock gate is taken up one level.
- Setup is repaired on the global routes, and the repaired design is routed again (``grt_repair`` 1).

.. image:: ../doc/images/top_global_route_t9.png

The picture shows t9 after global routing and repair, drawn by ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``: cell density in blue, the slices in grey. No gcell overflows, so none is marked. The
egress and the pass-through east stage fill the east column, the pass-through west stage and the ingress skid the
west column.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - t8
     - t9
   * - Synthesized cells
     - 30,531
     - 29,734
   * - Setup WNS / TNS at SS after placement
     - -146.9 ps / -75.3 ns
     - -356.0 ps / -136.0 ns
   * - Setup WNS / TNS at SS after the trees and repair
     - -30.2 ps / -0.03 ns
     - -58.5 ps / -0.65 ns
   * - Hold WNS at FF after repair
     - -1.8 ps
     - -42.6 ps
   * - Hold cells / port register clock buffers
     - 5,410 / 742
     - 5,386 / 401
   * - Global routing, first route
     - 0 overflow after 10 iterations, 5 min 49 s
     - 0 overflow after 5 iterations, 2 min 58 s
   * - Setup WNS / TNS at SS on the routes, before repair
     - -208.0 ps / -274.4 ns
     - -170.5 ps / -84.1 ns
   * - Repair on the routes
     - none
     - 110 buffers for 99 slew misses, 600 cells resized, 21 buffers removed, 14 added
   * - Global routing after repair
     - n/a
     - 0 overflow
   * - Setup WNS on the routes after repair, failing endpoints
     - n/a
     - -73.0 ps, 265
   * - Cells after global routing
     - 50,946
     - 50,521

Failing endpoints at SS on the routes after repair, by family (``probe_paths.tcl`` in a scratch session)::

    count    worst  family
      101    -73.0  u_slice_5/out_valid -> u_merge.u_egress.entries
       31    -70.5  u_slice_5/out_valid -> out_data
       15    -47.0  u_slice_4/out_valid -> out_data
       30    -42.0  u_passthru.u_east.d -> pt_out_data
       41    -35.3  u_merge.u_egress.read_pointer -> out_desc
       31    -29.7  u_slice_4/out_valid -> u_merge.u_egress.entries
        1    -22.5  pt_out_valid -> pt_out_valid

The steering families of t8 (-208 to -148 ps, 1,300 endpoints) are gone, and so are the pass-through outputs. What is
left is the release merge from slices 4 and 5 through nodes 2 and 3 to the egress in the east column, in one cycle,
and the pass-through bus, which now crosses the whole spine in one ``pt_clk`` cycle (about 800 um, -42.0 ps). The
slices' output timing comes from the estimated views, so these figures will move with the routed slice's views.

Clock
-----

``scripts/clock_report.tcl`` at the tree stage:

.. list-table::
   :header-rows: 1

   * - Clock
     - t8 registers (min / mean / max, ps)
     - t9 registers
     - t9 port registers against the mean
   * - ``clk``
     - 489.5 / 661.3 / 905.1
     - 556.7 / 646.8 / 861.0
     - -27.7 to +125.4 ps, 156 over the 55.6 ps bound (``out_desc``, ``out_valid``, egress pointers, 50 skid and
       main word registers)
   * - ``pt_clk``
     - 326.5 / 335.5 / 346.2
     - 529.0 / 550.1 / 811.8
     - -21.1 to +261.8 ps, 3 over the 50 ps bound (``pt_out_valid``, ``u_passthru.u_east.enable``, the reset
       synchronizer's first stage)

The slice pins stand 5.4 to 6.8 ps early against the target, against 19.5 to 20.9 ps in t8, since the block tree is
now balanced after the port registers. With both pass-through stages at the die's ends the ``pt_clk`` tree spans
the die: its mean rose from 336 to 550 ps, and three free registers in the east column hang far down the tree. The
one ``clk`` gate taken up one level did not bring the egress output group within the bound.

Run t9g: the gated branches balanced
-----------------------------------

Run t9g is t9 from its placement on, with the tree stage of commit ``5671f53``, which balances each clock gate's
group against the free registers (:doc:`hold_classes`, The top's own tree), the same views and 7 threads::

    gated branches: clk round 0, free registers at 664 ps, 16 gates moved or delayed
    gated branches: clk round 1, free registers at 660 ps, 15 gates moved or delayed
    gated branches: clk round 2, free registers at 660 ps, 7 gates moved or delayed
    gated branches: pt_clk round 0, free registers at 555 ps, 0 gates moved or delayed
    port registers: clk 1904, from -102 ps to -28 .. 100 ps of the mean 667 ps, 211 buffers in 6 rounds

.. list-table::
   :header-rows: 1

   * - Figure
     - t9
     - t9g
   * - ``clk`` port registers over the 55.6 ps bound at the tree stage, clock buffers for them
     - 156, 401
     - 42, 211
   * - Setup WNS / TNS at SS after the trees and repair
     - -58.5 ps / -0.65 ns
     - -47.8 ps / -0.05 ns
   * - Hold cells after repair
     - 5,386
     - 3,557
   * - Cells after global routing
     - 50,521
     - 48,551
   * - Setup WNS / TNS at SS on the routes before repair
     - -170.5 ps / -84.1 ns
     - -134.8 ps / -43.7 ns
   * - Global routing, both routes
     - 0 overflow
     - 0 overflow
   * - Setup WNS on the final routes, failing endpoints (fresh session)
     - -73.0 ps, 265
     - -103.9 ps, 547

The repair on the routes ended at +6.4 ps with one endpoint left in its own view, but the design routed again after
it reads -103.9 ps in a fresh session. The worst endpoint is ``pt_out_valid``, whose clock is 262 ps late at the tree
stage, and the main word's enable from the main word's metadata is back (364 endpoints, -57.0 ps), since its
registers' clocks moved with the balance. Hold on the routes is at most -52.8 ps at FF (``out_ready`` into the egress
pointers).

Run t10: on the routed slice's views
------------------------------------

Run t10 is the first top built by ``make top-grt`` itself on the views of the routed slice (run s15, its final
database; the floorplan stage's view check passed), from synthesis on, with the flow of commit ``7a55bfc`` and 7
threads. The slice's stages were held back with ``make -o`` on its views, since the ECO routing script had changed
after s15 in a way that does not touch the slice's result. Global placement took 5.6 minutes (131 routability
rounds), and the first global route 2 minutes 37 seconds with no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - t9g (views from s15's repair stage)
     - t10 (views of routed s15)
   * - Slice insertion in the views, SS / FF (mean of early and late)
     - 238.1 / 148.5 ps
     - 231.8 / 152.7 ps
   * - Block padding buffers, offsets after it (SS / FF)
     - 6
     - 8, +4 / +14 ps
   * - ``clk`` / ``pt_clk`` port registers against the mean at the tree stage
     - -28 to +100 ps / -21 to +262 ps
     - -28 to +50 ps / -24 to +112 ps
   * - Setup WNS / TNS at SS after the trees and repair
     - -47.8 ps / -0.05 ns
     - -98.6 ps / -9.95 ns
   * - Hold WNS at FF after repair, hold cells
     - -36.2 ps, 3,557
     - -168.2 ps, 5,499
   * - Global routing, both routes
     - 0 overflow
     - 0 overflow
   * - Setup WNS on the final routes, failing endpoints (fresh session)
     - -103.9 ps, 547
     - -176.4 ps, 692
   * - Cells after global routing
     - 48,551
     - 50,805

The ``clk`` port registers are within their bound at the tree stage for the first time, and ``pt_clk``'s gates were
balanced too (9 moved or delayed). Timing is worse than t9g's:

- Setup on the routes is led by the main word's enable again (``u_steer.main_meta`` to ``u_steer.main_data``, 420
  endpoints, -176.4 ps): ``main_send`` reads the credit of the slice that the main word's metadata names and enables
  640 registers. The next step is a registered credit flag for the main word, taken from the credit counters' next
  state when the word is loaded; it needs the bench.
- Hold: four scan inputs in the steering registers miss by up to 168.2 ps after two hold passes (RSZ-0064), and the
  other registers' skew rose to 95.2 ps on the served endpoints (59.9 ps in t9g). The balanced gates' delay buffers
  (up to eight BUFx4 ahead of a gate) are the likely cause of the scan hops between a delayed group and its
  neighbours, but the paths were not traced.

Not done
--------

- Detailed routing, repair on the routed database and sign-off. Detailed routing of the top needs about 20 GB, and
  the slice's detailed routing took 28 GB in the same hours.
- The slice views are from placement.
- The late free port registers (``pt_out_valid`` at +262 ps, ``out_valid`` and 41 word registers of the skid
  at up to +100 ps) and the hold cells that the remaining skew costs.
