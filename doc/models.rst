Protocol models
===============

We check the reassembly protocol of the interface specification with two small Murphi models. The message model
follows segments from the sender to the host through the input FIFO, the state table, the ring and egress, one
whole word at a time. The pipeline model follows the trimmer cycle by cycle, with its classification stage reading
``E`` one cycle before the update stage writes it. Both are checked with rumur and run by ``make model`` outside CI.

Message model
-------------

``model/dsr_messages.m`` holds one connection with two subflows. The sender also plays the network, so it picks the
order in which words reach the input FIFO. It may send any unit from ``R`` up to one unit past the window on either
subflow, which gives reordering, duplicates and reinjected copies on the other subflow. A two-unit segment carries a
DSS mapping and arrives either as one word or as two, where the second word has no mapping and is placed by the DSS
table.

The receiver keeps ``E``, ``R``, the sorted range table, the ring with the DSN of each unit it holds, and a host path
queue in front of egress. The trimmer takes the head of the FIFO and applies rules 1 to 5 of the specification, with
the window ending at ``E + WINDOW`` and a stored word waiting at the head while its last unit is at or beyond
``R + WINDOW``. Egress sends in-order words from ``R`` to the end of the ring word or to ``E``. The host may keep or
drop each host path word, and when it holds bytes from ``R`` onwards it sends ``ADVANCE`` through the FIFO.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - unit
     - 32 bytes
     - smallest amount of data
   * - ``DATA``
     - 7 units
     - data sent on the connection
   * - ``WINDOW``
     - 6 units
     - window and ring, three ring words
   * - ``RING_WORD``
     - 2 units
     - one 64-byte ring word
   * - ``MAX_COUNT``
     - 2 units
     - one bus word
   * - ``OOO_RANGES``
     - 2
     - range table entries
   * - ``FIFO_DEPTH``
     - 2
     - input FIFO entries
   * - ``HOST_DEPTH``
     - 1
     - host path words waiting for egress

Seven units with a six-unit ring is the smallest size at which every rule fires. A third range needs six units of
window, and the seventh unit reuses ring slot 0.

The model checks the following.

- Ownership. A unit is written to the ring only below ``R + WINDOW``, and only into a slot that is empty or already
  holds the same unit.
- Data and order. Every unit released in order equals the unit sent at that DSN and leaves exactly once, since ``R``
  only moves forward and the slot is emptied as it leaves. Host path bytes equal the sent bytes, and ``ADVANCE`` only
  skips bytes that the host holds.
- State. ``R <= E <= R + WINDOW``. Ranges are sorted, apart, above ``E`` and inside the window. The ring holds exactly
  the units of ``[R, E)`` and of the ranges.
- Deadlock. A word waiting at the head of the FIFO always has in-order bytes ahead of it, so egress can end the wait.
  Every state other than the final one has an enabled rule.
- Reachability. Covers for duplicates, trims, out-of-window and table-full words, a word absorbing a range, a word
  bridging two ranges, a word placed by the DSS table, ring slot reuse, a wait on ``R``, and ``ADVANCE`` over host
  path bytes. Rumur fails the run if one is never hit.

Pipeline model
--------------

``model/dsr_trim_pipeline.m`` is the trimmer with one rule per clock edge. The classification stage computes a word's
start and end as offsets from the ``E`` it sees, saturated at ``SATURATE``. The update stage subtracts the advance
that ``E`` made at the previous edge, decides duplicate, host path, trim, in-order, new range, merge or table full
against the state table, and writes ``E`` and the ranges in the same cycle. In-order words absorb every range they
reach, and an out-of-order word merges with every range it touches. The only stall is the wait on ``R``, which holds
the update stage and everything behind it. A second connection shares the pipeline, and for it we keep only the
advance that its words make, because its table never meets the first one.

Every position is held relative to the ``E`` register and shifted at each edge, so a run has no length limit. A golden
table takes the same words one at a time in arrival order. Each word carries the golden decision down the pipeline,
and the update stage must reach the same one. When the pipeline is empty, ``E`` and the ranges must equal the golden
ones. ``R`` moves up by one unit between any two edges, at any pace.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - unit
     - 16 bytes
     - a bus word is one to four units
   * - ``WINDOW``
     - 5 units
     - window
   * - ``MAX_COUNT``
     - 4 units
     - one bus word
   * - ``OOO_RANGES``
     - 2
     - range table entries
   * - ``SATURATE``
     - 11 units
     - offsets from classification, twice the window plus one
   * - arrivals
     - ``E - 4`` to ``E + 11``
     - first unit of a word, relative to the ``E`` it meets

