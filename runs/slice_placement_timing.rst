Slice placement timing
======================

The slice was taken through synthesis, scan flop replacement, floorplan, macro and pin placement, power grid and
placement with the full RTL (``make slice-place``). Slack is at SS with ideal clocks.

First run (s2)
--------------

The worst path ran from the connection select of the classification stage into the trimmer's wait flag, through
about 50 gates::

    Startpoint: c_conn$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_trim.d_slow$_DFFE_PN_
    ...  _78045_/Y (OR2x2) _78046_/Y (OA211x2) _78047_/Y (OA33x2) _78048_/Y (MAJx2) ...
    -977.4   slack (VIOLATED)

Yosys had mapped every adder and comparator as a ripple carry chain (alternating OA211, OA33 and MAJ cells), and
ABC did not restructure chains of that depth. Synthesis now maps carries with the Kogge-Stone prefix network that
Yosys ships (``-extra-map +/choices/kogge-stone.v``), with no change to the RTL.

Kogge-Stone carries (s3)
------------------------

WNS improved from -985 ps to -451 ps, and TNS to -121.9 ns. The worst path was still the classification: a 64-bit
subtract against the expected number, its saturation to a 16-bit offset, the window compares and the wait flag, about
35 gates in one cycle.

RTL rounds (s4, s5)
-------------------

- Round 1: the release pointer's 58-bit block increment and the 64-bit "expected plus advance" sum were split, with
  the upper bits incremented a cycle ahead (exact, since a carry into them needs thousands of cycles to recur). The
  64-bit offset subtract was split into a 17-bit low part and a 48-bit high part with flags. WNS -278.4 ps, TNS
  -55.1 ns.
- Round 2: the classification and the 32-to-64-bit DSN extension are computed for both connections before the
  connection select, and the ring-write clock gates open on a word that may write rather than after the store
  decision. WNS -257.4 ps, TNS -47.6 ns, at a cost of about 1,900 cells.
- Round 3 (s6): the release reader's full-block test, the DSS write-history hits and the mapping base were moved off
  their paths, and the DSN-extension fix (a mapping word near the extension's flip point waits in DSS stage A) was
  added. WNS -252.4 ps, but TNS rose to -57.3 ns. Synthesis slack moves by 60 to 80 ps between runs with unrelated
  changes, because ABC maps every path to the clock target, so small rounds are hard to judge at synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - s2
     - first RTL
     - -985
     -
     - ``c_conn`` to ``u_trim.d_slow``
   * - s3
     - Kogge-Stone carries
     - -451.1
     - -121.9
     - ``c_conn`` to ``u_trim.d_slow``
   * - s4
     - RTL round 1
     - -278.4
     - -55.1
     - ``c_conn`` to ``u_trim.d_slow``
   * - s5
     - RTL round 2
     - -257.4
     - -47.6
     - ``expect1[17]`` to ``u_trim.d_slow``
   * - s6
     - RTL round 3
     - -252.4
     - -57.3
     - ``c_end[17]`` to ``u_trim.d_slow``
   * - s7
     - RTL round 4, ``OOO_RANGES`` 2
     - -155.9
     - -14.8
     - ``u_dss.a_meta[90]`` to ``u_dss.b_own[60]``
   * - s8
     - RTL round 5
     - -103.5
     - -5.5
     - ``u_dss.b_ssn_end[0]`` to ``u_dss.c_end[52]``

- Round 4 (s7): the classification compares the word's upper DSN bits for equality with registered copies of
  E[63:16], E[63:16]+1 and E[63:16]-1, keeping only the sign of the high difference for the saturation choice. A SAT
  miter proved the new function equal to the old one for every 64-bit word and expected number. The copies are
  updated a cycle after a carry out of E's low 16 bits, which never come on consecutive cycles. The rotator builds the
  write masks for the whole and the trimmed word and selects last; Yosys proved it sequentially equivalent. The run
  also has ``OOO_RANGES`` at 2. WNS -155.9 ps, TNS -14.8 ns.

Worst path of s7::

    Startpoint: u_dss.a_meta[90]$_DFF_P_
    Endpoint: u_dss.b_own[60]$_DFF_P_
                               -155.9   slack (VIOLATED)

- Round 5 (s8): the 32-to-64-bit extension in DSS stage A now compares ``map_dsn`` with the flip point (the
  expected number with bit 31 inverted) and selects one of four candidates of E[63:32] registered a cycle after E. The
  lag is corrected exactly, because a carry into E[63:32] always shows as E[31] falling. Stage B adds for each of the
  four possible mappings (the word's own, two history entries, the table) and selects last. The new unit was compared
  with the old one cycle by cycle over 3 million cycles of random traffic, with no mismatch. WNS -103.5 ps, TNS
  -5.5 ns, for 2,185 more cells.

What remains
------------

Worst slack of s8 by group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
   * - ``u_dss.c_end``
     - -103.5
   * - ``u_dss.c_start``
     - -75.7
   * - ``u_dss.b_own``
     - -35.4
   * - ``ring_wmask``
     - -24.5
   * - ``u_trim.d_start``
     - -22.0
   * - ``u_trim.d_slow``
     - -5.1

The end and start adds of DSS stage B are the cause: ABC maps the 32-bit add as a chain of about twelve OA211 gates
(about 890 ps), followed by the carry select, the fan-out to 32 bits and the final multiplexer. The next change must
take the add out of stage B, for example by moving the sums of the word's own mapping and of the history entries into
stage A, so that stage B adds only for the table entry.

ABC maps every path to the 1111 ps target and slows paths that meet it, and its delay model leaves out clock to
output and wire load, so a path must show margin at synthesis to survive placement.

Hold at FF is -16 ps at the ring macro inputs, which need 50 ps of hold. No hold buffers are inserted before the
clock tree, so this is expected and is repaired after it.

Not run: clock tree, global routing, hold repair. Figures through the macros rest on their typical-only view.
