Integration notes
=================

These notes are for the chip team that places ``dsr_top`` and connects it to the parser, the host DMA, the transmit
DMA and the register network.

Clocks
------

- ``clk`` runs at 900 MHz. ``reg_clk`` is ``clk`` divided by 2 in the chip clock generator, with its rising edges
  aligned to rising edges of ``clk``. The block times every path between the two domains as a synchronous path.
- The arrival of ``reg_clk`` at its port may differ from that of ``clk`` at its port by at most 20 ps, early or late,
  at every corner. The block's constraints add these 20 ps to the setup and hold uncertainty of every path between
  the two clocks, so chip timing must hold the two ports to this window.
- ``pt_clk`` runs at 1.0 GHz and is asynchronous to both. Only the pass-through word counter and the pass-through
  reset cross from it, through synchronizers.
- Every clock must run while its reset is asserted, because every flip-flop has a synchronous reset.

Resets
------

The three resets are asynchronous at the ports and are synchronized inside the block. Their minimum lengths, and
what each clears, are given in the interface specification (section Resets). The parser must not expect
``in_ready`` until the DSS table clear has finished, about 70 ``clk`` cycles after ``rst_n`` rises. The transmit DMA
must hold ``pt_in_valid`` low while ``pt_rst_n`` is low. After the release, ``pt_in_valid`` may be high at the fifth
``pt_clk`` edge at which ``pt_rst_n`` is high, and at no earlier one. The bus has no ready, and an earlier word may be
lost without notice.

Host software
-------------

- Open a connection with ``CMD_DSN_LO``, ``CMD_DSN_HI`` and an ``OPEN`` command before the parser sends its words, and
  wait for ``CMD_STATUS.busy`` to fall.
- Egress words with ``kind`` 1 or 2 are host path words. The host either drops them, so that the sender
  retransmits the bytes, or keeps them and acknowledges them. In the second case it must issue ``ADVANCE`` to the end
  of the bytes that it holds contiguously from the connection's expected number, or the connection waits for bytes
  that the sender will never send again.
- The counters at 0x40 to 0x58 wrap at 32 bits and clear at a core reset.

Physical
--------

Two revisions of the same logic and the same partitions: revision A as built by the flow, and revision B, an ECO on
revision A's routed top (``eco/``) that moves the egress pins and raises the egress output delay. Both are 851.04 x
425.52 um, with the eight slices in two rows about the 73.4 um spine. Signals use M2 to M7. The top's supply grid is
on M8 and M9, and the chip connects to its M9 straps.

Pins
~~~~

Every signal pin is 0.5 um deep from the die edge, one track wide, on its own track. The order along an edge is the
order of the data flow: the handshake, then the data bits from 0 up, then the side bits. ``make handoff`` writes each
revision's LEF with every pin's shape; the figures below are from run t5 (revision A) and its revision B ECO
(:doc:`../runs/revb_eco`).

.. list-table::
   :header-rows: 1

   * - Ports
     - Revision A
     - Revision B
   * - ``in_valid``, ``in_ready``, ``in_meta[127:0]``, ``in_data[511:0]``
     - west edge, M4 and M6 alternating, in two halves beside the spine: y 136.5 to 176.0 and 249.5 to 289.0 um
     - as revision A
   * - ``pt_clk``, ``pt_rst_n``, ``pt_in_valid``, ``pt_in_last``, ``pt_in_keep[63:0]``, ``pt_in_data[511:0]``
     - west edge at the spine, M4 and M6, y 177.0 to 248.5 um
     - as revision A
   * - ``pt_out_valid``, ``pt_out_last``, ``pt_out_keep[63:0]``, ``pt_out_data[511:0]``
     - east edge at the spine, M4 and M6, y 177.2 to 248.3 um
     - as revision A
   * - ``out_valid``, ``out_ready``, ``out_desc[95:0]``, ``out_data[511:0]``
     - east edge, M4 and M6, in two halves beside the spine: y 138.5 to 176.0 and 249.5 to 287.1 um
     - north edge, east third, all on M7, east to west ``out_valid`` (x 849.04 um), ``out_ready`` (848.66),
       ``out_data[0]`` to ``out_data[511]`` (848.27 to 653.97), ``out_desc[0]`` to ``out_desc[95]`` (653.58 to
       617.49), at a pitch of 0.384 um, over the 42 um band of M6 kept for them; the handshake stands at the east
       end, nearest the egress registers (pin stage on run t13, content of ``942dbf4``)
   * - AXI4-Lite, ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``, ``test_mode``, ``scan_en``
     - south edge under the middle channel, M3, M5 and M7, x 421.5 to 429.6 um, the clocks and resets at the centre
       (``clk`` on M7 at 425.42 um, ``reg_clk`` on M3 at 425.49 um)
     - as revision A
   * - ``scan_in[35:0]``; ``scan_out[35:0]``
     - south edge, M3, M5 and M7: x 236.6 to 244.5 um; x 606.5 to 614.5 um
     - as revision A
   * - ``VDD``, ``VSS``
     - the M8 and M9 straps (1.6 um wide; M8 at a pitch of 10.8 um, M9 at 21.6 um), 78 and 79 shapes
     - as revision A

