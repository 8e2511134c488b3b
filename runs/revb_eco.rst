Revision B ECO on run t5 (run t5b)
==================================

Run t5b is revision B's ECO (``eco/revb.mk``, stages ``eco/revb_*.tcl``) taken on the best routed top there is,
run t5's ``final.odb`` (``/var/cache/dsr-build/b8/dsr_top``, with nets renamed) and its slice views of run s11
(``/var/cache/dsr-build/b2/dsr_slice``), in a build folder of its own, ``/var/cache/dsr-build/revb_try``, that links
to both::

    make BUILD=/var/cache/dsr-build/revb_try THREADS=4 DRT_LOCK=/var/cache/dsr-build/drt.lock \
      --eval='include eco/revb.mk' revb-reva-timing revb-final

It got through ``2_repair``; the detailed routing stage stopped on a pin without access (below), so there is no
final database, GDS, revision B hand-off view or sign-off run on a final layout from this trial.

``make -n`` first showed no rule of revision A or of the slice in the plan: revision A's database, its SPEF and the
slice's views go into a stamp of revision B's own and are no prerequisite. The aim was to see the mechanism work and
to measure it, not to close t5, which carries its known failures (setup -595.6 ps and hold -343.9 ps in sign-off, one
M6 short, DRC in its power grid, port skew, slew and IR drop; :doc:`top_signoff`).

Stages and the tools' lines
---------------------------

``1_pins`` (112 s, 2.9 GB) opens the M6 band that revision A kept along the north edge over the north-east slice and
the east column, starts incremental global routing, places the 610 egress pins, found by name, on M7 in the order
of the data flow from 617.49 to 849.04 um (0.384 um apart, inside the east third, which starts at 567.36 um), connects
each moved port to its net again and ends the incremental routing::

    revb: the 42.0 um band of M6 along the north edge is open to routing
    revb: 610 egress pins on M7 along the north edge from 617.456 to 849.040 um (east third from 567.36 um)
    [INFO GRT-0009] rerouting 610 nets.
    revb: 610 egress pins moved, the incremental router rerouted 610 nets
    revb: 648 signal nets without wires
    revb: 0 wires left on the rerouted nets and removed here

How a moved pin marks its net was tried first on t5 (one session, three pins): ``place_pin`` between
``-start_incremental`` and ``-end_incremental`` marks nothing (``rerouting 0 nets`` for the two pins only moved); a
port disconnected and connected again after its pin moved is rerouted (``rerouting 1 nets``, guides from the old
driver to the new pin). Connected again in a later session than the move, the same ports gave ``rerouting 0 nets``:
the move has to happen inside the window. The router takes the wires off the nets it reroutes itself (none was left
for the stage to remove), and 648 nets are without wires after the stage: 610 egress nets and the 38 one-pin nets
that revision A has too.

``2_repair`` (1,770 s, 7.4 GB) starts a new incremental window, takes out the fillers and moves the 609 egress
outputs' port buffers into the east column under the band (under their pins, or at the column's west side, deeper
the further west the pin lies). It then sets up the parasitics: revision A's SPEF for every net, placement estimates
for the 3,645 nets of the egress chains (register to port) and ``out_ready``. It repairs each of those nets' wire
length (200 um), slew and load (``rsz::repair_net_cmd``), then setup at the egress outputs by sizing only, with
every other cell dont_touch and every other endpoint false for setup in that session, in rounds capped by what the
budget leaves; it legalizes the changed cells with every other cell locked, ends the incremental routing, checks
that every pin has an access point, and checks the budget::

    revb: 609 port buffers moved into the east column under the band
    2_repair_moved egress outputs: 609 ports, setup wns -775.4 ps at out_data[2] (609 negative), ...
    2_repair_nets egress outputs: 609 ports, setup wns -664.7 ps at out_data[2] (609 negative), ...
    revb: setup round 1, 58 iterations, 519 to 1135 cells added or resized
    revb: setup round 2, 14 iterations, 1135 to 1286 cells added or resized
    revb: setup round 3, 7 iterations, 1286 to 1388 cells added or resized
    revb: setup round 4, 2 iterations, 1388 to 1590 cells added or resized
    revb: setup round 4 over the budget, its 605 resized cells taken back
    [INFO GRT-0009] rerouting 1759 nets.
    revb: the incremental router rerouted 1759 nets; 2311 nets touched, 0 of them still had wires (removed here),
      2676 nets to route
    revb: 0 cells with a pin that has no access point
    2_repair egress outputs: 609 ports, setup wns -607.6 ps at out_data[2] (600 negative), hold wns 215.7 ps; ...
    revb: 519 cells added, 869 resized, 641 moved

The incremental router's final report showed no overflow on any layer (total usage 2.61%). The 2,676 nets without
wires are the 2,311 touched nets, the 38 one-pin nets and 327 nets that the router's rip-up loop took and rerouted.

``3_route`` waited for ``drt.lock`` behind two slice routes and then stopped 891 s in (peak 16.0 GB), in the first
pass of the detailed router at 10% with 0 violations::

    [ERROR DRT-1231] Pin u_merge.u_egress.entries\[1510\]$_DFF_P_/SI does not have access point

The repair stage's own check, ``pin_access`` after the incremental window, had found every pin with an access point;
the router's pin access in its own session did not agree for this scan input, a neighbour of the moved and new
cells. flow/eco.tcl's answer (two sites of padding on the changed cells beside it, placed again) was in the stage
before, but it ran ``pin_access`` inside the incremental window, and that made ``-end_incremental`` take the wires
off every signal net of the top (below), so it was moved after the window, where the stage can only fail on a
blind pin. Not yet done: a second window for the padding round, or the router's own pin access in the check.

Cells touched
-------------

``scripts/check_revb_eco.tcl`` on revision A's final database and revision B's repair stage (there is no final),
fill and decap left out::

    Cells touched (fill and decap left out): 75307 in revision A, 75826 in revision B
    kind            added  removed  resized    moved
    flop                0        0        0        0
    clock_gate          0        0        0        0
    macro               0        0        0        0
    buffer            519        0      804      632
    inverter            0        0       65        9
    delay               0        0        0        0
    tie                 0        0        0        0
    logic               0        0        0        0
    tap                 0        0        0        0
    total             519        0      869      641
    added or resized: 1388 (at most 1500); moved: 641 (at most 3000)

