Top sign-off on run t5
======================

We ran ``signoff run signoff/dsr_top.toml`` whole on run t5's database and GDS (flow of commit ``dfb68ac`` after
global routing, RTL of ``bd2fdb9``), with the routed slice of run s11 as the block's views and GDS, on 10 cores. It
took 96 minutes, most of it in the DRC deck, which ran on 740 of the die's 3,698 windows. The verdict was SIGNOFF
FAIL with 13 checks passing, among them lock, design, bench (460.8 / 460.8 Gb/s, 16 cycles), coverage, mutants,
size, placement, grid, corners, sdc, constrained, exceptions and goals. Its figures are in ``runs/signoff.csv``.

Name clash in the netlist
-------------------------

Seven checks stopped before measuring anything, all on the same line::

    ERROR: Cannot add cell `\clkbuf_blocks' because a signal with the same name was already created

The flow's own buffers of the block tree, the root padding and the port-register step were created with an output
net of the buffer's own name, and a Verilog module cannot hold an instance and a net of one name. rtl, structure,
crossings, equiv, gatesim (the final netlist), power and ir therefore gave ERROR. The same clash cost 240 nets their
parasitics in sign-off's timing, so that the slices' clock reached their pins at 141 ps there instead of over
800 ps, and the setup and hold figures of that run are not to be trusted.

Two fixes followed. The tree's nets now take a ``_clk`` suffix (``flow/cts.tcl``, used from run t6 on), and the
final stage renames any net that shares an instance's name (``flow/final.tcl``). Run t5's ECO database went through
the new final stage again (the same routes, fill and GDS geometry), and the checks that had stopped were run again
on it with ``--only`` into their own folder. That run is no sign-off; its results are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run on t5
     - ``--only`` run on t5 with its nets renamed
   * - rtl, equiv, gatesim
     - ERROR (netlist refused)
     - pass (gatesim 24 of 24 items)
   * - power
     - ERROR
     - pass, 741.2 mW with each slice at the 86.2 mW of its own run
   * - structure
     - ERROR
     - fail: AXI4-Lite response bit 0 constant, 14 address, protection and strobe bits unread
   * - crossings
     - ERROR
     - fail: 568 crossings without an entry (the three reset synchronizers, the pass-through Gray count and its
       freeze signal, and the slices' reserved ``out_desc`` bits, which have no arc in the slice's view)
   * - ir
     - ERROR
     - fail: 6.08% on VDD and 29.9% on VSS against 2.0%
   * - parasitics
     - fail (240 nets)
     - pass
   * - slack
     - setup -496.9 ps, hold -348.0 ps
     - setup -595.6 ps at SS, hold -343.9 ps at FF
   * - clocks, electrical, macros
     - fail
     - fail, as in the whole run

The bits of structure are as the interface specifies (responses OKAY or SLVERR, word addresses, full-word writes, no
use of the protection bits), and the crossings are the design's own synchronizers, so the top's configuration now
lists both with their reasons; ``--only structure,crossings`` then passed (7 of 7 and 6 of 6 items). The VSS drop of
209 mV lies on two rows only, the spine's edge rows at y = 177.12 and 248.40 um (1,031 and 1,021 cells above 20 mV,
none elsewhere). Their VSS rails sit on the edge of the slices' grid halo, and pdngen gave them 85 vias to M5 (the
end columns only) against 475 on every other rail. The grid's halo is halved in the flow for the next top run; a
trial grid on t6's pins stage gives those rails 475 vias each. Sign-off has not measured the drop with it yet. The
VDD drop of 6.08% (at slice 7) was not looked into further.

With the parasitics complete, the slices' clock reaches their pins at 844 ps at SS, against 422 ps estimated at the
tree stage, and the slices' outputs miss setup into the top (``u_slice_7/evt_oow`` to the event counters, -595.6
ps), while the top's registers into the slices miss hold (-343.9 ps at FF, 6,731 endpoints). Of the 844 ps, 482 ps
lie in three buffers of the trunk along the middle of the spine (``clkbuf_blocks_1``,
``clkbuf_blocks_1_1_r1`` and ``clkbuf_blocks_1_1``), whose nets were routed on M2 to M7 while the tree was built for
M5's resistance. Run t6 keeps the top's clock nets to M4 and above.

Checks that failed
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on t5
     - Cause
   * - macros
     - the slice LEF differs from the one in the top's database in its obstructions (from 0.385 um of the edge
       against 1.08 um)
     - the top was floorplanned with a view of the slice written before routing; the routed slice's wires reach
       its pins across the core margin
   * - lvs
     - 6 shorts between top nets and the inside of a slice
     - the same: the top's router kept clear of the older, smaller obstruction
   * - routing
     - 1 short on M6 at (637.2, 423.6) um
     - left by the detailed router (:doc:`top_second_pass`)
   * - drc
     - M6.W.2 (2,555 markers), V7.M7.EN.1 (406), M4.AUX.3 (9) on the sampled windows
     - M6.W.2: the M5-to-M8 via stacks of the top's grid leave M6 pads 1.54 um tall under the 1.6 um M8 straps,
       against the deck's 0.64 um; V7.M7.EN.1 lies at the same stacks; the M4 bends were not looked into
   * - slack
     - setup -496.9 ps at SS (``in_valid`` to the skid stage's clock gate), hold -348.0 ps at FF
     - no repair after routing at the top; the clock figures are those of the name clash above
   * - clocks
     - port skew 230.9 ps (``clk``) and 366.1 ps (``pt_clk``) at SS against 55.6 and 50 ps; clock slew 151 ps at
       10 pins at TT
     - the gated trees of the port registers came out slower after routing than their estimates at the tree stage
   * - electrical
     - 3,767 pins over the slew limit at SS, worst ``column_data[2039]`` 1.69 ns; 4 pins over the capacitance limit
     - the spine's long nets with no repair after routing
   * - parasitics
     - 240 nets without parasitics
     - the name clash
   * - levels
     - the slice's own run says FAIL
     - run s11's open items (slack, slew, port skew)

The M6 pads are fixed for the next top run by six rows of cuts in the stacks (``flow/top_pdn.tcl``): a grid built
that way on t6's pins stage has pads 0.44 um tall on all 11,635 stacks, with both supplies connected. The slice's
view that the top reads is from now on the routed slice's, from the floorplan on (run t6), so that macros and lvs
compare like with like.

Flat timing
-----------

``scripts/flat_sta.sh`` read both levels' final netlists and sign-off parasitics (t5 with its nets renamed, and the
slice of run s11 for all eight copies), 649,541 cells in all, with 10% cell derates::

    func  SS  setup WNS  -586.81 ps  TNS -762521.44 ps  FAIL  (442 s)
    func  FF  hold  WNS  -356.08 ps  TNS -847838.13 ps  FAIL  (472 s)
    shift SS  setup WNS  6570.49 ps  TNS       0.00 ps  PASS  (336 s)
    shift FF  hold  WNS  -356.08 ps  TNS   -9094.33 ps  FAIL  (475 s)

Flat setup is 8.8 ps better than sign-off's on the slice's Liberty (-595.6 ps), and flat hold 12.2 ps worse
(-343.9 ps). The worst setup crossing is ``u_slice_7/evt_oow`` to the event counters, and the worst hold crossings
are the top's ``slice_in_valid`` and reset registers into the slices' input stage, all from the late clock at the
slices' pins.

Scan shift and floorplan targets
--------------------------------

The scan shift simulation of the top's final netlist with the slice's (``scripts/scan_shift_sim.sh dsr_top``) passed:
36 chains of 219 to 4,638 flops, 364,015 bits compared. ``scripts/check_targets.py`` on t5 and s11 passed 12 figures
(SLVT share 0.2% at both levels, the top's aspect 2.000, its six channels 9.94 to 10.08 um, the slice's drop 0.77%
and 0.75%) and failed 5: the slice's utilization (48.2% against 46%) and the top's static drop (6.08% on VDD, 29.9% on
VSS, 6.85% and 30.6% with the slice's) against 2.0% and 3.0%.
