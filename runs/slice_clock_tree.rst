Slice clock tree and scan stitching
===================================

These probes ran on the placed database of run s8 (the RTL before the DSS change), each from the same placement with
the tree builder and the constraints of the flow, and were judged by the timing right after the tree, with parasitics
estimated from placement. None of them is kept as a database.

Register files on the tree
--------------------------

With the register files left on the clock net, the builder put their 20 clock pins and the 24 clock gates on one
macro tree and the 2,145 free flip-flop clusters on a register tree, padded with 17 delay buffers. Hanging each
register file's pins on the leaf net of its nearest flip-flop then loaded that leaf far beyond its buffer::

    ^ clkbuf_5_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)      193.2
    ^ u_ring.g_bank[0].u_bank.u_macro/wclk (fakeregfile_128x64)   701.5   (508.3 ps on the leaf)
    -531.5   slack (VIOLATED)   hold at FF, waddr_in[6]

Each register file now gets a leaf buffer of its own beside its pins, driven from the parent of that leaf. The padding
of the free registers' root left them behind the gated registers, so it is removed after the tree.

.. list-table::
   :header-rows: 1

   * - Probe
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Clock latency at SS (ps)
   * - register files on a flip-flop's leaf net
     - -485 (clock gate enable)
     - -531.5
     - up to 861 (a register file)
   * - a leaf buffer per register file
     - -338.4
     - -139.2
     - 148 to 444
   * - and the padding removed
     - -237.5
     - -103.0
     - 118 to 369
   * - and every clock gate cloned per 64 registers
     - -745.1
     - -147.5
     - 148 to 444

Cloning the clock gates (306 copies) made each gated branch short, but the enable then fanned out to every copy and
the gating check at the copies failed by 745 ps. The clones were dropped. The remaining spread comes from gates that
drive registers across much of the slice (``u_in.g_entry``), and repair after the tree closes it (below).

Scan stitching
--------------

With the chains stitched by location before the tree, 12,708 endpoints failed hold after the tree (5,040 of them scan
inputs, most by 0 to 10 ps), and hold repair stopped at its buffer limit::

    [INFO RSZ-0032] Inserted 14463 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Stitching after the tree, with the flip-flops of one clock leaf kept together on a chain, left 3,170 endpoints. The
first hold pass on s8 then stopped after 399 buffers at -28.3 ps (RSZ-0064), so the flow runs a second pass. On the
new RTL (run s9) the first pass inserted 6,522 buffers and met hold with its 5 ps margin.

Not checked here: routed parasitics, and hold at SS.