A pin's exact place is in the LEF of ``make handoff`` and, for revision B, in ``reports/1_pins_pin_map.txt`` of the
ECO's build folder.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean arrival of its clock at the block's registers (``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``), not from the clock pin. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs see 4 fF.
An input delay is the time outside the block before the port, an output delay the time outside after it; the block
meets its paths with these, and the chip must leave the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode, -max / -min (ps)
     - Shift mode, -max / -min (ps)
   * - ``in_valid``, ``in_data``, ``in_meta`` (in); ``in_ready`` (out)
     - ``clk``
     - 500 / 0
     - 500 / 0
   * - ``out_valid``, ``out_data``, ``out_desc`` (out)
     - ``clk``
     - 500 / 0 in revision A, 611 / 0 in revision B
     - 500 / 0 (both revisions)
   * - ``out_ready`` (in)
     - ``clk``
     - 500 / 0
     - 500 / 0
   * - ``pt_in_*`` (in); ``pt_out_*`` (out)
     - ``pt_clk``
     - 400 / 0
     - 400 / 0
   * - AXI4-Lite inputs and outputs
     - ``reg_clk``
     - 1000 / 0
     - 1000 / 0
   * - ``scan_in``, ``scan_out``: chains 0 to 33, 34, 35
     - ``clk``, ``reg_clk``, ``pt_clk``
     - 100 / 0 (static in this mode)
     - 3000 / 0
   * - ``rst_n``, ``reg_rst_n``, ``pt_rst_n``
     - ``clk``, ``reg_clk``, ``pt_clk``
     - input delay 0; at most one period of the receiving clock to the synchronizers (1111, 2222 and 1000 ps), no
       hold
     - as functional mode
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1

The clocks are 1111 ps (``clk``), 2222 ps (``reg_clk``, generated from ``clk``) and 1000 ps (``pt_clk``) in
functional mode, and 10 ns each in shift mode. The SDC files are ``constraints/dsr_top_func.sdc`` and
``constraints/dsr_top_shift.sdc``; revision B's functional mode is ``constraints/dsr_top_revb_func.sdc``, which
reads revision A's whole and sets the egress outputs' -max to 611 ps. Revision B's shift mode is revision A's.

Clock arrival
~~~~~~~~~~~~~

The arrival of ``reg_clk`` at its port may differ from that of ``clk`` at its port by at most 20 ps, early or late,
at every corner (see Clocks). No other bound on the clock ports' arrivals is assumed: ``pt_clk`` is asynchronous to
both.

Reset lengths and order
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clock that must run during it
     - Ready after it rises
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk``
     - ``in_ready`` within 100 ``clk`` cycles (the DSS table clear takes 64)
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - ``reg_clk``
     - the AXI4-Lite readies within 4 ``reg_clk`` cycles
   * - ``pt_rst_n``
     - 16 ``pt_clk`` cycles
     - ``pt_clk``
     - ``pt_in_valid`` may be high at the fifth ``pt_clk`` edge at which ``pt_rst_n`` is high, and at no earlier one

The three resets are independent: none needs another first, and a reset of one domain does not disturb the others.
At power-up the chip holds all three for their minimum lengths with every clock running. Host software then waits
for ``CMD_STATUS.core_ready`` and ``busy`` low before its first command (Host software).

Power
~~~~~

