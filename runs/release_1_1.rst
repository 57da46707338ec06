Release 1.1: the candidate build of 24b1c5c
===========================================

This record covers the first build from a clean checkout with every change of release 1.1 in it, commit
24b1c5c, what its sign-off found, and the flow changes that followed. Release 1.1 was not cut from this
build: the top's sign-off failed on two checks. Each figure names the stage or run that printed it.

The run
-------

The checkout was a fresh clone of 24b1c5c with ``build/`` linked to an empty folder, and the command was
``make -k -j 2 signoff THREADS=8``, started at 05:16 UTC. The checkout did not move while it ran. The
locked limits were not in place beside the checkout when the tile's sign-off began, so that run's ``lock``
check had nothing to compare and was not applicable (``N/A lock``). They were in place from 06:16, before
every later run, and those runs compared them (``lock`` 2 of 2).

Stage times and peak memory, from the last line of each stage's log (``python3 tools/stage_times.py``):

========  ======================  ==========  =================
Level     Stage                   Time (min)  Peak memory (GiB)
========  ======================  ==========  =================
qra_tile  synthesis and scan      1.0         0.7
qra_tile  floorplan, pins, grid   0.9         0.9
qra_tile  placement and stitch    2.0         1.2
qra_tile  tree                    1.4         1.0
qra_tile  route                   28.8        11.2
qra_tile  fill, finish, stream    1.1         1.5
qra_tile  three timing views      5.3         0.8
qra_top   synthesis               1.0         0.2
qra_top   floorplan to grid       0.3         0.7
qra_top   placement               9.0         3.1
qra_top   scan                    0.9         1.4
qra_top   tree                    6.2         1.8
qra_top   global route            16.2        3.1
qra_top   route                   49.0        19.2
qra_top   ECO                     38.0        25.1
qra_top   Vt swap                 3.3         6.6
qra_top   stream                  0.4         1.6
qra_top   six timing reports      3.6         2.1
========  ======================  ==========  =================

The tile took 40.5 minutes and the top 127.7 minutes of stage time. The machine's memory in use peaked at
27,050 MB (sampled every 30 s) at 08:01, in the top's sign-off.

The tile
--------

``signoff run signoff/qra_tile.toml --record -j 8`` (05:55 to 06:09): SIGNOFF PASS with 26 checks, ``lock``
not applicable as above. Every figure is that of release 1.0 (setup +17.6 ps at SS, hold +6.1 ps at FF,
4,307.1 um2, 153,229 um of wire, 2.33 mW) but the two counts that the timed scan-enable tree moves:
``exceptions`` 1 to 0 and ``timed_endpoints`` 22,470 to 26,694.

``signoff run signoff/qra_tile.toml --release --out build/signoff/release-qra_tile -j 4`` (06:16 to 06:40):
SIGNOFF PASS with 28 checks, ``lock`` 2 of 2 and ``record`` 16 of 16 among them.

The top's flow
--------------

=======================  ===========  ===========  ===========  ====================================
Stage                    Setup, SS    TNS, SS      Hold, FF     Other
=======================  ===========  ===========  ===========  ====================================
Placement                -6.3 ps      -6.3 ps                   994 tile pins tied, each within 5 um
                                                                of its tie cell
Tree                     +20.4 ps     0            +14.8 ps
Global route             -78.1 ps     -5,158 ps    -5.6 ps      no overflow, 726,164 um
Route, extracted         -39.8 ps     -3,128 ps    +1.1 ps      0 router markers
ECO, extracted           -19.9 ps     -595 ps      +5.8 ps      0 router markers, 45 pins over
                                                                their slew limit (below)
Vt swap                  +2.3 ps      0            +7.4 ps      192 cells to SLVT
``make top-report``      +1.8 ps                   +7.4 ps      func; shift +1,396 / +7.4 ps
=======================  ===========  ===========  ===========  ====================================

