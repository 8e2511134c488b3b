Top third pass (run t6)
=======================

Run t6 takes the top from synthesis with two changes that run t5's reports called for, on branch commits
``78664c9`` and ``6190d16`` (merged into the main line afterwards), and the routed slice's views of run s11 from the
floorplan on.

Clock gates in groups
---------------------

In t5 the worst setup path after the trees went from ``in_valid`` to the enable of the steering unit's clock gate for
the 640 ``main_`` registers (-285.3 ps at SS). The gate sat at the root of its own tree and took the clock 245 ps
ahead of its registers. The RTL change gives every group of about 64 bits its own gate (``dsr_gated_register``), for
the skid stage, both pass-through stages and the egress output register, so that each gated tree is shallow. The
bench passed unchanged (``signoff run --only design,bench``: 460.8 / 460.8 Gb/s, 16 cycles). The top now has 59 clock
gates and 28,954 cells after synthesis (t5: 28,917).

After the trees and repair, with estimated parasitics::

    t5  ss  setup wns  -285.3 ps  tns  -1087.9 ps  hold wns  7.2 ps    7,937 hold buffers
    t6  ss  setup wns  -149.6 ps  tns  -6102.9 ps  hold wns  7.1 ps    6,746 hold buffers

The gates of the skid stage now take the clock at about 500 ps, against 430 ps in t5 and 704 ps for the mean of the
registers, and the worst path is still ``in_valid`` to their enables (-149.6 ps), followed by ``pt_in_valid`` to the
west pass-through gates (-108.0 ps). TNS grew since 20 gates now share the path where one gate and its clone did. The
enable arrives 500 ps into the cycle by the port budget and then crosses the spine's west end, so a gate ahead of its
registers cannot meet it; load enables on the registers themselves are the next step for these two stages.

The port-register step of the tree brought the ``clk`` port registers from 207 ps early to between 28 ps early and 19
ps late of the mean, and ``pt_clk`` from 275 ps early to between 18 ps early and 75 ps late.

Clock nets on M4 and above
--------------------------

In t5 with its nets renamed (:doc:`top_signoff`), the slices' clock reached their pins at 844 ps after routing
against 422 ps estimated. The tree is built with M5's resistance (``set_wire_rc -clock -layer M5``), but its nets were
routed on M2 to M7. From the placement stage on, t6 routes clock nets on M4 to M7 (``min_clock_layer``); the stages
before it ran with M2.

Global routing
--------------

The global placement took 68 minutes, against 17 in t5, because its routability loop went on for 29 rounds with the
weighted congestion falling slowly (1.29 to 1.03), where t5's stopped after 4; it ended at 1.08 (t5: 1.43).

Global routing took 102 minutes with 15 overflow iterations and ended with 4,051 edges over (t5: 5,194)::

    Layer   Resource   Demand    Usage    Max H / Max V / Total Overflow
    M2      3239955    1373109   42.38%    3 / 0 /  659
    M4      3152272    1155840   36.67%    3 / 0 / 1431
    M6      4175043     662354   15.86%    4 / 0 / 1953
    M7      6671269     101060    1.51%    1 / 1 /    4
    Total                                 13 / 1 / 4051

With the routes' parasitics and no repair, setup at SS is -679.6 ps (TNS -898 ns) and hold at FF -368.7 ps (t5:
-896.1 ps, -677 ns and -360.0 ps). The slices' clock is no earlier: the buffer ``clkbuf_blocks_1`` in the middle of
the spine drives 117.7 fF, and the next one on the way to the east slices takes 397 ps::

         2  117.7   27.2   92.8  378.7 ^ clkbuf_blocks_1/Y (BUFx16f_ASAP7_75t_L)
         1   13.7   50.5  397.2  775.9 ^ clkbuf_blocks_1_0_r1/Y (BUFx16f_ASAP7_75t_L)
                    22.0    2.2  864.2 ^ u_slice_5/clk (dsr_slice)

The two buffers stand 46 um apart, so the router takes that net a long way round. They lie in the east half of the
spine, where the overflow left after the iterations gathers (``doc/images/top_global_route_t6.png``, overflowing
gcells in red), and the clock layers alone do not keep a way clear for the trunk. The next step is to take the
trunk round those gcells, over the slices on M6 and M7 (1.5% used on M7), or to reserve its tracks before global
routing. Run t6 was stopped after global routing,
since its slack would not have justified the two hours of detailed routing.
