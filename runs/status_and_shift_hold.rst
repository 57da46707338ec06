===============================================
STATUS in step, and hold in the capture cycle
===============================================

STATUS
======

The bench's ``status`` test sends one frontal of one row at a time and sweeps
STATUS reads over the cycle in which the frontal completes and the cycle in
which its block's last beat leaves, 48 times each. On the RTL of 53cc3d5 it
fails with eight reads out of step (bench-status-1, the locked testbench with
``+test=status`` in the bench list, in a scratch checkout)::

    ERROR at 1264.500 ns (core cycle 1348): STATUS reads 00000100 as the last beat was let go 2 cycles after the read: a field is not zero with busy clear
    ERROR at 4152.500 ns (core cycle 4427): STATUS reads 00000001 60 cycles after the row: the frontal is counted 0 times in flight or waiting, expected once
    status: 20902 core cycles, egress beats checked 1536, mismatches 0, errors 8
    BENCH FAIL

The waiting count was a register in ``qra_egress`` loaded from the queued and
complete bits, so it moved one cycle after busy and the frontal count, which
follow their registers directly. We now take the count straight from those
bits (2fc1341). With that, every bench test passes (bench-4)::

    PASS  bench        16 of 16 items passed, 391 s
    figures: bench_row_cycles=10.29 bench_tiles=16

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``status`` test
     - Other bench tests
   * - bench-status-1
     - 53cc3d5
     - FAIL, 4 reads of ``0x00000100`` and 4 of ``0x00000001``
     - 15 of 15 pass
   * - bench-4
     - 2fc1341
     - PASS
     - 15 of 15 pass

Hold in the capture cycle
=========================

The shift constraints used to take the hold check off every crossing D pin
between ``clk`` and ``hclk``. With ``scan_en`` low in the capture cycle those
pins capture on the same tester edge as their drivers, so the exceptions are
gone (442b777). The flow takes the functional SDC's hold false paths between
the clocks back off, so that its repairs treat these paths like the rest, and
the tree stage gives ``hclk``'s root a delay chain aimed at the tiles' mean
register arrival, which every top register group is balanced to.

The tile was built again from 53cc3d5 (its RTL, scripts and constraints are
those of 58106dc), each view in a session of its own, and the top placed on it
(top-place-16, -34.4 ps before the tree, against -19.6 ps in top-place-15).
The first tree run stopped on a bracket in the new root test (top-cts-18).
The chain first took the LVT delay buffers of the register groups
(top-cts-19). LVT slows far more from FF to SS than the SLVT trunks, so no
count fitted both corners. A chain of ``BUFx2_ASAP7_75t_SL`` (a63d8b9,
top-cts-20) fits them better:

.. list-table:: ``hclk`` registers' mean arrival against the tiles' mean, and crossing hold after repair, in ps
   :header-rows: 1

   * - Run
     - Chain
     - SS
     - FF
     - Hold hclk to clk, FF / SS
     - Hold clk to hclk, FF / SS
   * - top-cts-19
     - 28 LVT
     - +35.6
     - -60.4
     - +17.0 / +213.7
     - +68.8 / +16.1
   * - top-cts-20
     - 34 SLVT
     - +39.5
     - -33.5
     - +15.6 / +167.5
     - +42.8 / +18.2

The worst hold path from ``hclk`` at FF now ends on ``pause_admission``, fed
from ``u_host.request_data[0]``. The stage ends with setup at +11.5 ps, hold
at +14.5 ps and 1,965 hold buffers (3.80% of the area).

Route and ECO
=============

Global route has no overflow and reads -66.1 ps of setup after its two
rounds of repair (top-groute-6). The detailed route ends with no router
marker, at +5.9 ps of setup and -3.9 ps of hold at FF (top-route-14). Its
hold at SS reads -19.9 ps on the crossing into ``ahb_hrdata`` from the core,
because ``hclk``'s registers sit about 40 ps after the tiles' mean there. The
ECO's balanced clock nets take that to +8.1 ps of setup, +3.8 ps of hold at
FF and -3.5 ps at SS. The hold repair then adds 8 buffers, the worst endpoint
being ``ahb_hrdata[27]``. The stage's report after the repairs, with the
edited nets on estimates and before the final route, reads +8.1 ps of setup,
-2.2 ps of hold at FF (two endpoints, -4.4 ps in all) and +5.5 ps at SS.