The placement, tree and global route read as they did on the north-margin floorplan before the last power
grid change (top-place-11, top-cts-12, top-groute-1), and the detailed route now ends without a marker.
Every routed stage's worst setup path at SS starts at ``s_axis_row_tvalid`` and ends at a ``link_row_data``
bit through ``place9919``, a BUFx12f that drives 117 loads (``net9919``, the ingress's row-load enable):
on the route's wires its far loads take 143 to 144 ps from the buffer's output to their own.

ECO and Vt stage
----------------

The ECO's clock balance took delay buffers from three groups and gave one to a fourth, and the setup repair
then read -2.4 ps rising to +13.0 ps, on the route's wires with the edited nets estimated. It resized two
cells, one of them a load of ``net9919`` (AND2x2 to AND2x4). The stage's own report after its route read
-19.9 ps, with its reference register of ``clk`` 9.9 ps from the mean arrival at SS. The Vt stage, which picks
its register on the ECO's wires, opened at -29.9 ps with a register 0.4 ps from the mean. The 10.0 ps between
the two stages' readings is that offset (9.9 against 0.4 ps) to within 0.5 ps, as the record "Top rebuilds: mirroring order, ECO markers and the Vt
stage's timing" found for the release 1.0 build, and both logs print it. The Vt stage swapped 192 cells in
one pass and ended at +2.3 ps at SS and +7.4 ps at FF.

The top's sign-off
------------------

``signoff run signoff/qra_top.toml --record -j 8`` (07:58 to 08:56) gave SIGNOFF FAIL, 27 passed, with
``crossings`` and ``electrical`` failed::

    FAIL  crossings    7 of 8 items passed
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.meta_q (clk)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 21 pins over; worst _27768_/B 0.3239 ns (at most 0.32), _27764_/B 0.3239 ns (at most 0.32)
            fail slew/func/FF: 45 pins over; worst _27768_/B 0.3519 ns (at most 0.32), _27764_/B 0.3519 ns (at most 0.32)
    figures: ... cell_area_um2=3800.3 wire_length_um=6.6035e+05 power_mw=191.96 period_ns=0.9375
             setup_slack_ns=0.001754 hold_slack_ns=0.007438 timed_endpoints=44974 exceptions=15 ...

The other checks passed, among them setup at every corner (worst +1.754 ps at SS, on the path above), hold
(+7.438 ps at FF, ``link_row_data[8600]`` into tile 0), DRC, LVS, routing, IR drop (1.31% on VSS, 9.14 mV at
bank 14, and 1.21% on VDD), power (192.0 mW) and the clock checks. The shift mode's worst setup is
+1,396 ps at SS, from ``rst_n``, so every path of the free ``scan_en`` has more.

**Crossing.** The core reset's entry into its synchroniser was listed for the functional mode only. While
``scan_en`` was held at 1 in ``shift``, each scan flop took its scan input and the crossing check found no
path from ``rst_n``; with ``scan_en`` free it finds the path into ``u_reset_sync.meta_q``'s D. The entry now
names both modes (377cfdd), and ``signoff run signoff/qra_top.toml --only crossings`` on the same database
passed, 8 of 8.

**Slew.** All 45 pins are loads of ``net9919``. On the route's wires the flow's report listed two other pins
and none of these, and the ECO's first slew pass found none of them over 304 ps at either corner. The setup
repair's resize of one load cost the net its wires, since the ECO routes every net of a changed cell again,
and the router gave it a new tree: 321 RC segments against 324, 18.5 fF against 18.1 fF and about the same
resistance in all, but 45 pins up to 349.1 ps at FF after the ECO and 351.9 ps after the Vt swaps, which
change the loads' input capacitance. Neither stage judged slew after its last change, so the miss reached
sign-off.

Flow changes after the build
----------------------------

- A cell on a signal net of more than 64 pins (24 nets, 1,649 cells on this build) that the ECO's setup or
  hold repair gives another size or kind of cell gets back the master it had before the repairs, so such a
  net keeps the route stage's tree; a change of Vt flavour alone stays. The cells or nets could not be
  marked untouchable instead (trials below).
- A cell that only changed its Vt flavour in place keeps the wires of its nets in the ECO, as in the Vt
  stage, since the kit draws the three flavours alike but for the implant.
- The ECO and Vt stages stop when their electrical report on their own extracted wires lists any pin over
  its slew, capacitance or fanout limit, and rename their database to ``6_eco_failed.odb`` or
  ``final_failed.odb`` so that make does not take it as done. The check stopped on the Vt report of this
  build (45 pins), passed an empty report and stopped on a missing one, run alone in ``tclsh``.
- The Vt stage swaps every path under 20 ps of setup at SS plus the reference-register offset, where it
  took 5 ps before, to cover the flat run's later reference (section "The project's checks").

The project's checks
--------------------

``make -k signoff`` ran the project's own checks after both sign-off runs, from 08:56 to 09:24, and ended
with status 2 because of the top's sign-off and two of these checks. What they found on this build:

=========================================  =====================================================  ======
Check                                      Result                                                 Verdict
=========================================  =====================================================  ======
Scan shift, tile and top                   8 of 8 and 6 of 6 chains shift                         PASS
Scan paths and their self-test             as release 1.0; all 10 mutants fail                    PASS
Four-state run                             984 samples, every control output known                PASS
Flat timing, func, SS                      worst path -10.5 ps, ``s_axis_row_tvalid`` to          FAIL
                                           ``link_row_data[8625]``; hops +204.6 ps, tile
                                           internals +66.9 ps
Flat timing, func, FF                      setup +106.7 ps, hold +6.3 ps; hops hold +64.0 ps,     PASS
                                           tile internals hold +7.0 ps
Flat timing, shift, SS and FF              worst setup +1,385.3 / +1,561.1 ps (``rst_n``), hold   PASS
                                           +25.9 / +6.3 ps
Clock insertion delay and skew             551.0 ps at SS; skew 54.6, 52.4 and 54.1 ps at SS,     PASS
                                           TT and FF
Straight crossings                         7,784 of 7,784 hops and 904 of 904 bank crossings;     FAIL
                                           east turn 350 of 556 nets
Hold-buffer area and SLVT share            top 4.55% and 14.22%, tile 4.98% and 16.04%            PASS
=========================================  =====================================================  ======

**Flat timing at SS.** Sign-off reads the same path at +1.754 ps through the tile's views. The flat run
counts the port budgets from the mean arrival of every register, the tiles' among them, so it reads input
paths 12.3 ps worse here; on release 1.0 the gap was 5.5 ps (+11.5 against +17.0 ps). The Vt stage's
margin of 5 ps over the reference-register offset did not cover it.

**East turn.** 206 of the 556 nets from tile 7 to tile 8 now pass through a buffer, which the placement
stage's ``repair_design`` put there (``place10664`` on ``row_out_data[100]``, for example, in
``3_place.def``), since tile 8's inputs now carry the view's slew limit and the turn is about 200 um long.
The buffers stand in the east strip (``place10664``, a BUFx3, at x 736.0 um, y 98.0 um, east of tile 7's
edge at 733.8 um, in ``final.def``) and at the east end of the middle channel (``place10490`` at x 733.6 um,
y 171.5 um). The check took the turn as one net from pin to pin, as release 1.0 built it.

