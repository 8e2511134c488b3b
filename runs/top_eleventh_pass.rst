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
