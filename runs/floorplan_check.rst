Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and scan targets. To see it fail, we turned
the first ring bank of the placed slice (run s3) the wrong way round with ``tests/flip_ring_macro.tcl`` and checked
the copy::

    turned u_ring.g_bank\[0\].u_bank.u_macro to R0
    MISS: u_ring.g_bank\[0\].u_bank.u_macro and u_ring.g_bank\[1\].u_bank.u_macro do not face each other (pins west and west)
    ok:   u_ring.g_bank\[2\].u_bank.u_macro and u_ring.g_bank\[3\].u_bank.u_macro face a 11.998 um channel
    floorplan check of /var/cache/dsr-build/badfp/8_place.odb: 1 misses

The check exited with 1. On the unchanged database it exited with 0 and printed ``passed``.

Only this one bad input was tried. The other items of the check (utilization, pin edges, keep-outs, scan flops,
routing layers, the top's rows and channels) have not been seen to fail.