The 641 moved cells are the 609 port buffers and 32 resized cells that legalization moved.

Sign-off's ``frozen`` check (``signoff run signoff/dsr_top_revb.toml --only frozen,goals`` with the trial's folders
as ``-D``) gave the same counts on the repair stage's database: cells_added 519, cells_removed 0, cells_resized 869,
cells_moved 641 (nets_rerouted 2,119 there, every net whose wires differ), and ports, logic, clock_tree and outline
unchanged (4 of 4 items). Its goals ``revb_cells_added_or_resized`` (1,388, at most 1,500) and ``cells_moved`` (641,
at most 3,000) passed.

No other sign-off check was run on revision B: with no final layout there is nothing for equiv, rtl, gatesim (the
bench's 16-cycle latency on revision B's netlist), routing, drc, lvs or timing to judge. Revision B is not signed off
at any level.

Clock network
-------------

The same check compares every clock net from ``clk``, ``reg_clk`` and ``pt_clk`` (driver, sinks, their masters and
places), on revision A's final database against the pins stage and the repair stage::

    Clock network from clk, reg_clk, pt_clk:
    revision A: 1944 clock nets, 12720 sinks
    revision B: 1944 clock nets, 12720 sinks
    nets whose driver, sinks, masters or places differ: 0
    check_revb_eco: PASS

The check must be seen to fail: ``tests/cases/revb_clock_moved/run.sh`` (``make revb-check-case``) moves the first
clock buffer on ``clk``'s port net by one site in a copy of revision B's database and runs the check on it, then runs
it on a database that does not exist. Both failed, as they must (here on the repair stage's database)::

    moved clock buffer clkbuf_clk_pad_4 (BUFx8_ASAP7_75t_L) by one site, from 426816 to 426870
    nets whose driver, sinks, masters or places differ: 3
      driver port clk: sinks differ, A only {clkbuf_clk_pad_4/A BUFx8_ASAP7_75t_L 426.816 1.620 R0},
        B only {clkbuf_clk_pad_4/A BUFx8_ASAP7_75t_L 426.870 1.620 R0}
      driver clkbuf_clk_pad_4/Y BUFx8_ASAP7_75t_L 426.816 1.620 R0: in revision A only
      driver clkbuf_clk_pad_4/Y BUFx8_ASAP7_75t_L 426.870 1.620 R0: in revision B only
    FAIL: the clock network differs in 3 nets
    check_revb_eco: FAIL
    case clock_moved: the check failed, as it must
    FAIL: REVB_DB: no file /var/cache/dsr-build/revb_try/check_case/missing.odb
    case missing: the check failed, as it must

Egress timing, before and after
-------------------------------

Setup at SS and hold at FF of the 609 egress outputs, revision A's from its own extraction
(``make revb-reva-timing``), revision B's from the stages' estimates and its final extraction:

.. list-table::
   :header-rows: 1

   * - Database and SDC
     - Setup WNS (ps), endpoints negative
     - Hold WNS (ps)
     - ``out_ready`` setup (ps)
   * - revision A (t5), its own SDC (500 ps)
     - -417.9 at ``out_data[217]``, 357 of 609
     - +163.5
     - -357.0
   * - revision A (t5), revision B's SDC (611 ps)
     - -528.9 at ``out_data[217]``, 479 of 609
     - +163.5
     - -357.0
   * - pins and port buffers moved, before repair (placement estimates for the chains)
     - -775.4 at ``out_data[2]``, 609
     - +268.3
     - -1,242.8
   * - after the nets' repair
     - -664.7, 609
     - +268.3
     - -783.9
   * - after the setup repair (``2_repair``)
     - -607.6, 600
     - +215.7
     - not timed (its endpoints false in that session)
   * - final, extracted
     - not reached (routing stopped)
     -
     -

Of the -607.6 ps, 244 ps is the clock: the egress registers' gated clock reaches them at 1,166.6 ps at SS against
922 ps at the reference register near the mean, which the frozen tree keeps. The data path takes 830 ps: the chains
keep revision A's topology, east along the spine to the east column, north through it and back west along the band,
about 700 um for the westernmost pins. The channel between the north-east slice and its neighbour (x 605.5 to
615.4 um) lies right over the egress registers (x 594 to 720 um) and would shorten that by about 400 um, at the cost
of moving most of the chains' 2,400 buffers; it was not tried.

What failed or went unchecked
-----------------------------

- Detailed routing stopped on DRT-1231 (above): no final, GDS, extraction, final egress timing, revision B views,
  and no sign-off on revision B's final layout.
- ``pin_access`` inside an incremental window: with it, ``-end_incremental`` took the wires off all 60,884 signal
  nets of the top (2 nets rerouted); without it, off the 2 rerouted nets only (two trials on ``1_pins.odb``). The
  first repair run lost every wire that way. flow/eco.tcl runs ``pin_access`` in its window too.
- ``rsz::repair_setup_pin`` crashed (signal 11 in ``Network::isTopLevelPort`` under ``Rebuffer::rebufferPin``) on a
  path to an egress port; ``est::estimate_parasitic_net`` crashed before any ``estimate_parasitics``; moving cells
  after the estimator was set up stopped the resizer (EST-0104). The stage works around all three.
- ``repair_timing -max_iterations`` does not bound the cells it resizes (616 in 58 iterations, 202 in 2), so the
  stage counts after each round and takes back a round that ends over the budget (round 4 here, 605 cells).
- openroad reads its script while it runs: a script edited during a run fails with a broken line.
- Setup repair was by sizing only (no buffering, cloning or Vt swaps), and its endpoints were the egress outputs
  alone; ``out_ready`` had its net repaired only.
- Not run: the bench on revision B's netlist, equivalence, the hand-off views of revision B (revision A's were built
  into ``revb_try/handoff/revA``), routing, DRC and LVS of revision B, power and IR.

