Top second pass (runs t4 and t5)
================================

Runs t4 and t5 take the top from the RTL of commit ``bd2fdb9`` with a spine twice as high as in run t3, new clock
trees and the views of the routed slice (run s9). Both were placed with the views written from the slice after its
tree and repair (the same placement as the 73.4 um trial that followed t3); the trees and all later stages read the
s9 views. t4 uses the flow of commit ``713e49d``; t5 starts again from t4's placement with the flow of commit
``9f7691f`` (port registers in the tree, repair after routing only).

Floorplan
---------

Run t3 overflowed by 850,764 horizontal edges in its 36.7 um spine (:doc:`top_first_pass`). With a 73.4 um spine the
die is 851.0 x 425.5 um, the end columns 59.5 um and the channels still 10 um. On t4's database after repair, the
global router with no overflow iterations (a probe, not a stage) reports::

    Layer   Resource   Demand    Usage    Max H / Max V / Total Overflow
    M2      3324619    1384998   41.66%   17 / 0 / 58093
    M4      3223828    1129244   35.03%   19 / 0 / 43896
    M6      4202081     689903   16.42%   11 / 0 / 38667
    Total                                 50 / 2 / 140672

The overflow lies along the slices' port edges, strongest at the north-west pair and the south-east pair, and the
middle of the spine is nearly empty (``doc/images/top_congestion.png``, overflowing gcells in red): the pattern
router keeps the port nets beside the edge, and the overflow iterations have room to spread them.

Clock trees
-----------

Run t3's block tree hung from the ``clk`` port net and left port nets of 290 ps (``clk``) and 430 ps (``pt_clk``) at
SS. Three changes followed, each measured at the tree stage on t4's placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Slice pins (ps)
     - Top registers (ps)
     - Hold buffers after repair
     - Setup WNS / TNS after repair
   * - as in t3, s9 views
     - 524
     - 436 to 774
     - 20,143
     - -336.0 ps / -3.80 ns
   * - repeaters on the port nets, a buffered trunk for the block tree, root padding to the midpoint (t4)
     - 422
     - 524 to 858 (9 padding buffers)
     - 8,592
     - -332.3 ps / -3.30 ns
   * - padding to the plain mean, port registers balanced (t5)
     - 422
     - 428 to 762 (5 padding buffers), mean 690
     - 7,937
     - -285.3 ps / -1.09 ns

The slices' pins cannot come earlier than about 420 ps from a port on the south edge, so the top's own registers are
made later, and the slice-to-top paths then meet (+0.7 ps at the worst after t4's repair, against the ``u_merge``
release bus). Padding to the plain mean of the registers rather than the midpoint of the earliest and latest is what
sign-off uses for the port budgets. In t5 the port registers were brought to within half of the port-skew bound::

    port registers: clk 1904, from -261 ps to -28 .. 64 ps of the mean 693 ps, 167 buffers in 10 rounds
    port registers: reg_clk 155, from -28 ps to -28 .. 11 ps of the mean 682 ps, 0 buffers in 0 rounds
    port registers: pt_clk 1157, from -265 ps to -18 .. 124 ps of the mean 545 ps, 20 buffers in 10 rounds

The late side is not fixed: 76 ``u_steer.skid_data`` registers behind the skid clock gate are up to 64 ps late
(bound 55.6 ps), and the ``pt_out_data`` registers at the east edge are up to 124 ps late on ``pt_clk`` (bound 50 ps),
whose port is on the west edge.

Worst path after repair
-----------------------

The worst setup path in both runs goes from ``in_valid`` to the enable of a clone of the steering unit's main clock
gate. The enable (``main_load``) depends on ``in_valid``, ``main_valid`` and the slices' credits, and the gate is
checked at its own clock pin, about 270 ps ahead of the mean, since it drives the 640 ``main_data`` and ``main_meta``
registers. In t5 the original gate stands at x = 303 um in the spine and its clone by the west edge at x = 32 um,
beside ``in_valid``; the enable logic stands near the original, so the path crosses the west end of the die twice
(four wire repeaters of 44 ps each on the way back). From t4::

    500.0 1310.7 v input external delay
          1870.5   data arrival time
          1538.2   data required time at clone_1_u_steer.u_main_gate.u_icg/ENA
          -332.3   slack (VIOLATED)          (t5: -285.3)

The repair cannot fix it; the register stage and the gate's place are the cause. The RTL is frozen, and the change
(an enable on the flip-flops in place of the gate for ``main_`` and ``skid_``, or the skid registers and their gates
kept in the west column) is listed as open.

Global routing
--------------

Run t4's global routing (15 overflow iterations, clock nets without their non-default rule) took the overflow from
140,672 to 5,246 edges and was then stopped, since its setup repair and second global route would have taken
another hour. Run t5 routes once and leaves repair to the stage after detailed routing (``grt_repair`` off at the
top); its global routing took 85 minutes::

    Layer   Resource   Demand    Usage    Max H / Max V / Total Overflow
    M2      3324617    1368265   41.16%    3 / 0 /  974
    M4      3223828    1156772   35.88%    4 / 0 / 1659
    M6      4202081     662911   15.78%    4 / 0 / 2547
    Total                                 13 / 1 / 5194

With the parasitics of these routes, before any repair, setup at SS is -896.1 ps (TNS -677 ns) and hold at FF
-360.0 ps. The worst paths are the spine's long nets: ``u_steer.steer_data`` to the column registers
``column_data`` (-896 ps), slice outputs to the event counters in ``u_regs`` (-618 ps), and the ``pt_out_data``
registers to their ports on the east edge (-646 ps). Repair after global routing is needed at the top; with one
global route taking 85 minutes, it was left out of this pass.

Detailed routing
----------------

t5's detailed routing ran on 10 threads (about 17 GB) from its global routes, with the routed slice's views (run
s11) in place of s9's from here on::

    [INFO DRT-0199]   Number of violations = 53735.    0th pass, 32 minutes
    [INFO DRT-0199]   Number of violations = 11424.    1st pass, 33 minutes
    [INFO DRT-0199]   Number of violations = 9382.     2nd, 13 minutes
    [INFO DRT-0199]   Number of violations = 1410.     3rd
    [INFO DRT-0199]   Number of violations = 443.      4th
    ...
    [INFO DRT-0199]   Number of violations = 1.        to the 64th pass; 130 minutes in all, 20 GB

The one violation left is a short on M6 at (637.2, 423.6) um, against an obstruction by the north edge, where
the band kept for revision B lies::

    violation type: Short
        srcs: obstruction:  net:net34470
        bbox = (637.1730, 423.6160) - (637.2460, 423.6480) on Layer M6

The extraction, the ECO stage (repair off), the final stage and the GDS (285 MB, with run s11's slice GDS) then
ran. The final stage's own timing, with the flow's extraction and no repair after the tree::

    ss  setup wns  -497.5 ps  tns  -70160.7 ps  hold wns  -330.2 ps
    ff  setup wns  -216.2 ps  tns   -1471.7 ps  hold wns  -348.0 ps

The worst paths are the ``in_valid`` to clock-gate path (-497.5 ps), the egress ``out_data`` registers to their
ports (-418 ps), ``scan_in`` ports to the slices (-405 ps) and ``pt_out_data`` to its ports (-491 ps). Not run on
the top in this session, for want of time: the whole sign-off run, flat timing, the scan shift simulation of its
netlist and the floorplan targets.

Next
----

- Repair after global routing at the top (setup with the routes' parasitics), or more room at the east channel,
  where the last overflow sits; detailed routing then starts with less to do.
- The ``in_valid`` to clock-gate path and the late port registers (above).
