Interface
=========

Vanderhoof-DSR takes segment words from the receive parser, places their bytes by data sequence number (DSN) into a
reorder ring per connection, and gives the host DMA in-order runs. This page specifies what is seen at the ports of
``dsr_top`` and at its registers. Every rule that the testbench checks is stated here once.

Conventions
-----------

- Sixteen connections (0 to 15). Connection ``c`` lives in slice ``c / 2``.
- A data sequence number is 64 bits inside the block. Byte ``d`` of a connection is the byte whose DSN is ``d``.
  DSN arithmetic and comparisons, and "nearest" in the ``map_dsn`` extension, are modulo 2^64.
- Bytes on a 512-bit bus are numbered 0 to 63, byte ``i`` on bits ``8i+7`` to ``8i``.
- Every valid/ready interface transfers on a rising edge of its clock at which both are high. Valid must not wait
  for ready. Data and valid hold while valid is high and ready is low.
- The first edge after an event is edge 1. An output that changes at edge ``N`` is seen at edge ``N + 1``.
- Reserved fields are driven 0 and must be written 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by 2, rising edges aligned with rising edges of ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - register reset, active low
   * - ``pt_clk``
     - in
     - 1
     -
     - pass-through clock, 1.0 GHz, asynchronous to both others
   * - ``pt_rst_n``
     - in
     - 1
     - ``pt_clk``
     - pass-through reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ingress word valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - ingress word accepted
   * - ``in_data``
     - in
     - 512
     - ``clk``
     - payload bytes, packed from byte 0
   * - ``in_meta``
     - in
     - 128
     - ``clk``
     - parsed metadata (see below)
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - egress word valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - host DMA accepts the word
   * - ``out_data``
     - out
     - 512
     - ``clk``
     - payload bytes, aligned to the DSN
   * - ``out_desc``
     - out
     - 96
     - ``clk``
     - run descriptor (see below)
   * - ``pt_in_valid``
     - in
     - 1
     - ``pt_clk``
     - transmit DMA word valid (no ready)
   * - ``pt_in_data``
     - in
     - 512
     - ``pt_clk``
     - transmit DMA data
   * - ``pt_in_keep``
     - in
     - 64
     - ``pt_clk``
     - byte enables
   * - ``pt_in_last``
     - in
     - 1
     - ``pt_clk``
     - last word of a packet
   * - ``pt_out_valid``, ``pt_out_data``, ``pt_out_keep``, ``pt_out_last``
     - out
     - 1, 512, 64, 1
     - ``pt_clk``
     - the pass-through bus, two ``pt_clk`` cycles after ``pt_in_*``
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[7:0]``, ``s_axil_awprot[2:0]``
     - in, out, in, in
     -
     - ``reg_clk``
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - ``reg_clk``
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - ``reg_clk``
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[7:0]``, ``s_axil_arprot[2:0]``
     - in, out, in, in
     -
     - ``reg_clk``
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - ``reg_clk``
     - AXI4-Lite read data
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode; 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - 36
     -
     - scan chains: ``4k+j`` is chain ``j`` of slice ``k``, 32 and 33 are the top's ``clk`` chains, 34 its ``reg_clk``
       chain and 35 its ``pt_clk`` chain

Every output is driven straight from a flip-flop, and no input reaches an output through logic alone.

Ingress metadata
----------------

``in_meta`` describes the word on ``in_data``. Each word is self-contained: it carries the subflow sequence number of
its own first byte, so a segment may be split into words at any byte.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ``conn``
     - connection
   * - 8:4
     - ``subflow``
     - subflow within the connection (0 to 31)
   * - 15:9
     - ``count``
     - number of payload bytes, 1 to 64, in bytes 0 to ``count-1`` of ``in_data``
   * - 16
     - ``map_valid``
     - the word carries a DSS mapping in bits 127:64
   * - 31:17
     - reserved
     -
   * - 63:32
     - ``ssn``
     - relative subflow sequence number of byte 0
   * - 95:64
     - ``map_dsn``
     - mapping: low 32 bits of the DSN of its first byte
   * - 127:96
     - ``map_ssn``
     - mapping: relative subflow sequence number of its first byte

