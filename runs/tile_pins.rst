=====================================================
Tile pin limits, tie cells and the scan-enable tree
=====================================================

Release 1.0 left three kinds of top net unjudged at the tile pins. Sign-off times the top through the tile's
Liberty views (the tiles are macros there), and the views gave no pin a slew or capacitance limit, so neither
the top's flow nor sign-off held any net to a limit where it reached a tile. ``scan_en`` was also held
constant in both modes, so no run timed its tree or judged its slew at either level.

Diagnosis
---------

On the release 1.0 databases (top-vt-7, a2ba291) the flow's own session read 235 tile pins over 304 ps at SS:

=====================================  ======  =========================================================
Pins                                   Count   Cause
=====================================  ======  =========================================================
``scan_in`` of tiles 1 to 15           97      ``BUFx2`` repeaters sized for the cell pins on the way, not
                                               for the tile pin (up to 605 ps)
``ft_n_*`` of the north tiles          127     tie cells legalised in the middle channel or the west strip,
                                               100 um from their pins, because no row lay above the
                                               north tiles (up to 510 ps through 6.3 kOhm of M2 to M4)
``scan_en`` of tiles 6 to 15           10      one ``BUFx24`` driving the whole north row (up to 1,664 ps)
``chain_in_kind`` of tile 0            1
=====================================  ======  =========================================================

A flat session of the same databases at SS in ``func``, with the tile netlists inside, saw the same slews at
the tiles' first cells, 232 pins over their 320 ps limit, the worst 1,665 ps at tile 8's ``scan_en`` input
buffer. The shift mode with ``scan_en`` free (``make flat-timing`` with the changed constraints, before any
layout change) gave:

::

    scan enable, mode shift, corner fast (FF)
    group                pins   setup (ps)    hold (ps)   arrival (ps)    slew (ps)
    tile scan flops     70648       6039.1         -5.3         4234.2        257.8
    tile clock gates      816       6023.6        207.0         4219.5        250.2
    scan enable tree: worst slew 1675.8 ps at g_tile[8].u_tile/input622/A
    FAIL: hold slack -5.3 ps, scan_en to u_host.u_core.blocks_sent_q$_SDFF_PN0_/SE

The hold miss was at a top flop (that run filed every pin under the tiles; the grouping was fixed after it).

Fix
---

* ``flow/views.tcl`` gives every signal pin of every corner's view the tile's own limit. An input gets the
  tightest Liberty slew limit of its first cells less what the tile's wire adds to a 320 ps edge on the way
  there (242.2 ps at ``ft_s_read_data[13]`` to 320 ps at SS), and an output its last cell's capacitance limit
  less the tile's own wire and loads (92.2 or 184 fF at SS). The early views are copies of these and keep
  the limits.
* A north strip of four rows above the north tiles takes their tie cells. ``cut_rows`` removes rows within
  2 um of a tile, so the strip's rows are laid again across the whole top after it, and the row pieces that
  the halo left in the channels, with no strap to feed them, are removed. The placement stage stops if any
  tie cell stands more than 5 um from the tile pin it ties. The first build took the strip's 1.08 um from
  the bank strip; the flow now takes it from the core margin on the north edge (below).
* The ECO's driver sizing on extracted wires judges tile pins against the view's limits (bank pins, which
  have none, stay out).
* The shift mode leaves ``scan_en`` free at both levels with a written budget: 2.0 ns at the top's port, a
  fifth of the shift period as for every other port, and 2.5 ns at the tile's port. The functional mode
  still holds it low at the top. The flow gives ``scan_en`` a hold budget of 0 ps against the core clock's
  mean arrival, so that its tree's hold is repaired with the functional paths.

First build
-----------

The top was built again from its floorplan on the release 1.0 tile, whose views were written afresh with the
limits (runs top-place-10 to top-eco-7). The floorplan and placement stages ran with the scripts of 1f9536f,
whose placement still called ``optimize_mirroring``, the tree and routing stages with those of bd35bcf, and the
ECO with those of 97c90dd. The placement stage found every one of the 994 tied tile pins within 5 um of
its tie cell, and its electrical repair fixed 58 slew misses where release 1.0's fixed 35.

===========================  ==============  ==============
Stage (SS setup, FF hold)    release 1.0     first build
===========================  ==============  ==============
Placement, WNS / TNS         -10.3 / -528    -64.6 / -4771
Clock tree, WNS / hold       +20.7 / +14.8   +9.3 / +15.0
Global route, WNS / TNS      -89.2 / -1599   -57.0 / -147
Global route, hold           +11.6           -0.2
Detailed route, WNS / hold   -23.7 / -6.3    +2.2 / -14.1
Cells after route            28,643          28,985
===========================  ==============  ==============

