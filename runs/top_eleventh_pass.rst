Top, eleventh pass: port registers balanced on the routes (t16)
==============================================================

Run t16 takes t15's tree and repair stages as they were (``9_cts`` to ``11_repair`` of run t15, the same content,
slice views of s19) and runs global routing, detailed routing, the two ECO rounds and the final stage again with
three changes: the block tree widened on M6 and M7 only and ECO routing's local clearing at a blocked pin (both
``6a281bb``, written after t15 and not run on it), and the port registers balanced on the routes in the first ECO
round (``f2cf9fd``, below).

Why the port registers come apart after routing
-----------------------------------------------

The tree stage balances the port registers on placement estimates. On t15 it left every clk port register from -28
to +13 ps of the mean at SS, and ``pt_clk``'s from -24 to +24 ps (:doc:`top_tenth_pass`). Sign-off on the routed
t15 read 68.8 ps on ``clk`` (54 of 1,907 over 55.6 ps) and 129.4 ps on ``pt_clk``. The clock report on the flow's own
extraction of the final database gives the same picture (runs t15, ``make clock-report``)::

    port_registers  dsr_top  SS  clk     1908  54  55.6  -75.8   50.0  u_merge.u_egress.count[0]$_SDFFE_PN0P_  -75.8  FAIL
    port_registers  dsr_top  SS  pt_clk  1157   3  50.0  -22.0  133.6  pt_out_valid$_SDFF_PN0_                133.6  FAIL

The early ones are the egress pointers and count (-72 to -76 ps) and 45 skid slot words (-60 to -64 ps). These are
the groups that the tree stage's late step had fed from earlier nets by chains of buffers: the chains' wires came
out faster routed than their estimate. The mean itself fell from 637 ps (estimate) to 586.5 ps (routes). The late
ones are ``pt_out_valid`` (+133.6 ps), the ``pt_clk`` reset synchronizer's first stage (+109.3 ps) and
``u_passthru.u_east.enable`` (+52.5 ps). ``pt_out_valid`` stands at (791.5, 182.8) um. The last buffer of the chain
that the tree stage gave it, ``wire39038``, stands at (669.9, 182.3) um and drives it alone over 122 um. No free
``pt_clk`` net comes within 30 um of it: the nearest ``pt_clk`` net, ``clknet_1_0__leaf_pt_clk`` at 47 um, feeds
the pass-through gates.

A new tree stage cannot see the routes. The first ECO round can, since it starts from the routed database's
extraction and routes every net again anyway. So that round now balances the port registers on the routes
(``flow/port_balance.tcl``, sourced by ``flow/eco.tcl`` in a round with ``ECO_REROUTE_ALL=1`` on a level that
bounds port skew). It works at SS, where sign-off judges port skew, and aims for half the bound:

- A late port register moves to the nearest tree net of the same clock gate, or of the free tree, whose registers
  come within the target of the mean, at most 30 um from one of that net's loads.
- Failing that, it gets one delay buffer beside it from such a net, or a chain of BUFx4 from the nearest earlier
  net within 60 um. The chain is one stage short of the mean, and a register that then comes early gets the early
  step's buffers in the next round.
- The early port registers of one net get a chain of BUFx4 between that net and their clock pins, one stage for
  each 20 ps of their mean offset (at most 4), placed at their centre.
- Each round measures again, with placement estimates for the nets whose pins changed and the routes' SPEF for
  the rest, as the ECO already does for its clock sink moves. There are three rounds.

Trial on t15's routed database
------------------------------

The first ECO round of t15 was run again with the balance, on t15's ``13_route.odb`` and its SPEF (content of
``f2cf9fd``, 3 threads, 879 s, 6.6 GB, in a scratch build; it ran through its global route, which had no overflow
on any layer, and was not routed in detail)::

    eco port registers before: clk 1908 from -69.7 to +44.2 ps of the mean 589.0 ps, 81 over the bound of 55.6 ps
    eco port registers before: reg_clk 155 from -20.0 to +10.2 ps of the mean 638.2 ps, 0 over the bound of 111.1 ps
    eco port registers before: pt_clk 1157 from -23.1 to +126.8 ps of the mean 477.0 ps, 3 over the bound of 50.0 ps
    eco port registers: pt_clk u_pt_reset_sync.stage1$_DFF_P_ +126.8 ps, moved to clknet_leaf_47_pt_clk_regs (1.1 um, expected -7.2 ps)
    eco port registers: pt_clk u_passthru.u_east.enable$_SDFF_PN0_ +71.9 ps, moved to clknet_leaf_47_pt_clk_regs (0.4 um, expected -7.2 ps)
    eco port registers: pt_clk eco_portbuf_pt_clk_0_95 +115.9 ps, given 3 buffers from clknet_1_0__leaf_pt_clk to eco_portbuf_pt_clk_0_95_clk (47.1 um, expected -34.3 ps)
    eco port registers after: clk 1908 from -27.7 to +23.6 ps of the mean 590.8 ps, 0 over the bound of 55.6 ps
    eco port registers after: reg_clk 155 from -20.0 to +10.2 ps of the mean 638.2 ps, 0 over the bound of 111.1 ps
    eco port registers after: pt_clk 1157 from -24.9 to +20.1 ps of the mean 478.9 ps, 0 over the bound of 50.0 ps
    eco port registers: 128 delay buffers, 68 clock pins moved, in 3 rounds