Repair stage on run t10 (routed)
--------------------------------

t10 is the first top routed in detail (flow of commit ``c62c6c7``, no repair after routing). Revision B's pin stage
ran on its final database in 69 s. Its repair stage (``2_repair``) was run three times, at commits ``9e32e0a``,
``8400caf`` and ``d8ef7c1``, and each time stopped by hand in the incremental global route that follows the repair,
which had not ended after 30 to 45 minutes; none reached routing. The counts of the nets' repair, from the logs:

.. list-table::
   :header-rows: 1

   * - Try
     - Repeaters moved
     - Buffers added
     - Cells resized
     - Egress setup after the nets' repair (ps, outputs negative)
   * - port buffers moved only (``9e32e0a``)
     - 0
     - 1,193
     - 608
     - -287.0, 172
   * - repeaters moved onto the register-to-buffer line (``d8ef7c1``)
     - 409
     - 1,304
     - 608
     - -246.7, 165

Both are over the budget of 1,500 cells added or resized before any setup repair, which then had no room (0
rounds). The cause is the chains' geometry in t10: the egress registers lie in the east column at y = 113 to 285 um
(the band is at y = 425 um), most chains have an INVx1 by the register and a BUFx4 port buffer by revision A's pin
on the east edge (583 of 609), and revision B's pins reach 232 um west along the band, over the north-east slice,
where no cell can stand. A chain then needs about 300 um up the column and up to 230 um along the band, driven from
an INVx1; the nets' repair sized up every INVx1 (608 resized) and buffered the long nets with small buffers (two on
average). Moving the repeaters shortened the paths (egress setup -463.7 ps before the repair, against -769.4 ps)
but did not cut the cells the repair adds. Two nets from a register with a scan load could not be buffered
(RSZ-3006) and were left (listed in the log).

A third try at commit ``c23f642`` lays each register-INVx1-BUFx4 chain out along its path before the nets' repair:
the INVx1 stays by its register, the port buffer stands as near the pin as 180 um along the path and the column
allow, and buffers of the port buffer's kind are added evenly between them, each within 180 um of the next. From
its log:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells added or resized (budget 1,500)
     - Egress setup (ps, outputs negative)
   * - 583 chains laid out (601 buffers added), 248 repeaters of the other 26 chains moved
     - 601
     - -246.7, 199
   * - nets' repair (54 buffers, 25 resized)
     - 680
     - -246.7, 175
   * - setup repair by sizing, 18 rounds; legalized, incremental global route (``2_repair``)
     - 924 (655 added, 269 resized; 857 moved, budget 3,000)
     - -109.5, 55

The count is within the budget with 576 cells to spare. The worst egress output is ``out_valid`` (-246.7 ps), one
of the 26 chains with more repeaters, which keep the old moves. ``out_ready``, an input whose net runs from its new
pin on the north edge to the egress entries' clock-gate enables, misses setup by 419.4 ps after its net's repair;
the repair is not allowed to restructure that path. The stage ended in 26 minutes (6.7 GB): the incremental router
rerouted 2,122 nets, no pin lost its access point, and 2,167 nets are left to the detailed routing, which was not
run on t10 (t10 is superseded by t11)::

    2_repair egress outputs: 609 ports, setup wns -109.5 ps at out_valid (55 negative), hold wns 86.7 ps; out_ready setup -419.4 ps, hold 265.5 ps
    revb: 655 cells added, 269 resized, 857 moved

Repair stage on run t13 (routed)
--------------------------------

The pin and repair stages were run on t13's final database (``make revb-reva-timing revb-repair``, build of run t13
with the slice views of s19, content of commit ``6877d34``, 4 threads). t13 itself is not clean: sign-off finds 14
nets open around two instances that its last routing attempt had cleared (:doc:`top_ninth_pass`), none of them on
an egress chain. Revision A's egress timing on t13's extraction, and the stages' lines::

    0_reva_dsr_top_func egress outputs: 609 ports, setup wns 178.4 ps at out_valid (0 negative), hold wns 24.4 ps; out_ready setup 14.3 ps, hold 35.1 ps
    0_reva_dsr_top_revb_func egress outputs: 609 ports, setup wns 67.4 ps at out_valid (0 negative), hold wns 24.4 ps; out_ready setup 14.3 ps, hold 35.1 ps
    revb: 589 chains laid out along their path with 662 buffers added; 189 other repeaters moved
    2_repair_moved egress outputs: 609 ports, setup wns -239.1 ps at out_valid (221 negative), hold wns 95.1 ps; out_ready setup -891.1 ps, hold 681.3 ps
    2_repair_nets egress outputs: 609 ports, setup wns -239.1 ps at out_valid (202 negative), hold wns 95.1 ps; out_ready setup -419.5 ps, hold 305.7 ps
    revb: setup repair on the 1939 repeaters of the egress chains in 18 rounds
    revb: the incremental router rerouted 2119 nets; 2175 nets touched, 0 of them still had wires (removed here), 2215 nets to route
    revb: 0 cells with a pin that has no access point
    2_repair egress outputs: 609 ports, setup wns -107.1 ps at out_valid (63 negative), hold wns 95.1 ps; out_ready setup -419.5 ps, hold 305.8 ps
    revb: 704 cells added, 312 resized, 817 moved

