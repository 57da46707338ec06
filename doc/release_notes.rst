===========================
Camaqua-QRA release notes
===========================

A release of Camaqua-QRA is one commit. From a clean checkout of it with an
empty ``build/``, one ``make -k signoff`` builds the tile and the top to GDS,
gives SIGNOFF PASS at both levels and then runs the project's own checks,
which must all pass. The release bars (``signoff run --release``) then pass
at both levels, and ``make handoff`` writes the views for chip integration. Every figure below
names the run that printed it. The runs are listed in the run table
(`Runs <../runs/README.md>`__), and the run records cited here keep the tools'
own lines.

Release 1.2 (in progress)
=========================

Release 1.2 lowers the top's power on the bench workload at the same clock.

Release 1.1's power figure of 191.98 mW (top-signoff-14) took every tile copy
at the power of tile 0. Tile 0 is the idlest copy, since it takes part only in
pass-0 waves and egress reads, so that figure was not a bound. From release 1.2
on, sign-off takes the tile's power at tile 15, the busiest copy, and a flat
figure of all 16 copies stands beside it. On release 1.1's tile, tile 15
draws 13.92 mW against tile 0's 2.33 mW (tile-signoff-18), so release 1.1's
top is about 377 mW counted the same way. The target is at least 20% below
that, with the banks' Liberty power at most 40% of release 1.1's
(specification, section Power target of release 1.2).

The changes so far:

* Each bank's ``rclk`` and ``wclk`` run through a clock gate of their own
  (``ICGx4_ASAP7_75t_SL``, test enable tied low), placed beside the macro
  pin on the bank pair's clock head. The function checks pass as in release
  1.1 (bench-2, four-state-1), and five new proofs show that a mutant which
  only keeps a bank clock running leaves the macro's reads and writes as they
  are (mutant-proofs-3).
* The bank model arms its read-during-write check on the enables' level
  (word-rule-demonstration-2, bank-model-arming-1).
* The tile's bank and feedthrough enables have budgets of their own, 305 ps
  and 135 ps after the tile.
* The row-load enables of the ingress get a planned buffer level at
  placement, the ECO routes its balanced clock nets before its repairs, and
  the ECO holds each hop that a route bent straight, as a special net with
  the nets on its track routed round it, through every route of the stage,
  and clears the route's leftover markers in a session of its own.
* STATUS returns one state in every cycle: its count of blocks waiting now
  moves at the same edge as busy and the frontal count (design review,
  finding 40, bench-status-1 and bench-4).
* In ``shift`` the capture paths between ``clk`` and ``hclk`` keep their
  hold check, in the sign-off and hand-off constraints alike, and ``hclk``'s
  root gets a delay chain up to the core registers' mean arrival (design
  review, finding 41). ``scan_in[0]`` is timed on ``hclk`` in ``shift`` as in
  ``func``. The tile is unchanged.

A first build of the top with these changes, on release 1.1's tile, is
recorded in `First build with gated bank clocks
<../runs/release_1_2_first_build.rst>`__. It is a trial, not a release
build.

A build of a63d8b9 with the STATUS mend and the capture-cycle hold, on a tile
rebuilt from the same inputs as before (tile-signoff-20, SIGNOFF PASS), is
recorded in `STATUS in step, and hold in the capture cycle
<../runs/status_and_shift_hold.rst>`__. Its top stopped in the ECO, on the
short of design review finding 39, and has not reached sign-off. The build
of 47bede6, with the hops held straight, is recorded there too: the short
no longer forms, but the ECO's route stopped on three router markers. The
build of 0567a0b, whose ECO clears such markers in a session of its own and
whose shift constraints time ``scan_in[0]`` on ``hclk``, passes sign-off at
both levels (top-signoff-18, 29 checks, and tile-signoff-21), with +21.8 ps
of setup at SS and +3.3 ps of hold in ``shift`` at SS, and the project's
checks across both levels pass on it (own-checks-15). Its power, 306.3 mW on
the bench workload, is 18.8% below release 1.1's 377.4 mW counted the same way, short of the
release's target, so release 1.2 is not complete.

Release 1.1
===========

