Hold buffers by class (runs s13, t6 and t5)
===========================================

After the tree and repair the slice carries 7,014 hold buffers (run s13, 9% of its 74,862 cells) and the top 6,746
(run t6, 12% of 54,289), all ``BUFx2_ASAP7_75t_R``. We counted them by the endpoints they serve, counted the hold
misses of the routed slice by the same classes, and split each class's timing into clock skew and data path delay,
to see whether the buffers pay for skew or for short paths. Nothing in the flow was changed for this.

Method
------

``scripts/hold_classes.tcl`` opens one database in openroad as the flow's stages do: both corners loaded, the
functional constraints with ``scan_en`` free, clocks propagated, and either the placement estimate (read after the
constraints, as in the repair stage) or a SPEF (read before them, as in the ECO stage). It reports one corner.

Each ``hold<N>`` buffer is followed forward through buffers and inverters. Where it meets other logic it counts as
ahead of logic, and its endpoints are those of the logic's timing fanout. An endpoint takes the first class that fits:

- scan shift: an ``SI`` pin of a scan flop,
- macro inputs: a pin of a register file,
- top into slice: a pin of a slice instance,
- port paths: an output port, or a register whose worst hold path starts at an input port,
- slice into top: a register whose worst hold path starts at a slice,
- pass-through: a register in ``u_passthru``,
- other registers.

A buffer takes the class of most of its endpoints. For every endpoint the worst hold path at the corner gives the
launch and capture clock arrivals, the pessimism removed at the clock paths' last shared pin (CRPR), and from them

- skew = capture − launch − CRPR,
- data = arrival − launch, of which the hold buffers' own delay is listed apart,
- req = required − capture + CRPR (library hold, uncertainty and any output delay),

so that slack = data − skew − req. An endpoint is skew-driven when its skew exceeds the amount by which its data path
without hold buffers falls short of req, and a short path otherwise. "Need" counts the endpoints whose data path
without hold buffers is shorter than req plus the 5 ps margin, with the mean shortfall: what would still have to be
buffered at zero skew. At a slice's pins the launch or capture is taken as the clock pin's arrival plus the middle of
the view's earliest and latest clock tree path (189.1 ps at FF in run s11's view), as the tree stage takes it. The
script stops on a missing or unreadable input, a database without a block, any SPEF warning, an unannotated loaded
driver, an unparsed path or a worst slack that its paths do not reproduce. Each run writes a table and
tab-separated lines whose last line is a summary::

    DESIGN=dsr_slice CORNER=FF THREADS=1 OUT=<folder> DB=<database> [SPEF=<spef>] [SLICE_DIR=<views>] \
      openroad -no_init -no_splash -exit scripts/hold_classes.tcl

Slice, run s13
--------------

We ran it on the repaired database at FF with the placement estimate, and on the routed database with its
extraction at FF and SS. Each run took 1 to 2.5 minutes on one thread and up to 2.5 GB.

.. list-table:: Hold buffers and endpoints below 0 ps (and below the 5 ps margin)
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints served
     - After repair, FF, estimate
     - Routed, FF
     - Routed, SS
   * - scan shift
     - 1,945
     - 1,275
     - 0 (46), worst +1.9 ps
     - 185 (505), worst −53.1 ps
     - 14 (17), worst −43.3 ps
   * - macro inputs
     - 2,804
     - 1,107
     - 0 (2), worst +4.8 ps
     - 859 (920), worst −38.0 ps
     - 0 (0)
   * - port paths
     - 1,508
     - 625
     - 8 (179), worst −0.8 ps
     - 119 (339), worst −13.5 ps
     - 0 (1), worst +4.0 ps
   * - other registers
     - 757
     - 2,080
     - 0 (8), worst +3.9 ps
     - 144 (385), worst −35.0 ps
     - 6 (7), worst −3.8 ps
   * - total
     - 7,014
     - 5,087
     - 8 (235), TNS −2.2 ps
     - 1,307 (2,149), TNS −21.55 ns
     - 20 (25), TNS −0.26 ns