The specification's hop budget allows "only wire and buffers between" two tiles (Camaqua-QRA specification,
section Budgets, Hops between tiles), and the requirement is that no logic stands between. So the check was
stricter than the specification on the turn, and the buffers serve a limit that sign-off judges. We changed
the check's rule for the turn and left the buffering alone (4ac05b7): a turn connection may pass through
non-inverting buffers (BUF or HB masters), each with one input and one output, on nets of one driver and
one load routed to both of their pins. The channel hops keep the one-net straight rule. On the final
databases of this build and of the trial below (crossings-straight-3)::

    straight hops across vertical channels: 7784 of 7784
    straight bank crossings of the middle channel: 904 of 904
    east-turn connections through wire and buffers only: 556 of 556
    east-turn connections that pass through buffers: 206
    PASS: every net between tiles crosses its channel straight, and the east turn is wire and buffers only

``make crossings-straight-demonstration`` writes two bad copies of the routed top and passes only when the
check fails on each and names the fault. On top-vt-10's database (crossings-bad-1)::

    FAIL: tile 7 row_out_data[100] -> tile 8 row_in_data[100]: place10664 (INVx3_ASAP7_75t_L) on the way is not a buffer
    FAIL: tile 7 row_out_data[100] -> tile 8 row_in_data[100]: net link_row_data\[4196\] has 2 loads (crossings_bad_extra_load/A, place10664/A)
    PASS: the east-turn rule fails on an inverter and on a second load, as it must