The DSS mapping unit keeps one mapping per subflow. A word with ``map_valid`` replaces the subflow's mapping before the
word itself is mapped. The 32-bit ``map_dsn`` is extended to 64 bits as the value nearest to the connection's expected
number that has the same low 32 bits, taking the lower value at a tie. The DSN of the word's byte 0 is then the
mapping's 64-bit DSN plus ``(ssn - map_ssn) mod 2^32``.

The parser sends a word only inside its subflow's current mapping. The block does not check the mapping's data-level
length. A word of a connection that is not open, or of a subflow with no mapping since the connection was opened, is
dropped and counted in ``DROP_WORDS``.

Egress descriptor
-----------------

Every egress word carries a descriptor. Data on ``out_data`` is aligned to the DSN: the byte with DSN ``d`` is on byte
``d mod 64``. The word's ``count`` bytes start at byte ``dsn mod 64`` and wrap from byte 63 to byte 0. Bytes outside
them are don't-care.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ``conn``
     - connection
   * - 5:4
     - ``kind``
     - 0 in-order data, 1 host path (out of window), 2 host path (range table full), 3 not used
   * - 7:6
     - reserved
     -
   * - 14:8
     - ``count``
     - number of bytes, 1 to 64
   * - 31:15
     - reserved
     -
   * - 95:32
     - ``dsn``
     - DSN of the first byte

An in-order word never wraps: it holds bytes of one 64-byte aligned block of the DSN space.

Connection state and reassembly
-------------------------------

Each connection has an open flag, an expected number ``E`` (the next byte not yet received in order), a release
pointer ``R`` (the next byte not yet sent at egress as in-order data) and up to ``OOO_RANGES`` out-of-order ranges.
``R <= E <= R + 4096`` always holds. ``OOO_RANGES`` is 2 in this design.

Normal operation: when a connection is opened at DSN ``D``, ``E = R = D``. Each arriving word whose first byte is at
``E`` advances ``E`` past its last byte and past every stored range that the new ``E`` reaches. The bytes between ``R``
and ``E`` are then sent at egress in order as ``kind`` 0 words, and ``R`` follows.

An arriving word covers bytes ``[s, s + count)``. The window is ``[E, E + 4096)``. Rules, in order:

1. ``s + count <= E``: a duplicate. The word is dropped and counted in ``DUP_WORDS``.
2. ``s + count > E + 4096``: out of window. The word is sent at egress unchanged as a ``kind`` 1 word and counted in
   ``OOW_WORDS``. It is not stored and changes no state.
3. ``s < E``: the bytes below ``E`` are cut (counted in ``TRIM_WORDS``), and the rest is handled as an in-order word.
4. ``s <= E``: in order. It is stored, ``E`` becomes ``s + count``, then ``E`` absorbs every range that begins at or
   below it, repeatedly, so one word can absorb several ranges.
5. ``s > E``: out of order. If it touches or overlaps stored ranges (a range ``[a, b)`` is touched when
   ``s <= b`` and ``a <= s + count``), it is stored and merged with all of them into one range. If it touches none and
   fewer than ``OOO_RANGES`` ranges are stored, it is stored as a new range. Otherwise it is sent at egress as a
   ``kind`` 2 word, counted in ``FULL_WORDS``, and changes no state.

Ranges are kept apart: two ranges never touch. Stored bytes that overlap earlier stored bytes overwrite them with the
same data, since a sender repeats the same data at the same DSN.

A word that is stored waits in the input FIFO while its last byte lies at or beyond ``R + 4096``, because its ring
slot still holds bytes that have not left at egress. This wait depends only on in-order data leaving, so it always
ends while ``out_ready`` is high. The window itself ends at ``E + 4096``, so a word that will be stored after a wait
is never sent on the host path. A host path word also waits while the slice's host path queue is full, which
again depends only on egress.

