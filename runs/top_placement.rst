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

Fix (run t2)
------------

- The pass-through counter is two 16-bit halves, with the carry into the upper half decided a word ahead. The Gray
  register takes the code of the registered count one ``pt_clk`` cycle later, so it still changes by at most one bit
  per edge and always holds a count that the counter held. The clear still comes 12 cycles into the reset, while the
  register side is frozen.
- The egress buffer gets a freed slot back one cycle late, from the registered ``out_valid`` and ``out_ready``, so
  ``out_ready`` reaches one flip-flop only. The grant decisions are the same in every cycle, since the arbiter already
  reserved a slot for that cycle.
- Each event counter is a 16-bit low half, a 16-bit high half and a flag kept a step ahead.

.. list-table::
   :header-rows: 1

   * - Path
     - t1 (ps)
     - t2 (ps)
   * - ``word_count`` to the Gray synchronizer input
     - -98.8
     - +227
   * - ``out_ready`` to ``u_merge.free_slots``
     - -68.5
     - +143.8 (``out_ready`` to ``evt_out``)
   * - event counter add
     - -10.3
     - +91.3
   * - worst of the run
     - -98.8
     - +35.4 (``pt_out_valid`` to its port)

Old and new RTL were compared in random simulation (600,000 cycles for the counters, 140,000 pass-through words with
six resets) and all twelve bench runs pass. ``PT_WORDS`` now trails the bus by one more ``pt_clk`` cycle, which the
interface leaves open.

Global placement needed 83% of routability inflation before it stopped at the iteration with the least congestion,
so the spine is crowded. Global routing has not been run, and its congestion is the next thing to judge.

Not run: scan stitching, clock trees, hold repair, routing. The slice abstract and models come from run s3's RTL, not
the current one.