No buffer lacked an endpoint and no served endpoint was untimed. 240 of the scan buffers also serve other classes,
and 273 of the 757 in the last class sit ahead of logic, which is why that class serves more endpoints than it has
buffers. The worst slacks of the routed runs are those of the ECO stage's own report (−53.1 ps at FF, −43.3 ps at
SS).

.. list-table:: Endpoints served by hold buffers, FF, means in ps (placement estimate / routed)
   :header-rows: 1

   * - Class
     - Launch
     - Capture
     - CRPR
     - Skew
     - Data (in hold buffers)
     - Req
     - Skew-driven
     - Need at zero skew
   * - scan shift
     - 156.0 / 168.9
     - 190.7 / 207.7
     - 8.3 / 9.5
     - 26.5 / 29.3
     - 53.0 (22.7) / 53.5 (22.8)
     - 12.9 / 13.0
     - 1,275 / 1,269
     - 0 / 0
   * - macro inputs
     - 153.7 / 172.6
     - 187.5 / 238.4
     - 0.7 / 0.8
     - 33.1 / 64.9
     - 107.8 (51.7) / 112.6 (52.4)
     - 58.0 / 58.0
     - 971 / 1,107
     - 678 of 24.2 / 652 of 23.2
   * - port paths
     - 159.4 / 172.3
     - 189.4 / 206.7
     - 0 / 0
     - 30.0 / 34.4
     - 50.9 (31.3) / 52.3 (31.8)
     - 13.1 / 13.2
     - 625 / 626
     - 238 of 0.6 / 214 of 0.7
   * - other registers
     - 133.4 / 146.7
     - 174.6 / 191.8
     - 11.1 / 13.1
     - 30.1 / 32.0
     - 82.1 (8.0) / 83.0 (8.0)
     - 11.9 / 12.0
     - 2,079 / 2,068
     - 0 / 0

The endpoints below the margin after routing show the same split at FF: skew 32.3 ps for the scan class, 68.0 ps for
the macros, 35.7 ps for the ports and 60.2 ps for the other registers, every one of them skew-driven. At SS the
skew of the 17 scan endpoints is 72.1 ps.

Top, runs t6 and t5
-------------------

Run t6 was not routed, so we ran its repaired database at FF with the placement estimate and run s11's slice views.
Its worst hold slack is +3.5 ps, as in the stage's report, and 10 endpoints lie below the margin, all on scan
inputs. Run t5 is the routed top before t6's changes (its block tree along the spine, clock nets on M2 to M7), with
its final database and SPEF and the same views; it shows where the top's hold goes after routing.

.. list-table:: Top, FF
   :header-rows: 1

   * - Class
     - t6 buffers (mixed, ahead of logic)
     - t6 served: skew / data (in hold buffers) / req, ps
     - t5 routed: below 0 ps, worst
     - t5 routed below the margin: skew / data, ps
   * - scan shift
     - 847 (158, 50)
     - 33.9 / 60.7 (29.7) / 12.9
     - 386, −241.5 ps
     - 75.9 / 57.6
   * - top into slice
     - 35 (0, 0)
     - 94.7 / 75.8 (22.6) / −38.1
     - 2,562, −343.9 ps
     - 178.2 / 75.5
   * - port paths
     - 3,579 (1,754, 3,235)
     - 64.9 / 94.5 (69.7) / 12.2
     - 11, −28.0 ps
     - 70.5 / 64.3
   * - slice into top
     - 0
     - none served
     - 546, −101.4 ps
     - 151.8 / 97.4
   * - pass-through
     - 11 (0, 10)
     - 76.1 / 146.0 (102.4) / 11.2
     - 2, −0.4 ps
     - 18.7 / 34.9
   * - other registers
     - 2,274 (64, 702)
     - 41.5 / 79.9 (25.6) / 13.0
     - 3,224, −293.1 ps
     - 400.5 / 321.8
   * - total
     - 6,746
     -
     - 6,731, −343.9 ps
     -

