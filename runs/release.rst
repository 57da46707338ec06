Slew sizing, early tile views and the build of 23e2cf0
======================================================

This record covers the two fixes that followed top-signoff-7 (slew on two scan wires, and tile views that
read hold better than flat timing) and the build of both levels from a clean checkout of 23e2cf0 with an
empty ``build/``.

Slew on the routed wires (b80dc68)
----------------------------------

top-signoff-7 failed electrical on two pins at SS, and the flow's own reports of top-vt-5 listed the same
two with the same figures (340.16 and 321.47 ps), so the two extractions agree here. Both sit on scan wires
that the placement stage had buffered::

    place10781/Y (BUFx3)  -> place10780/A (BUFx2)       108 um
    place10780/Y (BUFx2)  -> g_tile[9].u_tile/scan_in[5]    210 um
    wire12032/Y  (BUFx6f) -> place10748/A (BUFx2)       140 um

The ECO stage already ran ``repair_design`` with a 5% slew margin, but on estimated wires after EST-0104
had stopped it on global routes. It found 11 slew misses, repaired 9 nets and passed these two drivers.
The stage now checks every pin against 95% of the 320 ps limit on the route's extracted wires after its
repairs, and takes the driver of each pin over it, a buffer or an inverter, one drive strength up in the
same Vt flavour until the pin is under it. The resized cells then go through the stage's placement and
routing with the other changed cells. Tile and bank pins are left out, because the tile's view gives them
no limit and sign-off judges the first cell inside the tile.

On top-vt-5's database and SPEF, run by hand as a probe:

================  ==============  ==============================  ===========
Pin               top-vt-5        after sizing                    Driver
================  ==============  ==============================  ===========
place10780/Y      340.2 ps        222.1 ps                        BUFx2 to BUFx3
place10748/A      321.5 ps        303.6 ps                        BUFx6f to BUFx12f
================  ==============  ==============================  ===========

The pass needed five rounds, one drive step each for ``wire12032``, because the wire into ``place10748``
is long and the driver only sets part of its edge.

Early tile views (b80dc68, 23e2cf0)
-----------------------------------

OpenROAD's ``write_timing_model`` builds each arc to an output from the latest arrival at that output only,
so a top that reads one view per corner launches hold paths from the tile as late as setup paths. The
hand-off now writes ``qra_tile_CORNER_early.lib`` beside each view, in a session of its own: the same model
with every arc to an output moved earlier by the gap between the output's latest and earliest arrival from
the arc's start, measured without derates as the model is, plus 3 ps of guard. ``view-check`` reads it
with ``read_liberty -min`` and the late view with ``-max``.

Without the guard, two hops (1 to 2 and 14 to 15) still read 0.5 to 1.4 ps more hold through the moved
arcs than flat, which is the difference between the top's wire delay from a table arc and flat timing's
from the tile's own last driver. With it, on top-vt-5 and the tile of ff05225:

=====================================  ===========  ===========  ===========  ===========
Slack through the views - flat         SS before    SS after     FF before    FF after
=====================================  ===========  ===========  ===========  ===========
Worst hop, setup                       -18.5 ps     -18.5 ps     -12.4 ps     -12.4 ps
Worst hop, hold                        +16.3 ps     -2.9 ps      +8.6 ps      -2.8 ps
East turn, hold                        -12.7 ps     -31.8 ps     -4.3 ps      -15.6 ps
Hops whose hold reads better           14 of 15     none         14 of 15     none
=====================================  ===========  ===========  ===========  ===========

The arcs moved by up to 51.4 ps at SS and 40.0 ps at FF, guard included. Each early view took 16 seconds.

The check was run by hand with the scripts that ``make view-check`` calls (``tools/flat_timing.tcl`` with
``FLAT_TILE_LIB`` and ``FLAT_TILE_LIB_EARLY``, then ``tools/view_check.py``), on top-signoff-7's netlist and
SPEF and the flat logs of that database, with views written from the tile of ff05225, which the build of
23e2cf0 reproduces bit for bit.
