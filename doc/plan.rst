Vanderhoof-DSR specification
============================

Vanderhoof-DSR is the Multipath TCP receive data-sequence reassembler of a 400G SmartNIC. Segment words arrive from
the receive parser with parsed metadata, their bytes are placed by data sequence number into a reorder ring per
connection, and in-order runs leave towards the host DMA. The block is built in ASAP7 at 900 MHz as eight copies of
one hardened slice partition and a top that steers, merges and pipelines.

What is seen at the ports and registers is specified in :doc:`interface`. The slice's own ports are in
:doc:`slice_boundary`. This page gives the structure, the budgets and the floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Contents
     - Macros
   * - Slice partition
     - ``dsr_slice``
     - 8 (``u_slice_0`` to ``u_slice_7``)
     - two connections: input FIFO, DSS mapping, trimmer, rotator, ring, release reader
     - 2 x ``fakeregfile_64x64``, 8 x ``fakeregfile_128x64``
   * - Top
     - ``dsr_top``
     - 1
     - steering, release merge, register block, pass-through bus
     - the eight slices

The RTL was frozen at commit ``bd2fdb9``. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

The slice takes no parameter override. ``OOO_RANGES``, the number of out-of-order ranges per connection, is 2, the
setting that comes nearest the planned cell count (the plan started from 4). The design is written for 2 to 6, the
testbench passes at 2, 4 and 6, and throughput does not depend on it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Relation
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 33 ps / 8 ps
     - core clock
   * - ``reg_clk``
     - 2.222 ns (450 MHz)
     - 33 ps / 8 ps, plus 20 ps towards ``clk``
     - ``clk`` divided by 2 outside the block, rising edges aligned
   * - ``pt_clk``
     - 1.000 ns
     - 30 ps / 8 ps
     - asynchronous to both

The core clock is the 400G MAC's 781 MHz word rate plus 15% for bubbles at segment boundaries, so one word per cycle
carries 460.8 Gb/s. ``reg_clk`` enters on its own port and is declared as a clock generated from the ``clk`` port.
Both trees start at ports, so their skew is measured and repaired like any other timing problem, and the chip holds
the two ports within 20 ps of each other (:doc:`integration`).

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns and ``scan_en`` and ``test_mode`` are 1.

Resets
------

Each domain has its own active-low reset port. Assertion and deassertion both pass through a reset synchronizer
inside the domain, and every flip-flop has a synchronous reset, because ASAP7 has no scan flip-flop with an
asynchronous reset. The clocks must therefore run during reset. ``test_mode`` bypasses the synchronizers. The slices
receive the synchronized core reset. The ready flip-flop of each port is reset one cycle before the logic behind it.
The minimum length and effect of each reset are in :doc:`interface`.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per slice
     - Total
     - Power estimate
   * - DSS table
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - 16
     - 1.5 mW each
   * - Reorder ring
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 8
     - 64
     - 3 mW each

Both are 1R1W with a read clock and a write clock (both on ``clk``) and a bit write mask. Their pins are on one long
edge on M4. They ship a typical timing view only, so every path through them is an estimate and carries a 10% derate.
Read data appears about 220 ps after the read clock and is registered at once. The macros need 50 ps of hold at every
corner, so their inputs get hold buffers.

The project writes its own behavioural models of the two macros. A read and a write of one address at the same edge
return the inverse of the stored word, so that any simulator shows the corrupt bytes that a real macro may return.

Test and clock gating
---------------------

- Full scan with SDFH flip-flops, in chains of one clock domain each. The slice has four chains, and the top has two
  on ``clk`` and one each on ``reg_clk`` and ``pt_clk``. No chain ends on the first stage of a synchronizer, and the
  reset synchronizers stay outside the chains.
- Clock gates are ``ICGx2`` cells behind ``dsr_clock_gate`` with the test enable on ``scan_en``. They gate the wide
  data registers that load only with a valid word.