Release 1.1 is commit 4ac05b7, together with the ``runs/signoff.csv`` that its
record run renewed, which is committed as d132660 on top of 4ac05b7. The RTL is
that of release 1.0. The release changes the constraints, the flow and the
project's checks, and its top is a new layout. The builds are recorded in
`Release 1.1: the release build of 4ac05b7 <../runs/release_1_1_build.rst>`__.

The release build
-----------------

A fresh clone of 4ac05b7 with an empty ``build/`` ran one ``make -k signoff``
in 3 hours 57 minutes on eight threads. It built both levels to GDS and gave
SIGNOFF PASS for the tile (27 checks, tile-signoff-15) and for the top
(29 checks, top-signoff-14), and every project check passed after it
(own-checks-13). The tile took 39 minutes of stage time, the top's flow about
2 hours (most of it in detailed routing and the ECO), the top's sign-off
65 minutes and the project's checks 20 minutes.

The record run renewed ``runs/signoff.csv``, and the file was committed in the
same checkout as d132660 before any hand-off target ran. On that checkout:

- the release bars passed at both levels (tile-signoff-16, 28 checks, and
  top-signoff-15, 30 checks, with ``record`` 19 of 19 against d132660)
- ``make handoff`` wrote the views, the parasitics, the netlists, the GDS and
  the twelve corner SDCs into ``build/handoff``, with a manifest naming d132660
- ``make view-check`` passed at SS and FF, with no hop better through the
  tile's views than flat (view-check-2)
- ``make -j 2 handoff-sdc-check`` passed 8 of 8 within 0.002 ps, and its
  demonstration failed on a 50 ps wrong ingress budget, as it must
  (handoff-sdc-2)

.. list-table:: Top of release 1.1 against release 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Sign-off
     - PASS, 29 checks (top-signoff-10)
     - PASS, 29 checks (top-signoff-14)
   * - Release bars
     - PASS, 30 checks (top-signoff-11)
     - PASS, 30 checks (top-signoff-15)
   * - Setup, SS
     - +17.0 ps
     - +16.9 ps
   * - Hold, FF
     - +6.5 ps
     - +8.1 ps
   * - Worst slew
     - 304.0 ps at SS (``_27188_/A``)
     - 303.0 ps at SS (``place11762/A``), 313.0 ps at FF (``_27770_/B``)
   * - Static IR drop, VSS / VDD
     - 1.31% / 1.21%
     - 1.31% (9.14 mV) / 1.21%
   * - Power, bench workload, TT
     - 191.894 mW
     - 191.981 mW
   * - Wire length
     - 720,802 um
     - 660,360 um
   * - Cells, cell area
     - 28,649, 3,773.2 um2
     - 28,937, 3,800.2 um2
   * - Hold-buffer area, SLVT share of cells
     - 5.10%, 14.25%
     - 4.55%, 14.99%
   * - Flat timing, whole design, setup SS / hold FF
     - +11.5 / +5.3 ps
     - +5.4 / +6.9 ps
   * - Flat timing, hops, setup SS / hold FF
     - +192.6 / +70.1 ps
     - +204.6 / +64.0 ps
   * - Clock insertion delay across levels, SS
     - 558.0 ps
     - 551.0 ps
   * - Clock skew across levels, SS / TT / FF
     - 61.7 / 56.9 / 57.9 ps
     - 54.6 / 52.4 / 54.1 ps

The release 1.0 figures are those of top-signoff-10 and of the project's checks
on its build. Release 1.1's are those of top-signoff-14 and own-checks-13. The
wire is 8.4% shorter, mostly in the 994 tie nets of the north tiles'
feedthrough inputs, which now run under 5 um each. The flat run's worst path is
6.1 ps lower because it counts the port budgets from the mean arrival of every
register, the tiles' among them, and that mean now lies later than the top's.

The project's checks on this build include flat timing at SS (+5.4 ps), the
scan-enable tree across both levels (setup at least +5,641.3 ps and slew at
most 262.0 ps at SS and FF), and the crossing check with the east turn's
buffers (556 of 556, 206 through buffers). Its demonstration fails on two bad
copies of the routed top (crossings-bad-2).

The first clean build with the release's changes, commit 24b1c5c, was not
cut, because the top's sign-off failed on two checks there (top-signoff-12).
The fixes that followed are listed under the changes below, and the build is
recorded in `Release 1.1: the candidate build of 24b1c5c
<../runs/release_1_1.rst>`__.

