Top, eighth pass: t12 (ECO with every net routed again) and t13 (a second ECO round)
=====================================================================================

Both runs go on from t11's detailed routes (``13_route``, flow of ``0b6da69`` up to global routing, detailed routing
at ``9e32e0a``); their slice views are those of run s18 (slice's third ECO round, ``runs/slice_s15.rst``).

Run t12: the ECO with every net routed again
--------------------------------------------

t11's ECO routing stopped twice, each time about 45 minutes in, on a pin without access point (DRT-1231) that the
stage's own pin-access check had found reachable: ``u_steer.gen_skid_slot[0].word[457]/SI`` and
``u_merge.u_egress.entries[2303]/SI``, both flops that the ECO had not touched, beside a new cell, on nets that kept
their wires. Each ECO routing pass took as long as a pass of a whole route (22 minutes), since the ECO's 1,085
buffers lie all over the die. Run t12 (commit ``06c0dff``, ``make top-final`` from t11's ``13_route``, 14 threads)
therefore removes every signal net's wires after the repair and routes the whole top again from a new global route,
with no wire kept.

Its ECO stage, on t11's routes and SPEF:

- Clock pins: 16 register clock pins over 60 ps of slew at SS found no nearer leaf net. The new step
  (``eco_clock_buffer``) gave 7 of them a BUFx4 of their own beside them: ``out_valid``, ``pt_out_valid``,
  ``slice_in_valid[1]``, ``u_merge.u_egress.entries[2283]``, ``u_merge.u_node_3.slice_shown[0]``,
  ``u_steer.steer_meta[44]`` and the two ``pt_clk`` reset synchronizer stages, which sat 130 um from their leaf
  buffer (174 ps at SS). The eight slices' clock pins are left to the block tree.
- The 5 slice clock tree nets in t11's 36 "Rect Only" markers get the rule ``block_tree_narrow`` (double spacing,
  the layers' own width).
- Repair: 1,156 slew violations (1,085 buffers, 92 resized), setup repair at 129 endpoints, hold at 734 endpoints
  (143 buffers); 2,212 cells new, resized or moved. Its estimate after the repair: setup -25.7 ps at SS (one
  endpoint: ``pt_out_valid``'s output path, made late by its new clock buffer), hold +16.9 ps at SS and +10.0 ps at
  FF.
- Global routing of all 56,801 nets: 3 minutes, no overflow (M2 37.5%, M3 21.9%, M4 28.5% used).

Detailed routing (14 threads): 22,190 violations after the first pass, then 3,805, 2,674, 156, 27, 11 and 0, in
67 minutes (peak 22.3 GB), with no antenna violation. The 36 "Rect Only" markers of t11 are gone. The final stage
read, on the flow's extraction::

    ss       setup wns    -76.6 ps  tns    -1281.8 ps  hold wns    -49.7 ps
    ff       setup wns    158.3 ps  tns        0.0 ps  hold wns    -25.3 ps

The worst setup paths are t11's families: ``u_merge.bus_data_1`` into the egress output registers ``out_data``
(-76.6, -72.0, -63.6 ps), ``u_passthru.u_east.d`` into ``pt_out_data`` (-50.5 ps), and ``slice_shown`` into
``out_data`` (-42.0 ps); the worst hold paths are ``in_data`` into the skid slot words (-14.9 ps at FF) and
``scan_in[34]`` into ``u_regs.aw_word[5]`` (-25.3 ps at FF, -49.7 ps at SS). The repair had been made on t11's
routes, and the new routes differ from them net by net, so the repair did not hold. 50,552 cells (20,702 taps),
70.7% utilization.

The first sign-off run on t12 (``signoff run -j 8 --record``) was killed by the kernel for memory after 4 minutes,
while the slice's routing of run s19 ran beside it. It was started again when t13's first routing attempt stopped (below), as
two runs started from the project's checkout at ``1be3f39``, with t12's own slice views (s18): every check
but ``drc`` and the RTL-level ones (``signoff run -j 6 --record --only ...``), and ``drc`` in a run of its own
(``--only drc --out build/signoff/dsr_top_drc``). Left out: ``bench``, ``coverage``, ``rtl`` and ``mutants``, whose
inputs (the RTL and the bench) have not changed since t11's sign-off run, where they passed. Results by check:

- slack: setup -76.6 ps at SS (``u_merge.bus_data_1[1]`` to ``out_data[1]``), 72 of 26,600 endpoints, -1.281 ns in
  all; hold -48.4 ps at SS (1 endpoint), -32.9 ps at TT (2) and -25.8 ps at FF (44), the worst ``scan_in[34]`` into
  ``u_regs.aw_word[5]/SI``; output setup passes (t11: ``in_ready`` -49.7 ps).
- electrical: 61 pins over the 0.32 ns slew limit at SS, 34 at TT and 32 at FF (t11: 134, 42, 37), the worst
  ``_42317_/B`` at 0.573 ns (on the ``pt_rst_n`` path into the reset synchronizer); ``scan_in[34]`` meets logic with
  no buffer.
- clocks: clock slew passes (t11: 8 pins over, up to 164.1 ps at TT); port skew 121.9 ps on ``clk`` (271 of 1,907
  port registers over, latest ``u_steer.gen_skid_slot[0].word[405]``) and 286.0 ps on ``pt_clk`` (2 of 1,156,
  latest ``pt_out_valid``, later by its clock buffer), against 55.6 and 50 ps.
- routing: no violation; the check fails only because the pending row of t11's 36 "Rect Only" markers no longer
  fails (the row is removed).
- levels: reads the slice's run s18 (OPEN on its 4 slew pins).
- goals: an error, since the throughput and latency figures come from ``bench``, which this run left out.
- Passed: lock, size, design, structure, equiv, crossings, placement, grid, parasitics, corners, macros, gatesim
  (24 of 24), power (746.8 mW), exceptions, constrained, sdc, lvs, ir (0.78% on VDD, 1.06% on VSS, against 2.0%).

Verdict: ``SIGNOFF FAIL dsr_top (not signed off): 18 passed; failed: routing, goals; open: slack, clocks,
electrical, levels; not run: bench, coverage, mutants, rtl, drc``. The ``drc`` run had finished 76 of its 740
windows after 30 minutes on 4 cores and was stopped with the other runs; it has no verdict.


Two fixes follow from t12:

- ``pt_out_valid``'s clock buffer made its output path late. A register whose launched paths have less than
  ``eco_clock_buffer_slack`` (60 ps) of setup slack now gets no clock buffer (commit ``f2c2f47``; on t11's routes
  this leaves out ``pt_out_valid``, at -23.5 ps, and keeps the other six).
- A second ECO round (``15_eco``, commit ``1e6b655``) repairs on the full reroute's own extraction and routes only
  what it touched; the first round alone routes every net again (``ECO_REROUTE_ALL=1``).

Run t13: a second ECO round
---------------------------

Run t13 (commit ``52251a7``) takes t12's ``14_eco`` and runs the second round. Its ECO stage, on t12's routes:

- Routed slew (commit ``6b15e31``): 54 drivers with a pin over 304 ps on the routes were sized up; in two further
  rounds 23 and then 20 drivers were still over, of which 19 and 15 were sized up again (54 cells in all); 5 of them, BUFx24 repeaters on the spine's long nets (``wire44133``, ``wire38923``,
  ``wire38920``, ``wire44136``, ``wire43194``), have no larger cell and are left to ``repair_design``.
- No clock pin moved or buffered besides the slices' clock pins (left to the block tree); no routing violation to
  clear.
- Repair: 665 slew violations on the placement estimates (556 buffers, 27 resized), setup repair at 87 endpoints
  (7 buffers, 63 resized, setup not met at all of them), hold at 242 endpoints (18 buffers); 978 cells new, resized or moved, 2,035 nets to route. Estimate after the
  repair: setup -10.1 ps at SS (TNS -20.2 ps), hold +18.4 ps at SS and +10.0 ps at FF.

Its incremental routing (14 threads) had 20,715 violations after the first pass and 941 after the second, and then
stopped, 64 minutes in, on a pin without access point: ``u_merge.u_egress.entries[2459]/SI`` (DRT-1231), again a
scan input of an egress entry that the round had not touched, beside a new cell. A second attempt with the wires
around that flop removed (``flow/eco_route.sh``'s retry, on 8 threads, which still took 22 GB) was stopped after
6 minutes so that the sign-off run on t12 beside it would not be killed for memory again. t13 is not routed.

What the three stops have in common: each was the SI pin of a flop in the egress entries or the skid slots, and each
came in the third pass or later, never in the first. The stage's own pin-access check (``pin_access`` after
legalization) had found every pin reachable each time. Why the router loses the access later was not traced; a
full reroute (t12) had no such stop.

Flat timing on t12
------------------

``make flat-timing`` (``scripts/flat_sta.sh``, 4 threads) read t12's sign-off netlist and parasitics and those of the
slice run s18 for all eight copies::

    func  SS  setup WNS  -144.38 ps  TNS -8396.21 ps  worst crossing -144.38 ps  FAIL  (418 s)
    func  FF  hold  WNS   -25.84 ps  TNS   -99.09 ps  worst crossing    3.59 ps  FAIL  (469 s)
    shift SS  setup WNS  6584.52 ps  TNS     0.00 ps  worst crossing 8192.99 ps  PASS  (335 s)
    shift FF  hold  WNS   -25.84 ps  TNS   -36.08 ps  worst crossing    9.49 ps  FAIL  (328 s)

The worst functional setup path starts at ``scan_in[24]`` and ends at a scan input inside ``u_slice_6``
(``ring_wdata[12]/SI``): 100 ps of input delay, then a chain of repeaters along the spine in which one stage takes
168 ps (``wire44254``, driven by ``wire43193`` over 24 fF; the path of ``scan_in[25]`` has 250 ps at ``wire44253``
behind ``wire43194``, one of the five repeaters for which t13's routed-slew step found no larger cell), then the slice's
hold buffers. The flat functional session times the scan inputs, which sign-off's functional mode does not. The
flat report's 12 worst paths do not include sign-off's worst (``u_merge.bus_data_1`` into ``out_data``); why was not
traced. Hold is sign-off's own worst path (-25.84 ps at FF),
and the paths across the slice boundary meet hold in both modes (t5 with s11: -356.08 ps).

