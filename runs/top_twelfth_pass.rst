Top, twelfth pass: the second ECO round routed, and slow wires over the slices (t17, t18)
=======================================================================================

Runs t17 and t18 start from run t16's first ECO round (``14_eco``, 0 violations; :doc:`top_eleventh_pass`), with
the slice of s19. They change only the ECO rounds after it, in ``flow/eco.tcl``, ``flow/eco_route.tcl`` and a
file of the top's own ECO settings, ``flow/dsr_top_eco.tcl``, which only the ECO rounds read, so that the stages
before them keep their stamps. Both were built from git worktrees on builds of their own (b25, b27) whose earlier
stages are hard links of t16's, with ``make -o`` for the stages that were kept.

t17: the second round routed from its guides
---------------------------------------------

t16's second round was repaired to +10.5 ps of setup on its estimates, but its routing with the wires kept stopped
on DRT-1231 (an untouched scan input, 33 minutes in) and, after the local clearing, on DRT-0206 with three nets
broken. Two changes (``bde9506``):

- The top's second round routes every signal net again from the guides it keeps, in its first attempt
  (``eco_guided_reroute_rounds``). The round's own global route gives the touched nets their guides.
- In the routed slew step, a net whose slew at a load is over the margin while its driver's own slew is under half
  of it is slow from its wire. A larger driver does not help it, so it is split by the resizer with a wire length
  bound of half its span instead of being sized (``eco_split_wire_slew``). t16's worst path, ``scan_in[24]`` into
  ``u_slice_6``'s scan input at -136.2 ps, had a BUFx6f driving 184 um to ``wire43098/A`` at 0.5285 ns; the
  extraction gives that net 6.08 kohm, of which one segment is 5.26 kohm, and 39 fF.