- Supplies: ``VDD`` and ``VSS`` only, one domain, on the M8 and M9 straps; the chip feeds the M9 straps.
- 746.8 mW on the bench's workload at 900 MHz, the slices included: sign-off's power check on run t12 (slice
  views of run s18), :doc:`../runs/top_eighth_pass`, 747.0 mW on run t13, 747.4 mW on run t15 and 747.0 mW on
  run t16 (slice sign-off run s19), :doc:`../runs/top_eleventh_pass`, 747.3 mW on run t17 and 747.5 mW on run t18,
  :doc:`../runs/top_twelfth_pass`, 747.6 mW on run t20, :doc:`../runs/top_thirteenth_pass`; a slice alone reads
  86.9 mW (run s19). Revision B changes no
  logic; its trial on t5 added 519 buffers and resized 869 cells (:doc:`../runs/revb_eco`). Its power has not been
  measured.
- Static IR drop, specified at 2.0% of the supply for the top and 1.0% for a slice: 0.78% on VDD and 1.06% on VSS
  at the top in run t12, 0.787% and 1.060% in run t13, 0.79% and 1.00% in run t15 and 0.77% and 1.08% in run
  t16 (met; sign-off's ``ir`` check passes on t17 and t18 too, and reads 0.77% and 1.08% on t20), and within the
  slice's 1.0% in slice run s19.

Views
~~~~~

``make handoff`` builds, for each revision, into ``$(BUILD)/handoff/revA`` and ``$(BUILD)/handoff/revB``
(``eco/revb.mk``; revision A from ``$(BUILD)/dsr_top``, revision B from ``$(BUILD)/dsr_top_revb``):

- ``dsr_top.gds``, the layout with the slices' layout merged in;
- ``dsr_top.lef``, the abstract (``write_abstract_lef -bloat_occupied_layers``);
- ``dsr_top_ss.lib``, ``dsr_top_tt.lib`` and ``dsr_top_ff.lib``, timing models (``write_timing_model``), each
  written in an openroad session of its own corner from the functional SDC without the clock ports' driving cells;
- ``dsr_top.v``, the final netlist;
- ``dsr_top_ss.spef``, ``dsr_top_tt.spef`` and ``dsr_top_ff.spef``: the final stage's one extraction, since ASAP7
  has one set of RC rules, under each corner's name;
- ``dsr_top_func.sdc`` and ``dsr_top_shift.sdc``, each mode's constraints as read on the final database, written
  out flat by ``write_sdc``.

The views are built, not committed. A timing model gives the paths between ports and registers only; the slices'
insides are in their own views (``make slice``).

What is signed off
~~~~~~~~~~~~~~~~~~

Only the sign-off command's verdict SIGNOFF PASS counts.

- The slice ``dsr_slice``: signed off. Run s19's whole sign-off run says ``SIGNOFF PASS dsr_slice: 28 passed``
  (:doc:`../runs/slice_s15`).
- Revision A of the top: not signed off yet. Run t20's sign-off run without drc and mutants
  (:doc:`../runs/top_thirteenth_pass`) passes every timing item: setup +15.5 ps at SS, hold +5.4 ps at FF, port
  skew at most 34.9 ps, clock slew 42.4 ps, no slew pin over; routing (no violation, no open net), LVS, IR drop
  (0.77% VDD, 1.08% VSS), the bench and the gate simulation pass. Sign-off's drc last passed on t16, on the 740
  windows it drew (:doc:`../runs/top_eleventh_pass`). Flat timing across the levels misses functional setup by
  8.18 ps on ``in_valid`` into ``in_ready`` (the project's own check; ``signoff/pending``).
- Revision B: its configuration is ``signoff/dsr_top_revb.toml``, with the 611 ps egress budget ahead of the
  locked limits (``signoff/dsr_top_revb_egress.toml``) and a ``[frozen]`` table that keeps revision A's ports,
  logic, clock tree and outline. On run t20 it was routed with no violation (:doc:`../runs/revb_eco`): 1,262
  cells added or resized and 808 moved, within the ECO's 1,500 and 3,000, and the clock network unchanged. The
  egress wires to pins over the north-east slice follow a track plan along the 42 um M6 band (median 104.8 um,
  against 379.6 um on t18, where the global router had sent them south over the slice). It is not signed off: the
  egress outputs miss by up to 98.4 ps at SS at 39 outputs on the routes (t18: 380.9 ps at 295), and ``out_ready``
  by 34.5 ps (t18: 92.4 ps). Its sign-off run on t20 (every check but drc and
  mutants) says SIGNOFF FAIL: slack, electrical (1 slew pin), static IR drop (4.90% on VDD at the port buffers
  along the east column's west edge) and routing (54 spacing markers) fail; ``frozen``, ``equiv``, LVS, clocks,
  the bench and the gate simulation pass.
- The figures on this page name their runs; none of them is a signed-off figure.
