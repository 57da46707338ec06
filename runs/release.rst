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

Build of 23e2cf0 from a clean checkout
--------------------------------------

The checkout was a fresh clone of 23e2cf0 with ``build/`` linked to an empty folder, and the command was
``make -k -j 2 signoff THREADS=8`` (started 03:07 UTC). Before the top's sign-off began, the checkout was
moved to 9f65315, which changes only ``signoff/pending``, the README and these records: the sign-off command
fails a run on a pending row under which nothing fails, and the slew rows were expected to go.

The tile came out bit for bit equal to the clean build of ff05225 (``final.def``, ``final.v``, the LEF and
the Liberty views), and the top equal to the fifth pass up to the route stage (the placement, tree, global
route and route reports are identical). The ECO stage is where the new scripts first act:

==========================================  =======================  =======================
Top, flow                                   fifth pass (top-eco-4)   23e2cf0 (top-eco-5)
==========================================  =======================  =======================
Drivers sized on extracted wires            \-                       5 (place10780, wire12032,
                                                                     wire14908, wire14909,
                                                                     wire14912)
Slew misses after the ECO, flow's report    place10780/Y 340.2 ps    none
Setup / hold after the ECO (SS / FF)        +20.6 / +5.5 ps          +20.6 / +5.5 ps
Router markers after the ECO                52                       52
Vt swap                                     none needed              none needed
``make top-report``, func, SS setup / hold  +20.6 / +17.0 ps         +20.6 / +17.0 ps
``make top-report``, func, FF setup / hold  +167.5 / +7.2 ps         +167.5 / +7.2 ps
==========================================  =======================  =======================

The sizing pass ran its six rounds. Three pins stayed listed over 95% of the limit at exactly 320.0 ps
(``_31925_/B2``, ``_32147_/B2`` and ``input424/A``), on nets that the stage's own ``repair_design`` had
just rebuffered on estimated wires; those drivers are not buffers or inverters, and the same three nets
passed sign-off on top-vt-5. The 52 router markers are the same clock nets against the rails as on
top-eco-4.

==================  ============  ============
Stage               Time          Peak memory
==================  ============  ============
Tile, RTL to views  32.5 min      11.5 GB
Top placement       6.3 min       3.2 GB
Top scan            0.8 min       1.5 GB
Top tree            4.4 min       2.0 GB
Top global route    20.8 min      3.3 GB
Top route           50.4 min      20.2 GB
Top ECO             79.4 min      26.3 GB
Top Vt swap         2.4 min       5.9 GB
==================  ============  ============

The tile's sign-off ran at 03:40 (``--record``, ``-j 8``, 10.5 minutes): SIGNOFF PASS with 27 checks, lock
included, and the same figures as ``runs/signoff.csv``. ``make release`` was then run for the tile by hand
(``signoff run signoff/qra_tile.toml --release --out build/signoff/release-qra_tile -j 4``, 20 minutes,
6.2 GB): SIGNOFF PASS with 28 checks.

Sign-off and the project's checks
---------------------------------

The top's sign-off (``signoff run signoff/qra_top.toml --record -j 8``, from 06:26 to 07:26, at 9f65315) gave
SIGNOFF PASS with 29 checks::

    PASS  electrical   slew/func/SS 0 pins over; worst place10766/Y 0.2985 ns (at most 0.32)
    SIGNOFF PASS qra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3769.3 wire_length_um=7.1916e+05 power_mw=191.89 period_ns=0.9375
             setup_slack_ns=0.020628 hold_slack_ns=0.007155 ...

``place10748/A``, the second pin of top-signoff-7, now reads 290.3 ps at TT and 288.8 ps at FF, and is not
the worst at SS. Only ``cell_area_um2`` (3,768.55 to 3,769.32 um2) and ``wire_length_um`` (719,167 to
719,164 um) changed in ``runs/signoff.csv``. Setup (+20.6 ps at SS), hold (+7.2 ps at FF), power
(191.9 mW), IR drop (1.31% on VSS, 1.21% on VDD), DRC, LVS and the mutant scores (28 of 30, 18 of 20) are
those of top-signoff-7.

``make -k signoff`` started the own checks beside the top's sign-off, since they depended on the top's GDS
only. The scan, scan-path, four-state, crossing and cell-share checks passed there, but the flat-timing and
clock-tree sessions stopped at once::

    FAIL: missing /var/cache/qra/rel2/repo/build/signoff/qra_top/layout/final.v