- SLVT cells are at most 25% of the cells of each level. Synthesis maps to LVT and RVT, and repair may use SLVT.

Clock trees
-----------

The trees are built by OpenROAD's tree builder with LVT buffers, and several things are done around it. At the top
the clock nets route on ``M4`` and above, whose resistance the estimates assume.

- The register files come off the clock net before the tree is built, because the builder would give them a macro
  tree of their own clocked far ahead of the flip-flops. Afterwards each register file gets a leaf buffer beside its
  pins, driven from the parent net of the leaf that clocks the nearest flip-flop on the same clock.
- The builder pads the root of the free registers' tree with delay buffers to match the clock gates' branches. In
  the slice this left the free registers about 100 ps behind the gated ones at FF, so the padding is removed.
- A slice carries its own tree (about 265 ps at SS in the routed slice's view, the mean of its earliest and
  latest insertion), so the top drives the eight slice clock pins from an H-tree of its own that starts at the
  ``clk`` port. The pins face the spine, two to a column, at the middle of each slice's spine edge. A trunk of
  buffers runs up the middle channel to a point 10 um inside the south slices, bars on M6 run from there over the
  south slices to a buffer in each outer channel and on to each column, and one buffer in the middle of the spine
  above each column drives that column's two pins. Every net of the tree has a rule of double width and spacing,
  which global routing keeps. The slices use M1 to M5, so the bars meet no other wire but the grid's stacks, and the
  only stretches in the spine are the eight short drops on M7. No stretch is longer than 60 um unbuffered except
  the bars between channels (185 um). An earlier tree, balanced as a binary tree on the centres of the pins, ran
  along the middle of the spine, and after routing it reached the pins at 844 ps against 422 ps estimated (run t5),
  because its nets went through the spine's congested gcells. The builder's own balancing against the slice views
  overshot by several hundred picoseconds.
- The slices' pins cannot arrive one slice insertion ahead of the top's registers, since the port is far from
  them, so the top's ``clk`` tree is made later instead: buffers next to the port, ahead of all of the tree but the
  slices', until the plain mean of the top's registers lies one slice insertion after the slices' pins. The
  ``reg_clk`` tree, which meets ``clk`` in the register block, is padded to the same mean. The port budgets count
  from the mean, so the later tree costs the ports nothing.
- Each register on a port path that is earlier than its clock's mean by more than half of sign-off's port-skew
  bound (5% of the period) gets a clock buffer of its own, shared with the other early port registers on its leaf,
  one level at a time until it is within that half. At the top this took the ``clk`` port registers from 261 ps
  early to 28 ps early (run t5).