Revision A at its own pins meets the 611 ps budget with 67.4 ps to spare. With the pins moved the worst egress
output reads -239.1 ps before the repair and -107.1 ps (63 outputs) after it, within the limits (1,016 cells added or resized
against 1,500, 817 moved against 3,000). ``out_ready`` goes from +14.3 ps at its revision A pin to -419.5 ps at its
north-edge pin: its net runs from the pin to the egress entries' gate enables in the east column, and the stage may
only buffer and size it. Detailed routing, the final stage and sign-off of revision B were not run on t13 (a top
detailed route takes about 22 GB, and t14's route had the memory).

Revision B's routing stage (``eco/revb_route.tcl``) still answers a blocked pin by clearing the wires around it and
routing the cleared nets with a new global route, the way that left t13's 14 nets open (:doc:`top_ninth_pass`).
Revision A's rounds now route every net again from its kept guides instead; revision B may not route the top again,
so its stage was not changed, and the weakness stands until its routing is run and judged by sign-off's routing and
lvs checks.

Repair stage on run t13, second series
--------------------------------------

Three more runs of the pin and repair stages on t13's final database (same build and slice views, 4 threads), each
from a change that t13's report above gave the reason for. The paths read on the first report:

- ``out_ready``'s path ran from its new pin down the east column to revision A's pin on the east edge, about 250 um
  past the handshake logic and back, where revision A's hold buffer (``hold44366``, 90.7 ps at SS) and port buffer
  stood; with the pins placed from the west end of the span, ``out_ready`` was also 170 um further from that logic.
- The added chain stages had the port buffer's kind, BUFx4, and took 150 to 177 ps for each 180 um, with slews of
  86 to 108 ps.
- The worst egress output, ``out_valid``, is one of the 26 chains with more repeaters; its register's clock comes
  108 ps after the ports' mean on t13's tree (the port skew of :doc:`top_ninth_pass`).

The changes, in the order they were run:

.. list-table::
   :header-rows: 1

   * - Try (content)
     - Change
     - Egress outputs after repair (ps, negative)
     - ``out_ready`` (ps)
     - Added, resized, removed, moved
   * - t13 first (``6877d34``)
     - as above
     - -107.1 at ``out_valid``, 63
     - -419.5
     - 704, 312, 0, 817
   * - b
     - pins placed east to west (the handshake at the east end); ``out_ready``'s port buffer under its pin, the
       buffer between it and the pin removed
     - -122.0 at ``out_desc[34]``, 79
     - -116.1
     - 706, 101, 1, 799
   * - c
     - and the added stages BUFx12f, every laid-out chain's port buffer BUFx16f, ``out_ready``'s logic (74 cells)
       free for the sizing repair
     - -82.8 at ``out_valid``, 67
     - -92.0
     - 706, 693, 1, 809
   * - d (``942dbf4``)
     - as c, but only the 22 port buffers whose pin lies further than the reach along the band sized to BUFx16f
     - -60.0 at ``out_desc[40]``, 66
     - -83.8
     - 706, 179, 1, 810

Try d is the stage as committed: 886 cells added, resized or removed against 1,500 and 810 moved against 3,000 (the
removed buffer is counted with the added ones). The worst egress path now has three stages of 46, 138 and 147 ps
for about 180 um each and the port buffer's wire over the north-east slice, all on the platform's signal estimate
(32 ohm/um); the band over the slice can only be routed on M6 (12 ohm/um), so the estimate is pessimistic there,
and only the routed extraction decides. ``out_ready`` keeps 117.3 ps of hold. A try that also estimated the chains
from their global routes (after the stage was saved) gave ``out_ready`` a hold slack of 4.9 ps, which means its
nets had lost their wire delay; it was taken out and records nothing. Try c's script was edited while it ran and
stopped on a broken line after its reports (its figures are the stage's own lines); try d ran from a worktree.

Revision B's routing stage now answers a blocked pin with the local clearing and no new global route: the cleared
nets are routed from their kept guides (all 58,346 multi-pin nets of try d's database have guides), and the stage
fails on a net without wires or guides. It has not been run.

Repair stage on run t15
-----------------------

Revision B's timing on revision A's routed top t15 and its pin and repair stages (content of ``ea885ea``, build of
run t15 with the slice views of s19, 4 threads, 756 s, 6.7 GB)::

    0_reva_dsr_top_func egress outputs: 609 ports, setup wns 288.9 ps at out_desc[72] (0 negative), hold wns 21.1 ps; out_ready setup 54.3 ps, hold 41.6 ps
    0_reva_dsr_top_revb_func egress outputs: 609 ports, setup wns 177.9 ps at out_desc[72] (0 negative), hold wns 21.1 ps; out_ready setup 54.3 ps, hold 41.6 ps
    revb: out_ready's port buffer input36588 moved under its pin; 0 buffers between it and the pin removed:
    revb: 589 chains laid out along their path with 666 buffers (BUFx12f_ASAP7_75t_R) added and 22 port buffers sized to BUFx16f_ASAP7_75t_R; 189 other repeaters moved
    2_repair_moved egress outputs: 609 ports, setup wns -326.1 ps at out_desc[17] (97 negative), hold wns 147.2 ps; out_ready setup -201.6 ps, hold 213.7 ps
    2_repair_nets egress outputs: 609 ports, setup wns -127.8 ps at out_desc[40] (80 negative), hold wns 147.2 ps; out_ready setup -132.3 ps, hold 161.1 ps
    revb: 53 cells on out_ready's paths free for sizing
    revb: the incremental router rerouted 2126 nets; 2167 nets touched, 0 of them still had wires (removed here), 2210 nets to route
    revb: 0 cells with a pin that has no access point
    2_repair egress outputs: 609 ports, setup wns -69.2 ps at out_desc[40] (72 negative), hold wns 147.2 ps; out_ready setup -110.0 ps, hold 158.1 ps
    revb: 706 cells added, 181 resized, 0 removed, 809 moved

Revision A meets the 611 ps budget at its own pins by 177.9 ps on t15 (t13: 67.4 ps). After the move the worst
egress output reads -69.2 ps (72 outputs) and ``out_ready`` -110.0 ps, on the platform's signal estimate for the
moved chains; 887 of the 1,500 cells and 809 of the 3,000 moves are used. t15's ``out_ready`` had no hold buffer
at its old pin. On try d's database of t13, the endpoints that ``out_ready`` misses, all estimated from placement,
were the five entry gates' enables (-58.7 to -93.8 ps), the egress pointers and count (-9.4 to -62.0 ps), the
output register's gate enables (-4.4 to -32.6 ps) and ``evt_out`` (-73.3 ps): its pin on the north edge stands
about 220 um above the handshake logic in the spine, a distance that sizing and buffering alone do not make up on
these estimates. The ways left are the routed extraction (the vertical run can take M5 and M7, at 19 and 12.5
ohm/um against the estimate's 32), and a netlist change that brings ``out_ready`` into the last gate of each
enable. Revision B's routing stage was not run on t15 in this session.

Repair stage on run t16
-----------------------

Revision B's timing on revision A's routed top t16 (its final stage from the first ECO round) and its pin and
repair stages (content of ``927cc1a``, the same revision B scripts as on t15, build of run t16 with the slice views
of s19, 4 threads, 572 s, 6.6 GB)::

    0_reva_dsr_top_func egress outputs: 609 ports, setup wns 270.3 ps at out_data[92] (0 negative), hold wns 28.6 ps; out_ready setup 6.4 ps, hold 20.6 ps
    0_reva_dsr_top_revb_func egress outputs: 609 ports, setup wns 159.3 ps at out_data[92] (0 negative), hold wns 28.6 ps; out_ready setup 6.4 ps, hold 20.6 ps
    revb: out_ready's port buffer input36588 moved under its pin; 1 buffers between it and the pin removed: {hold44323 BUFx2_ASAP7_75t_R}
    revb: 589 chains laid out along their path with 666 buffers (BUFx12f_ASAP7_75t_R) added and 22 port buffers sized to BUFx16f_ASAP7_75t_R; 189 other repeaters moved
    2_repair_moved egress outputs: 609 ports, setup wns -341.1 ps at out_desc[17] (97 negative), hold wns 156.8 ps; out_ready setup -212.5 ps, hold 181.5 ps
    2_repair_nets egress outputs: 609 ports, setup wns -140.3 ps at out_desc[40] (85 negative), hold wns 156.8 ps; out_ready setup -146.9 ps, hold 129.5 ps
    revb: 54 cells on out_ready's paths free for sizing
    revb: the incremental router rerouted 2125 nets; 2167 nets touched, 0 of them still had wires (removed here), 2210 nets to route
    revb: 0 cells with a pin that has no access point
    2_repair egress outputs: 609 ports, setup wns -81.7 ps at out_desc[40] (73 negative), hold wns 156.8 ps; out_ready setup -107.7 ps, hold 125.2 ps
    revb: 706 cells added, 189 resized, 1 removed, 809 moved

Revision A meets the 611 ps budget at its own pins by 159.3 ps on t16. Its ``out_ready`` has 6.4 ps of setup slack
(t15: 54.3 ps), with a hold buffer at its pin, which the stage removes. After the move the worst egress output
reads -81.7 ps (73 outputs) and ``out_ready`` -107.7 ps on the placement estimates. 896 of the 1,500 cells (706
added, 189 resized, 1 removed) and 809 of the 3,000 moves are used.

Routing stage on run t16 (stopped)
----------------------------------

Revision B's routing stage (``make revb-final``, 8 threads) ran on a routed top for the first time, on t16's
repair stage above. Its first attempt found no blocked pin to clear::

    eco: 0 blocked instances, 0 more wires removed around them

The detailed router's first pass over the 2,210 nets to route (every other wire kept) took 25.5 minutes at a peak of
20.6 GB and ended with 9,250 violations (4,135 shorts, mostly on M2 to M5; total wire 2,523,138 um, of which M7
104,950 um). The second pass stood at 40% with 6,781 violations when it was stopped after 40 minutes in all,
since the session had to land. So revision B has no routed database, no extraction and no sign-off. Whether its
routing converges, and in how long, is still open.

Stage spacing trial on run t16
------------------------------

The routing stage was started again on t16's repair stage (content of ``fc846dd``, 8 threads) and stopped by hand
after 15.6 minutes, in its first pass (50%, 3,070 violations), once the repair stage's worst egress path had been
read. On it (``out_desc[40]``, -81.7 ps), the two added BUFx12f stages took 46.4 and 137.6 ps for about 180 um each
and the band driver 146.5 ps, with the pin's wire another 87.7 ps (slew 266.3 ps): the stages were slow from their
wire, not from their gate. A stage's delay is about g + k s^2 for a span of s um; with g about 30 ps, k is about
0.0033 ps/um2, and the delay per um, g/s + k s, is least near 95 um (0.78 ps/um at 180 um, 0.70 at 150, 0.66 at
120). ``revb_repeater_reach`` in ``eco/revb.tcl`` was tried at two values, each with the pin and repair stages on t16
(build b26, 4 threads, about 8.5 minutes for the repair stage)::

    reach 120 um (1934d1a):
    revb: 589 chains laid out along their path with 1193 buffers (BUFx12f_ASAP7_75t_R) added and 151 port buffers sized to BUFx16f_ASAP7_75t_R; 192 other repeaters moved
    2_repair_nets egress outputs: 609 ports, setup wns -167.6 ps at out_desc[17] (93 negative), hold wns 142.6 ps; out_ready setup -146.9 ps, hold 129.5 ps
    revb: setup round 1, 4 iterations, 1385 to 1487 cells added or resized
    revb: setup round 1 over the budget, its 102 resized cells taken back

    reach 150 um (70f4363):
    revb: 589 chains laid out along their path with 817 buffers (BUFx12f_ASAP7_75t_R) added and 77 port buffers sized to BUFx16f_ASAP7_75t_R; 190 other repeaters moved
    2_repair_nets egress outputs: 609 ports, setup wns -190.5 ps at out_desc[17] (94 negative), hold wns 146.4 ps; out_ready setup -146.9 ps, hold 129.5 ps
    revb: setup round 1, 33 iterations, 916 to 1013 cells added or resized
    2_repair egress outputs: 609 ports, setup wns -66.3 ps at out_desc[40] (82 negative), hold wns 146.4 ps; out_ready setup -107.2 ps, hold 124.5 ps
    revb: 819 cells added, 200 resized, 1 removed, 810 moved

At 120 um the budget of 1,500 cells binds before the delay does: the layout alone took 1,385 cells and the setup
repair's first round went over. At 150 um the worst egress output is 15.4 ps better than at 180 um (-66.3 against
-81.7 ps) for 1,020 of the 1,500 cells, so 150 um stands (70f4363). The 120 um run's repair stage was stopped once
its figures were read, and its log was lost when the 150 um run started in the same folder; the lines above were
read from it before. ``out_ready`` is unchanged at -107.2 ps: its path from the pin's buffer under the band to the
egress entry gates' enables takes 157.5 ps of wire in two BUFx16f stages (40.8 and 116.7 ps) and 200 ps of logic,
against 283 ps left by its 500 ps input delay at a 594.5 ps port clock and the gates' clock at 371.2 ps.

Revision B routed on run t18
----------------------------

Revision B's stages on t18's routed top (revision A from its third ECO round; checkout ``c9d3dc5``, worktree on
build b27, 4 threads for the pin and repair stages, 8 for routing under the DRT lock), the first time revision B
reached a final database::

    0_reva_dsr_top_func egress outputs: 609 ports, setup wns 277.2 ps at out_data[92] (0 negative), hold wns 27.9 ps; out_ready setup 37.6 ps, hold 22.4 ps
    0_reva_dsr_top_revb_func egress outputs: 609 ports, setup wns 166.2 ps at out_data[92] (0 negative), hold wns 27.9 ps; out_ready setup 37.6 ps, hold 22.4 ps
    revb: 610 egress pins on M7 along the north edge from 617.456 to 849.040 um (east third from 567.36 um)
    revb: 589 chains laid out along their path with 817 buffers (BUFx12f_ASAP7_75t_R) added and 77 port buffers sized to BUFx16f_ASAP7_75t_R; 190 other repeaters moved
    2_repair egress outputs: 609 ports, setup wns -59.7 ps at out_desc[40] (76 negative), hold wns 145.5 ps; out_ready setup -108.5 ps, hold 125.9 ps
    revb: 819 cells added, 199 resized, 1 removed, 810 moved

The routing stage (every other wire kept, no blocked pin) ended with no violation after 18 passes in 81.8 minutes,
at a peak of 24.5 GB (9,827, 303, 203, 30, 18, then 16 for seven passes, 45, 12, 3, 3, 0). The final stage took
133 s. The ECO's own check (``make revb-check``) passes::

    kind            added  removed  resized    moved
    buffer            819        1      103      612
    inverter            0        0       92      197
    logic               0        0        4        1
    total             819        1      199      810
    added or resized: 1018 (at most 1500); moved: 810 (at most 3000)
    revision A: 2023 clock nets, 12809 sinks
    revision B: 2023 clock nets, 12809 sinks
    nets whose driver, sinks, masters or places differ: 0

Timing on the routes' extraction (final stage)::

    final egress outputs: 609 ports, setup wns -380.9 ps at out_desc[25] (295 negative), hold wns 117.0 ps; out_ready setup -92.4 ps, hold 114.8 ps
    ss       setup wns   -380.9 ps  tns   -25790.1 ps  hold wns      0.7 ps
    ff       setup wns   -236.0 ps  tns    -2520.7 ps  hold wns     -0.8 ps

The worst output reads 321 ps worse on the routes than the repair stage's estimate did. On the worst path, the loss
is in the last span, from the port buffer at the band's corner to a pin over the north-east slice; the other
paths were not read one by one. On ``out_desc[25]``: the BUFx16f port buffer drives 84.3 fF for
124.9 ps, and the wire to the pin takes 405.2 ps more, with a slew of 1.219 ns at the pin. Over the slice the top
has M6 and M7 only, and M6 is the one horizontal layer, so each of the 610 egress nets must run along the band on
M6 to its pin. The band is 42 um deep: about 656 M6 tracks at the 0.064 um pitch, before the power straps, for 610
nets that each need one. The extraction gives the 608 port nets a median of 49.8 fF and up to 86.6 fF (189 over
60 fF), where a straight run of at most 232 um on M6 would be about 41 fF: the router detoured them out of the band.
So the band, which revision A's floorplan reserves, is too narrow for the plan's pin span, and the stage cannot
repair this: no repeater can stand over the slice. A remedy needs revision A's floorplan (a deeper band, or fewer
pins over the slice by a wider east column), which is a new revision A from its floorplan on; it was not made in
this session. ``out_ready`` reads -92.4 ps (-108.5 ps on estimates).

The picture of revision B's north-east corner on t18 (``doc/images/revb_ne_corner.png``, since redrawn from t20 below; ``make revb-picture``,
drawn again with ``scripts/revb_corner_boxes.tcl`` of ``0ec206b``, which leaves fill and decap out): the
window is the east third of the die, 120 um deep from the north edge. The slices are grey, the 610 egress pins red
along the north edge, and the 493 cells that the ECO added or changed in this window orange. The port buffers
stand packed at the band's corner in the east column, at the west edge of the column, where sign-off's IR drop
check finds its worst point (below).

.. image:: ../doc/images/revb_ne_corner.png

Sign-off run on t18 (``signoff run -j 4 --record --only`` every check but drc and mutants, from the worktree at
``c9d3dc5`` on build b27). The kernel killed it for memory at 02:21, 38 minutes in, while t19's detailed routing
(20 GB) and a CI dry run ran beside it (it was the first in line, ``choom -n 1000``). The checks that had ended::

    PASS  size, design, structure, placement, crossings, equiv, grid, frozen, rtl, bench, macros, coverage,
          parasitics, corners, power, gatesim, lvs, clocks, constrained, exceptions, sdc
    N/A   lock         there is no ../shared/lock, so nothing was compared
    FAIL  electrical   9 of 13 items passed, 602 s
            fail slew/func/SS: 17 pins over; worst _29173_/A1 0.3781 ns (at most 0.32), u_merge.u_egress.entries[341]$_DFF_P_/D 0.3768 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst output37723/A 0.3269 ns (at most 0.32)
    FAIL  slack        24 of 30 items passed, 603 s
            fail setup/func/SS: -0.092689 ns (at least 0), out_ready to u_merge.u_egress.gen_entry[4].u_entry_gate.u_icg/ENA; 31 of 26600 endpoints miss, by 0.7724 ns in all
            fail output_setup/func/SS: -0.38059 ns (at least 0), out_desc[25]$_DFF_P_/QN to out_desc[25]; 295 of 1263 endpoints miss, by 24.93 ns in all
            fail output_setup/func/FF: -0.23576 ns (at least 0), out_desc[25]$_DFF_P_/QN to out_desc[25]; 45 of 1263 endpoints miss, by 2.51 ns in all
            fail hold/func/FF: -0.000755 ns (at least 0), out_data[172]$_DFF_P_/QN to u_merge.u_egress.entries[1319]$_DFF_P_/SI; 1 of 26561 endpoints miss, by 0.000755 ns in all
    FAIL  ir           0 of 2 items passed, 1378 s
            fail drop/VDD: 3.3851 % (at most 2), 23.7 mV at output37662 (791.829, 412.29)
            fail drop/VSS: 2.8301 % (at most 2), 19.8 mV at output37662 (791.829, 412.56)

The routing, levels and goals checks had not ended, so the run wrote no verdict line and no record; it was not run
again in this session. The lock check reads N/A there because the worktree lies outside the project's own folder;
run from the checkout, it compares the lock. ``frozen`` passes: ports, logic, clock tree and outline are revision
A's. The IR drop's worst point, ``output37662`` at (791.8, 412.3) um, is one of the port buffers packed at the
band's corner (picture above); revision A's drop is 1.04% on t18. Revision B's egress timing, its ``out_ready``
path, its IR drop at the corner and its slew are open; its cause and remedy are given above.

The band's global routing, trials on t19
----------------------------------------

The detours of t18 were read first in the guides that the repair stage's incremental global route gives the
egress wires (``2_repair.odb``), with a probe of our own that is not part of the flow: for each egress wire from
its port buffer to its pin, the guides' length, the direct (Manhattan) length, and how far below the pin the
guides reach. The band ends 42 um below the north edge, so a wire whose guides go further south than 45 um has
left it. On t18, 400 of the 457 wires to pins over the north-east slice had left the band, reaching up to 220 um
south over the slice and back on M7 and M6; their guides were on average 2.6 times their direct length (338 um
for all 609 outputs). The detailed router followed them: the routed ``out_desc[25]`` is 482 um long, 154.8 um of
it on M6 and 188.4 um on M7, from a port buffer at (795.6, 413.1) um to a pin 151 um west of it.

Three trials of the pin and repair stages on t19's routed top (build b28, 4 threads, about 6.5 minutes each for
the repair stage), each judged at the global route, before any detailed routing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Wires over the slice leaving the band
     - Guides against direct length (wires over the slice)
     - Mean guide length, all outputs
     - Egress setup on estimates; ``out_ready``
     - Cells added, resized, removed, moved
   * - t18 (for reference)
     - as routed on t18
     - 400 of 457
     - 2.6 times
     - 338 um
     - -59.7 ps (76); -108.5 ps
     - 819, 199, 1, 810
   * - 1
     - the band's layer at full capacity for the global router (M6 adjustment 0 in revision B's routes, 0.25
       before), and the port buffers spread over 36 um of the band's depth (12 um before)
     - 317
     - 1.3 times
     - 189 um
     - -77.3 ps at ``out_desc[94]`` (77); -72.9 ps
     - 812, 240, 1, 809
   * - 2
     - and the port buffers of the pins over the slice kept level with the band when the chains are laid out
       (they stood up to 150 um back from the pin along the path before, down to 145 um below the band)
     - 244
     - 2.3 times
     - 210 um
     - -77.3 ps (77); -72.8 ps
     - 1,023, 241, 1, 809
   * - 3 (``8269620``)
     - and a track plan for those wires (below)
     - 0
     - 1.0 to 1.1 times for the longest; 32 of 457 over 1.3 times, all short
     - 124 um
     - -77.3 ps (77); -72.8 ps
     - 1,023, 241, 1, 809

