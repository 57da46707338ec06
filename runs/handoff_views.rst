Tile timing views against flat timing
=====================================

The top is timed and signed off with the tile's Liberty views, so these views must never read a hop better
than the flat netlists do. We timed every tile-to-tile hop and the east turn in functional mode at SS and FF,
once through the views (top netlist, tile Liberty, top SPEF) and once flat (both netlists and both SPEFs).
Both read the netlists and per-corner parasitics that the last sign-off run of each level wrote, and the
views come from the tile's final database. The views are written by ``make handoff`` and compared by
``make view-check``. For this record the same sessions were run one at a time, with the views and
parasitics named on the command line.

``view-check`` runs ``tools/flat_timing.tcl`` flat and then with ``FLAT_TILE_LIB`` pointing at the hand-off
view of the same corner, and ``tools/view_check.py`` fails on any hop whose setup or hold slack is larger
through the view. A flat session took 441 to 448 s and 5.6 to 5.7 GB, a view session 34 to 98 s and 0.8 GB.

Cause
-----

The first comparison read every hop's hold better through the view at both corners, and the setup of
every hop at FF and of seven at SS:

.. code-block:: none

    FAIL: hop 3 -> 4 setup reads 16.5 ps better through the view
    FAIL: hop 3 -> 4 hold reads 29.3 ps better through the view
    FAIL: hop 7 -> 8 setup reads 38.4 ps better through the view

Setting the derates to 1.0 before ``write_timing_model`` gives the same view to the last digit, so the
writer sets the SDC's derates aside. The top then derates the view's arcs but never its checks, which lose
5% of the tile's clock latency and of its input path. The checks are also scalars taken with an ideal edge
at every input, while the east turn is one wire of about 200 um that reaches tile 8 with a 258 ps slew at
SS:

.. code-block:: none

      31.1  211.4  463.7  829.3 ^ g_tile[7].u_tile/chain_out_pass[1] (qra_tile)
           258.1   55.1  884.4 ^ g_tile[8].u_tile/chain_in_pass[1] (qra_tile)

Fix
---

``flow/views.tcl`` now takes the setup checks with the sign-off's slowest legal input edge (320 ps) and hold
with an ideal edge, and then measures every check again with the derates on and writes the larger value
over the model's. All 2,536 checks went up at each corner, hold by 7.6 to 13.8 ps at FF. Every hop now
meets setup through the view no better than flat.

Results
-------

Slack in ps, worst over the 15 hops and at the east turn (hop 7 to 8), view minus flat in the last column.

======  ==========  ===========  ==========  =====  ============
Corner  Check       View before  View after  Flat   After - flat
======  ==========  ===========  ==========  =====  ============
SS      setup       245.1        188.2       206.7  -18.5
SS      hold        179.9        166.7       150.6  +16.1
SS      east setup  245.1        188.2       206.7  -18.5
SS      east hold   223.5        210.4       223.1  -12.7
FF      setup       549.5        495.5       506.7  -11.2
FF      hold        81.1         72.9        64.2   +8.7
FF      east setup  549.5        495.5       506.7  -11.2
FF      east hold   112.5        104.0       108.3  -4.3
======  ==========  ===========  ==========  =====  ============

Open
----

Hold still reads better through the view on 14 of the 15 hops, by 14.5 to 17.1 ps at SS and 8.1 to 9.3 ps
at FF, so ``view-check`` fails and stays listed in ``signoff/pending``. The writer builds clock-to-output
from the late arrival only (maximum pin capacitances and slews), and the top uses that one arc for the launch
of hold paths as well. On hop 3 to 4 at FF the view launches 13.7 ps later than the flat path. One Liberty
file per corner cannot hold both, and the fix is an early and a late view per corner, read with
``read_liberty -min`` and ``-max``, which the sign-off configuration would have to accept.

The larger setup checks also move the top. Through the new SS view, ``g_tile[8].u_tile/rst_n`` misses
setup by 16.5 ps, which the old view hid. That path was not timed flat, and neither were the shift mode, the
typical corner, the bank and feedthrough ports or the paths from tile outputs into top registers. The
clock pin's slew still comes in ideal, which cancels on a hop but not between tile and top. The top was
laid out with the old views, and only its Vt stage was run again on the new ones (top-vt-4).

``make -k view-check`` at 3d0361c, on the views of top-signoff-5 and the views written by ``make handoff``
from the same tile database, gave the same figures and fails on the same 14 hops at each corner (FF: worst
hold 72.9 ps through the views against 64.2 ps flat). ``make handoff`` itself took 2 minutes 13 seconds at
``-j 3`` and wrote every view with its manifest line.