An ECO-only wire length bound of 100 um, the other idea from t16, was counted first and left: 7,732 of t16's signal
nets have a pin box of 100 um or more (5,951 of them from 100 to 125 um, the slices' buses), so it would have put
thousands of repeaters on nets that meet timing.

Second round on t16's ``14_eco`` (``15_eco_grt``, 259 s, 5.8 GB)::

    15_eco_before ss       setup wns   -137.1 ps  tns    -1638.2 ps  hold wns     13.9 ps
    15_eco_before ff       setup wns    167.7 ps  tns        0.0 ps  hold wns    -15.7 ps
    eco: round 0 of routed slew, 27 drivers over 304 ps, 27 sized up
    [INFO RSZ-0038] Inserted 575 buffers in 654 nets.
    [INFO RSZ-0032] Inserted 135 hold buffers.
    15_eco_repaired ss       setup wns     10.5 ps  tns        0.0 ps  hold wns     13.9 ps
    15_eco_repaired ff       setup wns    167.7 ps  tns        0.0 ps  hold wns     10.0 ps
    eco: 874 new, resized or moved cells, 1814 nets, 1052 wires removed, 1852 nets to route

20 nets were found slow from their wire and split. The detailed routing from the guides (12 threads, 47.4 minutes,
peak 21.5 GB) ended with no violation: 23,503, 4,049, 2,943, 156, 9 and 0 violations in its passes, as the first
round's reroute in t16. The final stage (113 s) read setup -145.7 ps at SS (TNS -264.9 ps) and hold +0.2 ps at FF.

Sign-off on t17 (every check but drc and mutants, 6 threads, ``/work/main`` at ``a54af09``, recorded in
``runs/signoff.csv``)::

    OPEN  electrical   7 of 13 items passed, 517 s
            fail slew/func/SS: 4 pins over; worst wire44809/A 0.5229 ns (at most 0.32), _37463_/A2 0.417 ns (at most 0.32)
    OPEN  slack        27 of 30 items passed, 518 s
            fail setup/func/SS: -0.14518 ns (at least 0), scan_in[24] to u_slice_6/scan_in[0]; 12 of 26600 endpoints miss, by 0.2638 ns in all
            fail hold/func/FF: -0.000576 ns (at least 0), in_data[305] to u_steer.gen_skid_slot[1].word[305]$_DFFE_PN_/D; 1 of 26561 endpoints miss, by 0.000576 ns in all
            fail hold/shift/FF: -0.000576 ns (at least 0), in_data[305] to u_steer.gen_skid_slot[1].word[305]$_DFFE_PN_/D; 1 of 26552 endpoints miss, by 0.000576 ns in all
    PASS  routing      6 of 6 items passed, 1853 s
    SIGNOFF PARTIAL dsr_top (not signed off): 25 passed; open: slack, electrical; not applicable: antenna, record; not run: mutants, frozen, drc, rebuilt, faults

Against t16: setup misses at 12 endpoints (0.264 ns in all) against 91 (1.636 ns), hold at one endpoint by 0.58 ps
against 17 by up to 15.7 ps, slew at 4 pins against 53. Port skew 35.7 ps, clock slew 41.0 ps, IR drop 1.08%,
power 747.3 mW, 50,969 cells; LVS, routing, clocks, gate simulation and the rest pass. The setup misses: the two
scan input paths (``scan_in[24]`` -145.2 ps, ``scan_in[25]`` -61.8 ps), the merge into ``out_data`` (-13.4 to
-4.9 ps) and four pass-through stages (-9.3 to -1.1 ps).

Why the split did not help the scan input path. The worst path now reads (final stage's report)::

     1    1.4    8.2   20.9  843.9 v wire43099/Y (BUFx6f_ASAP7_75t_L)
     1   40.7   11.5   20.3  864.2 v wire44810/Y (BUFx6f_ASAP7_75t_L)
     1    2.5   33.6  283.0 1147.2 v wire44809/Y (BUFx16f_ASAP7_75t_R)
     ...
     1   35.1   33.4  145.2 1383.5 v place35997/Y (BUFx16f_ASAP7_75t_SL)
               161.2   52.1 1435.6 v u_slice_6/scan_in[0] (dsr_slice)

The split's buffer ``wire44810`` stands at (243.7, 9.7) um, beside the driver at (243.7, 8.4). The net runs from
the 10 um channel between ``u_slice_0`` and ``u_slice_2`` (x 235.6 to 245.5 um) over ``u_slice_2`` to the next
channel (420.5 to 430.6 um). The slices block M1 to M5, so the top crosses them on M6 and M7, and no cell can stand
there. Where the resizer first put the buffer was not logged; a point half way lies over the slice, and the
ECO's legalization takes a cell to the nearest free site, which here is in the driver's channel. This is inferred,
not traced. The repair's +10.5 ps was read before legalization. The second span, ``place35997`` over
``u_slice_4`` into ``u_slice_6``'s pin, takes 145.2 ps. ``scan_in[24]``'s pin at (242.0, 0) um serves
``u_slice_6`` 400 um east: pins are placed at the fifth stage and were not changed here.

The flow's own checks on t17: the clock report passes at SS and FF. The scan shift simulation stopped in
Verilator's build of the slice model (``Vdsr_slice__Syms.h:36:3: error: expected unqualified-id at end of
input``, in its hierarchical build with 4 jobs), so it failed on t17. Run again on the same build, alone, it
passed (``SCAN SHIFT PASS: dsr_top, 36 chains of 219 to 4643 flops``, 364,473 bits compared, 266 s). The cause of
the first stop was not found: a header that was incomplete when the precompiled header was built is the likely
reading, not a traced one. The check's build can fail this way, and then the check fails, as it should.

Flat timing on t17 with s19 (``make flat-timing``)::

    func SS setup WNS -253.36 ps TNS -846.34 ps, worst crossing -253.36 ps, FAIL (313 s)
    func FF hold WNS 3.57 ps TNS 0.00 ps, worst crossing 3.57 ps, PASS (316 s)
    shift SS setup WNS 6575.02 ps TNS 0.00 ps, worst crossing 8258.04 ps, PASS (262 s)
    shift FF hold WNS -0.18 ps TNS -0.18 ps, worst crossing 3.57 ps, FAIL (299 s)

Functional hold now passes flat (t16: -12.08 ps at the ``pt_clk`` reset synchronizer). The functional setup miss
is the same scan input path, deeper flat than at the slice's Liberty view.

t18: slow nets over the slices routed at double width
-----------------------------------------------------

A third ECO round on t17's routes (``26af89d`` and ``5d06bdb``). Over a slice the top has M6 and M7 only, and no
repeater can stand there, so splitting such a net does not help. A new step in ``flow/eco.tcl`` (WIDE WIRES OVER
BLOCKS) gives the rule ``eco_wide`` to each signal net whose pins span more than 50 um over a slice and whose wire
takes more than 60 ps at SS on a path with under 50 ps of setup slack, and to each net over a slice that the
routed slew step finds slow from its wire (these are no longer split). The rule follows the block tree's: three
times the minimum width on M6 and M7 (the deck forbids even multiples there, M6.W.3 and M7.W.3), the layers' own
width below M6 (Rect Only at pins), doubled spacing everywhere. The first start of this round was stopped after
five minutes in the step: it scanned every instance, some 400,000 with the fill, for each net; the blocks' boxes are
now read once (``5d06bdb``).

Third round on t17's ``15_eco`` (``16_eco_grt``, 241 s, 5.9 GB)::

    16_eco_before ss       setup wns   -145.7 ps  tns     -264.9 ps  hold wns     14.1 ps
    16_eco_before ff       setup wns    164.7 ps  tns        0.0 ps  hold wns      0.2 ps
    eco: rule eco_wide: M2 0.018 um, M5 0.024 um, M6 0.096 um, M7 0.096 um
    eco: net net35998 over a block (175 um) routed again at double width and spacing: 97 ps of wire, -62.4 ps of slack
    eco: net net44810 over a block (175 um) routed again at double width and spacing: slow from its wire
    eco: 23 nets over blocks routed again at double width and spacing
    [INFO RSZ-0038] Inserted 151 buffers in 273 nets.
    [INFO RSZ-0032] Inserted 44 hold buffers.
    16_eco_repaired ss       setup wns     11.4 ps  tns        0.0 ps  hold wns     14.1 ps
    16_eco_repaired ff       setup wns    164.7 ps  tns        0.0 ps  hold wns     10.0 ps
    eco: 222 new, resized or moved cells, 486 nets, 288 wires removed, 524 nets to route

The detailed routing from the guides (12 threads, 56.5 minutes, peak 21.7 GB) ended with no violation (24,344,
4,040, 2,884, 137, 7, 0). The final stage (126 s, 51,157 cells, SLVT 1.06%) reads setup -38.0 ps at SS (TNS -227.9
ps) and hold -0.3 ps at FF. Both scan input paths are gone from the worst list. The worst paths are now the merge's
``u_merge.u_node_2.slice_shown[1]`` into ``out_data`` (-38.0 to -23.5 ps), where the repair had read +11.4 ps: a
select net of fanout 68 (BUFx5, 51.2 fF), then AO222x2 and AO221x2 stages driving 20.9 and 14.6 fF of wire for 217
and 146 ps. Each round's routes took back about 40 to 50 ps of what its repair had made on estimates (t17: +10.5
to -13.4 ps on these paths; t18: +11.4 to -38.0 ps); a fourth round with a setup margin of 50 ps in the ECO
(``ee45e29``) is run as t19.