Egress order: the in-order words of one connection leave in increasing DSN, with no gap and no byte twice, and each
holds the bytes from ``R`` to the end of its 64-byte block or to ``E``, whichever is first. Host path words of one
connection leave in the order in which they arrived. The order between a connection's host path words and its in-order
words, and between connections, is free.

Latency: a word that arrives in order on an open connection, with ``out_ready`` high and no other traffic, leaves at
egress (``out_valid`` high) at most 16 ``clk`` cycles after the edge at which it was accepted at ``in_``. A word
whose bytes span two 64-byte blocks leaves as two egress words. The figure is for the first of them, and the second
follows one cycle later.

Throughput: with ``out_ready`` high, ingress accepts one word per cycle and egress sends one word per cycle when the
traffic is spread over the sixteen connections. One slice takes at most one word per cycle, and its input credits
limit a single connection to less than that.

Host commands
-------------

The host changes connection state through the command registers. A command travels the ingress path to its slice
behind every word already accepted at ``in_``, so it takes effect after them and before every word accepted after
``CMD_STATUS.busy`` falls. A command waits in its slice until the connection's ``R`` equals ``E``.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Effect
   * - 0
     - none
     - nothing changes
   * - 1
     - ``OPEN``
     - the connection is open with ``E = R = CMD_DSN``, no ranges, and no subflow mapping
   * - 2
     - ``CLOSE``
     - the connection is closed and its later words are dropped. ``E``, ``R`` and the ranges are kept
   * - 3
     - ``ADVANCE``
     - if ``E < CMD_DSN <= E + 4096``, ``R`` and ``E`` become ``CMD_DSN`` and ``E`` then absorbs ranges as for an in-order
       word; the bytes skipped are never sent at egress. Otherwise nothing changes. It acts on a closed connection
       as on an open one

``ADVANCE`` is for bytes that the host holds from the host path. The host uses it when it keeps such bytes and
acknowledges them to the sender: it advances the connection to the end of the bytes that it holds contiguously from
``E``. A host that drops host path bytes does not use it, and the sender retransmits them. ``busy`` falls when the
command enters the ingress path, not when it takes effect, so the host keeps the bytes that it advances over until
an in-order word of the connection at or beyond ``CMD_DSN`` has left at egress.

Registers
---------

The register block is an AXI4-Lite slave on ``reg_clk`` with 32-bit registers at word addresses. Address bits 1:0
are ignored. ``s_axil_awprot``, ``s_axil_arprot`` and ``s_axil_wstrb`` are ignored (every write is a full word). The
counters at 0x40 to 0x58 are 32 bits, wrap, and clear at a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x44535201
   * - 0x10
     - ``CMD_DSN_LO``
     - RW
     - bits 31:0 of the command's DSN
   * - 0x14
     - ``CMD_DSN_HI``
     - RW
     - bits 63:32 of the command's DSN
   * - 0x18
     - ``CMD``
     - WO
     - bits 1:0 command code, bits 7:4 connection. A write starts the command, which takes ``CMD_DSN`` as it is at
       that write. Reads return 0
   * - 0x1C
     - ``CMD_STATUS``
     - RO
     - bit 0 ``busy``, bit 1 ``core_ready``, which rises one ``clk`` cycle before ``in_ready``, after the DSS
       table clear
   * - 0x40
     - ``IN_WORDS``
     - RO
     - words accepted at ``in_``
   * - 0x44
     - ``OUT_WORDS``
     - RO
     - words sent at ``out_``
   * - 0x48
     - ``DUP_WORDS``
     - RO
     - words dropped as duplicates
   * - 0x4C
     - ``TRIM_WORDS``
     - RO
     - words whose leading bytes were cut
   * - 0x50
     - ``OOW_WORDS``
     - RO
     - words sent on the host path, out of window
   * - 0x54
     - ``FULL_WORDS``
     - RO
     - words sent on the host path, range table full
   * - 0x58
     - ``DROP_WORDS``
     - RO
     - words dropped, connection closed or subflow unmapped
   * - 0x60
     - ``PT_WORDS``
     - RO
     - words forwarded by the pass-through bus, cleared by a pass-through reset