After detailed routing the flow read 19 pins over their limit, two of them tile pins (``scan_in[6]`` and
``scan_in[7]`` of tile 14 at 330 and 333 ps against 319.8 ps), and nine the inputs of one net that a ``BUFx5``
drove over 188 um (up to 401 ps). The ECO's driver sizing left 20 pins over 95% of their limit after six
passes.

The ECO's route then stalled at 261 router markers after its passes (94 shorts, 81 end-of-line keep-outs
and 78 spacing markers, mostly on M2 and M3 above the banks at x 425 to 525 um and in the west strip), and
the stage stopped on them as it now must (top-eco-7)::

    Error: eco_top.tcl, 515 the ECO route left 261 router markers, listed in 6_eco_drc.rpt

The stage was run again with up to two more rounds of six passes on the routed database when markers remain
(top-eco-8). Its second attempt went 669, 324, 318, 262, 261, 261 and 261 markers over the seven passes
(``-droute_end_iter 6``), as the first run had ended, and the first pass of the first repair round left 261
again. The count stopped moving after the fifth pass, so the router does not remove these markers, and the
rounds were taken out again. The stage now keeps its routed
database (``6_eco_failed.odb``) when it stops on markers, so that they can be looked at where the router left
them. Release 1.0's ECO route cleared 330 markers in four passes (top-eco-6).

North strip from the core margin
--------------------------------

The markers lie above and below the banks and in the west strip. In the first build the north strip was taken
from the bank strip, so the banks and the south tiles stood 1.152 um lower than in release 1.0, and the bank
grid and the rows met at new offsets there. That is the first suspect, not yet checked. The flow now takes
the strip from the core margin on the north edge instead: the core reaches the die's north edge, and every
tile and bank stands where it stood in release 1.0 (the 32 macro origins of top-place-11 equal those of
top-vt-7). Its placement (top-place-11) passed the grid check, found every one of the 994 tied pins within
5 um of its tie cell, and read better than both earlier placements:

=====================  ============  ============  =============
Placement, SS          release 1.0   first build   north margin
=====================  ============  ============  =============
WNS / TNS (ps)         -10.3 / -528  -64.6 / -4771 -6.3 / -6.3
Slew misses repaired   35            58            53
=====================  ============  ============  =============

Its tree stage read +20.4 ps of setup and +14.8 ps of hold, as release 1.0's (+20.7, +14.8), and its global
route -78.1 ps (TNS -5158) with hold -5.6 ps and no overflow, against release 1.0's -89.2 (TNS -1599) and
+11.6 (top-cts-12, top-groute-1 in runs/README.md).

Detailed route of the north-margin floorplan
--------------------------------------------

The same database went on through detailed routing (top-route-8, 46 minutes, peak 19.0 GiB): setup -39.8 ps at SS
(TNS -3,131), hold +1.0 ps at FF, 660,425 um of wire. The router went 9,736, 1,314, 872, 40, 22 and 22
markers over its passes and ended at 20, where release 1.0's route ended at none. All 20 lie at y 276.03 to
276.32 um, the first 0.3 um of the north strip above the north tiles: 13 M5 shorts and 5 M5 end-of-line
keep-outs against the VDD net, and one M3 and one M4 spacing marker against tile 13's edge. Each is on the
net from a tie cell to a north tile's ``ft_n_*`` pin. Read on the routed database (``net12705``, tile 9's
``ft_n_write_address[4]``): the pin is on M5 at x 584.688 to 584.712 um and ends at the tile's edge, y
276.030; the router leaves it upwards on M5 to the first M4 track above the tile, y 276.156, and drops to
the tie cell there. A VDD M5 strap piece of the core grid stands right beside that track, x 584.712 to
584.832, from the strip's first VDD rail (y 276.187) to the die's edge, and the M5 enclosure of the turn's
via touches its corner. Where a VSS strap stood over the pin's own track (tile 13's ``ft_n_write_half``),
the router turned on the M4 track at y 276.060 instead, beside the tile's edge, and broke its spacing. The
grid had 99 M5 strap pieces in the strip over the north tiles' pin spans.

The grid now keeps M5 straps off the north tiles' north-edge pins in the strip, as it already did for the
same pins' partners in the middle channel: a keep-out 0.35 um either side of each pin, merged where less than
0.6 um stays between them, from the tile's edge to the core's. That leaves 8 spans of 33 um, one per north
tile, with no strap piece over them, and 89 VDD and 90 VSS pieces elsewhere in the strip; the bump sources
are unchanged. The ECO of top-route-8 was stopped, since it starts from these markers.

Left open
---------

No database with these changes has reached sign-off, so their effect on setup, hold and the electrical check of
the top is not known, and whether detailed routing ends without a marker once the strip's pin spans are free of
straps is not known either. The release 1.1 run needs a top whose ECO ends without one.