Every class at the top is skew-driven. Only the port paths of t6 keep a short-path need at zero skew (327 of 1,001
endpoints, 2.0 ps on average). The req of the slice pins is negative because the view's hold values hold the
slice's own insertion, which is moved to the capture side here.

Causes
------

Scan shift. The chains hop between flops of different clock gates (``u_release.g_queue[2]`` to ``g_queue[3]``,
``g_host[k]`` to ``g_host[k±1]``, ``u_in.g_entry`` neighbours). A hop's capture arrives 26 ps (after routing 29 ps)
later than its launch, against a requirement of 13 ps and a data path of 31 ps, so the buffers pay for skew alone.
After routing, 30 of the endpoints below the margin are ``ring_wdata`` flops clocked through ``u_rotate.u_write_gate``, whose net from
``clkbuf_3_1__f_u_rotate.u_write_gate.gated_clk`` to its leaves went from 5.1 ps of wire delay estimated to 61.5 ps
routed (73 um of M3, 43 um of M2, 20 um of M4). The same holds at the top (``u_merge.u_egress.gen_entry`` and
``u_steer.gen_column`` hops).

Macro inputs. The register files are clocked through a ``BUFx8`` leaf that hangs off level 5 of the ungated tree and
drives the two clock pins of its macro (50 fF). Their write registers sit behind ``u_rotate.u_write_gate`` and are
clocked 33 ps earlier with the estimate. Routing widens this to 65 ps, because the net from
``clkbuf_5_0_0_clk_regs`` to the macro leaves runs on M2 and M3 (43 and 87 um) and grew from 26.8 ps to 61.9 ps of
wire delay::

    64.4  188.9 ^ clkbuf_macro_u_ring_g_bank_3_u_bank_u_macro/Y (BUFx8_ASAP7_75t_L)    estimate
   109.1  250.5 ^ clkbuf_macro_u_ring_g_bank_1_u_bank_u_macro/Y (BUFx8_ASAP7_75t_L)    routed
   -37.9   slack (VIOLATED)   ring_wmask[8] to u_ring.g_bank[1] wmask_in[7]

This class is the one with a real short-path part: the 50 ps macro hold plus 8 ps of uncertainty is more than the
56 ps of its data path without hold buffers, so 652 of its 1,107 endpoints would still need 23 ps each at zero skew.

Port paths. The input budgets count from the register nearest the mean arrival, while 620 of the 625 endpoints are
``u_in.port_word`` behind ``u_in.u_port_gate``, 30 ps later. The tree stage moves only early port registers. At zero
skew this class needs less than 1 ps. At the top the same holds for the ``u_steer`` skid and main groups behind their
group gates, 65 ps later than the mean, where most buffers stand on the input ports ahead of the steering logic.