Other addresses read 0, and writes to them or to read-only registers are ignored, all with response OKAY.

- ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are high while the slave can take a transfer on
  their channel. The write address and the write data may be accepted in different cycles, and the write takes
  effect once both have been accepted. The slave takes one write and one read at a time and holds its readies low
  until it can take the next.
- A write to ``CMD`` while ``busy`` is 1, or while ``core_ready`` is 0, is ignored and answered with SLVERR (2).
  ``busy`` is 1 from the write response of an accepted ``CMD`` write (it is already 1 when ``s_axil_bvalid`` rises)
  until the command has entered the ingress path.
- A read of a counter at 0x40 to 0x58 takes a snapshot in the core domain. While ``core_ready`` is 0 it returns 0
  with SLVERR.
- A read and a write accepted in the same cycle are independent; the read returns the value from before the write.
- ``IN_WORDS`` and ``OUT_WORDS`` include every transfer accepted before the edge at which the read's address was
  accepted, and no later one.
- ``DUP_WORDS`` to ``DROP_WORDS`` count a word at the second ``clk`` edge after its slice's event pulse (``evt_dup``
  to ``evt_drop``, Slice boundary), and a read includes the words counted at or before the edge at which its address
  was accepted.

Resets
------

Each reset is asynchronous at its port. Assertion and deassertion are synchronized inside the block, and
``test_mode`` bypasses the synchronizers. After a reset port falls, the ready and valid outputs of its domain fall at
edge 3 of its clock and the logic enters reset at edge 4. A change that reaches the first synchronizer stage after
edge 1, which the port budget of one clock period allows (Integration notes, Port budgets), moves both one edge
later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - Ready after deassertion
   * - ``rst_n``
     - 16 ``clk`` cycles
     - steering, slices (every connection closed, ring pointers, DSS table), release merge, egress buffer, core
       counters; a pending command is dropped and ``busy`` clears
     - ``in_ready`` rises within 100 ``clk`` cycles, after the DSS table clear (64 cycles)
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - AXI4-Lite slave, ``CMD_DSN_*``; a command already sent to the core domain completes there
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` rise within 4 ``reg_clk`` cycles
   * - ``pt_rst_n``
     - 16 ``pt_clk`` cycles
     - pass-through stages and ``PT_WORDS``
     - ``pt_in_valid`` may be high at the fifth ``pt_clk`` edge at which ``pt_rst_n`` is high, and at no earlier one

- No port accepts a transfer while the logic behind it is in reset. ``in_ready`` and the AXI4-Lite ready outputs are
  low from the first edge at which the reset has reached their flip-flop, one cycle before the logic behind them.
- A reset of one domain does not disturb the others. A core reset loses every word in the core domain; words accepted
  at ``in_`` before it and not yet sent are not sent. A register reset loses a write or read in flight on the bus.
- From edge 3 after ``pt_rst_n`` falls until it rises, words on ``pt_in_`` are not forwarded. A word sampled at edge
  1 or 2 may be forwarded or not. ``PT_WORDS`` reads its value from before the reset until the reset has ended, then
  0. ``PT_WORDS`` never reads a value that the counter did not hold.
- ``out_valid`` is 0 while the core domain is in reset.

Scan
----

In shift mode every clock runs at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and each chain shifts from its
``scan_in`` bit to its ``scan_out`` bit. Chains hold the flip-flops of one clock domain. Reset synchronizer flip-flops
and the first stage of every synchronizer are outside the chains.
