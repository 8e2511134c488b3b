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

What remains
------------

The paths still over the goal of -55 ps, worst first, with the RTL change each needs:

- Classification into ``d_slow``, ``d_start`` and ``d_end``: the 48-bit high compare must become equality compares
  against registered copies of the expected number's upper bits, plus one and minus one.
- DSS stage B into ``c_start`` and ``c_end``: the subflow hit compare and the low 32-bit add move into stage A.
- DSS stage A (``b_own``): the 32-bit subtract and its select.
- Release pointer block increment and descriptor entries.
- Update stage decision into the ring write masks and the carried bank.

ABC maps every path to the 1111 ps target and slows paths that meet it, and its delay model leaves out clock to
output and wire load, so a path must show margin at synthesis to survive placement.

Hold at FF is -16 ps at the ring macro inputs, which need 50 ps of hold. No hold buffers are inserted before the
clock tree, so this is expected and is repaired after it.

Not run: clock tree, global routing, hold repair. Figures through the macros rest on their typical-only view.
