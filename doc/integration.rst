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
must hold ``pt_in_valid`` low while ``pt_rst_n`` is low and for the first three ``pt_clk`` edges after it rises, since
the bus has no ready and a word then is lost without notice.

Host software
-------------

- Open a connection with ``CMD_DSN_LO``, ``CMD_DSN_HI`` and an ``OPEN`` command before the parser sends its words, and
  wait for ``CMD_STATUS.busy`` to fall.
- Egress words with ``kind`` 1 or 2 are host path words. The host either drops them, so that the sender
  retransmits the bytes, or keeps them and acknowledges them. In the second case it must issue ``ADVANCE`` to the end
  of the bytes that it holds contiguously from the connection's expected number, or the connection waits for bytes
  that the sender will never send again.
- Counters wrap at 32 bits and clear at a core reset.

Physical
--------

- Revision A pins: ingress and pass-through input on the west edge, egress and pass-through output on the east edge,
  AXI4-Lite, clocks, resets and test pins on the south edge, with ``pt_clk`` and ``pt_rst_n`` on the west edge.
- Revision B moves every egress pin to the east third of the north edge and raises the egress output delay to
  611 ps.
- Signals use M2 to M7. The top's supply grid is on M8 and M9, and the chip connects to its M9 straps.
