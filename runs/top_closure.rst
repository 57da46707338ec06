Top closure: correlation, third layout pass and the Vt swap on the new tile views
==================================================================================

This record covers the runs after top-signoff-4: why the flow read setup 15 ps better than sign-off, a third
layout pass of the top (top-cts-6 to top-vt-3) that closed the straight crossings but missed setup, and the
Vt swap of the second pass's ECO database on the corrected tile views (top-vt-4), which went to sign-off as
top-signoff-5.

Flow against sign-off
---------------------

On the database of top-vt-2 the flow's final report read +20.4 ps of setup at SS and sign-off read +5.7 ps.
The extraction was not the cause: the flow's SPEF and sign-off's gave the same worst slack to 0.1 ps, with
and without the kit's via resistances. The cause is the reference register of the port budgets. The SDC
counts every input and output delay from the register nearest the clock's mean arrival at all corners
loaded. The layout stages load slow and fast together and pick a compromise register, 15.4 ps earlier at SS
than the register sign-off picks with SS alone, so every input path read 15.4 ps better in the flow::

    flow, slow and fast loaded:  reference u_egress.capture_q[0][10]/CLK        493.6 ps at SS
    SS alone (as sign-off):      reference u_sequencer.u_rows.pred_q[15][5]/CLK  509.0 ps, the mean

The flow's final report is now ``make top-report`` (flow/report_top.tcl), one session a mode and corner, as
sign-off times. On top-vt-2 it gave +5.7 ps setup at SS, +6.9 ps hold at FF, +180.0 ps setup at FF and
+10.8 ps hold in shift mode at TT, each equal to sign-off's figure. The Vt swap now measures the offset in
its own session and takes a setup margin of 5 ps plus the offset (20.3 ps on top-vt-4). The ECO keeps 5 ps
margins, because its hold at FF read the same as sign-off's.

Third layout pass (top-cts-6 to top-vt-3)
-----------------------------------------

The pass rebuilt the top from the tree stage at 80afe1c with a feed buffer beside the root on each trunk row,
a branch buffer at each tap so that every tile clock pin sees the same load, the resizer kept off the 8,688
two-pin nets between facing tile pins from the tree on, and a rebalance of the register and bank groups on
extracted wires in the ECO. The tree came out tighter, and the crossings came out straight, but the route
missed setup on the input paths from ``m_axis_r_tready`` to the egress capture registers:

=======================  =================================  ================================
Figure (flow, SS)        second pass (top-route-2, -eco-2)  third pass (top-route-3, -eco-3)
=======================  =================================  ================================
Tile clock pins, routed  337.9 to 356.5 ps                  316.8 to 327.9 ps
Latest tile register     538.1 ps                           509.5 ps
Top registers            478.2 to 526.9 ps                  475.2 to 500.7 ps
Hold buffers             3,245                              1,991
Setup WNS after route    -16.5 ps                           -73.4 ps
Setup WNS after ECO      -8.4 ps                            -73.7 ps
Setup WNS after Vt swap  +20.4 ps                           -68.2 ps
Straight bank crossings  727 of 904                         904 of 904
=======================  =================================  ================================

The worst path after the route::

    375.0  907.5 v input external delay
     67.1 1013.3 v place10443/Y (BUFx12f_ASAP7_75t_SL)
     91.4 1104.7 ^ _25048_/Y (NOR2x2_ASAP7_75t_SL)
     ...
     22.0 1413.3 v _25224_/Y (AO21x1_ASAP7_75t_SL)
                 -73.4   slack (VIOLATED)

The first ECO run stopped its setup repair on an incomplete global route (RSZ-0074) and repaired without
buffering (-52.3 ps on estimates); it was stopped, and the ECO now repairs on placement estimates in that
case. The second run read -24.1 ps on estimates but -73.7 ps once extracted, and the Vt swap (320 cells)
left -68.2 ps. The pass took 12 minutes for the tree, 33 for global route, 77 for detailed route (20.4 GB)
and 49 for the ECO (24.9 GB). The tree changes were taken back out of the flow at 3e99a16. The resizer stays
off the crossing nets from the tree on, which this pass showed gives 904 of 904 straight bank crossings.

Jogs and their fix
------------------

Bits 411 and 458 of every south-row channel left their M6 pins' track in the channel although the track is
free there. The ECO, and the Vt stage for a database without it, now lay any net between facing tile pins
that is not one straight segment as a single segment on the pins' layer. On the second pass's database this
straightened those 14 hops and two bank crossings, and ``drt::check_drc`` over the channel reported no
marker (a deliberately misplaced segment gave 18).

Tile views and top-vt-4
-----------------------

The tile's Liberty views now take setup checks with a 320 ps input edge and raise every check to its derated
value (see Tile timing views against flat timing). With them the database of top-vt-2 read -16.5 ps at SS on
``core_rst_n`` to ``g_tile[8].u_tile/rst_n``, a chain of seven LVT buffers into the view's 105 ps setup
check. The Vt stage was run again on the ECO database of the second pass (top-eco-2) with the new views at
3e99a16 (top-vt-4): 171 cells to SLVT, two swaps undone for hold, 16 crossings laid straight.

==============================  ======================  ======================
``make top-report``             top-vt-2, old views     top-vt-4, new views
==============================  ======================  ======================
Setup, func, SS / TT / FF       +5.7 / +122.9 / +180.0  +5.7 / +123.2 / +180.0
Hold, func, SS / TT / FF        +20.3 / +10.8 / +6.9    +20.3 / +10.8 / +6.9
Setup, shift, SS                +1394.9                 +1394.9
Straight hops / bank crossings  7,770 / 727             7,784 / 729
==============================  ======================  ======================

The top-vt-2 column with the new views reads -16.5 ps at SS. The Vt stage took 6 minutes and 7.3 GB, and
the six report sessions about one minute and 2.2 GB each.

Not done
--------

The 175 bank crossings that carry a hold buffer on the north tiles' side stay in this layout, since only a
new layout from the tree stage moves them. The tile tree's own insertion (188 ps against its 180 ps share)
was not touched.
