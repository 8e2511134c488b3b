Design review
=============

The plan was reviewed against the requirements before design work began, and again later. Each row is a fault that
was shown with a concrete case, the fix that the plan took, and the test or run that covers it. Rows 1 to 10 come
from the first review, rows 11 to 16 from the second, and rows 17 to 25 from the review of the top's clock H-tree
(doc/plan.rst, Clock trees), read on its trial on t6's placement. Rows 17 to 21 and 23 are fixed in the flow and
were seen in run t8 up to global routing (runs/top_fifth_pass.rst); rows 22, 24 and 25 are open, and detailed routing
of the new tree has not been run.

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
     - bench run ``reorder``, and every bench run with the design and the model at ``OOO_RANGES`` 2, 4 and 6
       (``make range-runs``); trimmer pipeline model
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
     - bench run ``window``, also at ``OOO_RANGES`` 4 and 6 (``make range-runs``); trimmer pipeline model
   * - 15
     - The transmit DMA sends a word in the first ``pt_clk`` cycle after ``pt_rst_n`` rises, while the internal
       reset is still held by its synchronizer, and the word is lost.
     - minor
     - ``pt_in_valid`` may be high at the fifth ``pt_clk`` edge at which ``pt_rst_n`` is high, and at no earlier one.
       A word is sent on the first permitted edge in the test.
     - bench run ``reset_pt``
   * - 16
     - The arrival of ``reg_clk`` at its port 40 ps after ``clk`` fails hold on a core-to-register path that closed
       with 5 ps of slack, and block sign-off does not see it.
     - serious
     - The integration notes bound the difference of the two ports' arrivals to 20 ps either way, and the
       constraints add it to the uncertainty between ``clk`` and ``reg_clk``.
     - top constraints (``func`` mode) and the sign-off timing run
   * - 17
     - The net from each bar buffer in a channel (y 165.8 um) to its column buffers in the spine (y 212.8 um) is an
       L, and the global router takes the spine leg: ``clkbuf_blocks_1_clk`` runs 185 um on M4 along the spine's
       middle at x 520 to 705, a band with 292 overflowing gcells in t6.
     - serious
     - Each channel buffer is split into one drop buffer for each neighbouring column, so that every net below the
       bar has one load and only the two legs of an L to choose from, and clock nets that drive buffers route on M6
       and M7.
     - guide lengths of the ``clkbuf_blocks*`` nets by layer after global routing: in t8 every drop runs 93 to 96 um
       on M6 over the slice and 52 um on M7 into the spine, and no tree net has a guide along the spine below M6
   * - 18
     - The bar's row (y 165.8 um) lies in a VSS M8 band, where the grid's M5-to-M8 stacks leave M6 pads every 5.4 um
       and the router's capacity is 0; the top's own M6 signals also overflow at y 158 to 172 um over the south-east
       slices.
     - serious
     - The bar takes the middle of the free gap between two M8 straps nearest to its target depth, found from the
       grid's shapes at the tree stage (t8: 161.73 um in the gap from 158.98 to 164.98 um).
     - global routing with no overflow (t8: 0 after 10 iterations)
   * - 19
     - In the overflow iterations the router takes the double-width rule off a bar (GRT-0273 on
       ``clkbuf_blocks_1_clk``) and starts its 15 iterations again; the database keeps the rule, so detailed routing
       must fit a wide wire into narrow guides.
     - serious
     - Rows 17 and 18.
     - no GRT-0273 in t8's global routing log; detailed routing of the tree not yet run
   * - 20
     - The padding balances the slices against the top's registers at SS only. The slice's insertion scales by 0.71
       from SS to FF and the top's tree by 0.555, so at FF the slices' registers come 39 ps after the top's mean,
       against 17 ps before it at SS, and every top-to-slice path loses 39 ps of hold.
     - serious
     - The padding goes by the mean of the SS offset (late arrivals) and the FF offset (early arrivals), and the log
       prints both after every buffer.
     - t8's tree-stage log: -0 ps at SS and -1 ps at FF after 4 buffers; 3 hold cells on slice inputs after repair
   * - 21
     - 64 ``pt_out_data`` registers behind ``u_passthru.u_east.gen_group[7].u_gate`` are up to 75 ps after the
       ``pt_clk`` mean at SS, against sign-off's 50 ps; the gate is fed from a leaf 155 um away.
     - serious
     - A port register later than half the bound has the clock gate above it taken up one level, onto its leaf
       buffer's input net.
     - t8's tree-stage line ``port registers: pt_clk``: -9 to +11 ps; sign-off's port-skew check not yet run
   * - 22
     - The slices' ``clk`` pins are register clock pins in their views, so the column nets are leaf nets that the
       clock layer range does not cover; global routing put them on M3 through the slices' pin field.
     - minor
     - Pre-route the drops, or put the slice's ``clk`` pin on M5.
     - route lengths by layer of the column nets
   * - 23
     - The root padding's target uses the pins' arrival before the padding unloads the port net (323 ps), and the
       pins then move to 303 ps, which leaves the top's mean 17 ps late.
     - minor
     - The pins are measured again after every padding buffer, and the block tree is built after the port registers,
       whose 742 buffers moved the mean by 20 ps in t8.
     - tree-stage log: top mean within the 5 ps tolerance of the pins plus one slice insertion
   * - 24
     - The slices' tree and the top's part at the ``clk`` port, so there is no common path to credit: about 44 ps of
       OCV on every top-to-slice path, and 29 ps more on ``clk`` to ``reg_clk`` paths from the 17 ``reg_clk`` pad
       buffers.
     - minor
     - Take both trees from a common trunk after the port, with the padding below the split.
     - CRPR on these paths in the repair stage's timing report
   * - 25
     - At SS the bar ends see 114 ps of slew and the slice clock pins 59 to 63 ps, close to sign-off's 60 ps limit
       for clock pins at TT.
     - minor
     - Shorter bars or stronger bar buffers.
     - sign-off's clock slew check at TT