The second build
----------------

A second build of 4ac05b7 ran from another clean checkout, alone on the
machine (``make -j 2 top-gds THREADS=8``, 2 hours 8 minutes, peak 26.7 GB). It
gave the same top databases through the ECO and the GDS. Its
``make top-checksums`` file equals the first build's::

    4c41933cdbab978a155299f625d15cb5950a3cdfd10693ec9c95e4c9330c180d  3_place.def
    910056bf41cf8078cc8abbe0eb572f4a399d94d5201d5d983b35aafcf6b22e46  scan_chains.txt
    687353b452f74380cf6a9fecb081747f949e61a4dc48531ba25961000d637515  final.def
    cdd19d96ac4499a744e0e18455e0c3decd4fb085fa76a611fcacb16acd571d3f  final.v
    eddd37b2518fed9b08a0748b21ca3901ee0a34fe2e0b1fc88557d3bd6dad4919  final.gds

Of the 83 databases, netlists, views and reports that both builds wrote, 78 are
byte for byte the same (top-vt-12). Among them are all 22 databases from the
floorplans to the top's ``6_eco.odb`` and ``final.odb``, the tile's DEF,
netlist, LEF and views, and 41 reports. The other five differ only in their
dates. The four SPEFs differ in their ``*DATE`` line, and the tile's GDS in its
date records, which the tile's stream no longer writes (4e67b39). The Vt
stage's log reads 414 cells swapped, +17.6 ps at SS and +8.1 ps at FF, in both
builds. This closes finding 23 of the design review
(`Camaqua-QRA design review <design_review.rst>`__).

Commits after the cut
---------------------

The commits after 4ac05b7 change no layout and no figure:

- a20a963 names ``final.v`` and ``final.spef`` in the Vt stage's rule, so
  ``make top-checksums`` can start from an empty ``build/``
- 4e67b39 writes the tile's GDS without its date records, which leaves the
  top's GDS and ``make top-checksums`` unchanged (the tile's DRC and LVS pass
  on the new file, tile-signoff-17)
- d5fa7f5 shows mutant 28's miter rising by replaying an input sequence on it
  (below)
- a269dee runs the mutant proofs on one thread (below)

CI (``make test``) passed on clean clones of 7c60105 in 13 minutes (784 s) and
of bee2529 in 13 minutes (777 s).

Changes since release 1.0
-------------------------

**Constraints that stand alone.** ``make handoff`` also writes an SDC for each
level, mode and corner in which every port budget is a plain number against a
named clock. The reference register's late arrival is folded into each
``-max`` delay and its early arrival into each ``-min`` delay.
``make -j 2 handoff-sdc-check`` times every level and mode at SS and FF with
both forms, and found them within 0.002 ps on the design and on every port bus,
on release 1.0 (handoff-sdc-1) and on the release 1.1 build (handoff-sdc-2).
Its demonstration fails on a 50 ps wrong ingress budget. See
`Hand-off SDCs by corner (handoff-sdc-1) <../runs/handoff_sdc.rst>`__.

**Judged tile pins.** Every signal pin of the tile's views carries the tile's
own limit, ``max_transition`` on inputs (242 to 320 ps at SS) and
``max_capacitance`` on outputs. Sign-off times the top through these views, and
without limits nothing judged a top net at a tile pin. On release 1.0 the flow
read 1,664 ps at the north tiles' ``scan_en`` pins, 605 ps at ``scan_in`` pins
and 510 ps at the tied ``ft_n_*`` inputs. A north strip of four rows now holds
those tie cells beside their pins, with no M5 strap over the north tiles' pin
spans, and the ECO sizes drivers for tile pins too. See
`Tile pin limits, tie cells and the scan-enable tree <../runs/tile_pins.rst>`__.