- Late port registers come from the tree builder's repeaters on its long wires, added after it has balanced the
  tree: at the top the skid slots at the west edge, the egress pointers and ``pt_out_valid`` (up to +154 and
  +227 ps of the mean at the tree stage, run t12). At the top, each late group of registers with no clock gate above
  them is taken at the highest buffer whose registers below are all late, and that buffer is fed from an earlier net of the same
  tree by a chain of buffers every 60 um, the net chosen for the least miss at SS and at FF together, since the
  chain's stages gain less from SS to FF than the tree's levels. On t12's placement this put every port register of
  the three clocks within its bound at both corners (run t14's tree, :doc:`../runs/top_ninth_pass`); it has not been
  seen on routes yet.
- The wire from each of the top's clock ports on the south edge to its tree's root gets repeaters (run t3 had port
  nets of 290 ps and 430 ps at SS).

The scan chains are stitched once the tree exists. A domain's flip-flops are cut into its chains by x, and within a
chain the flip-flops of one clock leaf stay together, so that neighbours on a chain see almost no skew. This took the
slice's hold violations after the tree from about 12,700 endpoints to about 3,200. The flow leaves ``scan_en`` free
(and untimed) in its constraints, so that repair after the tree also fixes hold on the shift paths, which sign-off
times in the ``shift`` mode.

Power and IR drop
-----------------

Static IR drop is at most 3% of the supply per rail, shared as 1.0% inside a slice and 2.0% at the top. The top's drop
is measured from its supply sources on the M9 straps. Macro power is taken as 3 mW for each ``fakeregfile_128x64``
and 1.5 mW for each ``fakeregfile_64x64``.

On the workload the block takes 741.2 mW (t5 sign-off): 86.2 mW in each slice (run s11) and 51.8 mW in the top's own
cells, 43.5 mW of it in the spine. Per rail that is 123 mA into each slice, or 4.0 uA/um2, against 1.0 uA/um2 over the
spine, so the grid is sized for the slices. The top's 2.0% is 14 mV. Resistances are those that sign-off uses: 0.463
ohm/sq on M5, 0.401 ohm/sq on M8 and M9, and 11.8, 8.2, 8.2 and 6.3 ohm per cut on V5, V6, V7 and V8.

A slice's current leaves through its 32 M5 straps per rail, each a supply pin 172.8 um long, and reaches the M9
straps, which are the sources, through the M5-to-M8 stacks, the M8 straps and the V8 arrays. With the current drawn
evenly along the straps, as the slice's cells draw it, the elements take:

.. list-table::
   :header-rows: 1

   * - Element
     - Size
     - Resistance
     - Current
     - Drop
   * - M8 strap between two M9 straps
     - 1.6 um wide, every 10.8 um per rail, 21.6 um long
     - 0.25 ohm/um
     - 0.94 mA, spread along it
     - 0.64 mV
   * - V8 array at an M8 and M9 crossing
     - 196 cuts
     - 0.032 ohm
     - 0.94 mA
     - 0.03 mV
   * - M5-to-M8 stack, 15 or 16 on each strap
     - 6 cuts on each of V5, V6 and V7
     - 4.7 ohm
     - 0.24 to 0.26 mA
     - 1.1 to 1.2 mV
   * - slice's M5 strap between two stacks
     - 0.12 um wide, 10.8 um long
     - 3.86 ohm/um
     - 22 uA/um
     - 1.3 mV

That is about 3 mV of the 14 mV, so M8 stays 1.6 um wide every 10.8 um and M9 1.6 um wide every 21.6 um. The M8 term
grows with the square of the M9 pitch (2.5 mV at 43.2 um). The spine, at a quarter of the slices' density, needs
less.

Sign-off reads a different path. OpenROAD's psm, which it runs, draws a macro's current from one node for each supply
pin and joins that node through 1 mohm to the centre of every rectangle of the pin. The slice's pin rectangles are
whole straps, so each strap takes its 3.85 mA at the slices' mid-height (y 88.56 um in the south row, 336.96 um in the
north row) and carries it along 0.12 um of M5 to the nearest stacks. In t5's sign-off that M5 run took about 34 mV of
the 42.6 mV on VDD, whose nearest stacks were 4.8 um and 6.0 um from mid-height (VSS had one at 1.6 um). With about
3 mV in M8 and V8, 14 mV leaves each strap 2.9 ohm from mid-height to M8. That is less than one stack, and the two
rails cannot both have a stack at mid-height, so no placement of the M8 straps meets 2.0% while the slice's pins are
whole straps.

We place the M8 pair so that the slices' mid-height lies halfway between a VSS and a VDD strap (offset 10.28 um),
which leaves 1.6 um of M5 to the first stack on either rail. Trial grids on t6's placement were analysed with
OpenROAD as sign-off analyses the top (the same analysis gives t5's sign-off figures again on t5's database), with
each slice at 86.2 mW and the top's own power spread over the cell area of the spine, the channels and the end
columns as in t5:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst node
   * - t5 as routed (sign-off)
     - 6.08%
     - 29.9%
     - slices (VDD), spine edge row at y 177.12 um (VSS)
   * - halved halo, six-row stacks, M8 offset 2.7 um
     - 7.27% (50.9 mV)
     - 5.13% (35.9 mV)
     - slices
   * - as above, M8 offset 10.28 um
     - 5.11% (35.7 mV)
     - 5.11% (35.8 mV)
     - slices
   * - as above, slice pins written as 10.8 um pieces
     - 0.60% (4.2 mV)
     - 0.69% (4.8 mV)
     - ``u_slice_7``, which has fewer stacks under the revision B band