The ECO then stopped (top-eco-14, 164 minutes, 26.1 GB)::

    straight crossings: 17 laid straight link_direction\[390\] link_row_data\[5019\] ...
    straight crossings: 1 nets on the tracks of hops laid straight, routed again: clock_root_out
    ...
    Error: eco_top.tcl, 661 nets still on the tracks of hops laid straight: clock_root_out

This is the trial build's short of design review finding 39, met this time
before sign-off. Each round of the track clearing takes ``clock_root_out``'s
wire away and routes the design again. The router then bends the same 17
hops once more, and ``clock_root_out`` goes back onto the track of
``link_direction[390]``, where the next straight wire meets it. The clearing
does not converge. The track must stay closed to other nets while
``clock_root_out`` is routed again, for example by an obstruction over the
straight hop's track that is taken away before the hop is laid. That change
has not been made. Each of the three detailed routes after the repairs took
about 30 minutes, so the stage ran 164 minutes against 79 in the trial build.

What did not run: the Vt stage, the top's reports, its GDS, the top's
sign-off and the checks across both levels (clock tree, flat timing, view
check, hand-off SDC check, scan shift of the top). The stage writes no
database when it stops this way, so the next run starts again from the
route stage's database.

Hops held straight through the ECO's routes
===========================================

Every detailed route routes each net again from its guides, so on this layout
each round bent the same 17 hops and put ``clock_root_out`` back on the track
of ``link_direction[390]``. From 47bede6 on, the ECO lays each hop that a
route left bent straight and holds it as a special net during every route of
the stage: one special wire of the hop's straight shape, with its guides taken
away. The nets on the held tracks lose their wires before the route, so the
router takes them round the hops, and after the route the hops are regular
nets again with the same straight wire. The repairs end on
``6_eco_guided.odb`` with the list of held hops, and
``flow/eco_route_top.tcl`` routes from there in a stage of its own.

The trial runs of this change, on top-route-14's database:

* top-eco-15, the repair stage before its test of a straight wire was
  mended. The balance route ran with 17 hops held, did not crash, and routed
  ``clock_root_out`` off the track of ``link_direction[390]``: no net was left
  on a held track. The repairs changed 28 cells and took the wires of 62 nets
  away. The stage then found every one of the 8,688 hops bent and laid them
  all straight, because extraction adds ITERM and BTERM marks to each wire
  that the test read as bends. It was stopped in the search for nets on their
  tracks. The test now ignores those marks; on the route stage's database it
  finds the same 17 bent hops as before. This run's ``6_eco_guided.odb`` was
  written before the hops were laid, and its list of held hops was written
  out of its log.
* eco-route-1 to eco-route-3, the detailed route in a new session on the
  repairs' database with the extracted wires kept: 306,380 violations in the
  first tenth of the first pass, then a crash on signal 11. Setting the route
  stage's layers first, and running a global route first, changed neither.
  The stage now takes every signal wire but the held hops away and routes
  from the repairs' guides.
* eco-route-4, with the wires taken away: 40,647 nets unrouted, 17 held hops
  kept, no net on their tracks, and 1,594 violations at a tenth of the first
  pass, against 1,543 in the route stage. The machine was shut down before the
  run ended, so it has no result.

The build of 47bede6
====================

The build folder did not survive the move to a new machine, so 47bede6 was
built again from an empty folder, at eight threads, as ``make -j 3 top-gds``.
Every stage up to the ECO gave the figures of the earlier build:

* tile-build-21: synthesis to views, 34.7 minutes of stage time before the
  views (route 27.4 minutes), +21.2 ps of setup and +7.0 ps of hold in the
  fill stage's report. Its sign-off (tile-signoff-21, ``--record``, four
  threads) passed 27 checks with the figures of tile-signoff-20, and left
  ``runs/signoff.csv`` unchanged.
* top-place-17: -34.4 ps, -193 ps in all (top-place-16).
* top-cts-21: +11.5 ps of setup, +14.5 ps of hold at FF, +18.2 ps at SS
  (top-cts-20).
* top-groute-7: -66.1 ps, -538 ps in all, hold +5.0 ps, 2,571 hold buffers
  (4.89%), 33.3 minutes (top-groute-6).
* top-route-15: no router marker, +5.9 ps of setup, -3.9 ps of hold at FF
  and -19.9 ps at SS, 67.8 minutes and 19.9 GB (top-route-14 took 45.5
  minutes on the earlier machine).