**A timed scan-enable tree.** The shift mode leaves ``scan_en`` free at both
levels, with 2.0 ns at the top's port and 2.5 ns at the tile's, so sign-off
times its tree to every SE pin and clock-gate test pin and judges its slew.
``make flat-timing`` in ``shift`` reports the tree by pin group across both
levels. On release 1.0 that tree read 1,676 ps at tile 8's ``scan_en`` buffer
and missed hold by 5.3 ps at FF, and the flow now repairs its hold. The tile's
own shift mode passes sign-off's timing with it (tile-signoff-12, whose
``record`` check fails only on the endpoint and exception counts that moved).
On the release 1.1 build, flat across both levels, every SE pin and clock-gate
test pin settled with at least 5.6 ns of setup slack and at most 262.0 ps of
slew at SS and FF.

**A repeatable top build.** ``optimize_mirroring`` took nets of equal length in
the order of their addresses in memory, so ``row_occupancy[5]`` came out R0 in
one build and MY in another. The placement stage makes the same pass with ties
taken by net id, and three runs rebuilt the release placement, chains and tree
bit for bit. ``make top-checksums`` writes the checksums that two builds are
compared by, and the GDS carries no dates. The ECO and Vt stages pick their
reference registers on extracted wires, as sign-off does. The ECO stage stops
on any router marker and keeps its database. ``make handoff`` refuses a
checkout with uncommitted changes, so its manifest names the commit that holds
``runs/signoff.csv``. Two builds of 4ac05b7 from clean checkouts gave the same
placement, chains, ECO database, final DEF, netlist and GDS (top-vt-11,
top-vt-12). See `Top rebuilds: mirroring order, ECO markers and the Vt stage's
timing <../runs/top_rebuild.rst>`__.

**An ECO that keeps wide nets and judges its own wires.** On the build of
24b1c5c the ECO's setup repair upsized one of the 117 loads of ``net9919`` (the
ingress's row-load enable). The net was routed anew, and 45 of its pins reached
351.9 ps at FF (top-signoff-12). Now a cell on a net of more than 64 pins that
the ECO's setup or hold repair resizes gets its master back, so the net keeps
the route stage's tree. A cell that only changed its Vt flavour keeps its
wires. The ECO and Vt stages stop on any slew, capacitance or fanout miss on
their own extracted wires. The release build ended with no miss (worst
313.0 ps at FF, top-signoff-14).

**A larger Vt margin.** The flat run counts the port budgets from the mean
arrival of every register, the tiles' among them, and read -10.5 ps at SS on
the build of 24b1c5c where sign-off read +1.8 ps. The Vt stage now swaps every
path under 20 ps of setup plus the reference-register offset, to cover the
flat run's later reference. The release build reads +5.4 ps flat and +16.9 ps
at sign-off.

**Buffers allowed on the east turn.** With tile 8's input slew limit in its
view, placement puts a buffer on 206 of the 556 connections from tile 7 to
tile 8, in the east strip and at the east end of the middle channel. The
crossing check took the turn as one net, as release 1.0 built it, and failed
them on the build of 24b1c5c. The specification allows wire and buffers between
two tiles and no logic, so the check now follows it (4ac05b7). A turn
connection may pass through non-inverting buffers, each with one input and one
output, on nets of one driver and one load routed to both pins. The rule for
the channel hops is unchanged, and ``make crossings-straight-demonstration``
fails the check on an inverter in place of one of those buffers and on a second
load on a turn net (crossings-bad-1, crossings-bad-2).

**The core reset's crossing in both modes.** The entry of ``rst_n`` into its
synchroniser was listed for the functional mode only. With ``scan_en`` free the
crossing check finds that path in ``shift`` too, so the entry names both modes
(377cfdd).

Verification since release 1.0
-------------------------------

Findings 16 and 19 of the design review have bench runs (55ab6d4). Bench run
workload counts the EGRESS reads of every block at the egress port (16 in each
of 8 blocks), and bench run registers reads STATUS while beat 0 of a row waits
at the ingress. With them the testbench, coverage and mutants pass with the
same coverage and the same four mutant survivors (bench-1).

The top's four mutant survivors (2, 28, 94 and 104) change nothing the top
reads. ``make -j 2 mutant-proofs`` proves this at a tile's ports. Mutant 2
holds for any tile inputs. The other three rest on two rules of the chain
ports, which are proved for the sequencer and for each tile. The step from the
tiles to the top is an argument on the top's wiring, not a machine proof, and
the sign-off command still counts the four as survivors.