They read the netlists and parasitics that sign-off writes. Once the top's SPEF was written (06:32), the
same checkout ran ``make -k -j 2 flat-timing clock-tree`` (06:39 to 06:59), and all seven sessions passed
with the figures of top-signoff-7's database: whole-design setup +15.7 ps at SS and hold +6.9 ps at FF,
hops +194.8 / +71.4 ps, tile internals +66.9 / +6.9 ps, insertion delay 552.3 ps and skew 57.5, 54.1 and
55.3 ps at SS, TT and FF. ``make signoff`` now runs the own checks after both sign-off runs.

On the same checkout, ``make check-tile check-top`` passed (tile 77.88 x 97.47 um at 55.3% utilisation,
widest channel 9.96 um), ``make handoff`` wrote the 21 views in 5 minutes, and ``make -j 2 view-check``
passed at SS and FF with the figures of the probe above (worst hop hold through the views 2.9 ps below
flat at SS, 2.8 ps at FF). The ``make -k signoff`` command itself ended with an error status because of the
two stopped sessions.

The top's run with the release bars (``signoff run signoff/qra_top.toml --release --out
build/signoff/release-qra_top -j 8``, 07:19 to 08:17, at 9f65315) gave SIGNOFF PASS with 30 checks, the
record check among them. It was started while the record run was in its last seven minutes, and the machine
then touched 47 GB for a moment. Nothing was killed, but the two top runs should not overlap again.

Left open: the 52 router markers of the ECO stage, which the stage does not stop on. Release 1.0 was not cut
from this build, because of the two deviations above.

Worst paths
-----------

Top, setup, func, SS (top-signoff-8, +20.6 ps), the egress half select into a capture register of the last
beat, with the capture register's clock at 1.4058 ns through the column 4 group::

    0.5516 ^ u_egress.half_q$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
    0.6217 v u_egress.half_q$_DFFE_PP_/QN
    0.9738 v clone14701/Y (BUFx8_ASAP7_75t_R)        fanout 16
    1.2697 v place9094/Y (BUFx3_ASAP7_75t_SL)
    1.3687 v u_egress.capture_q[7][27]$_SDFFCE_PN0P_/D
             0.0206   slack (MET)

Top, hold, func, FF (+7.2 ps), ``scan_in[2]`` into the scan input of a row-table register, whose input
delay counts from the mean register arrival::

    0.3719 v scan_in_buffer_2/Y (BUFx4_ASAP7_75t_R)
    0.4116 v u_sequencer.u_rows.pred_q[32][2]$_DFFE_PP_/SI
    0.3953 ^ u_sequencer.u_rows.pred_q[32][2]$_DFFE_PP_/CLK
             0.0072   slack (MET)

Tile (tile-signoff-8): setup +17.6 ps at SS from ``scan_en`` to the SE pin of the write clock gate
``u_write_gate.u_cell``, and hold +6.1 ps at FF from ``row_out_data[486]$_DFF_P_/QN`` to the scan input of
``u_residual_buffer.entry_data[77]$_DFF_P_``.

Release 1.0: the build of a2ba291
=================================

Release 1.0 is commit a2ba291. A fresh clone of it, with ``build/`` linked to an empty folder, ran
``make -k -j 2 signoff THREADS=8`` from 08:32 to 12:24 UTC without a break and exited with status 0. The
checkout did not move. The tile's release run started as soon as its record run had given its verdict, and
the top's after ``make signoff`` had ended, with the Makefile's own commands::

    signoff run signoff/qra_tile.toml --release --out build/signoff/release-qra_tile -j 4    09:12 to 09:33
    signoff run signoff/qra_top.toml --release --out build/signoff/release-qra_top -j 8      12:24 to 13:19

Beside the top's release run the same checkout ran ``make handoff`` (5 minutes, 21 views),
``make -k -j 2 view-check``, ``make check-tile check-top`` and the top's picture, all with status 0. The
machine's memory peaked at 31.7 GB, during the ECO.

=============================  ==============================  ========  ==========================
Run                            Command                         Verdict   Checks
=============================  ==============================  ========  ==========================
tile-signoff-10                ``make signoff``, ``--record``  PASS      27
tile-signoff-11                ``--release``                   PASS      28, record check included
top-signoff-10                 ``make signoff``, ``--record``  PASS      29
top-signoff-11                 ``--release``                   PASS      30, record check included
=============================  ==============================  ========  ==========================

