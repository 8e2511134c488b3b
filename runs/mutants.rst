Mutant survivors
================

The mutant check (``signoff run --only mutants``) passes at both levels, but some mutants survive. Each survivor was
either answered with a better test or shown to change nothing that the ports can see. The figures are from the last
runs before this record, at the slice level (3.5 minutes) and at the top (9.5 minutes), both on the RTL of run s7.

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
     - the end offset is not saturated when bits 15 and 14 of the low difference differ
     - open: visible only for a word 16 KB to 32 KB below E held one cycle in the update stage by a ring-bank
       conflict behind two in-order words that each carried bytes into the next ring word; no case reaches it yet
   * - ``dsr_trim``, lower neighbour of E's upper bits
     - bit 19 of the low copy inverted
     - not visible: it matters only for a word whose DSN lies below E, which is a duplicate or trimmed either way,
       and the wrong value matches only DSNs 2^35 away, while a mapped DSN lies within 2^31 + 2^32 of E
   * - ``dsr_trim_conn``, upper neighbour after a 64 KB crossing
     - bit 19 of a stored neighbour stuck at 0
     - open: visible after E crosses a 64 KB boundary with DSN bit 35 of E + 2^17 set; the runs send about 36 KB
       per connection, so no case crosses such a boundary yet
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
     - a constant bit in the comparison ``n >= pos`` of ``word_spill``, slice 4
     - open: not analysed yet; the top is too large for the check's proof, and the slice draw does not contain it
   * - ``dsr_merge_node``, descriptor of input B (top)
     - bit 29 of ``desc_b`` stuck at 0
     - open: bit 29 is a reserved descriptor bit that the slices drive to 0, so it is probably not visible, but the
       check's proof did not finish at the top

The last two came from the top's mutant run after the bench change for coverage; the same run with the earlier
bench missed them too. The open survivors need long or rare sequences, or a proof that finishes. They stay as listed misses until a case reaches them.