``make mutant-proofs-demonstration`` runs the miters that must rise, and passes
(mutant-proofs-demonstration-3, d5fa7f5). The miters of mutants 25, 94 and 104
rise under ``dprove``. The miter of mutant 28, which no engine decided, rises
in cycle 69 on a hand-written input sequence replayed on it and accepted by
ABC's ``read_cex``, while the same sequence keeps the tile-against-itself miter
low in all 80 cycles. One sequence at one tile index shows it, so a change of
the rotator's latency needs a new sequence.

From a269dee every proof runs on one thread. ``tools/mutant_proofs.py`` passes
``--threads 1`` to ``read_slang``, which had started 16 parsing workers
whatever the caller set, and runs every step with ``YOSYS_MAX_THREADS=1``. On a
clean clone of a20a963 every sample of the Yosys thread count read 1, the
demonstration passed in 5 min 18 s (mutant-proofs-demonstration-4), and
``make -j 2 mutant-proofs`` proved 9 of 9 in 10 min 45 s (mutant-proofs-2).
The proofs are recorded in
`Proofs of the top's surviving mutants <../runs/mutant_proofs.rst>`__.

CI took 16 minutes on a clean clone of 82d5b7a and 19 minutes on one of
377cfdd, with layout runs beside it.

Release 1.0
===========

Release 1.0 is commit a2ba291, the block's first release, with the RTL frozen
at bc0cd3c. From a clean checkout of it with an empty ``build/``, one
``make -k signoff`` built both levels to GDS and gave SIGNOFF PASS for the tile
(27 checks, tile-signoff-10) and the top (29 checks, top-signoff-10), with
+17.0 ps of setup at SS and +6.5 ps of hold at FF at the top. Every project check passed after it. ``signoff run --release`` then
passed at both levels (tile-signoff-11, 28 checks, and top-signoff-11,
30 checks).

.. list-table:: Project's checks on release 1.0 (databases of tile-signoff-10 and top-signoff-10)
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Result
   * - Flat timing, whole design, setup SS / hold FF
     - +11.5 / +5.3 ps
   * - Flat timing, hops, setup SS / hold FF
     - +192.6 / +70.1 ps
   * - Flat timing, tile internals, setup SS / hold FF
     - +66.9 / +7.0 ps
   * - Clock insertion delay across levels, SS
     - 558.0 ps
   * - Clock skew across levels, SS / TT / FF
     - 61.7 / 56.9 / 57.9 ps
   * - Straight crossings
     - 7,784 hops, 904 bank crossings, 556 of 556 east-turn nets
   * - Hold-buffer area, top / tile
     - 5.10% / 4.98%
   * - SLVT share, top / tile
     - 14.25% / 16.04%
   * - Scan shift, top / tile
     - 6 of 6, 8 of 8 chains
   * - Four-state run
     - 984 samples
   * - View check, worst hop hold through the views, SS / FF
     - 2.2 / 2.4 ps below flat

The flat timing covered the whole design, the hops and every tile's internal
paths in both modes at SS and FF. The clock checks covered both levels at SS,
TT and FF. On the same checkout after the build, ``make handoff`` wrote the
hand-off views with early tile views for hold, the view check passed against
flat timing, and the outline, utilisation and channel checks passed (top
750.16 x 277.29 um, tile 77.88 x 97.47 um at 55.3% utilisation, widest channel
9.96 um). The worst slew at sign-off was 304.0 ps, the IR drop 1.31% on VSS
and 1.21% on VDD, and the mutant scores 28 of 30 and 18 of 20.

Two clean builds came before it and were not cut. The build of ff05225 stopped
at the top's tree stage on a setup miss of -52.0 ps. The build of 23e2cf0
passed sign-off at both levels, but its checkout was moved to 9f65315 before
the top's sign-off, and the flat-timing and clock-tree checks had to be run
again by hand once the top's parasitics were written. See
`Clean build at ff05225 and the fifth layout pass <../runs/clean_build.rst>`__
and the record `Slew sizing, early tile views and the build of 23e2cf0
<../runs/release.rst>`__, whose section "Release 1.0: the build of a2ba291"
keeps the release build.

CI took 14 minutes on a clean clone of 59d7546 and 16 minutes on one of
472a3cb.