Covers make the cases behind the current plan reachable in these units, and each one passes.

- ``E`` at 0, ranges ``[1,2)`` and ``[3,5)``, and an arrival ``[0,4)`` give ``E`` at 5 and no ranges. This is the
  scaled form of an arrival that absorbs one range and ends inside the next.
- An out-of-order word that touches two ranges merges them into one.
- A word right behind an in-order word, classified ahead of ``E``, is in order once the advance is subtracted.
- A copy of an in-order word right behind it is a duplicate.
- A word behind a word of the other connection, a wait on ``R``, an advance of the whole window, and a saturated
  offset after an advance are all reached.

Results
-------

Each model ran on two threads of an AMD EPYC host. The times are rumur's own.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``dsr_messages``
     - 6,536,359
     - 24,983,839
     - 125 s
     - no error, every cover hit
   * - ``dsr_trim_pipeline``
     - 454,234
     - 20,795,352
     - 55 s
     - no error, every cover hit

``make model-counterexamples`` builds five variants. Each turns one design choice back and must fail, and its trace
goes to ``build/model/variant_NAME.trace``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Error
     - States to error
   * - ``old_plan``
     - window ends at ``R + WINDOW`` and a word waits on the ring word of ``R``
     - waiting word with nothing ahead of it
     - 2,771
   * - ``saturate_8k``
     - offsets saturate at twice the window
     - update stage decision differs
     - 412,939
   * - ``no_rebase``
     - a held word keeps the offsets it came in with
     - update stage decision differs
     - 287,689
   * - ``no_bypass``
     - no subtraction of the previous advance
     - update stage decision differs
     - 7,595
   * - ``bypass_any_conn``
     - the advance is subtracted whatever connection made it
     - update stage decision differs
     - 225,579

Counterexamples
---------------

Each trace below is given in the model's units first and then as the testbench case it calls for, in bytes. Two
words of one connection reach the trimmer on consecutive cycles when they queue in the input FIFO, for example behind
a word that waits on ``R``. All five cases are in the bench: the earlier plan's deadlock, the saturation and the held
word in the ``window`` run, and the double advance and the bypass across connections in the ``reorder`` run. Each was
seen to fail with its design choice reverted in a scratch copy of the RTL, and all pass on the RTL.

Earlier plan deadlock
~~~~~~~~~~~~~~~~~~~~~

With units of 32 bytes, the connection opens at 0. Unit 0 arrives and leaves, so ``E = R = 1``. A word of units 5
and 6 reaches the head of the FIFO. Its last unit lies in ring word 3, which is ring word 0 one lap on, and ring word
0 still holds ``R``. The word waits, but only the missing unit 1 could move ``R``, and it is behind the waiting word.
With the invariant removed, the same variant stops in a state with no enabled rule.

The wait must compare bytes, as the specification says, and not ring words. The testbench case opens at 0, sends
``[0,32)`` and lets it leave, then sends ``[4064,4128)`` followed by ``[32,4064)``. The word ``[4064,4128)`` is stored
at once, because its last byte 4127 is below ``R + 4096 = 4128``, and all of ``[0,4128)`` leaves in order.

Saturation at 8 KB
~~~~~~~~~~~~~~~~~~

With units of 16 bytes, a range ``[1,5)`` is stored, then a trimmed word ``[-3,1)`` absorbs it and moves ``E`` by the
whole window. The word right behind, ``[8,12)`` against the old ``E``, saturates to ``[8,10)``. After the advance is
subtracted it reads ``[3,5)``, inside the window, so it waits on ``R`` and is then stored as a short range. Its true
place is ``[3,7)``, past the window, so it belongs on the host path.

The advance of the word ahead can be a whole window, so an offset must stay exact up to twice the window and a
saturated value must mean beyond that. We saturate at twice the window plus one, which is 8 KB plus one byte. A flag
for a saturated offset would do the same. The testbench case opens at 0, stores ``[64,4096)`` out of order, then
sends ``[0,64)`` and, on the next cycle, ``[8160,8224)``. We expect ``E`` at 4096, the second word out as ``kind`` 1
and counted in ``OOW_WORDS``, and no range left.

