Slice boundary
==============

``dsr_slice`` is hardened once and placed eight times. It takes no parameter override, so every copy has the same
netlist, and the top inserts the slice number into descriptors and steers by it. All slice ports are on ``clk`` and lie
on the north edge of the slice in its own frame.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, already synchronized to ``clk`` by the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, stitched by the flow (``scan_out`` is 0 in the RTL)
   * - ``in_valid``
     - in
     - 1
     - a word or command for this slice; the top sends one only against a credit
   * - ``in_cmd``
     - in
     - 1
     - the word is a command: command fields as below

   * - ``in_data``
     - in
     - 512
     - ingress data, as at the top
   * - ``in_meta``
     - in
     - 128
     - ingress metadata, as at the top; bit 0 of ``conn`` selects the local connection
   * - ``in_credit``
     - out
     - 1
     - one pulse for each input FIFO entry freed; after reset and the DSS clear, one pulse for each entry
   * - ``out_avail``
     - out
     - 1
     - one pulse for each word added to the release queue, which takes the in-order words and the host path words
   * - ``out_grant``
     - in
     - 1
     - the top takes the head of the release queue; never more grants than pulses of ``out_avail``
   * - ``out_valid``
     - out
     - 1
     - high for exactly the cycle after an edge at which ``out_grant`` was high
   * - ``out_data``
     - out
     - 512
     - the granted word, aligned to the DSN
   * - ``out_desc``
     - out
     - 96
     - its descriptor, with ``conn[3:1]`` zero; the top fills in the slice number
   * - ``evt_dup``, ``evt_trim``, ``evt_oow``, ``evt_full``, ``evt_drop``
     - out
     - 1 each
     - one pulse for each word counted in ``DUP_WORDS``, ``TRIM_WORDS``, ``OOW_WORDS``, ``FULL_WORDS`` and
       ``DROP_WORDS``

Every output is driven straight from a flip-flop. The input FIFO holds ``FIFO_DEPTH`` (8) entries, so the top's
credit counter for a slice starts at 0 after reset and counts the pulses of ``in_credit``.

Commands in the slice use the same codes as the ``CMD`` register (1 ``OPEN``, 2 ``CLOSE``, 3 ``ADVANCE``). In a
command, ``in_meta[1:0]`` is the code, ``in_meta[7:4]`` the connection and ``in_meta[95:32]`` the 64-bit DSN.

Timing at the boundary
----------------------

The release merge grants arrival slots from the east end of the spine, so a slice announces a word before it can
show it. When the top samples ``out_avail`` high at an edge ``e``, the slice can present that word at any edge from
``e + 2`` on at which it samples ``out_grant`` high. The top never grants earlier.

An in-order word on an open connection, with the slice otherwise idle, is announced on ``out_avail`` at most six
edges after the edge at which the slice sampled it on ``in_valid``. This leaves the top three cycles in front of the
slice and six behind it within the 16-cycle latency.

Placement in the top: ``u_slice_k`` stands in column ``k / 2`` (column 0 at the west end) and row ``k % 2`` (row 0 is
the south row, placed R0, and row 1 the north row, placed MX). Connection ``c`` is therefore in column ``c / 4``.