The third line is ``pt_out_valid``'s: the trial's script printed the chain's last buffer's name in the register's
place, a naming slip fixed before the commit. 65 clk port registers moved, most of them skid slot
words whose clock had come through the tree stage's ``clkbuf_port`` buffers and were now 28 to 44 ps late. 74 clk
groups and one ``pt_clk`` group got delay buffers. The round's repair then read, against t15's own first round::

    t15 (no balance)   14_eco_repaired ss  setup wns 10.6 ps  hold wns 10.3 ps   342 hold buffers
    trial              14_eco_repaired ss  setup wns 10.2 ps  hold wns 10.3 ps   426 hold buffers

The 84 more hold buffers are mostly behind the reset synchronizer (``u_pt_reset_sync.stage2``, -98.4 ps before
the hold repair, since its first stage now clocks 134 ps earlier) and the delayed egress and skid registers. The
trial's figures are estimates for the changed nets. Only t16's routing shows what the routes make of them.

Global routing
--------------

``12_grt`` (content of ``1f3d195``, 12 threads, 701 s, 5.4 GB) on t15's ``11_repair``, with the block tree at
the layers' own width from M1 to M5 and widened to odd multiples on M6 and M7::

    non-default widths made odd multiples: block_tree M4 72, block_tree M5 72, block_tree M6 96, block_tree M7 96
    block tree at the layers' own width on M1, M2, M3, M4, M5
    12_grt ss       setup wns    -45.3 ps  tns     -142.3 ps  hold wns     -4.6 ps
    12_grt ff       setup wns    180.6 ps  tns        0.0 ps  hold wns    -42.8 ps

(The first line is the odd-width step, which the second then undoes below M6.) No overflow on any layer (16.33%).
Against t15's global route (-30.0 ps, hold -6.8 ps at FF) the worst setup path is the same family (``u_slice_7``
into ``u_steer.gen_credit[7].count``), and hold at FF is worse on the paths from the top into the slices
(``slice_in_valid[4]`` into ``u_slice_4``, -42.8 ps; ``slice_grant[0]`` into ``u_slice_0``, -23.5 ps): at the
layers' own width the block tree's drops to the slices' clock pins on M3 and M4 are slower, and the slices' clock
comes later. The stage does not repair hold; the first ECO round does, on the routes.

Detailed routing
----------------

``13_route`` (12 threads, 3,210 s, 21.6 GB) ended with no violation after seven passes (24,653, 3,941, 2,660,
145, 10, 1 and 0 violations). t15's took 4,843 s and left 6 Rect Only markers on M3 where the widened block tree
met the slices' clock pins. The block tree's wider wire now stays on M6 and M7, and the router has no pin to meet
there. Total wire 2,285,121 um, of which M6 306,170 um and M7 19,398 um. 668,153 vias.

First ECO round: two stops
--------------------------

The first try of the first round (content of ``f2cf9fd``) balanced the port registers and repaired. Its detailed
routing then stopped at once::

    [ERROR DRT-0222] Pin clkbuf_leaf_46_pt_clk_regs/Y is not visited by any guide
    [ERROR DRT-0222] Pin wire39038/Y is not visited by any guide
    [ERROR DRT-0222] Pin clkbuf_port_clk_0_3/Y is not visited by any guide
    ... 15 more, all tree buffers

Every one of these buffers had lost all its registers to the balance's moves and drove nothing, so no guide
visited its output pin. The trial on t15 had stopped before detailed routing and did not show this. The balance
now removes such buffers, and then any buffer that drove only them (``2201d9b``).