The repair stage of the ECO (top-eco-16, 53.6 minutes, 24.1 GB) held the 17
hops that the route had bent, took ``clock_root_out``'s wire off their
tracks, and routed the balanced clock nets (43 minutes): no net was left on
a held track. After that route the design read +8.1 ps of setup, +3.8 ps of
hold at FF and -3.6 ps at SS. The hold repair added 8 buffers and reached
+5.0 ps; the slew passes then sized up nine wire buffers, and the stage's
report, with the edited nets on estimates, reads +8.1 ps of setup, -2.2 ps
of hold at FF (two endpoints, -4.4 ps in all) and +5.3 ps at SS, as
top-eco-14. It changed 28 cells and took the wires of 62 nets away::

    straight crossings: 17 hops held, 1 nets on their tracks unrouted: clock_root_out
    eco: 8 balanced clock nets routed and the design extracted again before the repairs
    eco: 28 cells new, resized or moved, 73 beside them, 62 nets unrouted

The ECO route (top-eco-route-5, 55.9 minutes, 19.8 GB) took the wires of
40,647 nets away, kept the 17 held hops, and routed from the repairs'
guides. Its passes left 9,704, 1,319, 922, 11, 4, 3 and 3 violations, and
the router stopped after its sixth pass, as the flow asks, with three M3
spacing markers between signal nets and ``VSS``, 5.4 um apart along
y = 19.963 um near the die's south edge::

    violation type: Metal Spacing
        srcs: net:net10656 net:VSS
        bbox = (152.6250, 19.9630) - (152.6400, 19.9640) on Layer M3
    Error: eco_route_top.tcl, 64 the ECO route left 3 router markers, listed in 6_eco_drc.rpt (database in 6_eco_failed.odb)

The route stage left no marker on the same guides, so these are the
router's leftovers after six passes, not a fault of the floorplan. The ECO
route now treats them as the ECO treats the route stage's markers: the
signal nets named in a marker lose their wires and are routed again with
their guides and the hops held, twice at most, and a marker left after that
still stops the flow.

A trial of that step (top-eco-route-6) ran it on the stopped database, in a
new session, from a copy of ``flow/eco_route_top.tcl`` that reads
``6_eco_failed.odb`` with its wires instead of the repairs' database, and
skips the first route. It took the wires of the three marked nets away and
routed again with the hops held::

    eco route: 3 router markers, 3 signal nets routed again: net10656 _19344_ _11311_
    straight crossings: 17 hops held, 0 nets on their tracks unrouted:

The router swept the whole design in its first pass (22 minutes) and found
64 violations, 30 of them M1 and 30 M2 spacing, which the stopped route had
not reported. They most likely come with reading its wires back into a new
session, as the extracted wires' violations did at far larger scale
(top-eco-route-1 to -3); this was not examined further. The later passes
left 60, 60, 2, 2 and 0, and the route ended clean after 45 minutes. The
rest of the stage ran as the flow's: no hop bent, fill, the scan chains as
listed, no pin over its slew or capacitance limit, and ``6_eco.odb``
written (51.2 minutes, 20.5 GB)::

    [INFO DRT-0199]   Number of violations = 0.
    straight crossings: 0 laid straight
    straight crossings: 17 hops held straight through the stage's routes
    setup_wns_slow_ps              11.7
    hold_wns_fast_ps                8.0
    hold_wns_slow_ps                3.3

On the extracted wires the top now reads +11.7 ps of setup at SS, +8.0 ps of
hold at FF and +3.3 ps at SS, with 4.89% of its area in hold buffers, 11.5%
of its cells SLVT, and skew of 71.4 ps at SS and 55.0 ps at FF over the top's
registers, banks and tile registers. These are the flow's figures on a
database that a trial script made, not the flow's own run, so they stand for
the step, not for the layout. In the flow the step runs in the route's own
session, on the router's wires as it left them. That run (top-eco-route-7,
from top-eco-16's repairs) had not ended when the machine was stopped, and
has no result.

.. figure:: pictures/qra_top_47bede6_eco_route.png

   The top as top-eco-route-5 left it, drawn by ``flow/picture.py`` from a DEF
   written out of ``6_eco_failed.odb``. The three markers lie below tile 1,
   at x = 152.6 to 163.4 um, near the die's south edge.