The tile came out bit for bit equal to the builds of ff05225 and 23e2cf0 (``final.def``, ``final.v``, the LEF
and the three Liberty views). The top did not. Its placement differs from the build of 23e2cf0 in one
cell: ``optimize_mirroring`` left ``row_occupancy[5]$_SDFF_PN0_`` in R0 there and in MY here, from the same
inputs and the same placement otherwise. The scan stage's order by location then changes in chain 1
(1,985.6 um of wire there, 1,977.9 um here), and every later stage differs. Two reruns of the scan stage on
this build's placement gave this build's chains, so the scan script itself repeats.

==========================================  =======================  =======================
Top, flow                                   23e2cf0 (top-*-5, -6)    a2ba291 (top-*-6, -7)
==========================================  =======================  =======================
Route, setup / hold (SS / FF)               -5.5 / +2.2 ps           -23.7 / -6.3 ps
ECO, setup / hold (SS / FF)                 +20.6 / +5.5 ps          +12.9 / +5.5 ps
Router markers after the ECO                52                       0
Vt swap                                     none needed              6 cells to SLVT
``make top-report``, func, SS setup         +20.6 ps                 +17.0 ps
``make top-report``, func, FF hold          +7.2 ps                  +6.5 ps
==========================================  =======================  =======================

==================  ============  ============
Stage               Time          Peak memory
==================  ============  ============
Tile, RTL to views  32 min        11.7 GB
Top placement       7.6 min       3.2 GB
Top scan            0.8 min       1.5 GB
Top tree            4.0 min       2.0 GB
Top global route    21.2 min      3.3 GB
Top route           47.7 min      20.0 GB
Top ECO             37.0 min      24.7 GB
Top Vt swap         3.0 min       6.6 GB
Top sign-off        62 min        about 25 GB
==================  ============  ============

Against ``runs/signoff.csv`` as committed before the build (from top-signoff-8), the top's record run moved
setup from +20.6 to +17.0 ps, hold from +7.2 to +6.5 ps, cell area from 3,769.3 to 3,773.2 um2, wire length
from 719,164 to 720,802 um and power from 191.887 to 191.894 mW. The tile's figures did not change. The
release runs compare with the file that the record runs had just written, which is the one committed with
this record. Because the record runs rewrite that file in the checkout, ``make handoff`` named the commit
``a2ba291-dirty`` in its manifest.

The project's checks, run by ``make signoff`` after both sign-off runs, all passed:

======================================================  ==================
Check                                                   Result
======================================================  ==================
Flat timing, whole design, setup SS / hold FF           +11.5 / +5.3 ps
Flat timing, hops, setup SS / hold FF                   +192.6 / +70.1 ps
Flat timing, tile internals, setup SS / hold FF         +66.9 / +7.0 ps
Clock insertion delay, SS                               558.0 ps (595)
Clock skew, SS / TT / FF                                61.7 / 56.9 / 57.9 ps (100)
Straight crossings                                      7,784, 904 and 556 of 556
Hold-buffer area, top / tile                            5.10% / 4.98%
SLVT share, top / tile                                  14.25% / 16.04%
Scan shift, top / tile                                  6 of 6, 8 of 8 chains
Four-state run                                          984 samples
View check, worst hop hold through the views, SS / FF   2.2 / 2.4 ps below flat
======================================================  ==================

The worst slew at sign-off is 304.0 ps at ``_27188_/A`` (limit 320 ps), IR drop 1.31% on VSS and 1.21% on
VDD, and the mutant scores 28 of 30 and 18 of 20, with the same four survivors as before.

Worst paths of release 1.0
--------------------------

Top, setup, func, SS (top-signoff-10, +17.0 ps), a row-table lookup into the sequencer's return-order
register::

    0.5455 ^ u_sequencer.lookup_row[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    0.6732 ^ place9807/Y (BUFx10_ASAP7_75t_L)         fanout 37
    1.0194 v _24312_/Y (OA21x2_ASAP7_75t_SL)          fanout 13
    1.3945 v u_sequencer.return_order_q$_DFF_P_/D
    1.4145 ^ u_sequencer.return_order_q$_DFF_P_/CLK
             0.0170   slack (MET)

Top, hold, func, FF (+6.5 ps), ``scan_in[2]`` into the scan input of the same row-table register as in the
build of 23e2cf0. Tile (tile-signoff-10): setup +17.6 ps at SS and hold +6.1 ps at FF on the paths named
above for tile-signoff-8.