In trial 2 every port buffer of a pin over the slice stood in the band, and the global router still took 244 of
their wires south over the slice, while its own guides used only 7 to 26% of each band row's M6 over the slice
(100 to 460 um of guide in a row of 174 um and about 9 tracks). The router's choice is not explained by the
band's capacity; it was not found why it prefers the rows below. So the repair stage now writes those wires'
guides itself (``eco/revb_repair.tcl``, THE BAND'S TRACK PLAN): from the port buffer on M5 to a gcell row of the
band, west along that row on M6 to the pin's column, and up on M7 to the pin, each row taking at most 7 of them
(``revb_band_row_nets``), the nearest to the buffer with room; the M6 guide spans a row either side. Trial 3's
log line::

    revb: band track plan for 458 egress wires over 66 rows of 0.57 um (rows 673 to 745), at most 7 a row; 373 moved off their buffer's row

The estimates do not change with the guides, since the repair stage estimates from placement. The worst egress
output on estimates, ``out_desc[94]``, has its port buffer in the channel west of the north-east slice, not in the
east column. The chains' added stages went from 782 to 993 with the port buffers held at the band (1,265 of the
1,500 cells). Whether the detailed router routes the planned wires and what they give in timing is for the routed
run below.

Revision B routed on t20, with the band's track plan
----------------------------------------------------

