Clean build at ff05225 and the fifth layout pass
================================================

This record covers the first build of both levels from a clean checkout with an empty ``build/``
(commit ff05225), which stopped at the top's tree stage on a setup miss of -52.0 ps, the placement fix that
followed (f36b306), and the fifth layout pass of the top with that fix, taken to sign-off.

Clean build at ff05225
----------------------

The command was ``make -k -j 2 signoff THREADS=8 SIGNOFF_ARGS='--release --record'``. The sign-off command
refused the tile's run at once, because a release run compares its figures with the committed record and
may not write them in the same run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` now records each level's figures, and ``make release`` applies the release bars in runs of
their own (849c3e3). The tile's two sign-off runs were then started by hand with those commands, on the
tile that make had built. The tile came out equal to tile-signoff-3 in every recorded figure.

=====================================  ===============  ===============================
Tile (sign-off, extracted)             tile-signoff-6   tile-signoff-7, release bars
=====================================  ===============  ===============================
Command                                ``--record``     ``--release``
Verdict                                PASS, 26 checks  PASS, 28 checks
Setup slack, func, SS                  +17.6 ps         +17.6 ps
Hold slack, FF                         +6.1 ps          +6.1 ps
Time at ``-j 4``, peak memory          21.6 min, 6.2 GB 22.0 min, 6.2 GB
=====================================  ===============  ===============================

tile-signoff-6 wrote the same figures as the record, so ``runs/signoff.csv`` did not change. Its lock
check was not applicable, because that checkout had no locked copy beside it; tile-signoff-7 ran with one
and passed it. The tile's own checks passed on the same build: ``scan-shift-tile`` (8 chains, 4,173 flops),
``scan-paths-tile`` and its self-test, and ``four-state`` (984 samples).

The tile took 36 minutes from RTL to its three views, 25 of them in routing (12.1 GB). The top's synthesis,
floorplan and grid took 80 seconds, placement 6.2 minutes and the tree 5.7 minutes. The top then missed
setup by far more than the second pass had:

=======================================  ==========================  ====================
Top, flow, SS                            second pass (3f2e5ec)       clean build (ff05225)
=======================================  ==========================  ====================
Placement setup WNS / TNS, ideal clocks  -91.4 ps                    -130.0 / -24,726 ps
Tree stage setup WNS / TNS               -13.9 / -2,256 ps           -52.0 / -10,982 ps
Tree stage hold WNS, FF                  +14.7 ps                    +14.8 ps
=======================================  ==========================  ====================

Every failing endpoint was an egress data register, on the path from ``m_axis_r_tready``::

    375.0  949.3 v input external delay
     22.2  977.7 v input52/Y (BUFx12f_ASAP7_75t_SL)          x 409.2 um
     68.8 1046.4 v place10427/Y (BUFx12f_ASAP7_75t_SL)       x 319.5 um
     54.5 1101.0 ^ _25048_/Y (NOR2x2_ASAP7_75t_SL)           x 216.3 um
     ...
     35.9 1446.2 v _25344_/Y (AO21x1_ASAP7_75t_R)
                  -52.0   slack (VIOLATED)

The 256 data registers sat beside the port (x 361 to 409 um), but the output stage's control registers
(``u_egress.phase_q``, ``beat_q``, ``half_q``, the ready flags and the TVALID, TLAST and TUSER registers) sat
at x 215 um, halfway to the egress order queue and the sequencer. The load enable therefore went 190 um west
and back. The run was stopped during global routing.

Egress control beside its port (f36b306)
-----------------------------------------

The placement stage now sets those 21 registers three to a row just north of the data registers, in the
bank gap at the port, holds them there through global placement and lets detailed placement legalise them
with the rest. From the same synthesis and floorplan:

=======================================  ====================  ====================
Top, flow, SS                            clean build           fifth pass (f36b306)
=======================================  ====================  ====================
Placement setup WNS / TNS                -130.0 / -24,726 ps   -10.3 / -528 ps
Tree stage setup WNS / TNS               -52.0 / -10,982 ps    +20.7 / 0 ps
Tree stage hold WNS, FF                  +14.8 ps              +14.8 ps
Hold buffers after the tree              1,851                 1,801
=======================================  ====================  ====================

Fifth layout pass
-----------------

The pass ran the stages of f36b306 from placement on, on the synthesis, floorplan and grid of the clean
build (their scripts are the same at both commits) and on its tile.

==========================================  =======================  ===================
Top, flow                                   second pass (3f2e5ec)    fifth pass
==========================================  =======================  ===================
Global route setup WNS / TNS, SS            -115.4 ps                -92.6 / -3,987 ps
Route setup WNS / TNS, SS, extracted        -16.5 / -41.9 ps         -5.5 / -120.6 ps
Route hold WNS, FF                          +4.8 ps                  +2.2 ps
Router markers after route                  0                        0
Tile clock pins, routed, SS                 337.9 to 356.5 ps        332.4 to 360.4 ps
ECO setup / hold (SS / FF)                  -8.4 / +6.9 ps           +20.6 / +5.5 ps
Router markers after the ECO                0                        52
Vt swap                                     171 cells (top-vt-4)     none needed
``make top-report``, func, SS setup / hold  +5.7 / +20.3 ps          +20.6 / +17.0 ps
``make top-report``, func, FF setup / hold  +180.0 / +6.9 ps         +167.5 / +7.2 ps
Straight bank crossings                     729 of 904               904 of 904
Hold buffers, share of cell area            6.22%                    5.09%
==========================================  =======================  ===================

Global route took 21.5 minutes (3.3 GB), detailed route 48.7 minutes (20.1 GB), the ECO 70.6 minutes
(24.3 GB) and the Vt stage 2.4 minutes (5.9 GB). The reference-register offset that the Vt stage measures
was 0 ps on this database, so its margin was 5 ps and no endpoint was under it. ``crossings-straight``
passes for the first time on a database that meets timing: 7,784 of 7,784 hops, 904 of 904 bank
crossings and 556 of 556 nets of the east turn. The hold-buffer share is 5.09% and the SLVT share 14.23%.

The ECO's detailed route ended on 52 markers, all on clock nets against the rails on M1 and M2 (and three
V5 cut-spacing markers), at the group heads and their first buffers::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_clock_column_4_out
        bbox = (401.2420, 32.6790) - (401.2790, 32.7060) on Layer M2

These nets were rerouted by the ECO's clock-group rebalance, which the third pass brought in and which the
second pass's database never ran. The stage does not stop on markers, which is a weakness of the flow.

Top GDS and the tile LEF
------------------------

The first sign-off run of this database (top-signoff-6) failed lvs at once::

    fail gds/cells: 16 cells differ between the GDS and the database: g_tile[10].u_tile (qra_tile) is not
    at its place in the GDS, ...

The stream reads the tile LEF from ``TILE_LEF``, which make passes as a relative path, and KLayout resolves
a LEF path against the DEF's folder. The LEF was not found, the reader made a dummy macro (with a warning
only), and the tiles landed at its origin. The previous sign-off databases had been streamed with an
absolute path. The stream now takes the absolute path and stops when a LEF is missing (61d9065, seen to
stop on a missing file). The run was stopped and started again on the new GDS (top-signoff-7).

Sign-off of the fifth pass
--------------------------

top-signoff-7 (``signoff run signoff/qra_top.toml --record -j 8``, 57.8 minutes, 25.2 GB) failed on
electrical alone, with 28 checks passing (drc, lvs, routing, ir, slack and mutants among them)::

    fail slew/func/SS: 2 pins over; worst place10780/Y 0.3402 ns (at most 0.32), place10748/A 0.3215 ns
    SIGNOFF FAIL qra_top (not signed off): 28 passed; failed: electrical
    figures: setup_slack_ns=0.020628 hold_slack_ns=0.007155 power_mw=191.89

Both pins are on scan wiring into the north tiles, about 100 um along the middle channel through BUFx2 and
BUFx3 buffers, so the fix is a scripted ECO that upsizes those drivers. It was not run in this session. The
project's checks on this database all passed except ``view-check`` (hold through the views up to 16.3 ps
better than flat at SS and 8.6 ps at FF). Flat timing of the whole design reads +15.7 ps of setup at SS and
+6.9 ps of hold at FF, and clock skew across both levels is 57.5, 54.1 and 55.3 ps at SS, TT and FF with
552.3 ps of insertion delay.

Not run: ``make release`` for the top, and the top's own ``make -k signoff`` from one clean checkout.