The second try (``2201d9b``) showed another fault, this time in the ECO's older clock sink step. That step moves a
clock pin over the clock slew to the nearest leaf net whose arrival is within 15 ps of its own, and it had no
bound on the distance. On t16's routes it moved the ``pt_clk`` reset synchronizer's two stages 398 and 400 um::

    eco: clock pin u_pt_reset_sync.stage1$_DFF_P_/CLK from clknet_leaf_46_pt_clk_regs to clknet_leaf_1_pt_clk_regs (398.4 um away)
    eco: clock pin u_pt_reset_sync.stage2$_DFF_P_/CLK from clknet_leaf_46_pt_clk_regs to clknet_leaf_1_pt_clk_regs (399.6 um away)
    eco port registers before: pt_clk 1157 from -20.1 to +393.7 ps of the mean 481.3 ps, 8 over the bound of 50.0 ps
    eco port registers: pt_clk u_pt_reset_sync.stage1$_DFF_P_ +393.7 ps, moved to clkbuf_port_pt_clk_0_0_clk (1.1 um, expected +2.5 ps)
    14_eco_estimated ss       setup wns   -150.5 ps  tns    -4287.3 ps  hold wns   -453.8 ps

The balance brought the first stage back. The second stage is not a port register, so it stayed 400 um from its
leaf, 454 ps of hold short of its first stage before the repair. That try was stopped in its global route. The
sink step now looks no further than 30 um (``927cc1a``). The slice's moves have been 9.2 um at most, so its rounds
are unchanged. The rest of that try's balance::

    eco port registers before: clk 1908 from -69.1 to +43.9 ps of the mean 586.8 ps, 55 over the bound of 55.6 ps
    eco port registers: 28 tree buffers left without loads removed: clkbuf_leaf_46_pt_clk_regs, wire39038, ...
    eco port registers after: clk 1908 from -27.7 to +23.9 ps of the mean 587.6 ps, 0 over the bound of 55.6 ps
    eco port registers after: pt_clk 1157 from -23.4 to +20.0 ps of the mean 481.7 ps, 0 over the bound of 50.0 ps

The first round as run (``927cc1a``, 622 s, 6.7 GB): the sink step gave the reset synchronizer a clock buffer of
its own beside it (``eco_clkbuf_4``), and the balance gave::

    eco port registers before: clk 1908 from -69.1 to +43.9 ps of the mean 586.8 ps, 55 over the bound of 55.6 ps
    eco port registers before: reg_clk 155 from -19.4 to +9.1 ps of the mean 637.0 ps, 0 over the bound of 111.1 ps
    eco port registers before: pt_clk 1157 from -19.3 to +114.7 ps of the mean 480.5 ps, 3 over the bound of 50.0 ps
    eco port registers: pt_clk pt_out_valid$_SDFF_PN0_ +114.7 ps, given 3 buffers from clknet_1_0__leaf_pt_clk to eco_portbuf_pt_clk_0_64_clk (47.1 um, expected -34.7 ps)
    eco port registers: 27 tree buffers left without loads removed: wire39038, clkbuf_port_clk_0_3, ...
    eco port registers after: clk 1908 from -27.7 to +23.9 ps of the mean 587.6 ps, 0 over the bound of 55.6 ps
    eco port registers after: reg_clk 155 from -19.4 to +9.1 ps of the mean 637.0 ps, 0 over the bound of 111.1 ps
    eco port registers after: pt_clk 1157 from -20.6 to +20.1 ps of the mean 481.7 ps, 0 over the bound of 50.0 ps
    eco port registers: 71 delay buffers, 73 clock pins moved, in 3 rounds
    14_eco_before ss       setup wns   -107.8 ps  tns    -4790.5 ps  hold wns    -28.4 ps
    14_eco_before ff       setup wns    207.9 ps  tns        0.0 ps  hold wns    -35.1 ps
    14_eco_repaired ss     setup wns      8.0 ps  tns        0.0 ps  hold wns     19.1 ps
    14_eco_repaired ff     setup wns    212.2 ps  tns        0.0 ps  hold wns     10.0 ps