Revision B's stages on t20's routed top (:doc:`top_thirteenth_pass`), from the checkout at ``1669e84`` on build
b29 (4 threads for the pin and repair stages, 10 for routing under the DRT lock). A first routing try at
``8269620`` stopped at once on DRT-0218 (``Guide is not connected to design``) for ``out_desc[88]`` to ``[95]``:
their port buffers stand in the channel west of the north-east slice, west of their pins, and the plan's row guide
ran from the pin's column eastward only. ``1669e84`` spans both columns; the stages were run again::

    0_reva_dsr_top_func egress outputs: 609 ports, setup wns 283.7 ps at out_desc[72] (0 negative), hold wns 27.8 ps; out_ready setup 71.8 ps, hold 29.1 ps
    0_reva_dsr_top_revb_func egress outputs: 609 ports, setup wns 172.7 ps at out_desc[72] (0 negative), hold wns 27.8 ps; out_ready setup 71.8 ps, hold 29.1 ps
    revb: 589 chains laid out along their path with 993 buffers (BUFx12f_ASAP7_75t_R) added and 118 port buffers sized to BUFx16f_ASAP7_75t_R; 189 other repeaters moved
    revb: band track plan for 458 egress wires over 66 rows of 0.57 um (rows 673 to 745), at most 7 a row; 373 moved off their buffer's row
    2_repair egress outputs: 609 ports, setup wns -77.8 ps at out_desc[94] (77 negative), hold wns 142.9 ps; out_ready setup -64.3 ps, hold 122.7 ps
    revb: 1023 cells added, 239 resized, 1 removed, 808 moved

