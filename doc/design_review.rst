Design review
=============

The plan was reviewed against the requirements before design work began, and again later. Each row is a fault that
was shown with a concrete case, the fix that the plan took, and the test or run that covers it. Rows 1 to 10 come
from the first review and rows 11 to 16 from the second.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Expected 1000, ranges [1200,1300) and [1400,1500), arrival [1000,1460). A loop that absorbs one range gives
       1460 and keeps a stale range, and the connection stalls. A bridging out-of-order arrival fails the same way.
     - serious
     - The arrival is compared with every range in parallel. An in-order arrival absorbs the whole prefix it
       reaches, and an out-of-order one merges with every range it touches.
     - bench run ``reorder``; trimmer pipeline model
   * - 2
     - A = [1000,1064) and B = [1064,1128) back to back on one connection. B is classified against expected 1000
       while A is updated, becomes a range, and the run stops at 1064. A reinjected copy of A right behind A
       advances expected twice.
     - serious
     - Classification gives offsets from the expected number it saw, and the update stage subtracts the advance of
       the word ahead and decides itself.
     - bench run ``reorder``; trimmer pipeline model
   * - 3
     - ``out_ready`` low for 100 cycles while one connection receives in order at full rate, or eight slices release
       at once with a 74-word burst to one connection. Word 64 overwrites ring word 0 before it is read.
     - serious
     - A stored word waits while its last byte is at or beyond the release pointer plus 4 KB, and holds its credit.
       The pointer advances only after the read is issued.
     - bench run ``window``; message model
   * - 4
     - ``in_ready`` is high and the reset reaches the logic at the same edge, so the parser's word is lost. On
       AXI4-Lite an accepted write never gets its response.
     - serious
     - Both edges of each reset are synchronized, and each port's ready flip-flop is reset one cycle before the
       logic behind it.
     - bench runs ``reset_core``, ``reset_reg``, ``reset_all``
   * - 5
     - The pass-through word counter reads 5 (Gray 0111). A synchronous clear changes three bits at once, and the
       register side samples 0100, a count that never existed.
     - serious
     - The pass-through reset is synchronized into ``reg_clk``, the register side freezes its copy, and the counter
       clears only after the freeze is in place.
     - bench run ``reset_pt``
   * - 6
     - The pass-through input cannot refuse a word during its reset, so a packet loses its last word.
     - minor
     - ``pt_in_valid`` must be low during ``pt_rst_n``, and words presented then are not forwarded.
     - bench run ``reset_pt``
   * - 7
     - A two-level merge with two busy slices in one column and one alone in another gives a quarter, a quarter and
       a half.
     - minor
     - One 8:1 round-robin arbiter grants arrival slots, and the column nodes put the granted word on a single
       release bus.
     - bench run ``fairness``
   * - 8
     - Eight upright ring macros with 15 um gaps need 172 um in one row, and turned they need 269 um, against a slice
       side of about 124 um.
     - serious
     - Four mirrored pairs along the far edge, pins facing a shared 12 um channel, 115 um in all.
     - floorplan check script; global route of the slice without overflow
   * - 9
     - Keeping all north-east M6 and M7 for revision B leaves the east slice column about 3,000 long wires for about
       3,100 usable tracks.
     - serious
     - Only a 42 um band of M6 and M7 at revision B's pins are kept, and the spine carries one release bus in place
       of four.
     - top global route congestion in revision A; the revision B route
   * - 10
     - The cell estimates leave out placed buffers. The top comes to about 31,000 placed cells, and the 1,436 macro
       inputs of a slice need 2,900 to 7,200 hold buffers.
     - minor
     - Synthesized and placed estimates are stated apart, and the slice is sized from a cell area that includes hold
       buffers.
     - cell counts of the first synthesis and placement in the run table
   * - 11
     - With the window ending at the release pointer plus 4 KB, expected = release = 0 and bytes 0-63 missing, a
       word at 4096 waits for ring word 0 with the missing word behind it in the same FIFO, and every connection of
       the block hangs. With egress stalled, release 0 and expected 4096, the next in-order word is sent to the host
       path.
     - serious
     - The window ends at expected plus 4 KB. Data beyond it goes to the host path, and data inside it waits only
       while it lies beyond the release pointer plus 4 KB, which depends on in-order data alone.
     - bench run ``window``; message model (both rules)
   * - 12
     - Expected 0. Segment 8192-9215 is out of window and goes to the host, which keeps and acknowledges it. Bytes
       0-8191 arrive and are released. The sender never resends 8192-9215, bytes 9216-12287 stay in a range, and the
       connection hangs.
     - serious
     - An ``ADVANCE`` command moves the expected number and the release pointer past bytes that the host holds,
       absorbing the ranges it reaches. The integration notes say when the host must use it.
     - bench run ``advance``; message model
   * - 13
     - A segment covering bytes 0-1459 leaves the tail of ring word 22 in bytes 0-51. A segment from 1460 writes
       bytes 52-63 of word 22 in the cycle in which the reader fetches it, so bank 6 is read and written at one
       address. A real macro may return corrupt bytes.
     - serious
     - Each bank's write address is compared with the read address and the read is held while they match. The
       memory model returns corrupt data for a read and a write at one address.
     - bench run ``unaligned``
   * - 14
     - ``OOO_RANGES`` 4, expected 0, ranges at 128, 256, 384 and 512. A word for 640-703 is in window, touches no
       range and needs a fifth one, and has no defined outcome.
     - serious
     - Such a word goes to the host path with descriptor kind 2, is counted in ``FULL_WORDS``, and changes no state.
     - bench run ``window``; trimmer pipeline model
   * - 15
     - The transmit DMA sends a word in the first ``pt_clk`` cycle after ``pt_rst_n`` rises, while the internal
       reset is still held by its synchronizer, and the word is lost.
     - minor
     - ``pt_in_valid`` must stay low until the fourth ``pt_clk`` edge after ``pt_rst_n`` rises. A word is sent on the
       first permitted edge in the test.
     - bench run ``reset_pt``
   * - 16
     - The arrival of ``reg_clk`` at its port 40 ps after ``clk`` fails hold on a core-to-register path that closed
       with 5 ps of slack, and block sign-off does not see it.
     - serious
     - The integration notes bound the difference of the two ports' arrivals to 20 ps either way, and the
       constraints add it to the uncertainty between ``clk`` and ``reg_clk``.
     - top constraints (``func`` mode) and the sign-off timing run
