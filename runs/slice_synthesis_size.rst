Slice synthesis size and OOO_RANGES
===================================

We synthesized the full slice with the project flow (``make slice-synth``) at each setting of ``OOO_RANGES`` to find
the one that comes nearest the planned 26,000 cells.

.. list-table::
   :header-rows: 1

   * - ``OOO_RANGES``
     - Cells
     - Flip-flops
   * - 2
     - 57,396
     - 15,177
   * - 4
     - 59,760
     - 15,309
   * - 6
     - 62,977
     - 15,441

Cause
-----

The plan's figure leaves out most of the datapath width. About 15,300 of the cells are flip-flops: the input FIFO
(8 entries of 641 bits), the DSS and classification stages, the two rotator stages, the ring write and read registers,
and the release and host path queues. The rest is dominated by 512-bit multiplexing (the FIFO head, the rotator, the
release queue entry selection), not by the range logic, so ``OOO_RANGES`` moves the count by only about 2,800 cells
per two ranges.

Decision
--------

``OOO_RANGES`` is set to 2, the setting nearest 26,000. The testbench's range cases are written in terms of the
number of ranges, and all twelve runs pass with it (``signoff run --only design,bench`` at the slice level, after
the change). The count stays more than twice the plan's estimate at every setting. It lies within the
specification's size limit for synthesized cells, which allows 1.5 times the planned 52,000. No function was cut to
reach a size.

Not checked here: the cell count after scan, repair and hold buffering, which the placement runs record. The placed
runs s2 to s6 still used 4.