What did not run on the build of 47bede6: the top's Vt stage, its reports,
its GDS, the top's sign-off, the checks across both levels (clock tree, flat
timing, view check, hand-off SDC check, scan shift of the top) and the
hand-off.

The ECO's finishing stage and the shift port of chain 0
========================================================

The build folder of 47bede6 survived into the next session, so the top
went on from top-eco-16's repairs. The stages before it were kept: no file
that they read had changed in content, but for 2878ef3's move of one
procedure out of the repair stage's script, which does not change what the
stage does.

* top-eco-route-8, the ECO route of 2878ef3 run again from the repairs'
  database: its passes left 9,704, 1,319, 922, 11, 4, 3 and 3 violations,
  as top-eco-route-5's did, on the same three M3 spacing markers to
  ``VSS``. The step then took the wires of the three marked nets away and
  routed again in the same session: after 40 minutes the router ended
  where it began, with the same three markers on the same nets. Its second
  round began the same way and was stopped. The likely reason, not
  examined further: in the route's own session the router works only round
  the nets it was given, beside neighbours it has already placed, and finds
  the same answer, while read back in a new session its first pass sweeps
  the whole design (top-eco-route-6).
* 7cdb4da splits the ECO route: the route stage writes its database with
  the router's wires and its marker report (``6_eco_routed.odb``,
  ``6_eco_route_drc.rpt``), and a finishing stage reads both in a new
  session, clears the markers as the trial did, checks the straight hops,
  fills, and writes ``6_eco.odb`` with its reports. The route stage's
  steps are those of top-eco-route-5 and top-eco-route-8, so top-eco-route-5's
  database, written at the same point, stands in the build as
  ``6_eco_routed.odb``. The route stage of 7cdb4da itself has not run.
* top-eco-finish-1, the finishing stage of 7cdb4da on that database (45.0
  minutes, 20.5 GB): the router's passes left 64, 61, 60, 2, 2 and 0
  violations (64, 60, 60, 2, 2 and 0 in the trial), no hop was bent, the
  scan chains were as listed, and no pin was over its slew or capacitance
  limit::

      eco route: 3 router markers, 3 signal nets routed again: net10656 _19344_ _11311_
      [INFO DRT-0199]   Number of violations = 0.
      straight crossings: 17 hops held straight through the stage's routes
      setup_wns_slow_ps              11.7
      hold_wns_fast_ps                8.0
      hold_wns_slow_ps                3.3

* top-vt-14, the Vt stage (4.2 minutes, 7.0 GB): 9 cells to SLVT, none
  undone for hold; +21.8 ps of setup at SS, +7.3 ps of hold at FF, +3.3
  ps at SS. The GDS followed.

