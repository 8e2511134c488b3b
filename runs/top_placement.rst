Top placement
=============

The top was synthesized with ``dsr_slice`` as a black box and placed with the eight slices from an abstract of the
placed slice (run s3's slice), timed against its SS and FF timing models (``make top-place``, run t1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 28,967 (10,762 flip-flops), against a planned 18,000
   * - Placed cells
     - 42,646
   * - Die
     - 760.32 x 380.16 um (planned 580 x 290), set by the slice's size
   * - WNS / TNS at SS
     - -98.8 ps / -0.85 ns
   * - Setup at FF, hold at FF
     - +162.3 ps, +7.5 ps

Worst paths::

    Startpoint: u_passthru.word_count[2]$_SDFFE_PP0P_
    Endpoint: u_passthru.u_gray_sync.async_in[29]$_SDFFE_PP0P_
                                 -98.8   slack (VIOLATED)
    Startpoint: out_ready (input port clocked by clk)
    Endpoint: u_merge.free_slots[2]$_SDFFE_PN1P_
                                 -68.5   slack (VIOLATED)
    Startpoint: u_regs.u_counters.dup_sum[0]$_SDFF_PN0_
    Endpoint: u_regs.u_counters.dup_words[31]$_SDFF_PN0_
                                 -10.3   slack (VIOLATED)

- The pass-through word counter increments 32 bits and converts to Gray code in one ``pt_clk`` cycle. The fix is a
  split increment and a Gray register loaded from the registered count.
- ``out_ready`` arrives 500 ps into the cycle and feeds the free-slot arithmetic of the egress buffer directly.
- The event counters add a 32-bit sum in one cycle.

Global placement needed 83% of routability inflation before it stopped at the iteration with the least congestion,
so the spine is crowded. Global routing has not been run, and its congestion is the next thing to judge.

Not run: scan stitching, clock trees, hold repair, routing. The slice abstract and models come from run s3's RTL, not
the current one.
