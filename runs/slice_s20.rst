Slice, run s20: rebuilt from the committed files
=================================================

The build folder that held runs s19 (slice), t20 (top) and revision B on t20 did not survive a change of machine, so
none of their databases, views or sign-off folders exists any more. Run s20 rebuilds the slice from the committed
files with ``make slice``, starting from an empty ``build/``. The flow is s19's (commit ``6b15e31`` for the ECO
stages). The slice RTL takes ``OOO_RANGES`` from ``rtl/dsr_cfg_pkg.v`` since ``dbefa15``, and its synthesized netlist
is the same file, byte for byte, as before that change (compared with ``cmp`` on the two ``1_synth.v``).

Stages 1 to 6 ran at 8 threads and every later stage at 12. s19's stages had run at 8 threads up to routing and at
10 to 14 in the ECO rounds' routing, so s20 is a new run and not a copy of s19, although its figures up to global
routing are close to s15's, the run that s19 continued.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (the flow's own report, SS setup and FF hold)
   * - synthesis
     - 48 s
     - 64,432 cells, 15,968 flip-flops, 10 macros (s19: the same)
   * - global placement
     - 10.4 min
     -
   * - repair
     - 5.0 min
     - setup +4.5 ps, hold +2.7 ps (estimates); 71,220 cells, 48.1% utilization
   * - global routing
     - 20.7 min
     - 143 edges over after its repair (s15: 144); setup +32.7 ps, hold -1.2 ps (s15: +32.3 ps)
   * - detailed routing
     - 65.1 min, 30.0 GB
     - 19 violations after 64 passes (s15: 16)
   * - first ECO round, repair
     - 8.1 min
     - extracted before repair: setup -14.1 ps, hold -22.7 ps at SS and -35.5 ps at FF; 943 hold buffers;
       1,028 cells new, resized or moved, 2,445 nets to route; estimates after repair +12.1 ps and +10.0 ps
   * - first ECO round, detailed routing
     - three attempts, about 100 min
     - attempt 1 stopped on DRT-1231 (a pin without access point) at ``u_in.entry_word[599]``/D and
       ``u_dss.b_data[226]``/SI, attempt 2, with the wires around those flops removed, at
       ``u_in.entry_word[3312]``/SI and ``u_dss.a_data[342]``/SI; attempt 3 routed every signal net again from its
       guides (48 min) and ended with 1 violation
   * - second ECO round, repair
     - 9.1 min
     - extracted before repair: setup +0.1 ps, hold +1.4 ps; 1 violation and 111 nets to route again; 103 cells
       new, resized or moved, 363 nets to route; estimates after repair +14.1 ps and +10.0 ps
   * - second ECO round, detailed routing
     - two attempts, about 45 min
     - attempt 1 stopped on DRT-1231 at ``c_data[426]``/SE; attempt 2, with the wires around that flop removed,
       ended with 0 violations
   * - third ECO round, repair
     - 7.0 min
     - extracted before repair: setup +11.3 ps, hold +9.3 ps; 0 violations to route again; 16 cells new, resized
       or moved (hold), 81 nets to route
   * - third ECO round, detailed routing
     - 28 min
     - one attempt, 0 violations
   * - final, GDS, views
     - 8 min
     - setup +11.8 ps at SS, hold +8.9 ps at FF (the flow's extraction); 72,363 cells (s19: 72,537), 48.5%
       utilization (s19: 48.5%)

The first ECO round's routing needed all three of ``flow/eco_route.sh``'s ways, where s15's needed the second only,
and the second round needed two. We have not checked whether the pins belong to cells that the rounds moved or
resized.

The top's synthesis (the first stage of run t21) gives 31,270 cells, against 31,277 in t20's netlist as sign-off
recorded it. The top's netlist from the RTL before ``dbefa15`` is the same file, byte for byte, on this machine, so
the package is not the cause; t20's netlist is gone, and the cause of the 7 cells is not known.

Sign-off
--------

``signoff run signoff/dsr_slice.toml --only timing,routing,placement,antenna,macros,grid -j 8`` on s20, from a
checkout of ``136d0b4`` plus records (17 minutes)::

    SIGNOFF PARTIAL dsr_slice (not signed off): 12 passed; not applicable: antenna; not run: lock, design, bench,
    coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, power, ir, drc, ...

Placement, grid, macros, parasitics, electrical, slack, corners, routing, exceptions, clocks, constrained and sdc
pass. Setup is +11.8 ps at SS and hold +8.9 ps at FF in functional mode (shift: +6.67 ns and +8.9 ps), port skew
29.2 ps and clock slew 40.3 ps (s19: +12.2 ps, +8.1 ps). The whole run (drc, LVS, IR drop, the gate simulation and
the rest) has not been made on s20, so s20 is not signed off.

The top (run t21) started from s20's views when they were written, at 12 threads. At this record it had passed
global placement (8.1 minutes) and was in detailed placement.

s20's databases, views and partial sign-off folder, and t21's stages, were lost with a change of machine after
this record; the figures above are all that remains of them.