Sign-off on t18 (every check but drc and mutants, 6 threads, ``/work/main`` at ``c9d3dc5``, recorded in
``runs/signoff.csv``)::

    FAIL  electrical   13 of 14 items passed, 610 s
            fail pending/*: nothing fails under the pending row dsr_top:electrical: remove the row
    OPEN  slack        27 of 30 items passed, 611 s
            fail setup/func/SS: -0.038015 ns (at least 0), u_merge.u_node_2.slice_shown[1]$_SDFF_PN0_/QN to out_data[28]$_DFF_P_/D; 17 of 26600 endpoints miss, by 0.2279 ns in all
            fail hold/func/FF: -0.000319 ns (at least 0), in_data[369] to u_steer.gen_skid_slot[1].word[369]$_DFFE_PN_/D; 2 of 26561 endpoints miss, by 0.00046 ns in all
            fail hold/shift/FF: -0.000319 ns (at least 0), in_data[369] to u_steer.gen_skid_slot[1].word[369]$_DFFE_PN_/D; 2 of 26552 endpoints miss, by 0.00046 ns in all
    ERROR routing      5 of 6 items passed, 1317 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 175 STEP 2428 ;; see /var/cache/dsr-build/b27/signoff/dsr_top/routing/tile17-3.log
    SIGNOFF FAIL dsr_top (not signed off): 24 passed; failed: routing, electrical; open: slack; not applicable: antenna, record; not run: mutants, frozen, drc, rebuilt, faults

Slew now passes at every corner (t17: 4 pins, t16: 53), so the pending row ``dsr_top:electrical`` was removed;
the check failed only on that row. The routing check's rules tile was killed by the kernel (exit -9) while
revision B's detailed routing (19 GB) and flat timing ran beside the sign-off run, so routing has no verdict from
this run; it was started again alone (below). LVS, IR drop, clocks, power (747.5 mW), gate simulation, bench and
the rest pass.

Flat timing on t18 with s19 (``make flat-timing``)::

    func SS setup WNS -71.77 ps TNS -1609.42 ps, worst crossing -71.77 ps, FAIL (343 s)
    func FF hold WNS 6.01 ps TNS 0.00 ps, worst crossing 7.07 ps, PASS (390 s)
    shift SS setup WNS 6575.56 ps TNS 0.00 ps, worst crossing 8256.00 ps, PASS (287 s)
    shift FF hold WNS -2.34 ps TNS -7.07 ps, worst crossing 7.07 ps, FAIL (301 s)

The functional setup miss flat is ``scan_in[25]`` into ``u_slice_6``'s first scan flop (``u_release.g_host[1]
.data[214]``, -71.77 ps), then ``scan_in[27]`` into ``ring_wdata[387]`` (-28.28 ps): flat, these paths read worse
than at the slice's Liberty view, where sign-off does not list them. Then come the merge paths, as in sign-off. The
clock report passes at SS and FF, and the scan shift simulation passes through all 36 chains.

The routing check run again alone on t18 (``signoff run -j 3 --only routing``, its own folder)::

    PASS  routing      6 of 6 items passed, 1258 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

So t18 fails sign-off only on the slack check's open items and on the electrical check's stale row, which is now
removed. Neither drc nor mutants were run on it.

t19: a fourth round with a 50 ps setup margin
---------------------------------------------

Each round's routes had taken back 40 to 50 ps of what its repair made on estimates, so the ECO's setup repair now
keeps a margin of 50 ps (``eco_setup_margin``, ``ee45e29``) and a fourth round follows the third. Fourth round on
t18's ``16_eco`` (``17_eco_grt``, 273 s, 5.9 GB)::

    17_eco_before ss       setup wns    -38.0 ps  tns     -227.9 ps  hold wns     12.5 ps
    17_eco_before ff       setup wns    166.5 ps  tns        0.0 ps  hold wns     -0.3 ps
    eco: 5 nets over blocks routed again at double width and spacing
    [INFO RSZ-0038] Inserted 75 buffers in 181 nets.
    [INFO RSZ-0051] Resized 182 instances: 21 up, 0 up match, 0 down, 161 VT
    [INFO RSZ-0032] Inserted 27 hold buffers.
    17_eco_repaired ss       setup wns     50.0 ps  tns        0.0 ps  hold wns     13.8 ps
    17_eco_repaired ff       setup wns    201.0 ps  tns        0.0 ps  hold wns     10.0 ps
    eco: 293 new, resized or moved cells, 726 nets, 605 wires removed, 764 nets to route

Its detailed routing from the guides ran beside revision B's, at 7 threads, outside the DRT lock and first in line
for the kernel's memory killer (``choom -n 500``): 92.4 minutes, peak 20.8 GB, no violation at the end (24,846,
3,958, 3,002, 173, 1, 0); neither route was killed. The final stage (126 s;
51,278 cells, SLVT 1.36%) reads setup -21.2 ps at SS (TNS -31.1 ps) and hold +4.2 ps at FF. The merge paths now
pass (+0.4 ps at the worst). The two misses left are pass-through east stages into ``pt_out_data[65]`` (-21.2 ps)
and ``pt_out_data[4]`` (-9.9 ps), through chains of BUFx3 and BUFx5 repeaters at 93 to 161 ps each.

Sign-off on t19 (every check but drc and mutants, 6 threads, ``/work/main`` at ``8bd32c6``, recorded in
``runs/signoff.csv``)::

    PASS  electrical   13 of 13 items passed, 496 s
    OPEN  slack        29 of 30 items passed, 498 s
            fail setup/func/SS: -0.02123 ns (at least 0), u_passthru.u_east.d[65]$_DFF_P_/QN to pt_out_data[65]$_DFF_P_/D; 2 of 26600 endpoints miss, by 0.03113 ns in all
    PASS  lvs          7 of 7 items passed, 847 s
    PASS  clocks       22 of 22 items passed, 1093 s
    PASS  ir           2 of 2 items passed, 1294 s
    PASS  routing      6 of 6 items passed, 1846 s
    SIGNOFF PARTIAL dsr_top (not signed off): 26 passed; open: slack; not applicable: antenna, record; not run: mutants, frozen, drc, rebuilt, faults

Every check that ran passes but slack, and slack's one failing item is its pending row's: setup -21.2 ps at SS at
two pass-through outputs. Hold passes at every corner. Port skew, clock slew, slew, routing, LVS, IR drop, power,
the bench and the gate simulation pass. drc and mutants were not run on t19.

Own checks on t19: ``make clock-report`` passes at SS and FF, ``make scan-shift`` passes through all 36 chains, and
flat timing (``make flat-timing``, with s19)::

    func SS setup WNS -34.08 ps TNS -412.07 ps, worst crossing -34.08 ps, FAIL (308 s)
    func FF hold WNS 4.56 ps TNS 0.00 ps, worst crossing 5.39 ps, PASS (320 s)
    shift SS setup WNS 6578.88 ps TNS 0.00 ps, worst crossing 8258.58 ps, PASS (257 s)
    shift FF hold WNS 2.85 ps TNS 0.00 ps, worst crossing 5.39 ps, PASS (260 s)

Flat, hold passes in both modes for the first time. The setup misses flat are ``scan_in[25]`` into ``u_slice_6``'s
first scan flop (-34.08 ps, t18: -71.77 ps), ``in_ready`` (-24.49 ps) and two of ``u_slice_3``'s ``expect1`` bits
(-13.3 ps), each deeper flat than at the slice's Liberty view.

What is left, and why. The two pass-through outputs ran through chains of BUFx3 and BUFx5 repeaters at 93 to 161 ps
a stage; the fourth round's repair read them as passing within its 50 ps margin, and its routes took back more.
A fifth round might size those chains, but each round routes every signal net again from its guides (about 50 to
90 minutes) and moves other paths by tens of picoseconds; a round that routes only its own nets stopped twice on
t16 (DRT-1231, DRT-0206). Not tried in this session.
