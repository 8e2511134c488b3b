Top, thirteenth pass: a fifth ECO round with the wires kept (t20)
==================================================================

Run t20 keeps t19's four ECO rounds (:doc:`top_twelfth_pass`) and adds a fifth, ``18_eco``, with the slice of s19.
It was built from the checkout at ``04d3fac`` on build b29, whose earlier stages are hard links of t19's, with
``make -o`` for the stages that were kept (12 threads for routing).

Why a fifth round
-----------------

t19's sign-off missed setup by 21.2 ps at two endpoints, both pass-through paths that its repair had left at
+50 ps on its estimates. Read on t19's routed database with a probe of our own: ``u_passthru.u_east.d[65]`` to
``pt_out_data[65]`` runs 825 um along the spine at y = 193 um, from x = 22 to 848 um, through an inverter and
seven repeaters 90 to 120 um apart (``place31766`` to ``place31760``, BUFx6f, BUFx5 and BUFx3), whose nets carry
23 to 34 fF and take 89 to 161 ps a stage. Its launching register's leaf (``clkbuf_leaf_8_pt_clk_regs``) is
66 ps later than the capturing register's group clock. The fourth round's reroute of every signal net from its
guides took 71 ps from it.

Flat timing on t19 reads the top's input paths more harshly than the top's own sign-off, since it counts port
budgets from the mean clock arrival of every register of the clock, the slices' own included. From t19's sign-off
and flat reports:

.. list-table::
   :header-rows: 1

   * - Path
     - Top sign-off (ps)
     - Flat (ps)
   * - ``in_valid`` to ``in_ready``
     - +24.5
     - -24.5
   * - ``scan_in[25]`` into ``u_slice_6`` (first scan flop)
     - +45.0
     - -34.1
   * - ``u_core_reset_sync`` into ``u_slice_3`` (``rst_n``, then ``expect1[59]``)
     - +19.3 (``u_slice_1/rst_n``) to +20.8
     - -13.3

So the fifth round (``04d3fac``):

- keeps the wires of every net that its repair leaves alone (it is not one of ``eco_guided_reroute_rounds``), so
  that only what it touches can move;
- repairs setup to 80 ps (``eco_setup_margin_rounds`` in ``flow/dsr_top_eco.tcl``; 50 ps in the rounds before),
  for the 71 ps that a reroute took and the 49 to 79 ps that flat timing reads more on the input paths.

Its repair stage (``18_eco_grt``, 8 threads)::

    18_eco_estimated ss       setup wns    -21.2 ps  tns      -31.1 ps  hold wns     13.1 ps
    18_eco_estimated ff       setup wns    162.0 ps  tns        0.0 ps  hold wns      4.2 ps
    eco: setup margin 80 ps in 18_eco
    18_eco_repaired ss       setup wns     66.3 ps  tns        0.0 ps  hold wns     13.1 ps
    18_eco_repaired ff       setup wns    228.0 ps  tns        0.0 ps  hold wns     10.0 ps
    eco: 352 new, resized or moved cells, 916 nets, 825 wires removed, 954 nets to route

The repair reached +66.3 ps, not 80, and the top went from 51,278 to 51,369 cells.

Detailed routing
----------------

The routing stage (``flow/eco_route.sh``, 12 threads) ran in three attempts, as t16's second round had:

1. With every other wire kept, the first pass ended with 14,317 violations and the second with 677; in the third,
   42 minutes in, the router stopped on an untouched pin::

       [ERROR DRT-1231] Pin u_merge.u_egress.entries\[2459\]$_DFF_P_/SI does not have access point

   It is the pin that stopped t16's second round in the same way.
2. The wires around that register were cleared (``eco: 1 blocked instances, 26 more wires removed around them``)
   and those nets routed from their kept guides. The passes read 14,388, 685 and 452 violations, and the router
   then stopped in its connectivity check (DRT-0206) on ``net45786``, driven by ``wire45788``, by ``u_slice_5``.
3. Every signal net's wires removed and routed again from its guides (``eco: the wires of all 56702 routed
   signal nets removed, their guides kept``), as in the second to fourth rounds.

   Its passes read 24,778, 3,868, 2,943, 136 and 0 violations; it ended after 60.6 minutes at a peak of
   21.7 GB, with no antenna violation. In all the stage took 2 hours 34 minutes (06:12 against t19's 57-minute
   route).

So this round's routes are again a reroute of every signal net from its guides, and the determinism that the
round was to give was not had: the router's DRT-1231 on ``entries[2459]/SI`` with the wires kept is the same as in
t16, and it was not found why that pin loses its access when its neighbours' wires stay.

The final stage (123 s) on the routes' own extraction::

    final ss       setup wns     15.5 ps  tns        0.0 ps  hold wns     13.8 ps
    final ff       setup wns    177.5 ps  tns        0.0 ps  hold wns      5.2 ps
    cells          51369