Other registers. The largest groups are ``u_dss.b_data`` captured through ``u_dss.u_b_gate`` from ``u_dss.a_data``
behind ``u_dss.u_a_gate`` (the b branch's first leaf and gate take 56 ps against 36 ps), ``ring_wdata`` captured through
``u_rotate.u_write_gate`` from ``u_rotate.u_carry_gate``, and flops on one leaf of the ungated tree and its
port-register buffers. None of them needs delay at zero skew.

Top into slice and slice into top (t5). The routed block tree reached the slices' pins far later than estimated (the
record of the top's third pass gives 844 ps against 422 ps), so paths into the slices and out of them missed by up to
344 ps and 101 ps. Run t6's H tree on M4 and above answers this and has not been routed yet.

Fixes, ranked
-------------

Each class is fixed at its cause, clock balance first, and what skew leaves is padded with the kit's own delay cells.

1. Route the slice's clock nets on M4 and above (``min_clock_layer``, as the top does from t6 on). Of the slice's
   63 mm of routed clock wire, 24 mm is on M2 and 27 mm on M3, while the tree is built with M5's resistance. 10 of
   the 719 clock nets driven by a buffer have more than 20 ps of routed wire delay (up to 61.9 ps, where the estimate
   gave at most 26.8 ps), among them the nets that feed the macro leaves and the ``u_rotate.u_write_gate`` leaves.
   The macro and scan classes hold 1,044 of the 1,307 misses at FF.
2. Clock the register files with their write registers: a stronger leaf per macro (``BUFx12f``, the top's
   ``macro_leaf_buffer``) tapped where its arrival meets the mean of the macro's launching registers, rather than at
   the parent of the nearest flop's leaf. That removes the 33 ps (routed 65 ps) of skew, and leaves 652 endpoints
   needing about 23 ps each.
3. Balance the gated branches against the ungated tree and the port budgets: ``u_in.u_port_gate`` and the top's
   ``u_steer`` groups (30 and 65 ps late), ``u_dss.u_b_gate`` against ``u_dss.u_a_gate``, and the ``g_host``,
   ``g_queue`` and ``g_entry`` gates against each other. Candidates are the tree builder's ``-balance_levels``, part
   of the root padding kept through ``-delay_buffer_derate`` instead of removing every delay buffer, and the
   port-register step extended to late registers by moving their gate's clock input up the tree.
4. Order each scan chain's leaves by falling clock arrival, so that every hop runs from a later clock to an earlier
   one. Shift runs at 10 ns, so the longer hops cost no setup. The 1,945 slice and 847 top buffers on ``SI`` pins pay
   for skew only.
5. Use the kit's hold cells for what is left. ASAP7 has ``HB1xp67`` to ``HB4xp67`` in every Vt, and the flow bars
   all four through the ``*xp*_ASAP7*`` pattern of ``dont_use_cells``. The hold repair picks the buffer with the
   most delay per area among those it may use, in the OpenROAD source we read, so allowing the ``HB`` cells for the
   hold passes only would bring in ``HB4xp67``: one of them gives about what 2.4 ``BUFx2`` give, in 1.4 times the
   area of one. This was not tried.

.. list-table:: Delay cells, RVT, mean of rise and fall at 10 ps input slew and 0.72 fF load (NLDM tables)
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Sites
     - FF (ps)
     - SS (ps)
     - ps per um2 at FF
     - Barred
   * - ``BUFx2_ASAP7_75t_R``
     - 0.0729
     - 5
     - 17.0
     - 32.8
     - 233
     - no
   * - ``HB1xp67_ASAP7_75t_R``
     - 0.0583
     - 4
     - 15.1
     - 29.4
     - 258
     - yes
   * - ``HB2xp67_ASAP7_75t_R``
     - 0.0729
     - 5
     - 22.9
     - 46.5
     - 314
     - yes
   * - ``HB3xp67_ASAP7_75t_R``
     - 0.0875
     - 6
     - 31.7
     - 65.9
     - 363
     - yes
   * - ``HB4xp67_ASAP7_75t_R``
     - 0.1021
     - 7
     - 41.5
     - 87.1
     - 407
     - yes

Before and after
----------------

The "after" column is run s14 (slice, clock nets on M4 and M5, register files' leaf buffers BUFx12f, the kit's hold
cells in the hold passes, commit ``ffe00e7``) and run t7 (top, the H-tree for the slices' clock and the hold cells),
measured with the same script on their repaired databases. The balancing fixes (gated branches, scan leaves in arrival
order) are not in either run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run)
     - After
   * - Slice hold buffers: scan / macro / port / other
     - 1,945 / 2,804 / 1,508 / 757 (s13)
     - 1,289 / 917 / 620 / 534 hold cells, 3,356 of 3,360 HB4xp67 (s14)
   * - Slice skew of served endpoints at FF, estimate: scan / macro / port / other
     - 26.5 / 33.1 / 30.0 / 30.1 ps (s13)
     - 26.4 / 31.8 / 24.3 / 38.9 ps (s14)
   * - Slice routed, FF: endpoints below 0 ps, worst
     - 1,307, −53.1 ps (s13)
     - not yet measured
   * - Slice routed, SS: endpoints below 0 ps, worst
     - 20, −43.3 ps (s13)
     - not yet measured
   * - Top hold buffers: scan / slice pins / ports / pass-through / other
     - 847 / 35 / 3,579 / 11 / 2,274 (t6)
     - 356 / 0 / 457 / 0 / 1,814 hold cells, 2,615 of 2,627 HB4xp67 (t7)
   * - Top routed, FF: endpoints below 0 ps, worst
     - 6,731, −343.9 ps (t5, older tree)
     - not yet measured

The top's own tree (runs t8, t9 and t9g)
---------------------------------------

Once the slices' pins were balanced on both corners (run t8), the top's hold cells rose to 5,410, and the classes
showed the skew inside the top's own tree: 3,422 cells for other registers (skew 90.8 ps on the served endpoints at
FF) and 757 for slice outputs into the top (122.4 ps, the captures on late top registers). The tree builder hangs
each clock gate on the free registers' tree as a sink and builds the gated registers' tree below it, so a gated
group arrives as much later as its subtree is deep: against the free registers' mean, t8's steering column gates'
registers came 98 to 161 ps late and the egress output groups' 122 to 188 ps early. The tree stage now balances each
gated group against the free registers (``flow/cts.tcl``, GATED BRANCHES): a late gate is fed from the nearest net of
the free tree that arrives earlier by its lateness, an early gate gets delay buffers ahead of it, for three rounds.
Run t9g is t9's placement with that tree stage (the slice views of s15's repair stage), counted by
``scripts/hold_classes.tcl`` on the repaired database at FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - t8
     - t9
     - t9g
   * - Gated groups against the free registers' mean (``clk``)
     - -188 to +161 ps
     - not logged
     - -19 to +16 ps after three rounds
   * - ``clk`` port register clock buffers
     - 742
     - 401
     - 211
   * - Hold cells after repair
     - 5,410
     - 5,386
     - 3,557
   * - Hold cells: scan / top into slice / ports / slice into top / other
     - 540 / 3 / 688 / 757 / 3,422
     - not counted
     - 703 / 0 / 1,261 / 0 / 1,593
   * - Skew of served endpoints at FF: scan / ports / other
     - 54.2 / 50.3 / 90.8 ps
     - not counted
     - 45.7 / 60.2 / 59.9 ps