The scan-enable tree, by pin group, flat across both levels in ``shift`` with ``scan_en`` free (2.0 ns
after the mean arrival at the top's port):

==================  ======  ======================  =====================  ===================
Pin group           Pins    Setup, SS / FF (ps)     Hold, SS / FF (ps)     Worst slew, SS / FF
==================  ======  ======================  =====================  ===================
Top scan flops      3,880   +5,812.8 / +6,435.4     +66.0 / +35.9          195.0 / 203.0 ps
Tile scan flops     66,768  +5,653.1 / +6,289.7     +234.1 / +130.4        262.0 / 257.8 ps
Tile clock gates    816     +5,640.8 / +6,274.0     +383.6 / +231.8        255.8 / 250.2 ps
Top clock gates     0
==================  ======  ======================  =====================  ===================

Every SE pin and clock-gate test pin settles within the shift period with its slew under the 320 ps limit.
The handoff, the view check and the hand-off SDC check were not run on this build, since its top did not
pass sign-off.

Trial of the flow changes
-------------------------

The changed ECO and Vt stages ran on this build's route database (``5_3_route.odb`` and its SPEF, copied to a
folder of their own, with the tile of this build), by their scripts and the Makefile's environment, one after
the other. Two earlier tries of the wide-net rule stopped within four minutes, before the repair had changed
anything: with the wide nets marked untouchable (``ODB-0373``, at 32 pins) and with their cells marked so
(``ODB-0370 Attempt to disconnect term B of dont_touch instance``, at 64 pins). The third, with the masters
given back, ran through. It ran beside a CI run, so its time is longer than it would be alone.

==========================================  ====================  ====================
Top, on the route database of 24b1c5c       build (top-eco-9,     trial (top-eco-10,
                                            top-vt-9)             top-vt-10)
