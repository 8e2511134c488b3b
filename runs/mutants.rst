Mutant survivors
================

The mutant check (``signoff run --only mutants``) passes at both levels, but some mutants survive. Each survivor was
either answered with a better test or shown to change nothing that the ports can see. The figures were first from
the runs before this record, at the slice level (3.5 minutes) and at the top (9.5 minutes), both on the RTL of run
s7; the rows were updated after the bench cases of the last section, from runs on the RTL of commit ``305615f``
(slice 6.6 minutes, top 11.4 minutes for the mutant check alone).

.. list-table::
   :header-rows: 1

   * - Where
     - Mutant
     - Outcome
   * - ``dsr_dss``, flip-point hold (both levels)
     - the hold of a mapping word whose ``map_dsn`` lies near the extension's flip point is lost
     - caught now: the reorder run opens all sixteen connections with the flip point in reach and sends two mapping
       words behind an in-order word, which the lost hold turns from host path words into duplicates
   * - ``dsr_trim``, saturation of the end offset
     - the end offset is not saturated when bits 15 and 14 of the low difference differ (``end_class0``, the even
       connection of each slice; slice draw number 16)
     - caught now by the ``far_duplicate`` case, which the ``reorder`` run carries: in every connection, two in-order
       words of 64 bytes at an offset that is not a multiple of 8 each carry bytes into the next ring word, and a
       duplicate whose end lies 32,705 to 32,768 bytes below E follows on the next cycles and meets the carried bank
       at another address. The conflict holds it one cycle while the first word's advance of 64 is taken off its
       offsets; the unsaturated end wraps past -32768 and the duplicate leaves as an out-of-window host path word.
       Caught at the slice level by ``test=reorder,seed=2``
   * - ``dsr_trim``, lower neighbour of E's upper bits
     - bit 19 of the low copy inverted
     - not visible: it matters only for a word whose DSN lies below E, which is a duplicate or trimmed either way,
       and the wrong value matches only DSNs 2^35 away, while a mapped DSN lies within 2^31 + 2^32 of E
   * - ``dsr_trim_conn``, upper neighbour after a 64 KB crossing (top)
     - bit 19 of a stored neighbour stuck at 0: ``u_slice_4.u_trim.u_conn0.upper_low_two[19]`` (DSN bit 35 of
       E + 2^17), top draw number 28
     - caught now by the ``crossings`` case, which the ``unaligned`` run carries: every connection is opened up to
       4 KB below a 64 KB boundary and receives in-order words of 64 bytes that straddle their blocks until E has
       crossed that boundary and the next one (about 64 KB each), with bit 35 of the stored neighbour set. The word
       that crosses the second boundary ends in the neighbour's block while E is below it; with the bit at 0 it
       leaves as an out-of-window host path word. Caught at the top by ``test=unaligned,seed=4``
   * - ``dsr_trim_conn``, last range slot
     - bit 15 of a shifted range end cleared
     - not visible: a stored range ends between 0 and about 12 KB above the trailing base, so that bit is always 0
   * - ``dsr_dss``, write history
     - the second history entry's valid bit is not shifted
     - not visible: that entry is used only when no write shifts in, and then it was written at least one edge
       before the word's table read, which already returns the mapping; a directed case was written and did not
       catch it, and was removed
   * - ``dsr_dss``, table clear after reset (top)
     - slice 7 ends its clear two cycles early and leaves entries 0 and 1
     - not visible: table contents are used only after a mapping word has written them since the reset, since the
       valid bits are flip-flops cleared at reset; ``in_ready`` waits for the slowest slice
   * - ``dsr_release``, ring read enable at reset (top)
     - the read enable keeps no reset
     - not visible: read data enters the release queue only with a fill flag that has a reset, and a read never
       changes the memory

   * - ``dsr_rotate``, spill of a word into the next ring word (top)
     - a constant bit in the comparison ``n >= pos`` of ``word_spill``, slice 4: bit 4 of the constant 37 inverted
       (53), in ``word_spill``'s own copy of ``from_pos(last)``
     - not visible: that copy is used only in the ``first < last`` branch of ``word_spill``'s ``byte_run``, which is
       ``from_pos(d_pos) & ~from_pos(d_endpos)`` and is then masked by ``~first_block = ~from_pos(d_pos)``, so that
       branch is 0 whatever the bit. A Yosys equivalence proof of ``dsr_rotate`` against a copy with the mutant
       (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) proves 6,308 of 6,308 cells; the same change in the
       other branch leaves one unproven. The top is too large for the check's own proof
   * - ``dsr_merge_node``, descriptor of input B (top)
     - bit 29 of ``{96{slice_valid[1]}} & desc_b`` stuck at 0, ``u_merge.u_node_2`` (slice 5)
     - not visible: ``desc_b[29]`` is bit 29 of the slice's ``out_desc``, a register that ``dsr_release`` loads from the
       constant 0 of bits 31:15 at every edge at which ``out_grant`` is high, the same edge at which the reset
       ``out_valid`` (``slice_valid[1]``) rises, so the AND is 0 in every cycle after the core reset. A scratch copy
       with the mutant and a monitor of ``slice_valid[1] && desc_b[29]`` passed all fourteen bench tests with no hit
       (the same monitor on ``desc_b[1]``, which is 1, stops the ``fairness`` run at once). The top is too large for
       the check's own proof
   * - ``dsr_dss``, carry of the mapping's upper DSN bits (top)
     - ``u_slice_1.u_dss.b_hi_ones`` stuck at 0 (bits 49 to 34 of the mapping's DSN all set), top draw number 2,
       found by the top's mutant run of this update
     - caught now by the ``crossings`` case: every connection is also opened up to 4 KB below a 2^50 boundary, so its
       mappings have bits 49 to 34 set, and the in-order words that cross the boundary on them carry into bit 50;
       with the carry lost they map 2^50 below E and are dropped as duplicates. Caught at the top by
       ``test=unaligned,seed=4``

The rotator and merge node rows came from the top's mutant run after the bench change for coverage; the same run
with the earlier bench missed them too.

Bench cases for the survivors
-----------------------------

Two tests were added to the bench, ``far_duplicate`` and ``crossings`` (``tb/dsr_tb_tests.svh``), of 5 and 21
microseconds of simulation (0.2 s and 0.9 s alone), and both check every word against the reference model and read
the counters. The bench may have twelve runs at most, and the design files list twelve, so neither test has a run of
its own: the ``reorder`` run ends with the ``far_duplicate`` case and the ``unaligned`` run with the ``crossings``
cases, after all that each run did before, which is unchanged. ``+test=far_duplicate`` and ``+test=crossings`` run
them alone. The two runs now take 15 and 31 microseconds, and all twelve about 9 seconds.

Each mutant was applied by hand to a copy of the RTL of commit ``fc4f9fb`` under
``/var/cache/dsr-build/scratch/mutant_*`` (exactly the drawn place: ``end_class0`` only, ``u_slice_4``'s ``u_conn0``
only, ``u_slice_1``'s DSS only; ``305615f`` changed only the steering and the pass-through bus), and the fourteen
tests were run on it at the seeds of the design files (13 and 14 for the new tests):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fails
     - Passes
   * - end offset not saturated
     - ``reorder`` and ``far_duplicate`` (42 failed checks each, the first ``conn 0 unexpected host path word kind
       1``; ``far_duplicate`` fails the same way at seeds 21 to 28)
     - the other twelve
   * - ``upper_low_two[19]`` stuck at 0
     - ``unaligned`` (32 failed checks, the first ``conn 8 unexpected host path word kind 1``) and ``crossings``
       (89; 29 to 91 at seeds 21 to 28)
     - the other twelve
   * - ``b_hi_ones`` stuck at 0
     - ``unaligned`` and ``crossings`` (3 failed checks each: ``traffic did not drain``, then ``DUP_WORDS``; the
       same at seeds 21 to 28)
     - the other twelve

On the RTL of ``fc4f9fb`` and of ``305615f`` all fourteen tests pass, and the two new ones at seeds 21 to 28 too.
The sign-off runs with the new bench, on ``305615f``:

- ``signoff run signoff/dsr_slice.toml --only lock,design,bench,coverage,mutants -j 4``: lock, design, bench,
  coverage and mutants pass (``SIGNOFF PARTIAL``); 28 of 30 over all modules and 19 of 20 in control logic caught;
  survivors 18 (lower neighbour), 24 (last range slot) and 95 (write history), all listed above as not visible.
- ``signoff run signoff/dsr_top.toml --only lock,design,bench,coverage,mutants -j 4``: the same five pass
  (``SIGNOFF PARTIAL``); 28 of 30 and 18 of 20 caught; survivors 1 (rotator), 15 (merge node), 106 (table clear)
  and 107 (ring read enable), all listed above as not visible.

No survivor is open. The ones left are not visible at the ports; at the top the check's proof does not finish, so it
reports them as survivors.

Refused command at the rise of ``core_ready``
---------------------------------------------

With the range runs and the pass-through reset edge of commits ``dbefa15`` and ``7e3079a``, the top's draw took
mutant 10: ``~cmd_refused`` stuck at 1 in the set term of ``u_regs.command_request``. A ``CMD`` write refused at the
last ``reg_clk`` edge before ``core_ready`` rises then still raises the request, and the core takes the previous
command again, so the ``OPEN`` accepted before the core reset comes back. The ``reset_core`` case for this wrote
``CMD`` again and again at six reset lengths 3 ``clk`` cycles apart, which left some phases of the write loop against
the rise untried; in that run the mutant survived. The case now takes twelve reset lengths 1 ``clk`` cycle apart.

- The mutant applied by hand to a copy of ``rtl/dsr_regs.v`` and run through ``scripts/range_runs.sh`` at 2 ranges
  (``RANGE_REPLACE``): ``reset_core`` fails with 3 checks (``conn 5 unexpected host path word kind 1``), the other
  eleven runs pass. Without the mutant all twelve pass.
- ``signoff run signoff/dsr_top.toml --only lock,design,bench,coverage,mutants -j 4`` on the working tree of that
  change: the five pass (``SIGNOFF PARTIAL``); survivors 1 (rotator), 107 (table clear) and 108 (ring read enable),
  the ones listed above as not visible. The slice's run passes the same five with survivors 18, 24 and 95.

Lower neighbour of E's upper part after an ``OPEN``
----------------------------------------------------

Mutant: in ``dsr_trim``, the lower neighbour of the ``OPEN``'s DSN is built as ``d_dsn[39:16] + 24'd1`` where the
RTL has ``d_dsn[39:16] - 24'd1`` (``dsn_low_down``). At commit ``2f0cc0b`` every bench run passed with it. After an
``OPEN`` at a DSN whose bits 39:16 are not 0, the trimmer's lower neighbour E[63:16] - 1 then equals the upper
one, E[63:16] + 1, until E's upper part first carries. A word in the next 64 KB block whose low difference from E is
2^15 or more (96 to 128 KB above E) then matches the lower neighbour at that lap and gets a negative offset. It is
dropped as a duplicate where it should leave as an out-of-window host path word. No bench run sent a word that far
from E.

The ``neighbour_blocks`` case (``tb/dsr_tb_tests.svh``) opens every connection twice, with E[15:0] in its lowest
quarter and then in its highest, and right after each ``OPEN`` sends one word into each 8 KB sector of the 64 KB
blocks on either side of E's. Each word carries its own mapping on subflow 31. Every word below E is a duplicate
and every word past E + 4096 is out of window. The first ``OPEN`` of every fourth connection has E[39:16] at 0, and
the second ``OPEN`` of the next connection has it all ones, so the neighbours borrow from and carry into E[63:40].
The case checks the model's counts against its own, reads ``DUP_WORDS`` and ``OOW_WORDS``, and checks every host
path word against the model. The ``window`` run ends with it, after all it did before, and
``+test=neighbour_blocks`` runs it alone (512 words, 3.5 microseconds of simulation).

Runs with ``scripts/range_runs.sh`` at ``OOO_RANGES`` 2 (the top's design files and the bench), with
``RANGE_REPLACE`` giving a scratch copy of ``dsr_trim.v`` with the change; the mutant is in every slice:

.. list-table::
   :header-rows: 1

   * - Design
     - Bench
     - Outcome
   * - with the mutant
     - before the case
     - all twelve runs pass: the mutant survives
   * - with the mutant
     - with the case
     - ``window`` fails (``traffic did not drain``, then ``conn 1 host path word kind 1 at cf1000000000d5f count 41,
       expected kind 1 at 2b7d3a7c4951cd88 count 48``), the other eleven pass; ``+test=neighbour_blocks`` fails at
       seeds 1 to 5 and 21 to 23, with the first wrong host path word on conn 1 at each
   * - as committed
     - with the case
     - all twelve runs pass; ``+test=neighbour_blocks`` passes at seeds 1 to 5 and 21 to 23
   * - the mirror change in the upper neighbour (``dsn_low_up`` built with ``- 24'd1``)
     - with the case
     - all twelve runs fail, and ``+test=neighbour_blocks`` at the same eight seeds

At the slice level the check puts its mutants in ``u_slice_0`` only. A scratch copy of ``dsr_trim.v`` that makes
the change only where ``%m`` is ``dsr_tb.dut.u_slice_0.u_trim`` fails the ``window`` run in the same way, on conn 1,
and passes the other eleven. Of that slice's connections, connection 1's first ``OPEN`` (E[15:0] below 16 KB,
E[39:16] random) reaches the mutant's lap in at least the sectors at 48 KB and 56 KB of the block above E, at every
seed. Connection 0's two ``OPEN`` do not reach it: the first has E[39:16] at 0, where the mutant's neighbour differs
from the upper one, and the second has E[15:0] in the highest quarter, where no word of the block above E is at that
lap.

With the case in the bench, ``signoff run --only lock,design,bench,coverage,mutants -j 6`` passes those five checks at
both levels (``SIGNOFF PARTIAL``, working tree of this change on ``2f0cc0b``). Neither draw took this mutant (each
``mutants.csv`` lists 50); the survivors are slice 18, 24 and 95 and top 1, 107 and 108, each listed above as not
visible. ``make range-runs`` without synthesis passes all 36 runs at 2, 4 and 6 ranges.