The routing stage (every other wire kept) ended with no violation in 79.9 minutes at a peak of 25.3 GB (7,911
violations after the first pass, then down to 29, 19, 9, 3 and 0). The ECO's own check (``make revb-check``)::

    total            1023        1      239      808
    added or resized: 1262 (at most 1500); moved: 808 (at most 3000)
    revision A: 2023 clock nets, 12809 sinks
    revision B: 2023 clock nets, 12809 sinks
    nets whose driver, sinks, masters or places differ: 0
    check_revb_eco: PASS

The routed egress wires, read from the final DEF with the same probe as above (the 457 wires to pins over the
slice; length against the Manhattan distance from the port buffer to the pin):

.. list-table::
   :header-rows: 1

   * - Run
     - Median length
     - Longest
     - Median against direct
     - Over 1.3 times direct
   * - t18
     - 379.6 um
     - 568.0 um
     - 2.50
     - 379
   * - t20 (track plan)
     - 104.8 um
     - 202.1 um
     - 1.00
     - 32 (short wires)

Timing on the routes' extraction (final stage)::

    final egress outputs: 609 ports, setup wns -98.4 ps at out_desc[92] (39 negative), hold wns 120.3 ps; out_ready setup -34.5 ps, hold 102.0 ps
    ss       setup wns    -98.4 ps  tns    -1348.0 ps  hold wns     -8.4 ps
    ff       setup wns     51.4 ps  tns        0.0 ps  hold wns     -1.7 ps