==========================================  ====================  ====================
Wide nets (over 64 pins), cells on them     not treated           24 nets, 1,649 cells
Cells given their masters back              \-                    1
Cells changed, beside them, nets unrouted   9, 19, 26             7, 8, 2
ECO route markers                           0                     0
ECO, setup SS / hold FF after its route     -19.9 / +5.8 ps       -4.5 / +5.8 ps
ECO electrical report                       45 pins over          none
Vt setup margin                             5.4 ps                20.5 ps
Cells swapped to SLVT                       192                   414
Vt, setup SS / hold FF                      +2.3 / +7.4 ps        +17.6 / +8.1 ps
Vt electrical report                        45 pins over          none
``make top-report``, func, SS setup         +1.8 ps               +16.9 ps
``make top-report``, func, FF hold          +7.4 ps               +8.1 ps
SLVT share of cells                         14.22%                15.0%
ECO time, peak memory                       38.0 min, 25.1 GiB    49.9 min, 25.7 GiB
Vt time, peak memory                        3.3 min, 6.6 GiB      4.5 min, 6.6 GiB
Flat timing, func, SS, worst path           -10.5 ps              +5.4 ps (flow's SPEF)
==========================================  ====================  ====================

The flat run of the trial (``make flat-timing-func-slow`` with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set
to the Vt stage's ``final.v`` and ``final.spef``, and this build's tile as sign-off wrote it) passed at SS
with +5.4 ps on ``s_axis_row_tvalid`` to ``link_row_data[8627]``, 11.5 ps under the flow's one-corner report.
The same path, through ``net9919``, is worst in every reading. The ECO's two stops did not fire on the
trial, as its reports hold no miss.

``signoff run signoff/qra_top.toml --only electrical,slack,crossings --out build/signoff/trial-top -j 8``
on the trial's database, at 0700426 (10:09 to 10:26, top-signoff-13) gave SIGNOFF PARTIAL with all three
checks passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    8 of 8 items passed
    figures: period_ns=0.9375 setup_slack_ns=0.016904 hold_slack_ns=0.008111

The worst slew is 303.0 ps at SS (``place11762/A``) and 313.0 ps at FF (``_27770_/B``, a load of
``net9919``), 7 ps under the limit. The other checks of sign-off were not run on this database, and it is
not a release database: the release run rebuilds the top from a clean checkout.

Against release 1.0
-------------------

=======================================  ==================  ==================  ======================
Top                                      release 1.0         build of 24b1c5c    trial on its route
                                         (top-signoff-10)    (top-signoff-12)    (top-signoff-13, vt-10)
=======================================  ==================  ==================  ======================
Sign-off verdict                         PASS, 29 checks     FAIL, 27 passed     3 of 3 checks run pass
Setup, SS                                +17.0 ps            +1.8 ps             +16.9 ps
Hold, FF                                 +6.5 ps             +7.4 ps             +8.1 ps
Worst slew                               304.0 ps, SS        351.9 ps, FF        313.0 ps, FF
IR drop, VSS / VDD                       1.31% / 1.21%       1.31% / 1.21%       not run
Power, bench workload, TT                191.9 mW            192.0 mW            not run
Wire length                              720,802 um          660,351 um          not run
Cells, cell area                         28,649, 3,773.2     28,937, 3,800.3     28,937, 3,800.2
SLVT share of cells                      14.25%              14.22%              15.0%
Timed endpoints, exceptions              41,078, 16          44,974, 15          not run
Flat timing, func, SS                    +11.5 ps            -10.5 ps            +5.4 ps (flow's SPEF)
Clock insertion delay, SS                558.0 ps            551.0 ps            not run
=======================================  ==================  ==================  ======================

The wire is 60,451 um (8.4%) shorter. The 994 tie nets of the north tiles' feedthrough inputs, whose tie
cells stood up to about 100 um from their pins on release 1.0, now run under 5 um each, which can account
for most of it; the difference was not broken down further. The timed endpoints and the one exception fewer come from the
shift mode's free ``scan_en``.

Left open
---------

- The release run itself: ``make -k signoff`` from a clean checkout of one commit, the release bars at both
  levels, ``make handoff``, the view check, the hand-off SDC check, and the second top build from another
  clean checkout of the same commit, with the checksums compared.
- ``net9919`` and the ``s_axis_row_tvalid`` path: a buffer tree for the row-load enable, and hold buffers
  kept off the setup-critical branch, would give the input path and the slew at FF more than the 5.4 ps
  (flat) and 7 ps they have on the trial.
- The ECO's setup repair reads its result on the balanced clock's edited nets without wire, +13.0 ps on
  the build against -19.9 ps after its route; the Vt stage closes the rest.

.. image:: pictures/qra_top_24b1c5c.png

The top of the build of 24b1c5c (top-vt-9), drawn by ``flow/picture.py`` from its ``final.def``.
