Release 1.1: the release build of 4ac05b7
=========================================

This is the build of release 1.1, commit 4ac05b7, which holds every flow change
that followed the candidate build of 24b1c5c (runs/release_1_1.rst): the shift-mode listing of the core
reset's crossing, the ECO that keeps wide nets and judges its own wires, the Vt stage's larger margin, and
the crossing check's rule for buffers on the east turn. Both levels passed sign-off and every project check
passed, in one ``make -k signoff``, and then the release bars at both levels, ``make handoff``, the view
check and the hand-off SDC check with its demonstration. A second build of the same commit from another
clean checkout, run alone afterwards, gave the same databases through the ECO and GDS (section "The second
build"). Each figure names the run that printed it.

The run
-------

The checkout was a fresh clone of 4ac05b7 with ``build/`` linked to an empty folder and the locked limits in
place beside it. The command was ``make -k -j 2 signoff THREADS=8``, from 10:54:42 to 14:51:48 UTC
(3 hours 57 minutes), with exit status 0. The tile's release bars ran beside the top's flow, from the end of
the tile's sign-off, as ``signoff run signoff/qra_tile.toml --release --out build/signoff/release-qra_tile
-j 4``. The record run renewed ``runs/signoff.csv`` where figures moved, and that file was committed in the
checkout as d132660 before any hand-off target ran, so the manifest names that commit. The machine's memory
in use peaked at 27,191 MB (sampled every 30 s) at 13:19, in the top's ECO with the tile's release bars
beside it, and at 37,233 MB at 15:40, with the top's release bars and two flat sessions of the hand-off SDC
check side by side.

Stage times and peak memory, from the last line of each stage's log (``python3 tools/stage_times.py``):

========  ======================  ==========  =================
Level     Stage                   Time (min)  Peak memory (GiB)
========  ======================  ==========  =================
qra_tile  synthesis and scan      0.9         0.7
qra_tile  floorplan, pins, grid   0.8         0.9
qra_tile  placement and stitch    1.9         1.2
qra_tile  tree                    1.3         1.1
qra_tile  route                   28.2        11.2
qra_tile  fill, finish, stream    1.0         1.5
qra_tile  three timing views      5.2         0.8
qra_top   synthesis               0.9         0.2
qra_top   floorplan to grid       0.3         0.7
qra_top   placement               7.8         3.1
qra_top   scan                    0.9         1.4
qra_top   tree                    6.1         1.8
qra_top   global route            13.6        3.1
qra_top   route                   44.6        19.2
qra_top   ECO                     37.5        25.8
qra_top   Vt swap                 3.4         6.6
qra_top   stream                  0.4         1.6
qra_top   six timing reports      3.6         2.1
========  ======================  ==========  =================

The tile took 39.3 minutes of stage time. The tile's sign-off took 14 minutes (11:32 to 11:46), its release
bars 21 minutes (11:46 to 12:07), the top's sign-off 65 minutes (13:27 to 14:32), and the project's checks
20 minutes after it.

Sign-off
--------

===============================================  ================================================  =======
Run                                              Result                                            Verdict
===============================================  ================================================  =======
``signoff run signoff/qra_tile.toml --record``   27 passed, ``lock`` 2 of 2 (tile-signoff-15)      PASS
``signoff run signoff/qra_tile.toml --release``  28 passed, ``record`` 16 of 16 (tile-signoff-16)  PASS
``signoff run signoff/qra_top.toml --record``    29 passed, ``lock`` 2 of 2 (top-signoff-14)       PASS
``signoff run signoff/qra_top.toml --release``   30 passed, ``record`` 19 of 19 (top-signoff-15)   PASS
===============================================  ================================================  =======

The top's release bars ran from 14:52 to 15:43 as ``signoff run signoff/qra_top.toml --release --out
build/signoff/release-qra_top -j 8``, after the renewed ``runs/signoff.csv`` was committed, so its
``record`` check compared every figure with d132660's. The tile's figures are those of release 1.0 but the
two counts that the timed scan-enable tree moves (``exceptions`` 1 to 0, ``timed_endpoints`` 22,470 to
26,694). The top's sign-off lines::

    PASS  electrical   13 of 13 items passed, 2221 s
    PASS  slack        36 of 36 items passed, 2222 s
    PASS  drc          3 of 3 items passed, 2817 s
    PASS  ir           2 of 2 items passed, 3612 s
    figures: ... cell_area_um2=3800.2 wire_length_um=6.6036e+05 power_mw=191.98 period_ns=0.9375
             setup_slack_ns=0.016904 hold_slack_ns=0.008111 timed_endpoints=44974 exceptions=15 ...
    SIGNOFF PASS qra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS is ``s_axis_row_tvalid`` into ``link_row_data[8627]`` (+16.904 ps), the worst
hold at FF ``link_row_data[8600]`` into tile 0's ``row_in_data[408]`` (+8.111 ps), and the shift mode's
worst setup +1,395.9 ps from ``rst_n``. The worst slew is 303.0 ps at SS (``place11762/A``) and 313.0 ps at
FF (``_27770_/B``, a load of ``net9919``), against 320 ps. The static drop is 1.31% on VSS (9.14 mV at
bank 14) and 1.21% on VDD, and the bench workload draws 192.0 mW at TT.

The top's flow
--------------

=======================  ===========  ===========  ===========  ====================================
Stage                    Setup, SS    TNS, SS      Hold, FF     Other
=======================  ===========  ===========  ===========  ====================================
Placement                -6.3 ps      -6.3 ps                   as on the build of 24b1c5c
Tree                     +20.4 ps     0            +14.8 ps
Global route             -78.1 ps     -5,158 ps    -5.6 ps      no overflow
Route, extracted         -39.8 ps     -3,128 ps    +1.1 ps      0 router markers
ECO, extracted           -4.5 ps      -32 ps       +5.8 ps      0 router markers, no electrical miss
Vt swap                  +17.6 ps     0            +8.1 ps      414 cells to SLVT, no electrical miss
``make top-report``      +16.9 ps                  +8.1 ps      func; shift +1,395.9 / +19.9 ps
=======================  ===========  ===========  ===========  ====================================

The ECO's setup repair resized two cells (one up, one in Vt flavour). One of them sits on a net of more than
64 pins and got its master back, as the changed ECO does::

    eco: 24 nets of more than 64 pins; 1 of their 1649 cells given their own masters back after the repairs

The Vt stage took its reference register 0.5 ps from the mean arrival at SS, where the ECO's was 9.9 ps from
it, so it opened at -14.5 ps on the same wires where the ECO's own report read -4.5 ps; the 10 ps between
them is that offset to within 0.6 ps. Its log reads::

    vt: setup margin 20.5 ps
    vt: pass 1, 180 endpoints under 20 ps (worst -14.5 ps), 414 cells to swap
    vt: pass 2, 12 endpoints under 20 ps (worst 17.6 ps), 0 cells to swap
    vt: 414 cells swapped to SLVT, 0 swaps undone for hold; setup 17.6 ps at SS, hold 8.1 ps at FF

The project's checks
--------------------

Every check of ``make own-checks`` passed, on the netlists and parasitics that sign-off wrote
(own-checks-13).

=========================================  =====================================================  ======
Check                                      Result                                                 Verdict
=========================================  =====================================================  ======
Scan shift, tile and top                   8 of 8 chains (4,173 flops), 6 of 6 chains (3,880)     PASS
Scan paths and their self-test             all 10 mutants fail, the original passes               PASS
Four-state run                             984 samples, every control output known                PASS
Flat timing, func, SS                      worst path +5.4 ps (``s_axis_row_tvalid``); hops       PASS
                                           +204.6 ps, tile internals +66.9 ps
Flat timing, func, FF                      hold +6.9 ps; hops hold +64.0 ps, tile internals       PASS
                                           hold +7.0 ps
Flat timing, shift, SS and FF              worst setup +1,385.8 / +1,561.2 ps (``rst_n``), hold   PASS
                                           +26.0 / +6.9 ps
Clock insertion delay and skew             551.0 ps at SS; skew 54.6, 52.4 and 54.1 ps at SS,     PASS
                                           TT and FF
Straight crossings                         7,784 of 7,784 hops, 904 of 904 bank crossings, 556    PASS
                                           of 556 turn connections (206 through buffers)
East-turn rule on two bad copies           fails on the inverter and on the second load           PASS
                                           (crossings-bad-2)
Hold-buffer area and SLVT share            top 4.55% and 14.99%, tile 4.98% and 16.04%            PASS
=========================================  =====================================================  ======

The scan-enable tree, flat across both levels in ``shift`` with ``scan_en`` free (2.0 ns after the mean
arrival at the top's port), by pin group:

==================  ======  ======================  =====================  ===================
Pin group           Pins    Setup, SS / FF (ps)     Hold, SS / FF (ps)     Worst slew, SS / FF
==================  ======  ======================  =====================  ===================
Top scan flops      3,880   +5,816.3 / +6,438.1     +66.6 / +36.1          195.0 / 203.0 ps
Tile scan flops     66,768  +5,653.6 / +6,289.8     +234.7 / +130.6        262.0 / 257.8 ps
Tile clock gates    816     +5,641.3 / +6,274.2     +384.2 / +232.0        255.8 / 250.2 ps
Top clock gates     0
==================  ======  ======================  =====================  ===================

Every SE pin and clock-gate test pin settles within the shift period with its slew under the 320 ps limit.

The hand-off
------------

``make handoff`` (14:51 to 15:03, one job, beside the top's release bars) wrote the views, parasitics,
netlists, GDS and the twelve corner SDCs into ``build/handoff``, and its manifest names d132660, the commit
that holds the renewed ``runs/signoff.csv``. ``make view-check`` (15:03 to 15:14) timed every hop in
``func`` through the tile's late and early views against the flat netlists (view-check-2). No hop reads
better through the views::

    corner slow: slack in ps, tile view against flat
    worst setup       182.2    204.6        -22.4
    worst hold        146.9    150.1         -3.2
    east hold         205.6    235.0        -29.4
    corner fast: slack in ps, tile view against flat
    worst setup       474.5    499.2        -24.7
    worst hold         61.2     64.0         -2.8
    east hold         101.9    121.6        -19.7
    PASS: no hop reads better through the view at fast

``make -j 2 handoff-sdc-check`` (15:14 to 15:43, 28.5 minutes, beside the top's release bars; handoff-sdc-2)
timed every level and mode at SS and FF with the project's SDCs and with the delivered corner SDCs, the
tile alone and the top through the tile's late views, as sign-off loads them::

    level     mode  corner load  | setup: project  hand-off   diff | hold: project  hand-off   diff
    qra_tile  func  SS     level |         17.586    17.586  0.000 |        33.486    33.486  0.000
    qra_tile  func  FF     level |         71.500    71.500  0.000 |         6.054     6.054  0.000
    qra_tile  shift SS     level |       7080.086  7080.087  0.001 |        33.486    33.486  0.000
    qra_tile  shift FF     level |       7185.304  7185.304  0.000 |         6.054     6.054  0.000
    qra_top   func  SS     view  |         16.904    16.904  0.000 |        19.887    19.887  0.000
    qra_top   func  FF     view  |        133.046   133.046  0.000 |         8.111     8.111  0.000
    qra_top   shift SS     view  |       1395.904  1395.904  0.000 |        19.887    19.887  0.000
    qra_top   shift FF     view  |       1570.330  1570.330  0.000 |         8.111     8.111  0.000
    PASS: every worst slack and every bus's worst slack with the hand-off SDCs is within 1 ps of the project's SDCs in 8 cases

Every bus differs by at most 0.002 ps, and every worst slack equals sign-off's. ``make
handoff-sdc-check-demonstration`` (1.8 minutes) moved the ingress input budget 50 ps later in the top's
``func`` SDC at SS, and the comparison failed on the four ingress buses, as it must::

    FAIL: qra_top func SS: worst setup is -33.096 ps with the hand-off SDC and 16.904 ps with the project's
    PASS: the comparison fails on the ingress buses, as it must

Among the information sessions, the top read with the tile's early views beside its late ones has 4.917 ps
of hold at FF, where sign-off, on the late views alone, reads 8.111 ps. ``make view-check``'s session with the
early views names the path: ``g_tile[8].u_tile/bank_write_address[4]`` into bank 8's ``waddr_in[4]``, a tile
output into a bank input that starts and ends at no port of the top. On release 1.0 the same reading was
0.059 ps and untraced.

Same databases as the earlier builds
------------------------------------

The top's placement, scan chains and routed database of this build are byte for byte those of the build of
24b1c5c, whose flow up to the route is the same, and its ECO database, final DEF, netlist, GDS and database
are byte for byte those of the trial of 0700426's ECO and Vt stages on that build's route (top-eco-10,
top-vt-10). The route's SPEF differs only in its ``*DATE`` line. ``make top-checksums``::

    4c41933cdbab978a155299f625d15cb5950a3cdfd10693ec9c95e4c9330c180d  3_place.def
    910056bf41cf8078cc8abbe0eb572f4a399d94d5201d5d983b35aafcf6b22e46  scan_chains.txt
    687353b452f74380cf6a9fecb081747f949e61a4dc48531ba25961000d637515  final.def
    cdd19d96ac4499a744e0e18455e0c3decd4fb085fa76a611fcacb16acd571d3f  final.v
    eddd37b2518fed9b08a0748b21ca3901ee0a34fe2e0b1fc88557d3bd6dad4919  final.gds

These are two clean builds of two commits with the same flow up to the route, so they show the placement and
route repeat.

The second build
----------------

The second build of 4ac05b7 ran alone on the machine, with no sign-off run beside it, from a fresh clone of
4ac05b7 in another folder, ``build/`` linked to an empty folder and the locked limits beside it. The command
was ``make -j 2 top-gds THREADS=8 && make top-checksums THREADS=8``, from 16:21:40 to 18:29:21 UTC
(2 hours 8 minutes): the tile through its GDS and its slow and fast views, and the top from synthesis
through the ECO, the Vt swap and the GDS. Memory in use peaked at 26,726 MB (sampled every 30 s) at 18:24,
in the ECO. ``make top-checksums`` alone could not start it: the Vt stage's rule did not name ``final.v``,
so make had no rule for it from an empty ``build/``. a20a963 names it, and this build ran ``top-gds``
first, which writes it.

``make top-checksums`` wrote the file above, and ``diff`` against the first build's file is empty::

    4c41933cdbab978a155299f625d15cb5950a3cdfd10693ec9c95e4c9330c180d  3_place.def
    910056bf41cf8078cc8abbe0eb572f4a399d94d5201d5d983b35aafcf6b22e46  scan_chains.txt
    687353b452f74380cf6a9fecb081747f949e61a4dc48531ba25961000d637515  final.def
    cdd19d96ac4499a744e0e18455e0c3decd4fb085fa76a611fcacb16acd571d3f  final.v
    eddd37b2518fed9b08a0748b21ca3901ee0a34fe2e0b1fc88557d3bd6dad4919  final.gds

Beyond the five checksums, ``cmp`` compared every database, DEF, netlist, SPEF, GDS, view, LEF, chain list and
report that both builds wrote in the two levels' folders, 83 files in all. 78 are byte for byte the same,
among them all 22 databases from the floorplans to the top's ``6_eco.odb`` and ``final.odb``, the tile's
DEF, netlist, LEF and slow and fast views, and the 41 reports. The four SPEFs (the tile's, and the top's
after the route, the ECO and the Vt swap) differ only in their ``*DATE`` line. The tile's GDS differs in 846
bytes, all in its date records: read and written again without dates, the two files are the same. The tile's
stream now writes no dates, as the top's did already (4e67b39), so from that commit the tile's GDS also
compares by checksum. In the second build's checkout moved to bee2529, make reran only the two streams:
the tile's GDS came out as ``76589c4b…`` (SHA-256), equal to the dated file but for its dates, and the
top's as ``eddd37b2…`` again, so ``make top-checksums`` is unchanged. ``signoff run signoff/qra_tile.toml
--only drc,lvs -j 8`` on that tile GDS passed both (tile-signoff-17: ``lvs`` 7 of 7, ``drc`` 3 of 3, in 3
minutes). The Vt stage's log reads ``414 cells swapped to SLVT, 0 swaps undone for hold; setup
17.6 ps at SS, hold 8.1 ps at FF`` in both builds.

Stage times of the second build, from the last line of each stage's log:

========  ======================  ==========  =================
Level     Stage                   Time (min)  Peak memory (GiB)
========  ======================  ==========  =================
qra_tile  synthesis and scan      0.8         0.7
qra_tile  floorplan, pins, grid   0.8         0.9
qra_tile  placement and stitch    1.5         1.2
qra_tile  tree                    1.1         1.0
qra_tile  route                   23.1        11.2
qra_tile  fill, finish, stream    0.8         1.5
qra_tile  two timing views        2.7         0.8
qra_top   synthesis               0.8         0.2
qra_top   floorplan to grid       0.3         0.7
qra_top   placement               5.5         3.1
qra_top   scan                    0.6         1.4
qra_top   tree                    3.8         1.8
qra_top   global route            11.2        3.1
qra_top   route                   40.3        18.7
qra_top   ECO                     33.1        25.2
qra_top   Vt swap                 3.1         6.6
qra_top   stream                  0.4         1.6
========  ======================  ==========  =================

The stages ran faster than in the first build, which had other runs beside them.

Against release 1.0
-------------------

=======================================  ==================  ======================
Top                                      release 1.0         release build
                                         (top-signoff-10)    (top-signoff-14)
=======================================  ==================  ======================
Sign-off verdict                         PASS, 29 checks     PASS, 29 checks
Release bars                             PASS, 30 checks     PASS, 30 checks
                                         (top-signoff-11)    (top-signoff-15)
Setup, SS                                +17.017 ps          +16.904 ps
Hold, FF                                 +6.522 ps           +8.111 ps
Worst slew, SS                           304.0 ps            303.0 ps (313.0 at FF)
IR drop, VSS / VDD                       1.31% / 1.21%       1.31% / 1.21%
Power, bench workload, TT                191.894 mW          191.981 mW
Wire length                              720,802 um          660,360 um
Cells, cell area                         28,649, 3,773.2     28,937, 3,800.2
Hold-buffer area, SLVT share of cells    5.10%, 14.25%       4.55%, 14.99%
Timed endpoints, exceptions              41,078, 16          44,974, 15
Flat timing, func, SS                    +11.5 ps            +5.4 ps
Flat hop hold, FF                        +70.1 ps            +64.0 ps
Clock insertion delay, SS                558.0 ps            551.0 ps
Clock skew, SS / TT / FF                 61.7 / 56.9 / 57.9  54.6 / 52.4 / 54.1 ps
=======================================  ==================  ======================

The setup slack is 0.1 ps lower and the hold slack 1.6 ps higher. The flat run's worst path is 6.1 ps lower,
because it counts the port budgets from the mean arrival of every register, the tiles' among them, and that
mean now lies later than the top's; the Vt stage's 20 ps margin took it from -10.5 ps on the candidate
build to +5.4 ps here. The wire is 8.4% shorter, mostly in the 994 tie nets of the north tiles'
feedthrough inputs, which now run under 5 um each. The endpoints and the one exception fewer come from the
shift mode's free ``scan_en``.

Left open
---------

- ``net9919``, the ingress's 117-pin row-load enable, holds the thinnest margins of the top: 313.0 ps of
  slew at FF and the worst flat path (+5.4 ps at SS), whose far loads take 143 ps from their buffer. A
  buffer tree for that net would take the cause away. It needs a new placement, so it is left for a later
  release.
- The ECO's setup repair reads its result on edited clock nets without wires, so it reported +13.0 ps
  before its route on the candidate build where its own report after the route read -19.9 ps.
- The tile tree's mean insertion delay is 188 ps at SS, 8 ps over its 180 ps share of the 595 ps target;
  the target across both levels is met (551.0 ps).