Held word keeps stale offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With units of 16 bytes and ``R`` two units behind, a trimmed word moves ``E`` by one unit. The word right behind,
``[2,6)`` against the old ``E``, becomes ``[1,5)`` after the subtraction, must wait on ``R``, and is held. On the next
cycle the advance register reads 0, so the held word is judged as ``[2,6)`` and goes to the host path, while the
golden table stores it as a range.

In the model the update stage writes the corrected offsets back into its register whenever it holds. Keeping the
advance register while the stage is held is the other way to do it. The testbench case opens at 0 with ``out_ready``
low and sends ``[0,4064)``, then ``[4064,4080)`` and right behind it ``[8112,8176)``, which waits on ``R``. It then
raises ``out_ready`` and sends ``[4080,8112)``. We expect no ``kind`` 1 word and all of ``[0,8176)`` in order.

No bypass
~~~~~~~~~

A trimmed word ``[-3,1)`` is followed on the next cycle by a copy of itself. Without the subtraction the copy is trimmed
again and ``E`` moves twice, where the golden table drops it as a duplicate. The first testbench case opens at 1000
and sends ``[1000,1064)`` with a copy right behind it, and we expect ``E`` at 1064 and one duplicate. The second then
sends ``[1064,1128)`` and ``[1128,1192)`` back to back, and we expect ``E`` at 1192 with no range.

Bypass across connections
~~~~~~~~~~~~~~~~~~~~~~~~~

A word of the first connection moves its ``E``, a word of the other connection passes the update stage with its own
advance, and the next word of the first connection subtracts that advance. The subtraction must apply only when the
word ahead belongs to the same connection. The testbench case opens connections 0 and 1 at 0, which share slice 0,
and sends ``[0,64)`` on connection 0, ``[0,64)`` on connection 1 and ``[64,128)`` on connection 0 on three cycles in a
row. We expect connection 0 at 128 with no duplicate and no range.

Findings for the specification
------------------------------

The rules of the specification pass the message model. The window ending at ``E + 4096`` with a byte-exact wait on
``R + 4096`` gives no overwrite, no lost or repeated byte, and no deadlock. Two points are left open.

- ``ADVANCE`` has no completion. ``busy`` falls when the command enters the ingress path, and the command then waits
  for ``R = E`` and may change nothing. Our first host model dropped its held run for a newer one while the command was
  on its way, and the run failed with an advance over bytes that the host no longer held. The specification should
  say that the host keeps the bytes until the command has taken effect, and how it learns that.
- Host path words leave through the same egress as in-order words. The model holds the trimmer while the host path
  queue is full. The specification names only the wait on ``R``. It should also state that a host path word can wait
  for egress, which also ends while ``out_ready`` is high.

The plan needs three changes in the trimmer. Offsets must saturate above twice the window, a word held on ``R`` must
keep its corrected offsets, and the advance bypass must compare connections. The earlier rule, a window ending at
``R + 4 KB`` with a word waiting on the unread ring word, deadlocks and must not come back.

What the models leave out
-------------------------

Both models
  Byte granularity below the unit. Other slices, ``OPEN`` and ``CLOSE`` after the start, dropped words, counters,
  credits and the register path. Liveness as such. Rumur's liveness check settled about 15,000 states a second
  after exploration on an earlier, larger message model, far past the time limit, so we rely on the wait invariants
  and on finding no stuck state instead.

Message model
  The extension of ``map_dsn`` from 32 to 64 bits and the subflow sequence arithmetic. A mapping covers one segment, so
  the DSS entry is cleared after the segment's last word. More than two subflows. Old data below ``R``. The host keeps
  one run of host path bytes. There is no egress stall flag, since any stall is already one of the orders in which
  rules fire.

Pipeline model
  Ring contents and data, which the message model checks. The DSS stage and the input FIFO. The second connection's
  own table and its waits. Words that start past the window come only at full length, and the other connection's
  words advance by one unit or by the whole window. The release reader's feedback delay, which can only lengthen a
  wait.

Running
-------

``make model`` builds both models into ``build/model/`` and runs them, and fails if rumur or the C compiler is
missing or if a model finds an error. The verifier's log is ``build/model/NAME.log``. ``make model-counterexamples``
fails if any variant finds no error.