Against t18: the worst egress output went from -380.9 ps at 295 outputs to -98.4 ps at 39, and ``out_ready`` from
-92.4 to -34.5 ps. The worst path, ``out_desc[92]``, is one of the eight chains (``out_desc[88]`` to ``[95]``) that
are not laid out along the band: after its port buffer (``output37812``, BUFx16f, in the channel west of the
slice, 142.0 ps into 47.2 fF) comes revision A's repeater ``wire45980``, whose input wire takes 199.2 ps. The other
negative outputs were not read one by one. The flow's own reading of hold (-8.4 ps at SS, -1.7 ps at FF) is
judged by sign-off below.

The corner picture (``make revb-picture``) is now drawn from t20's revision B: the port buffers of the pins over
the slice stand along the column's west edge over most of the band's depth (orange, at the top right), instead of
packed at its corner.

.. image:: ../doc/images/revb_ne_corner.png

Sign-off run on t20 (``signoff run -j 4 --record --only`` every check but drc and mutants, from the checkout at
``1669e84`` on build b29, alone beside no route; 44 minutes)::

    PASS  lock, size, placement, design, structure, equiv, crossings, grid, bench, coverage, rtl, frozen,
          parasitics, corners, macros, lvs, power, gatesim, exceptions, clocks, constrained, sdc, levels, goals
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 1 pins over; worst wire45980/A 0.3267 ns (at most 0.32)
    FAIL  slack        21 of 30 items passed
            fail setup/func/SS: -0.034957 ns (at least 0), out_ready to u_merge.u_egress.gen_entry[4].u_entry_gate.u_icg/ENA; 8 of 26600 endpoints miss, by 0.1109 ns in all
            fail output_setup/func/SS: -0.097905 ns (at least 0), out_desc[92]$_DFF_P_/QN to out_desc[92]; 38 of 1263 endpoints miss, by 1.222 ns in all
            fail hold/func/SS: -0.00839 ns (at least 0), out_data[101]$_DFF_P_/QN to out_data[138]$_DFF_P_/SI; 1 of 26561 endpoints miss, by 0.00839 ns in all
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.8993 % (at most 2), 34.3 mV at wire45969 (792.288, 408.51)
            fail drop/VSS: 4.0351 % (at most 2), 28.2 mV at wire45974 (792.288, 407.7)
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M6: 40 ... _07421_ and net26641 at 791.736 187.072 um ...
            fail rules/Metal_Spacing/M7: 14 ... _07470_ and net45555 at 791.104 177.520 um ...
    SIGNOFF FAIL dsr_top_revb (not signed off): 24 passed; failed: routing, ir, slack, electrical; not applicable: antenna, record; not run: mutants, drc, rebuilt, faults

The slack items also fail at TT (output setup -10.9 ps at 2 outputs) and hold fails on the same scan path at every
corner and in both modes (-1.7 ps at FF). The goals read 1,262 cells added or resized (at most 1,500) and 808
moved (at most 3,000), and ``frozen`` reads 0 changes to ports, logic, clock tree and outline. Against t18:
electrical went from 17 slew pins to 1 and slack from 295 to 38 failing outputs, and the run reached its routing,
levels and goals checks for the first time. The IR drop is worse (4.90% against 3.39%): the port buffers now stand
in one strip a few cells wide along the column's west edge, over most of the band's depth, instead of a cluster;
spreading them across the column's width is the next step. The routing markers lie by the column's west edge near
y = 182 um, far below the band, between revision A's wide-rule net ``net26641`` and neighbours that revision B's
routing touched; the detailed router reported none there, and they were not read further in this session. Each
failing check has its row in ``signoff/pending``. The hold miss is on a scan path between two egress registers;
revision B's repair is by setup only.
