Runs
====

Each row is one run of the flow at one stage. Slack is at the slow corner (SS) with 5% OCV and the clock uncertainty,
and hold at FF. Up to placement the clocks are ideal and no hold repair has been done; from the tree on the clocks are
propagated and hold is repaired. Parasitics are estimated from placement unless the row says otherwise; no row has
extracted parasitics except the routed rows (OpenRCX with the flow's own report, or sign-off's extraction where the
row names sign-off). A flat-timing row counts cells across both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - s1
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 59,760
     -
     - :doc:`slice_synthesis_size`
   * - s2
     - slice
     - placement
     - -985
     -
     - -16
     - n/a
     - n/a
     - 63,300
     - 170.6 x 170.6 um, 46%
     - :doc:`slice_placement_timing`
   * - s3
     - slice
     - placement
     - -451.1
     - -121.9
     - -16.2
     - n/a
     - n/a
     - 63,327
     - 170.6 x 170.6 um, 46%
     - :doc:`slice_placement_timing`
   * - s4
     - slice
     - placement
     - -278.4
     - -55.1
     - -16.3
     - n/a
     - n/a
     - 63,313
     - 170.6 x 170.6 um, 46%
     - :doc:`slice_placement_timing`
   * - s5
     - slice
     - placement
     - -257.4
     - -47.6
     -
     - n/a
     - n/a
     - 64,881
     - 172.8 x 172.8 um, 46%
     - :doc:`slice_placement_timing`
   * - s6
     - slice
     - placement
     - -252.4
     - -57.3
     - -16.3
     - n/a
     - n/a
     - 65,257
     - 172.8 x 172.8 um, 46%
     - :doc:`slice_placement_timing`
   * - s7
     - slice
     - placement
     - -155.9
     - -14.8
     - -16.2
     - n/a
     - n/a
     - 62,994
     - 172.8 x 172.8 um, 45%
     - :doc:`slice_placement_timing`
   * - s8
     - slice
     - placement
     - -103.5
     - -5.5
     - -16.3
     - n/a
     - n/a
     - 64,533
     - 175.0 x 175.0 um, 45%
     - :doc:`slice_placement_timing`
   * - t1
     - top
     - placement
     - -98.8
     - -0.85
     - +7.5
     - n/a
     - n/a
     - 42,646
     - 760.3 x 380.2 um
     - :doc:`top_placement`
   * - t2
     - top
     - placement
     - +35.4
     - 0
     - +7.3
     - n/a
     - n/a
     - 42,151
     - 760.3 x 380.2 um
     - :doc:`top_placement`
   * - s9
     - slice
     - placement
     - +13.1
     - 0
     - -16.3
     - n/a
     - n/a
     - 64,332
     - 175.0 x 175.0 um, 45%
     - :doc:`slice_first_pass`
   * - s9
     - slice
     - tree and repair
     - +2.9
     - 0
     - -0.9
     - n/a
     - n/a
     - 74,335
     - 175.0 x 175.0 um, 49%
     - :doc:`slice_first_pass`
   * - s9
     - slice
     - global route
     - +28.6
     - 0
     - -1.1
     - 50
     - n/a
     - 74,357
     - 175.0 x 175.0 um, 49%
     - :doc:`slice_first_pass`
   * - t3
     - top
     - placement
     - +19.4
     - 0
     - +7.7
     - n/a
     - n/a
     - 42,885
     - 760.3 x 380.2 um
     - :doc:`top_first_pass`
   * - t3
     - top
     - tree and repair
     - -81.9
     - -0.66
     - +2.9
     - n/a
     - n/a
     - 55,597
     - 760.3 x 380.2 um
     - :doc:`top_first_pass`
   * - s9
     - slice
     - routed, extracted
     - -17.6
     - -0.18
     - -60.1
     - 50
     - 0 (router)
     - 74,357
     - 175.0 x 175.0 um, 48.7%
     - :doc:`slice_first_pass`
   * - s10
     - slice
     - ECO on s9's routes
     - 
     - 
     - 
     - 
     - 8,724 (router, stopped)
     - about 79,500
     - 175.0 x 175.0 um
     - :doc:`slice_eco`
   * - s11
     - slice
     - s9's routes, final stage again
     - -17.6
     - -0.18
     - -60.1
     - 50
     - 0 (router); sign-off DRC and LEF rules clean
     - 74,357
     - 175.0 x 175.0 um, 48.7%
     - :doc:`slice_eco`
   * - t4
     - top
     - trees and repair
     - -332.3
     - -3.30
     - +0.7
     - n/a
     - n/a
     - 55,073
     - 851.0 x 425.5 um
     - :doc:`top_second_pass`
   * - t4
     - top
     - global route (first of two, stopped after it)
     - 
     - 
     - 
     - 5,246
     - n/a
     - 55,073
     - 851.0 x 425.5 um
     - :doc:`top_second_pass`
   * - t5
     - top
     - trees and repair
     - -285.3
     - -1.09
     - +2.1
     - n/a
     - n/a
     - 54,597
     - 851.0 x 425.5 um
     - :doc:`top_second_pass`
   * - t5
     - top
     - global route, routes' parasitics
     - -896.1
     - -677.4
     - -360.0
     - 5,194
     - n/a
     - 54,597
     - 851.0 x 425.5 um
     - :doc:`top_second_pass`
   * - t5
     - top
     - routed, extracted (flow's report)
     - -497.5
     - -70.2
     - -348.0
     - 5,194
     - 1 (router)
     - 54,597
     - 851.0 x 425.5 um
     - :doc:`top_second_pass`
   * - t5
     - top
     - sign-off, nets renamed
     - -595.6
     - -729.1
     - -343.9
     - 5,194
     - 1 (router); DRC and LVS fail
     - 54,597
     - 851.0 x 425.5 um
     - :doc:`top_signoff`
   * - t5
     - top
     - flat timing with s11
     - -586.8
     - -762.5
     - -356.1
     - 
     - 
     - 649,541 flat
     - 
     - :doc:`top_signoff`
   * - t6
     - top
     - trees and repair
     - -149.6
     - -6.10
     - +3.5
     - n/a
     - n/a
     - 54,289
     - 851.0 x 425.5 um
     - :doc:`top_third_pass`
   * - t6
     - top
     - global route, routes' parasitics
     - -679.6
     - -897.9
     - -368.7
     - 4,051
     - n/a
     - 54,289
     - 851.0 x 425.5 um
     - :doc:`top_third_pass`
   * - s13
     - slice
     - trees and repair
     - +3.9
     - 0
     - +1.9
     - n/a
     - n/a
     - 74,862
     - 174.96 x 174.96 um
     - :doc:`slice_eco`
   * - s13
     - slice
     - global route, routes' parasitics
     - +30.4
     - 0
     - -0.4
     - 200
     - n/a
     - 74,862
     - 174.96 x 174.96 um
     - :doc:`slice_eco`
   * - s13
     - slice
     - routed, extracted (flow's report)
     - +11.2
     - 0
     - -53.1
     - 200
     - 24 (router)
     - 74,862
     - 174.96 x 174.96 um
     - :doc:`slice_eco`
   * - t7
     - top
     - placement
     - -75.3
     - -45.8
     - +48.4
     - n/a
     - n/a
     - 47,260
     - 851.0 x 425.5 um
     - :doc:`top_fourth_pass`
   * - t7
     - top
     - trees and repair
     - -68.6
     - -42.5
     - +1.7
     - n/a
     - n/a
     - 52,602
     - 851.0 x 425.5 um
     - :doc:`top_fourth_pass`
   * - t7
     - top
     - global route probe, first pass only, routes' parasitics
     - -145.5
     - 
     - -12.2 (SS)
     - 12,684
     - n/a
     - 52,602
     - 851.0 x 425.5 um
     - :doc:`top_fourth_pass`
   * - t6
     - top
     - global route probe, first pass only, routes' parasitics
     - -258.3
     - 
     - -2.6 (SS)
     - 53,576
     - n/a
     - 54,289
     - 851.0 x 425.5 um
     - :doc:`top_fourth_pass`
   * - s13
     - slice
     - ECO, global route of the touched nets around the kept wires
     - 
     - 
     - 
     - 4,606
     - killed (OOM) in the 2nd pass, 21,901 after the 1st
     - n/a
     - 174.96 x 174.96 um
     - :doc:`slice_eco`
   * - s13
     - slice
     - routed, no ECO, whole sign-off run
     - +5.4
     - 0
     - -53.1
     - 200
     - 28 shorts (sign-off)
     - 74,862
     - 174.96 x 174.96 um
     - :doc:`slice_eco`
   * - s14
     - slice
     - trees and repair
     - -1.3
     - -0.002
     - +1.9
     - n/a
     - n/a
     - 71,208
     - 174.96 x 174.96 um
     - :doc:`hold_classes`
   * - s14
     - slice
     - global route and repair (-235.8 ps on the routes before repair), placement estimate
     - +32.3
     - 0
     - +1.8
     - 144
     - n/a
     - 71,208
     - 174.96 x 174.96 um
     - :doc:`hold_classes`
   * - s14
     - slice
     - detailed route
     -
     -
     -
     - 144
     - 16 (router)
     - 71,208
     - 174.96 x 174.96 um
     - :doc:`hold_classes`
   * - t8
     - top
     - placement (slice views from s15's repair stage)
     - -146.9
     - -75.3
     - +14.6
     - n/a
     - n/a
     - 42,557
     - 851.0 x 425.5 um
     - :doc:`top_fifth_pass`
   * - t8
     - top
     - trees and repair
     - -30.2
     - -0.03
     - -1.8
     - n/a
     - n/a
     - 50,946
     - 851.0 x 425.5 um
     - :doc:`top_fifth_pass`
   * - t8
     - top
     - global route, 10 iterations, routes' parasitics, no repair
     - -208.0
     - -274.4
     - -24.8
     - 0
     - n/a
     - 50,946
     - 851.0 x 425.5 um
     - :doc:`top_fifth_pass`
   * - t9
     - top
     - placement (slice views from s15's repair stage)
     - -356.0
     - -136.0
     - +6.7
     - n/a
     - n/a
     - 41,426
     - 851.0 x 425.5 um
     - :doc:`top_sixth_pass`
   * - t9
     - top
     - trees and repair
     - -58.5
     - -0.65
     - -42.6
     - n/a
     - n/a
     - 50,418
     - 851.0 x 425.5 um
     - :doc:`top_sixth_pass`
   * - t9
     - top
     - global route and repair, routes' parasitics
     - -73.0
     - n/a
     - -36.6
     - 0
     - n/a
     - 50,521
     - 851.0 x 425.5 um
     - :doc:`top_sixth_pass`
   * - t9g
     - top
     - trees and repair (t9's placement, gated branches balanced)
     - -47.8
     - -0.05
     - -36.2
     - n/a
     - n/a
     - 48,415
     - 851.0 x 425.5 um
     - :doc:`top_sixth_pass`
   * - t9g
     - top
     - global route and repair, routes' parasitics
     - -103.9
     - n/a
     - -52.8
     - 0
     - n/a
     - 48,551
     - 851.0 x 425.5 um
     - :doc:`top_sixth_pass`
   * - s15
     - slice
     - detailed route (stages before repeat s14)
     -
     -
     -
     - 144
     - 16 (router)
     - 71,254
     - 174.96 x 174.96 um
     - :doc:`slice_s15`
   * - s15
     - slice
     - ECO on the routed database and final stage, extracted
     - +14.3
     - 0
     - -0.5
     - 0
     - 11 (router)
     - 72,429
     - 174.96 x 174.96 um
     - :doc:`slice_s15`
   * - s15
     - slice
     - whole sign-off run, recorded
     - +14.3
     - 0
     - -0.48
     - n/a
     - 13 shorts (sign-off)
     - 72,429
     - 174.96 x 174.96 um
     - :doc:`slice_s15`
   * - t10
     - top
     - placement (views of routed s15, make top-grt)
     - -368.6
     - -102.7
     - +6.7
     - n/a
     - n/a
     - 41,416
     - 851.0 x 425.5 um
     - :doc:`top_sixth_pass`
   * - t10
     - top
     - trees and repair
     - -98.6
     - -9.95
     - -168.2
     - n/a
     - n/a
     - 50,514
     - 851.0 x 425.5 um
     - :doc:`top_sixth_pass`
   * - t10
     - top
     - global route and repair, routes' parasitics
     - -176.4
     - n/a
     - -121.5
     - 0
     - n/a
     - 50,805
     - 851.0 x 425.5 um
     - :doc:`top_sixth_pass`
   * - t10
     - top
     - detailed route and final stage, no repair after routing, flow extraction
     - -178.1
     - -55.7
     - -110.5
     - n/a
     - 27 (Rect Only, M5, block tree)
     - n/a
     - 851.0 x 425.5 um
     - :doc:`top_seventh_pass`
   * - t11
     - top
     - placement (skid ring, merge grant copy)
     - -111.4
     - -0.47
     - +6.8
     - n/a
     - n/a
     - n/a
     - 851.0 x 425.5 um
     - :doc:`top_seventh_pass`
   * - t11
     - top
     - trees and repair (whole gate search)
     - -25.2
     - -0.07
     - -8.1
     - n/a
     - n/a
     - n/a
     - 851.0 x 425.5 um
     - :doc:`top_seventh_pass`
   * - t11
     - top
     - global route and repair
     - -55.3
     - -0.12
     - -8.9
     - 0
     - n/a
     - 48,527
     - 851.0 x 425.5 um
     - :doc:`top_seventh_pass`
   * - s16
     - slice
     - second ECO round on s15, repair stage (routing killed for memory)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 175 x 175 um
     - :doc:`slice_s15`
   * - s16
     - slice
     - second ECO round routed in detail alone, final stage, flow extraction
     - +8.8
     - 0.0
     - -17.4
     - n/a
     - 0
     - 72,508
     - 175 x 175 um
     - :doc:`slice_s15`
   * - s17
     - slice
     - second ECO round with the estimator, routed, final stage, flow extraction
     - +9.3
     - 0.0
     - +9.7
     - n/a
     - 0
     - 72,528
     - 175 x 175 um
     - :doc:`slice_s15`
   * - s17
     - slice
     - whole sign-off run (SIGNOFF FAIL: 4 slew pins at 0.326 ns, gate simulation's assertion at the first edge)
     - +9.3
     - 0.0
     - +9.7
     - n/a
     - clean
     - 72,528
     - 175 x 175 um
     - :doc:`slice_s15`
   * - s18
     - slice
     - third ECO round, routed, whole sign-off run (SIGNOFF OPEN: 4 slew pins at 0.327 ns on one net)
     - +12.2
     - 0.0
     - +8.1
     - n/a
     - clean
     - 72,537
     - 175 x 175 um
     - :doc:`slice_s15`
   * - s19
     - slice
     - third ECO round with routed-slew sizing, routed, whole sign-off run (SIGNOFF PASS)
     - +12.2
     - 0.0
     - +8.1
     - n/a
     - clean
     - 72,537
     - 175 x 175 um
     - :doc:`slice_s15`
   * - t11
     - top
     - detailed route (64 passes), flow extraction before the ECO
     - -91.3
     - -3.27
     - -38.3
     - n/a
     - 36 (Rect Only, slice clock tree pins)
     - n/a
     - 851.0 x 425.5 um
     - :doc:`top_seventh_pass`
   * - t11
     - top
     - ECO on the routed database (estimate after repair); its routing stopped twice on DRT-1231, third attempt stopped
     - +7.0
     - 0.0
     - +10.0
     - n/a
     - n/a (not routed)
     - n/a
     - 851.0 x 425.5 um
     - :doc:`top_seventh_pass`
   * - t11
     - top
     - final stage from the detailed route without the ECO, sign-off run (partial)
     - -91.3
     - -3.27
     - -50.2 (SS), -38.0 (FF)
     - n/a
     - 36 (Rect Only); LVS clean
     - n/a
     - 851.0 x 425.5 um
     - :doc:`top_seventh_pass`
   * - t12
     - top
     - ECO on t11's routes with every net routed again, final stage, flow extraction
     - -76.6
     - -1.28
     - -49.7 (SS), -25.3 (FF)
     - 0
     - 0
     - 50,552
     - 851.0 x 425.5 um
     - :doc:`top_eighth_pass`
   * - t12
     - top
     - sign-off run without drc and the RTL-level checks
     - -76.6
     - -1.28
     - -48.4 (SS), -25.8 (FF)
     - n/a
     - clean (routing check); LVS clean
     - 50,552
     - 851.0 x 425.5 um
     - :doc:`top_eighth_pass`
   * - t13
     - top
     - second ECO round on t12's routes (estimate after repair); its routing stopped on DRT-1231
     - -10.1
     - -0.02
     - +10.0
     - n/a
     - n/a (not routed)
     - n/a
     - 851.0 x 425.5 um
     - :doc:`top_eighth_pass`
   * - t12 + s18
     - flat
     - flat timing across the levels (scripts/flat_sta.sh), functional mode
     - -144.38
     - -8.40
     - -25.84
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_eighth_pass`
   * - t12
     - top
     - sign-off drc alone (740 drawn windows)
     - n/a
     - n/a
     - n/a
     - n/a
     - clean on the drawn windows
     - 50,552
     - 851.0 x 425.5 um
     - :doc:`top_ninth_pass`
   * - t13
     - top
     - second ECO round routed (blocked-pin retry), sign-off run without drc and mutants
     - -26.6
     - -0.12
     - -48.4 (SS), -25.9 (FF)
     - n/a
     - 14 open nets, 22 M3 markers on block tree nets (routing check)
     - 51,392
     - 851.0 x 425.5 um
     - :doc:`top_ninth_pass`
   * - t14 trees
     - top
     - tree stage alone on t12's placement, four versions of the late port register step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 851.0 x 425.5 um
     - :doc:`top_ninth_pass`
   * - t14
     - top
     - from the tree stage (late port registers, scan port buffers): global routing (estimate after repair), then detailed routing with 33 violations; void, three egress output groups off their clock gates
     - -34.3
     - -0.08
     - -1.5 (SS), -29.6 (FF)
     - 0
     - n/a
     - 48,527
     - 851.0 x 425.5 um
     - :doc:`top_ninth_pass`
   * - t13 revB
     - top (revision B)
     - pin and repair stages on t13's final database
     - -107.1 (egress outputs)
     - n/a
     - +95.1 (egress outputs)
     - n/a
     - n/a
     - 1,016 added or resized, 817 moved
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t15 first tree
     - top
     - from the tree stage (content of 6a1bc5c): repair (placement estimates); the tree's clock buffers moved up to 86 um in the repair's legalization; stopped in global routing
     - -38.0
     - -0.08
     - -28.7 (FF)
     - n/a
     - n/a
     - n/a
     - 851.0 x 425.5 um
     - :doc:`top_tenth_pass`
   * - t15
     - top
     - from the tree stage, legalized tree (942dbf4), block tree widths odd multiples (ea885ea): global routing (estimate after repair)
     - -30.0
     - -0.04
     - -4.6 (SS), -6.8 (FF)
     - 0
     - n/a
     - 48,485
     - 851.0 x 425.5 um
     - :doc:`top_tenth_pass`
   * - t13 revB b, c, d
     - top (revision B)
     - pin and repair stages on t13's final database, three changes in turn (d: 942dbf4)
     - -60.0 (egress outputs, d)
     - n/a
     - +149.9 (egress outputs, d)
     - n/a
     - n/a
     - d: 886 added, resized or removed, 810 moved
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t15
     - top
     - detailed routing, two ECO rounds (the second routed every net again from its guides after DRT-1231), final; sign-off without drc and mutants
     - -127.0
     - -0.43
     - -0.6 (FF)
     - 0
     - 3 Rect Only (routing check); drc not run
     - 50,910
     - 851.0 x 425.5 um
     - :doc:`top_tenth_pass`
   * - t15 revB
     - top (revision B)
     - pin and repair stages on t15's final database (ea885ea)
     - -69.2 (egress outputs)
     - n/a
     - +147.2 (egress outputs)
     - n/a
     - n/a
     - 887 added, resized or removed, 809 moved
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t15 balance trial
     - top
     - t15's first ECO round again on its routed database, with the port registers balanced on the routes (f2cf9fd): repair and global route (estimates for the changed nets), not routed in detail
     - +10.2
     - 0.00
     - +10.0 (FF)
     - 0
     - n/a
     - 50,343
     - 851.0 x 425.5 um
     - :doc:`top_eleventh_pass`
   * - t16
     - top
     - t15's tree and repair; global routing with the block tree wide on M6 and M7 only (6a281bb)
     - -45.3
     - -0.14
     - -4.6 (SS), -42.8 (FF)
     - 0
     - n/a
     - 48,479
     - 851.0 x 425.5 um
     - :doc:`top_eleventh_pass`
   * - t16
     - top
     - detailed routing (no violation); first ECO round with the port balance (927cc1a), every net routed again (no violation)
     - +8.0 (estimate after repair)
     - 0.00
     - +10.0 (FF, estimate)
     - 0
     - 0 (router)
     - 50,210
     - 851.0 x 425.5 um
     - :doc:`top_eleventh_pass`
   * - t16 second round
     - top
     - second ECO round: repair (estimates), then detailed routing stopped on DRT-1231 and, after the local clearing, on DRT-0206 (three nets broken); not used
     - +10.5 (estimate)
     - 0.00
     - +10.0 (FF, estimate)
     - 0
     - n/a
     - n/a
     - 851.0 x 425.5 um
     - :doc:`top_eleventh_pass`
   * - t16
     - top
     - final stage from the first ECO round; sign-off without drc and mutants
     - -136.2
     - -1.64
     - -15.7 (FF)
     - 0
     - 0 (routing check); drc in its own run
     - 50,210
     - 851.0 x 425.5 um
     - :doc:`top_eleventh_pass`
   * - t16 revB
     - top (revision B)
     - pin and repair stages on t16's final database (927cc1a)
     - -81.7 (egress outputs)
     - n/a
     - +156.8 (egress outputs)
     - n/a
     - n/a
     - 896 added, resized or removed, 809 moved
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t16 revB route
     - top (revision B)
     - routing stage on t16's repair stage (927cc1a, 8 threads): first pass 9,250 violations in 25.5 minutes; stopped in the second pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,781 (second pass, 40%)
     - n/a
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t16 revB route 2
     - top (revision B)
     - routing stage on t16's repair stage again (fc846dd, 8 threads), stopped by hand in its first pass (50%, 3,070 violations, 15.6 minutes) once the stage spacing was read as the cause of the repair stage's misses
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,070 (first pass, 50%)
     - n/a
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t16 revB 120
     - top (revision B)
     - pin and repair stages on t16 with the chain stages within 120 um (1934d1a, 4 threads): over the cell budget in the setup repair's first round
     - -167.6 (egress outputs, before setup repair)
     - n/a
     - +142.6 (egress outputs)
     - n/a
     - n/a
     - 1,385 added or resized before setup repair
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t16 revB 150
     - top (revision B)
     - pin and repair stages on t16 with the chain stages within 150 um (70f4363, 4 threads)
     - -66.3 (egress outputs), -107.2 (out_ready)
     - n/a
     - +146.4 (egress outputs)
     - n/a
     - n/a
     - 819 added, 200 resized, 1 removed, 810 moved
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t17
     - top
     - second ECO round on t16's first (bde9506): wire-slow nets split, every signal net routed again from its guides (47.4 minutes, 0 violations); final
     - -145.7 (flow)
     - -0.26
     - +0.2 (FF, flow)
     - 0
     - 0
     - 50,969
     - 851.0 x 425.5 um
     - :doc:`top_twelfth_pass`
   * - t17 sign-off
     - top
     - sign-off without drc and mutants (a54af09): SIGNOFF PARTIAL, 25 passed, open slack and electrical
     - -145.2
     - -0.26
     - -0.58 (FF)
     - n/a
     - 0 (routing check)
     - 50,969
     - 851.0 x 425.5 um
     - :doc:`top_twelfth_pass`
   * - t18
     - top
     - third ECO round on t17 (26af89d, 5d06bdb): 23 slow nets over the slices at double width, guided reroute (56.5 minutes, 0 violations); final
     - -38.0 (flow)
     - -0.23
     - -0.3 (FF, flow)
     - 0
     - 0
     - 51,157
     - 851.0 x 425.5 um
     - :doc:`top_twelfth_pass`
   * - t18 sign-off
     - top
     - sign-off without drc and mutants (c9d3dc5): SIGNOFF FAIL, 24 passed; electrical on its stale pending row, routing killed for memory (passes run again alone), open slack
     - -38.0
     - -0.23
     - -0.32 (FF)
     - n/a
     - 0 (routing check, run again)
     - 51,157
     - 851.0 x 425.5 um
     - :doc:`top_twelfth_pass`
   * - t19
     - top
     - fourth ECO round on t18 with a 50 ps setup margin (ee45e29): guided reroute beside revision B's routing (7 threads, 92.4 minutes, 0 violations); final
     - -21.2 (flow)
     - -0.03
     - +4.2 (FF, flow)
     - 0
     - 0
     - 51,278
     - 851.0 x 425.5 um
     - :doc:`top_twelfth_pass`
   * - t19 sign-off
     - top
     - sign-off without drc and mutants (8bd32c6): SIGNOFF PARTIAL, 26 passed, open slack (setup only, on its pending row)
     - -21.2
     - -0.03
     - met
     - n/a
     - 0 (routing check)
     - 51,278
     - 851.0 x 425.5 um
     - :doc:`top_twelfth_pass`
   * - t18 revB
     - top (revision B)
     - pins, repair (150 um stages), routing (81.8 minutes, 0 violations, every other wire kept), final on t18 (c9d3dc5); own check passes
     - -380.9 (egress outputs), -92.4 (out_ready)
     - -25.79
     - -0.8 (FF, flow)
     - n/a
     - 0
     - 1,018 added or resized, 810 moved
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t19 revB trials
     - top (revision B)
     - pin and repair stages on t19, three trials of the band's global routing (band layer at full capacity, port buffers level with the band, band track plan at 8269620), judged at the global route
     - -77.3 (egress outputs, estimates), -72.8 (out_ready)
     - n/a
     - n/a
     - 0
     - n/a
     - 1,023 added, 241 resized, 809 moved
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t20
     - top
     - fifth ECO round on t19 with an 80 ps setup margin (04d3fac): wires kept, stopped on DRT-1231 and DRT-0206, then a guided reroute (60.6 minutes, 0 violations); final
     - +15.5 (flow)
     - 0
     - +5.2 (FF, flow)
     - 0
     - 0
     - 51,369
     - 851.0 x 425.5 um
     - :doc:`top_thirteenth_pass`
   * - t20 sign-off
     - top
     - sign-off without drc and mutants (8269620): SIGNOFF FAIL, 26 passed; slack fails only on its pending row, which no longer failed and was removed
     - +15.5
     - 0
     - +5.4 (FF)
     - n/a
     - 0 (routing check)
     - 51,369
     - 851.0 x 425.5 um
     - :doc:`top_thirteenth_pass`
   * - t20 flat
     - top with slice
     - flat timing across the levels (t20 with s19): functional setup fails, hold and shift pass
     - -8.18
     - -0.016
     - +2.33
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_thirteenth_pass`
   * - t20 revB
     - top (revision B)
     - pins, repair with the band's track plan, routing (79.9 minutes, 0 violations, every other wire kept), final on t20 (1669e84); own check passes
     - -98.4 (egress outputs), -34.5 (out_ready)
     - -1.35
     - -8.4 (SS, flow)
     - n/a
     - 0
     - 1,262 added or resized, 808 moved
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t20 revB sign-off
     - top (revision B)
     - sign-off without drc and mutants (1669e84): SIGNOFF FAIL, 24 passed; failed routing (54 spacing markers), ir (4.90%), slack, electrical (1 pin)
     - -97.9
     - -1.22 (outputs)
     - -8.4 (SS)
     - n/a
     - 54 (routing check)
     - 1,262 added or resized, 808 moved
     - 851.0 x 425.5 um
     - :doc:`revb_eco`
   * - t20 release
     - top
     - signoff run --release (1669e84) beside revision B's routing: killed for memory after 4.5 minutes, no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 51,369
     - 851.0 x 425.5 um
     - :doc:`top_thirteenth_pass`
   * - s20
     - slice
     - rebuilt from the committed files (build folder lost with the machine), repair stage
     - +4.5
     - 0.0
     - +2.7
     - n/a
     - n/a
     - 71,220
     - 48.1%
     - :doc:`slice_s20`
   * - s20
     - slice
     - global routing, after its repair
     - +32.7
     - 0.0
     - -1.2
     - 143 edges
     - n/a
     -
     -
     - :doc:`slice_s20`
   * - s20
     - slice
     - detailed routing (64 passes), flow extraction before the first ECO round
     - -14.1
     - -0.027
     - -35.5
     - n/a
     - 19 (router)
     -
     -
     - :doc:`slice_s20`
   * - s20
     - slice
     - first ECO round routed (every signal net from its guides in the third attempt), flow extraction
     - +0.1
     - 0.0
     - +1.4
     - n/a
     - 1 (router)
     -
     -
     - :doc:`slice_s20`
   * - s20
     - slice
     - second ECO round routed (0 violations), flow extraction
     - +11.3
     - 0.0
     - +9.3
     - n/a
     - 0 (router)
     -
     -
     - :doc:`slice_s20`
   * - s20
     - slice
     - third ECO round routed, final stage (flow extraction); views written
     - +11.8
     - 0.0
     - +8.9
     - n/a
     - 0 (router)
     - 72,363
     - 48.5%
     - :doc:`slice_s20`
   * - s20 sign-off
     - slice
     - sign-off's timing, routing, placement, macros and grid checks (136d0b4): 12 passed, SIGNOFF PARTIAL
     - +11.8
     - 0.0
     - +8.9
     - n/a
     - clean (routing check)
     - 72,363
     - 48.5%
     - :doc:`slice_s20`