The six mode and corner reports of ``make top-report`` on that database
had one failing endpoint: -2.9 ps of hold in ``shift`` at SS, from
``scan_in[0]`` to the SI pin of ``ahb_hrdata[3]``, the first flop of top
chain 0, which ``hclk`` clocks::

    0.0  472.7 v input external delay
         584.6 v wire13509/Y (BUFx6f_ASAP7_75t_L)
         613.3 v ahb_hrdata[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
         602.1 ^ ahb_hrdata[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         616.2   data required time
          -2.9   slack (VIOLATED)

The shift constraints timed every ``scan_in`` bit on ``clk``'s mean arrival,
while the functional constraints and the integration notes (section Test)
time ``scan_in[0]`` on ``hclk``. Before ``hclk`` had its delay chain its
registers were clocked far earlier than the core's, and the path had ample
hold; with the chain they are clocked about 40 ps after the core registers'
mean at SS, inside the port's hold window. 0567a0b moves ``scan_in[0]`` to
``hclk``'s mean arrival in the shift constraints too. The flow does not read
the shift constraints, so the layout is unchanged; on the same database the
reports then read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``
     - SS
     - +21.8
     - +27.0
   * - ``func``
     - TT
     - +129.0
     - +15.2
   * - ``func``
     - FF
     - +184.5
     - +7.3
   * - ``shift``
     - SS
     - +1,393.4
     - +3.3 (``u_host.core_read_data[9]`` to ``ahb_hrdata[9]``)
   * - ``shift``
     - TT
     - +1,509.9
     - +15.2
   * - ``shift``
     - FF
     - +1,568.9
     - +7.3

The first sign-off run on the database of top-vt-14 (top-signoff-17) was
stopped after seven minutes, in its bench and mutant checks, when the
reports showed the miss; it has no result.

The project's checks on the routed top (own-checks-15, ``make -k
scan-shift-top scan-paths-top crossings-straight
crossings-straight-demonstration level-cells``) all passed: the top's 6
chains shift (3,875 flops), its scan inputs reach only SI pins and the
tiles' scan inputs, every hop of the 7,784 crosses its channel straight
with the 904 bank crossings and the 556 east-turn connections, the east-turn
rule fails on its two bad inputs as it must, and the top has 4.89% of its
area in hold buffers and 11.50% of its cells SLVT (tile 4.98% and 16.06%).

.. figure:: pictures/qra_top_0567a0b.png

   The top of top-vt-14, drawn by ``flow/picture.py`` from its final DEF.

Sign-off of the top
-------------------

``make -j 3 signoff-top THREADS=12`` on 0567a0b ran the six reports again and
then ``signoff run signoff/qra_top.toml --record -j 12`` (top-signoff-18, 76
minutes by the times in its own report)::

    PASS  bench        16 of 16 items passed, 547 s
    PASS  lvs          7 of 7 items passed, 1144 s
    PASS  slack        36 of 36 items passed, 2502 s
    PASS  drc          3 of 3 items passed, 2580 s
    PASS  clocks       16 of 16 items passed, 4004 s
    PASS  ir           2 of 2 items passed, 4278 s
    PASS  routing      5 of 5 items passed, 4588 s
    SIGNOFF PASS qra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, from its report:

* Setup +21.8 ps (``func``, SS, ``u_egress.phase_q[1]`` to
  ``u_sequencer.u_rows.pred_q[17][4]``); hold +7.3 ps at FF in both modes
  (``s_axis_row_tdata[223]`` to ``link_row_data[8415]``), +27.0 ps in
  ``func`` at SS, and +3.3 ps in ``shift`` at SS (``u_host.core_read_data[9]``
  to ``ahb_hrdata[9]``, a capture path from ``clk`` to ``hclk``).
* Slew at most 302.9 ps at SS and 287.2 ps at FF, against 320 ps; clock
  slew 44.9 ps at TT; port skew 10.3 ps on ``clk`` and 2.4 ps on ``hclk``
  at SS.
* No routing violation, short or open; DRC and LVS clean.
* Static IR drop 1.05% on VDD and 1.51% on VSS, against 2%, with every tile
  at tile 15's power.
* 306.3 mW on the bench workload at TT, each tile counted at 13.9 mW.
* Bench 16 of 16, line and branch coverage 99.7% and 99.2%, mutants 28 of
  30 and 18 of 20, with survivors 2, 29, 94 and 104 as in bench-2.

The record run renewed the top's rows of ``runs/signoff.csv`` (b53016c).

Checks across both levels
-------------------------

After the sign-off runs of both levels (own-checks-15):

* ``make -k flat-timing clock-tree``: every path of both netlists, flat,
  meets setup and hold in both modes at SS and FF. In ``func``: hops
  +178.3 ps of setup at SS and +66.2 ps of hold at FF, the tiles' own paths
  +80.9 and +7.9 ps, the whole design +18.7 and +7.9 ps. In ``shift`` at SS
  the worst hold is +1.6 ps, on the path that sign-off reads at +3.3 ps.
  The ``clk`` tree reaches its sinks in at most 555.8 ps at SS, with a skew
  of 71.1, 59.2 and 57.4 ps at SS, TT and FF (595 ps and 100 ps allowed).
* The top's scan shift and scan paths, its straight crossings and their
  demonstration, and its level cells ran on the routed top before its
  sign-off, with the results given above.
* ``make handoff`` on 3f480dd (handoff-3) wrote the views, parasitics,
  netlists, GDS and the twelve corner SDCs of both levels, with a manifest
  naming 3f480dd.
* ``make -k view-check`` on those views (view-check-3): no hop reads better
  through the tile's views than flat, at SS (worst setup 170.0 ps through
  the views against 178.3 ps flat, worst hold 152.1 against 154.6 ps) or at
  FF (481.8 against 487.1 ps, 64.1 against 66.2 ps).
* ``make -j 2 handoff-sdc-check`` (handoff-sdc-3): with the hand-off SDCs
  every worst slack and every bus's worst slack is within 0.002 ps of the
  project's SDCs in all 8 cases. For information, the top read through the
  tile's early views has 1.724 ps of hold at FF in both modes, against 7.278
  ps on the late views that sign-off reads.