In the last row the analysis read a copy of the slice's abstract in which each strap is cut into pieces centred on the
M8 straps of its rail in a south-row slice. The mirrored north-row slices then have their pieces 3.2 um off their
straps and read 3.4 mV against 1.6 mV. The spine reads at most 3.9 mV in every trial. The top's own path therefore
meets 2.0%, and the slices' supply pins are to be written as pieces at the stacks where the top joins them, which is
where their current enters the top's grid. The flow does not write them so yet, and until then the analysis reads
about 7.3% at the slices' supply nodes. None of the trials has been through sign-off's DRC.

Pipeline and latency
--------------------

Edges are counted from the edge at which the top accepts a word at ``in_`` (E0). The slice's own edges count from the
edge at which it samples ``in_valid``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before
   * - E0
     - ingress register (west column)
     - skid in front of it
   * - E1
     - steering register
     - slice decode, credit check, command insertion
   * - E2
     - column broadcast register
     - spine
   * - E3 (slice 0)
     - slice port register
     - slice port
   * - slice 1
     - DSS stage A
     - issue from the FIFO head, or straight from the port register when the FIFO is empty; table read
   * - slice 2
     - DSS stage B
     - the word's own mapping, 32-to-64-bit extension; mapping select (own, write history or table); low 16 bits of
       the DSN and end
   * - slice 3
     - stage C
     - upper 48 bits of the DSN and end
   * - slice 4
     - update-stage register
     - classification against the expected number; rotation by 32, 16 and 8 bytes
   * - slice 5
     - ring write registers, trimmer state, host path queue
     - one-cycle update with bypass; rotation by 4, 2 and 1 bytes; byte masks; bank addresses
   * - slice 6
     - ``out_avail``, ring read registers
     - release: ``E - R``, read hazard check, arbitration; ring macro writes
   * - E9
     - arbiter's count (east column)
     - ``out_avail`` crosses the spine
   * - E10 to E12
     - arbiter decision and grant registers
     - round-robin grant of an arrival slot, delayed by the column's distance
   * - E12 or E13
     - slice output register
     - ``out_grant`` sampled; the head of the release queue
   * - E13
     - release bus register after column 1
     - columns 0 and 1 only
   * - E14
     - egress output register
     - bypass of the egress buffer when it is empty

The bench measures 16 cycles from acceptance to ``out_valid`` at the farthest slice (bench run ``workload``).

Flow control and buffers
------------------------

- Each slice's input FIFO holds 8 words. The steering keeps a credit counter for each slice, which starts at 0 after
  reset and counts the slice's ``in_credit`` pulses. The slice returns its 8 credits after the DSS table clear.
- A stored word waits in the slice while its last byte lies at or beyond the release pointer plus 4 KB. Its credit is
  then held back, so the FIFO fills and the steering stops sending to that slice.
- Each slice's host path queue holds 4 words, which move on into its release queue. The release queue takes the
  in-order words as well and holds 4 words, the depth of the shortest grant loop.
- The egress buffer has 5 entries and the output register. The arbiter reserves 6 slots and grants only against free
  space, counting words in flight.

Grant order
-----------

One work-conserving round-robin arbiter in the east column grants arrival slots to the eight slices. After slice
``k`` is granted, the search for the next grant starts at slice ``k + 1`` (modulo 8), among slices with announced
words. Each grant is delayed by the column's distance, so exactly one word is on each stage of the single release bus,
and three busy slices each get one third of egress.

Cell counts
-----------

