Top first full pass (run t3)
============================

Run t3 takes the top from the RTL of commit ``bd2fdb9`` through placement, the clock trees, scan stitching, repair and
global routing. The slices are timed by views written from the slice's database after its tree and repair (run s9's
predecessor on the s8 netlist, with placement parasitics), since the routed slice views were not ready when the top
started. The views' clock insertion is 168 ps earliest and 315 ps latest at SS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Notes
   * - synthesis
     -
     -
     - 28,917
     - 10,771 flip-flops
   * - placement
     - +19.4
     - +7.7
     - 42,885
     - ideal clocks
   * - trees, stitching, repair
     - -81.9
     - +2.9
     - 55,597
     - 3,266 hold buffers, 249 SLVT cells

Clock trees
-----------

The first attempt left the slices on the tree builder's macro tree, with their insertion delay from the views. The
builder padded the registers' tree to match and overshot::

    1226.25 source latency slice_grant[4]$_SDFF_PN0_/CLK ^
    -565.11 target latency u_slice_4/clk ^
     694.14 setup skew

The slices now get a tree of their own from the ``clk`` port (a buffer at the centre of each group of pins, halving
the group), padded until they arrive one insertion delay ahead of the mean of the top's registers. In t3 no padding
was needed, and the slices still arrive late::

    block tree: 8 pins at 419 ps, registers at 363 to 722 ps, 0 padding buffers

With a mean insertion of 241 ps, the slice pins should arrive at about 300 ps. The port nets themselves take 290 ps
(``clk``) and 430 ps (``pt_clk``) at SS, because the tree's root buffer stands far from the port on the south edge. A
buffer at each clock port is the next change.

Worst path
----------

The worst setup path after repair is the pass-through reset into its synchronizer, bounded to one ``pt_clk`` period.
Its port budget is measured from the mean arrival of the ``pt_clk`` registers (854 ps), which leaves 146 ps for the
wire from the south edge::

    0.0  854.4 v input external delay
        1059.7   data arrival time
        -81.9   slack (VIOLATED)   max_delay 1000 from pt_rst_n

Global routing
--------------

The top routes signals on M2 to M7, and over the slices only M6 and M7 are free. With five overflow iterations the
global router did not finish: after every fifth iteration it took the non-default rule off another clock net and
started again (GRT-0273), for over 45 minutes, and the run was stopped. A probe with no overflow iterations, on the
same database, shows why::

    Layer   Resource   Demand    Usage    Max H / Max V / Total Overflow
    M2      1673659    1209997   72.30%   25 / 1 / 457344
    M3      2144715     466545   21.75%    1 / 7 /    460
    M4      1629319     984498   60.42%   21 / 0 / 203995
    M5      1583758     131952    8.33%    1 / 5 /    312
    M6      3155630     881509   27.93%   17 / 0 / 188380
    M7      5572397      89152    1.60%    1 / 5 /    273
    Total                                 66 / 18 / 850764

The overflow is horizontal and fills the whole spine (``doc/images/top_congestion.png``, overflowing gcells in red).
The spine is 36 um high and carries, at every column, the ingress bus to the slices (640 bits), the release bus
(608 bits), the pass-through bus and its pipeline (about 580 bits) and the slices' port connections, against about
2,100 horizontal tracks on M2, M4 and M6 there before the 25% adjustment. M2 is also taken by the spine's cells. The
vertical layers are nearly empty, and M6 over the slices is not used, because a net would have to climb 175 um over
a slice and back. The next floorplan must give the spine more horizontal capacity: a taller spine (the die then
grows, at 2:1), the pass-through bus over the slices on M6, or fewer bits in flight across the spine.

Not run in t3: detailed routing, extraction, GDS, sign-off.
