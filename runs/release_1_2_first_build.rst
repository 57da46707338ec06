First build with gated bank clocks
===================================

This build takes the top of release 1.2's first changes to GDS and sign-off: the gated bank clocks (9483558),
the flow that places each bank gate beside its macro pin and hangs it on the bank pair's head (ed2c417), the
planned buffer level of the row-load enables (e2abf0a) and the ECO that routes its balanced clock nets before
its repairs (136a9b6). It ran on e2abf0a from a checkout of its own. The tile was not rebuilt: its databases
and views were copied from the rebuild of release 1.1 (4ac05b7), which is the same tile, and the tile's
constraints of 58106dc (the enables' own budgets) were not applied to it. So this is a trial of the top, and
not a release build.

Placement, tree and routes
--------------------------

The placement put the 32 bank gates beside their macro pins and cut nine row-load enable nets into groups of
at most 24, with the largest, 131 loads, in six::

    bank clock gates: 32 set beside their macro clock pins
    row-load enable net10142: 131 loads in 6 groups

The tree stage aimed the macro pins behind the gates as before. Each bank pair kept four delay buffers
(three or four in release 1.1), because the head now drives four gate pins of about 2 fF instead of four
macro pins of 25 fF, which takes back most of the gate's delay. The bank groups' mean arrivals were 519.6 to
528.0 ps at SS and 352.1 to 357.0 ps at FF, against 519.2 to 533.6 and 350.9 to 359.3 ps in release 1.1. One
register, ``blocks_waiting[4]``, came out 11 ps after the next latest (570.2 ps at SS), which raised the
stage's insertion figure from 562.4 to 570.2 ps.

===========================  ==========================  ===========================
Stage (flow's own report)    release 1.1 rebuild         this build
===========================  ==========================  ===========================
Tree: setup SS / hold FF     +20.4 / +14.8 ps            +7.8 / +6.6 ps
Global route: setup SS       -78.1 ps, TNS -5,158 ps     -76.6 ps, TNS -1,394 ps
Global route: hold FF        -5.6 ps                     +12.3 ps
Route: setup SS / hold FF    -39.8 / +1.1 ps             +6.7 / +7.7 ps
Route: cells, area           28,934, 3,799 um2           28,963, 3,839 um2
Route: SLVT, hold buffers    14.2%, 4.55%                14.6%, 4.71%
===========================  ==========================  ===========================

The worst path at the tree stage is the one that release 1.1 listed as its thinnest, from
``s_axis_row_tvalid`` through the row-load enable to ``link_row_data[8401]``, now through one of the planned
buffers (``row_load_2013118``, 23 loads, 49.9 ps of slew at SS), with the port's hold buffer still on it.
After the detailed route it is no longer the worst.

Stage times, at eight threads beside the release 1.1 rebuild and the helpers' simulations: placement
6.8 min, scan 0.8 min, tree 4.4 min, global route 22.5 min, route 53.7 min (19.8 GB).

Memory
------

The release 1.1 rebuild ran its detailed route beside several Verilator builds of up to 8.4 GB, and the
kernel's out-of-memory killer stopped it at 21:52 (``Out of memory: Killed process 4562 (openroad.bin)``,
18.8 GB resident). From then on the two top-level builds took turns: a 24 GB swap file was added, and a
small governor stopped the rebuild's OpenROAD whenever less than 2.5 GB was available and let it go on above
14 GB. Two top-level routes or ECOs cannot run side by side with other work on this machine.

ECO: the repairs on routed clock nets
-------------------------------------

The ECO's group balance took a delay buffer from ``column_0`` and ``column_4`` and gave one to
``west_north``. The bank pairs kept their four, with gaps of +3.4 to +16.1 ps at SS and -4.0 to -12.3 ps at FF
against the tiles' earliest registers: the gate's delay falls less from SS to FF than the SLVT buffers'
around it, so the macro pins sit a little late at SS and early at FF. The four edited clock nets were then
routed, and the design extracted again, before any repair::

    eco: 4 balanced clock nets routed and the design extracted again before the repairs

The repairs now read their result on the same wires as the stage's final route:

=============================================  =========================  ===========================
Setup SS / hold FF, the ECO's own reports      release 1.1 (24b1c5c)      this build
=============================================  =========================  ===========================
Before the balance                             n/a                        +6.7 / -6.2 ps
After the balance, edited nets routed          n/a (not routed)           -10.0 / -6.2 ps
After the repairs                              +13.0 ps setup             +9.4 / +4.2 ps
After the stage's final route                  -19.9 ps setup             +9.3 / +5.9 ps
=============================================  =========================  ===========================

The early route cost time. The router took every region of the die through its passes again to clear the
51 markers that the four new nets brought, and the stage ran 79 minutes (24.9 GB) against 33 in release 1.1.
A limit of one or two passes on that route would leave its few markers to the final route, which clears
them anyway.

Nine pins stayed over 95% of the 320 ps slew limit after the ECO's sizing, none of them on a bank
(``6_eco_slew.rpt``: ``input332/A``, ``place11394/A`` and seven more), because their drivers were already
the strongest of their kind. Sign-off's electrical check judges them against 320 ps.

The Vt stage swapped 113 cells to SLVT (414 in release 1.1) and ended at +24.1 ps at SS and +4.1 ps at FF in
its own session with both corners loaded. The layout picture is ``runs/pictures/qra_top_e2abf0a.png``
(``flow/picture.py``).

The trial's shortcut left the tile's typical view unbuilt, because ``make top-gds`` does not need it, and
the top's first sign-off attempt stopped on it (``there is no file build/qra_tile/qra_tile_typical.lib``).
The view was built (1.7 minutes) and sign-off started again. A build from a clean checkout makes it with
``make tile-finish``.

A short from the straight crossings
-----------------------------------

The top's sign-off failed ``lvs`` on one short::

    FAIL  lvs          6 of 7 items passed, 916 s
            fail shorts: 1 shorts: clock_root_out to link_direction[390]

``link_direction[390]`` is the hop of direction bit 0 from tile 0 to tile 1, a straight M4 wire across the
channel at y = 72.348 um (x = 118.968 to 128.928 um). The ECO's routes left ``clock_root_out`` with an M4 jog of 0.576 um on that track
(x = 127.932 to 128.508 um, a VIA45 at each end), and the hop routed around it. The ECO then laid 17 hops
straight again (``straight crossings: 17 laid straight link_direction\[390\] ...``), and
``lay_crossings_straight`` drew the hop over the jog, since it replaces a hop's wire without looking at the
other nets on its track. In release 1.1 the router left every hop on its track, so nothing was laid over
another net. The ECO's early route of the balanced clock nets took the whole die through the router's
passes again, which is the likely reason the root net moved here.

The flow now looks for such nets (``crossing_track_blockers`` in the top's setup): every signal net with a
wire segment closer to a hop laid straight than the layer's spacing, or a via on the hop's layer within its
width. On this build's final database it names exactly the net that sign-off's LVS named, in 14 seconds::

    hops 17
    blockers: clock_root_out {link_direction\[390\]} (14 s)

The ECO now takes the wires of those nets away and routes them again after laying the hops straight, at
most twice, and stops if a net is still on a hop's track or the router leaves a marker. The Vt stage stops
on any such net, since it routes nothing. This repair has not yet run in a build, so this build's GDS keeps
its short and cannot pass LVS.

The top's sign-off
------------------

The tile's run took the tile's power at tile 15 and, run with ``--record`` in the trial checkout so that its
record check compares with its own figures, passed (tile-signoff-19)::

    SIGNOFF PASS qra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's ``signoff run signoff/qra_top.toml --record -j 8`` (top-signoff-16, 00:12 to 01:44, beside the
other runs) ended in SIGNOFF FAIL, 26 checks passed, with ``routing``, ``lvs`` and ``clocks`` failed::

    SIGNOFF FAIL qra_top (not signed off): 26 passed; failed: routing, lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3841.9 wire_length_um=6.6017e+05 power_mw=306.62 period_ns=0.9375
             setup_slack_ns=0.024145 hold_slack_ns=0.004911 timed_endpoints=45038 exceptions=15 ...
    FAIL  routing      3 of 5 items passed, 5116 s
            fail shorts: 1 shorts: clock_root_out to link_direction[390] on M4 at 128.220 72.348 um

    PASS  slack        36 of 36 items passed, 1960 s
    PASS  electrical   13 of 13 items passed, 1957 s
    PASS  drc          3 of 3 items passed, 3555 s
    PASS  power        4 of 4 items passed, 3976 s
            note: each qra_tile counts with the 13.92 mW of its own run
    FAIL  lvs          6 of 7 items passed, 916 s
            fail shorts: 1 shorts: clock_root_out to link_direction[390]
    FAIL  clocks       14 of 16 items passed, 3452 s
            fail slew/func/TT: 106.73 ps (at most 60), blocks_waiting[4]$_SDFF_PN0_/CLK; 1 of 3881 pins over

Setup is +24.1 ps at SS and hold +4.9 ps at FF, against +16.9 and +8.1 ps in release 1.1, so hold is
thinner by 3.2 ps. The routing and LVS fails are the short above. The clock slew miss is one register of the sequencer,
``blocks_waiting[4]``, which the placement put in the middle channel at (45.25, 173.88) um while the tree
stage grouped registers by x alone and hung it on column 0's south tree. Its net,
``clknet_2_3__leaf_clock_column_0_out``, drives ten leaf buffers near y = 35 to 66 um and this one register
110 um away. The tree stage now puts registers above the root's height on the middle trunk's nearest tap.
Run again on this build's scan database, the stage puts the register alone in ``middle_0`` and reads an
insertion delay of 561.5 ps and skew of 44.2 and 44.7 ps at SS and FF, against 570.2 and 52.9 and 61.4 ps,
with setup +9.4 ps and hold +14.4 ps after its repair (+7.8 and +6.6 ps before).

Power
-----

Sign-off's power report (``power/instances.tsv``) gives the 16 banks 23.81 mW of Liberty power in all, from
0.23 mW at bank 0 to 3.25 mW at bank 15, each with 0.13 mW of leakage. In release 1.1 the banks' Liberty
power was 94.4 mW (integration notes, section Power), so the gated banks draw about 25% of it, inside the
40% target. The 32 gates draw 0.14 mW. The top's own cells other than the banks draw 11.99 mW, and every
tile copy counts at tile 15's 13.92 mW, with sign-off's 3 mW for each bank on top.

=================================  ========================  ====================
Top at TT, bench workload          release 1.1 at tile 15    this build
=================================  ========================  ====================
Tiles, 16 x the tile's run         222.7 mW                  222.7 mW
Banks, Liberty                     94.4 mW                   23.8 mW
Banks, sign-off's 3 mW each        48.0 mW                   48.0 mW
Top logic, clock and gates         12.2 mW                   12.1 mW
Total (sign-off's ``power_mw``)    377.4 mW                  306.62 mW (-18.8%)
=================================  ========================  ====================

Release 1.1's column is release 1.1's recorded figures with the tile taken at tile 15 (``191.98 + 16 x (13.92
- 2.33)``), not a new measurement, because the rebuild of release 1.1 that was to be measured again had not
reached its ECO by the end of the session. This build's total is sign-off's ``power_mw``, which equals the sum
of its instance report, 16 tile copies and the banks' 3 mW. The banks alone take the top 18.8% down, short of
the 20% target, as the specification's derivation expected. The rest must come from the tiles.

The static drop passed at 1.52% on VSS (10.6 mV) and 1.05% on VDD (7.37 mV), against 1.31% and 1.21% in
release 1.1 and the top's 2.0% limit. It rose although the banks draw less, because every tile copy now
draws tile 15's 13.92 mW instead of tile 0's 2.33 mW.

Not run on this build: the project's own checks (flat timing, clock tree across both levels, scan shift,
levels, crossings), the release bars, the hand-off, the flat power run and the second build. The row
register's gate in the tile is not part of it.