The first estimates (about 26,000 cells a slice and 18,000 at the top) left out most of the flip-flops and the
multiplexing of the 512-bit datapath. We take the synthesized counts with ``OOO_RANGES`` at 2, the setting nearest
those estimates, as the planned sizes. The specification's ``cells`` figure (52,000 and 36,000) is the ceiling on
synthesized cells, which sign-off holds within 1.5 times that figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Flip-flops
     - Other cells
     - Macros
     - First estimate
   * - Slice
     - 64,432
     - 15,968
     - 48,454
     - 10
     - 26,000
   * - Top
     - 32,396
     - 10,771
     - 21,617
     - 8 slices
     - 18,000

The slice's count is dominated by flip-flops and 512-bit multiplexing (the FIFO head, the rotator, the release queue),
not by the range logic. ``OOO_RANGES`` moves it by about 3,400 cells per two ranges (64,432 cells at 2, 68,086 at 4
and 71,320 at 6, from ``make range-runs``). The top's count rose from 28,917
to 32,396 when the ingress skid and the pass-through west stage took load enables in place of clock gates, because
each of their 1,857 flip-flops gained a hold multiplexer.

Layout adds cells that synthesis does not count: scan replacement keeps the count, but the clock trees, repeaters and
hold buffers add to it.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - After the tree and repair
     - Hold buffers
     - Run
   * - Slice
     - 64,432
     - 74,862
     - 7,014
     - s13
   * - Top
     - 28,917
     - 54,289
     - 6,746
     - t6

Most of the growth is hold buffers. The placed runs s2 to s6 were made with ``OOO_RANGES`` at 4, before it was set to 2, and s7 and s8
with 2.

Floorplan
---------

Slice. The side is the square root of the cell area after scan replacement (9,878 um2), an allowance for hold buffers
on the 1,436 macro inputs (four BUFx2 each, 419 um2) and the macro area (2,715 um2), divided by 0.46, rounded up to
the 2.16 um placement grid. This gives 170.6 um. The eight ring macros stand upright along the south edge as four
mirrored pairs whose pins face a shared 12 um channel (115 um in all). The two DSS macros sit on the west and east
walls just below the port edge, pins facing inward. Every port is on the north edge on M3 and M5, in the order of the
data flow (controls and ``in_meta`` at the west end, then the byte lanes with ``in_data`` and ``out_data`` interleaved
over their banks, then the descriptor and event outputs). Signals use M2 to M5. The grid has M1 and M2 rails and M5
straps, which are the slice's supply pins.

Top. The slices are placed in two rows of four either side of a west-east spine of 73.4 um, the south row R0 with its
ports up and the north row MX with its ports down. Channels between slices are 10 um. With a 2:1 aspect the end
columns are 59.5 um, and the die is 851.0 x 425.5 um. Ingress and ``pt_in_`` pins are on the west edge, egress and
``pt_out_`` on the east edge, with the pass-through bus at the spine. AXI4-Lite, clocks, resets and test pins are on
the south edge under the middle channel. An M6 band 42 um deep over the north-east slice and the east column is kept
for revision B. Signals use M2 to M7, and the M8 and M9 grid reaches the slices' M5 straps by via stacks.

The spine was first 36.7 um (die 760.3 x 380.2 um). At global routing (run t3) it overflowed by 850,764 edges, all
horizontal: at every column it carries the ingress bus (640 bits), the release bus (608 bits), the pass-through bus
and its pipeline (about 580 bits) and the slices' port connections, against about 1,700 horizontal tracks on M2, M4
and M6 after the routing adjustment. At 73.4 um the same probe (global routing with no overflow iterations) overflows
by 140,672 edges (run t4), all at the slices' port edges, with the middle of the spine nearly empty
(``doc/images/top_congestion.png``); fifteen overflow iterations took it to 5,194 edges (run t5), left at the
slices' port edges beside the east channel (``doc/images/top_global_route.png``).