The 27 removed buffers are the tree stage's port buffers and late chain (``clkbuf_late_pt_clk_1_0`` and its five
repeaters) whose registers all moved. The repair inserted 1,093 buffers (slew and long wires) and 73 hold buffers
(t15's first round: 342). Its global route had no overflow (16.40%), and its detailed routing (every net again)
ended with no violation after five passes, in about 47 minutes.

Second ECO round
----------------

On the first round's routes setup read -137.1 ps at SS. The path is ``scan_in[24]`` into ``u_slice_6``'s scan
input, where ``wire43099`` (BUFx6f) drives 41.5 fF and the next repeater's input takes 286.9 ps. This is the same
family as t15's ``scan_in[25]`` (41 fF, 283 ps), which routing every net again leaves on a long wire. Next come
the merge's ``slice_shown`` registers into ``out_desc`` and ``out_data`` (-68.0 to -53.2 ps). The round sized up
42, 16 and 14 drivers on the routes' slews and inserted 135 hold buffers. On its estimates it repaired to::

    15_eco_before ss       setup wns   -137.1 ps  tns    -1638.2 ps  hold wns     13.9 ps
    15_eco_before ff       setup wns    167.7 ps  tns        0.0 ps  hold wns    -15.7 ps
    15_eco_repaired ss     setup wns     10.5 ps  tns        0.0 ps  hold wns     13.9 ps
    15_eco_repaired ff     setup wns    167.7 ps  tns        0.0 ps  hold wns     10.0 ps
    eco: 868 new, resized or moved cells, 1804 nets, 1063 wires removed, 1842 nets to route

The round's detailed routing (12 threads, with every untouched wire kept) did not finish:

- Attempt 1 stopped in its third pass, about 40 minutes in (iteration 0: 22,090 violations; 1: 990)::

      [ERROR DRT-1231] Pin u_merge.u_egress.entries\[2459\]$_DFF_P_/SI does not have access point

- Attempt 2 was the first run of the local clearing (``6a281bb``)::

      eco: 1 blocked instances, 26 more wires removed around them

  It routed those nets from their kept guides, with no new global route. It ended its fourth pass, about
  45 minutes in (22,199, 996, 543 and 43 violations), with three nets broken. None of them was among the cleared
  nets::

      Error: slice_out_data\[2572\] 1 pin not visited #guides = 5
      Error: net35998 1 pin not visited #guides = 70
      Error: net35995 1 pin not visited #guides = 15
      [ERROR DRT-0206] checkConnectivity error.

  ``net35998`` and ``net35995`` are the nets of ``place36000`` and ``place35997``, repeaters on the ``scan_in[24]``
  path that the round had sized up for the routes' slew. ``slice_out_data[2572]`` is ``u_slice_5``'s
  ``out_data[12]``.

- Attempt 3 would have routed every signal net again from its guides, as t15's second round did, at about 70
  minutes and with the repair's gains lost (t15: +10.4 ps on estimates, -127.0 ps at sign-off). It was stopped
  at its start, 3 hours 55 minutes into the session. Letting it run would have left no time for sign-off and drc
  before the session had to land.

The final stage and the GDS were made from the first round's routed database (``FINAL_FROM=14_eco``, the
Makefile's final and GDS commands run by hand). The second round's repair is therefore not in t16's final
database, and its figures above are estimates only.

Final stage and clock report
----------------------------

The final stage from ``14_eco`` (content of ``927cc1a``): 50,210 cells (20,702 taps besides), SLVT 0.91%,
utilization 70.7%. Its timing on the flow's extraction is the second round's starting point above (setup -137.1 ps
at SS, hold -15.7 ps at FF). ``make clock-report`` on the final database and its SPEF::

    port_registers  dsr_top  SS  clk      1908  0   55.6  -35.1  26.3  out_valid$_SDFF_PN0_                          -35.1  PASS
    port_registers  dsr_top  SS  reg_clk   155  0  111.1  -21.0   9.2  s_axil_rresp[1]$_SDFFE_PN0P_                 -21.0  PASS
    port_registers  dsr_top  SS  pt_clk   1157  0   50.0  -28.4  28.1  u_passthru.u_east.d[244]$_DFF_P_             -28.4  PASS
    result          dsr_top  SS  PASS  0 of 8 slice pins and 0 of 3220 port registers outside their bounds
    port_registers  dsr_top  FF  clk      1908  0   55.6  -24.7  35.9  u_steer.gen_skid_slot[0].word[118]$_DFFE_PN_  35.9  PASS
    port_registers  dsr_top  FF  reg_clk   155  0  111.1  -20.6   9.4  s_axil_rresp[1]$_SDFFE_PN0P_                 -20.6  PASS
    port_registers  dsr_top  FF  pt_clk   1157  0   50.0  -18.5  16.1  u_passthru.u_east.d[244]$_DFF_P_             -18.5  PASS
    result          dsr_top  FF  PASS  0 of 8 slice pins and 0 of 3220 port registers outside their bounds

Against t15 (``clk`` -75.8 to +50.0 ps, 54 over; ``pt_clk`` up to +133.6 ps, 3 over), every port register is
within its bound at both corners. The routes after the round's full reroute stay within 8 ps of the balance's
estimates (-27.7 to +23.9 ps on ``clk``). The slices' clock pins are -0.8 to +11.6 ps from their target at SS
(t15: +11.2 to +21.3 ps).

Sign-off
--------

``signoff run -j 6 --record`` with every check but drc and mutants, from the checkout at ``8a235f8`` against s19's
run (the build of t16, with the final stage from ``14_eco``)::

    SIGNOFF FAIL dsr_top (not signed off): 23 passed; failed: routing, clocks; open: slack, electrical; not applicable: antenna, record; not run: mutants, frozen, drc, rebuilt, faults

``routing`` and ``clocks`` fail only on their pending rows, which no longer hold and have been removed::

    FAIL  clocks       22 of 23 items passed, 1177 s
            fail pending/*: nothing fails under the pending row dsr_top:clocks: remove the row
    FAIL  routing      6 of 7 items passed, 1874 s
            fail pending/*: nothing fails under the pending row dsr_top:routing: remove the row

The figures: port skew 34.3 ps (t15: 129.4 ps), clock slew 40.8 ps at TT (t15: 152.1 ps), routing 0 violations,
0 shorts and 0 of 56,497 nets open. LVS, parasitics, IR drop (0.774% VDD, 1.081% VSS) and power (747.0 mW on
the workload) pass, as do gate simulation, bench, levels and the rest. Still open::

    fail setup/func/SS: -0.13619 ns (at least 0), scan_in[24] to u_slice_6/scan_in[0]; 91 of 26600 endpoints miss, by 1.636 ns in all
    fail hold/func/FF: -0.015714 ns (at least 0), in_data[121] to u_steer.gen_skid_slot[1].word[121]$_DFFE_PN_/D; 17 of 26561 endpoints miss, by 0.07685 ns in all
    fail slew/func/SS: 53 pins over; worst wire43098/A 0.5285 ns (at most 0.32), wire43096/A 0.5033 ns (at most 0.32)

All three are what the second ECO round had repaired on its estimates. The worst setup path runs along the south
edge: ``wire43099`` (BUFx6f) at (243.7, 8.4) um drives ``wire43098`` at (421.7, 14.6) um, 184 um of wire on the
lower layers for 287 ps. The top's repair places repeaters up to ``max_wire_length`` = 200 um apart (the slice
uses 150), and on M2 to M4 that length is too long for a 0.32 ns slew. Hold misses at FF: 16 ``in_data`` inputs
into skid slot words (-15.7 to -4.9 ps), and the ``pt_clk`` reset synchronizer's second stage (-12.1 ps). drc
ran in a run of its own (below).

Own checks on t16: ``make clock-report`` passes (above). ``make scan-shift`` passes through all 36 chains::

    SCAN SHIFT PASS: dsr_top, 36 chains of 219 to 4643 flops

``make flat-timing`` (t16 with s19, on sign-off's netlists and parasitics)::

    func SS setup WNS -234.25 ps TNS -3860.18 ps, worst crossing -234.25 ps, FAIL (327 s)
    func FF hold WNS -12.08 ps TNS -15.25 ps, worst crossing 1.27 ps, FAIL (327 s)
    shift SS setup WNS 6595.44 ps TNS 0.00 ps, worst crossing 8244.44 ps, PASS (269 s)
    shift FF hold WNS -15.92 ps TNS -76.74 ps, worst crossing 1.27 ps, FAIL (278 s)

The functional setup misses are ``scan_in[24]``'s path into ``u_slice_6``'s first scan flop (-234.25 ps flat against
-136.2 ps at the slice's pin) and into a second one (-119.97 ps), then the merge into ``out_desc`` and ``out_data``
(-68.0 ps and less, 21 endpoints). The functional hold miss is the ``pt_clk`` reset synchronizer (-12.08 ps), and
``column_data[62]`` into a skid slot word (-3.17 ps). t15's six ``out_data`` hold misses (-7.75 ps) are gone: the
balance delayed their groups. In shift mode the ``in_data`` inputs miss as at sign-off (-15.92 ps). Every path
across the slice boundary meets hold (+1.27 ps).

drc, in a run of its own (``signoff run -j 6 --only drc --out build/signoff/dsr_top_drc``, 5,044 s)::

    FAIL  drc          3 of 4 items passed, 5044 s
            fail pending/*: nothing fails under the pending row dsr_top:drc: remove the row
            note: the deck ran on 740 of the die's 3698 windows; --seed draws others
            note: 247225 markers lie in 18 rules that stock blocks break too, and are not judged

No judged marker on the 740 windows drawn. t13's 4 M4.W.3 markers came from the block tree's doubled widths, and
the block tree is now at the layers' own width below M6 and at odd multiples on M6 and M7. The pending row
``dsr_top:drc`` was removed. The other 2,958 windows were not drawn.