The repair's +66.3 ps became +15.5 ps on the routes (51 ps taken back). The clock report passes at SS and FF
(0 of 8 slice pins and 0 of 3,220 port registers outside their bounds).

Sign-off
--------

``signoff run -j 6 --record --only`` every check but drc and mutants, from the checkout at ``8269620`` on build
b29 (``build/signoff/dsr_top``), 33 minutes::

    PASS  lock, size, structure, crossings, design, equiv, placement, grid, coverage, bench, rtl, parasitics,
          electrical, corners, power, macros, gatesim, lvs, ir, clocks, exceptions, constrained, sdc, routing,
          levels, goals
    FAIL  slack        30 of 31 items passed, 532 s
            fail pending/*: nothing fails under the pending row dsr_top:slack: remove the row
    SIGNOFF FAIL dsr_top (not signed off): 26 passed; failed: slack; not applicable: antenna, record; not run: mutants, frozen, drc, rebuilt, faults

Every timing item passes; the one failing item is the pending row for setup, which no longer fails, and which was
then removed. Its items:

- setup +15.5 ps at SS (``u_passthru.u_east.d[537]`` to ``pt_out_keep[25]``; t19: -21.2 ps at 2 endpoints),
  output setup +83.7 ps;
- hold +5.4 ps at FF (``in_data[93]`` into ``u_steer``), output hold +27.6 ps;
- port skew at most 34.9 ps (clk at FF, limit 55.6 ps), pt_clk 26.2 ps, reg_clk 19.2 ps; clock slew 42.4 ps at
  TT (limit 60);
- slew: 0 pins over, worst 0.3061 ns at SS;
- IR drop 0.77% on VDD and 1.08% on VSS; power 747.6 mW on the workload at TT;
- routing: 0 of 57,656 signal nets open, 0 violations; LVS and gate simulation pass.

The project's own checks on t20: the clock report passes at SS and FF, the scan shift simulation passes through
every chain at both levels, and ``make targets`` reads SLVT at 1.8% of the top's cells (924 of 51,369), the 2:1
aspect and the channels (9.94 to 10.08 um) within their limits, and the slice's utilization at 48.1% against 46%
(its pending row).

Flat timing (``make flat-timing`` on t20 with s19, 4 threads)::

    func SS setup WNS -8.18 ps TNS -16.03 ps, worst crossing -6.85 ps, FAIL (329 s)
    func FF hold WNS 3.29 ps TNS 0.00 ps, worst crossing 3.29 ps, PASS (307 s)
    shift SS setup WNS 6576.76 ps TNS 0.00 ps, worst crossing 8304.75 ps, PASS (280 s)
    shift FF hold WNS 2.33 ps TNS 0.00 ps, worst crossing 3.29 ps, PASS (296 s)

t19 read -34.08 ps. The three functional setup misses are input paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Top sign-off, t20 (ps)
     - Flat, t20 (ps)
   * - ``in_valid`` to ``in_ready``
     - +39.4
     - -8.18
   * - ``scan_in[25]`` into ``u_slice_6``'s first scan flop
     - +70.7
     - -6.85
   * - ``in_valid`` to ``evt_in``
     - +46.6
     - -0.99

The top's own paths read 47.6 ps worse flat, which is the difference of the two references: flat timing counts
input budgets from the mean clock arrival of every register of the clock, the slices' own registers included,
and the top's sign-off from the registers that it sees. The scan input into the slice reads 77.5 ps worse, 30 ps of
it inside the slice (its hold buffers, flat against the slice's Liberty view). The fifth round's 80 ps margin was
not kept by the routes (+15.5 ps overall, +39.4 ps on ``in_ready``). The row ``top_flat_timing`` stays in
``signoff/pending`` with these figures.

Release run
-----------

``signoff run signoff/dsr_top.toml -j 6 --release --out build/signoff/dsr_top_release`` was started on t20 at
07:06, from the checkout at ``1669e84`` (with the README being edited), beside revision B's detailed routing
(about 21 GB). The kernel killed it for memory 4.5 minutes in (``Out of memory: Killed process ... (python3)
... anon-rss:15378244kB``), after lock, size, structure, crossings, design, equiv, placement, bench and grid had
passed; it wrote no verdict. It was not started again in this session: a whole run of the top takes about two
hours, and it cannot run beside a detailed route of the top. So sign-off's drc and mutants have not run on t20, and
the top is not signed off.

Picture
-------

.. image:: ../doc/images/top_routed_t20.png

Cell density (blue) and slices (grey) of t20's ``18_eco.odb``, drawn by ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` with the router's report of the fifth round, which is empty (no marker).