The port paths keep 1,261 cells, since ``clk``'s port registers still spread from -28 to +100 ps of the mean after
the tree stage; the late ones (``out_valid``, 41 skid and main word registers) hang from far leaves with no gate above
them. Moving them to an earlier net of the tree made them later still (a trial on t9's placement: ``pt_out_valid``
from 262 to 1,331 ps), so they stay an open point. All hold classes are still skew-driven.

Open points and what was not checked
------------------------------------

- 418 nets of s13's databases, from the tree stage on, carry the name of the port-register buffer that drives them
  (``clkbuf_port_clk_*``). OpenSTA then reads each of their SPEF nodes as a pin of that buffer and drops it: the ECO
  stage's log has 1,000 ``STA-1652`` warnings before the message limit. The script stops on this, so the routed
  slice was timed from copies of the database and SPEF in which those nets carry the suffix ``_clk``. The worst
  slacks match the ECO stage's report, but how far the dropped nodes moved the port paths there was not measured.
- A fresh session on the repaired slice takes ``c_end[27]`` as the reference register of the port budgets, where a
  session that reads the constraints on the stitched database, as the repair stage does, takes ``c_cmd``. The worst
  slack here is therefore −0.8 ps on a port path, against the stage's +1.9 ps on a scan input. The reference register is chosen
  before the parasitics exist, and every stage that reads the constraints may choose again.
- The slice at SS with the estimate, the shift mode's own constraints (sign-off times ``SI`` paths there), and the
  routed t6 were not run. t5 was timed with run s11's slice views, which we took to be those it was built with; its
  worst slack matches sign-off's figure for t5 with its nets renamed (−343.9 ps).
- The cause rule and the zero-skew need use each endpoint's worst path only, and take the mean slice insertion at the
  slice's pins. The wire delays and layers of the clock nets above come from a one-off query of the routed database
  and the two sessions, not from the script.
- The proposed fixes were not tried, and the effect of the ``HB`` cells on setup at SS was not measured.
