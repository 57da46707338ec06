Top routing and timing ECO
==========================

These runs took ``qra_top`` from its clock-tree database (top-cts-4) through global routing with repair,
detailed routing, fill and a timing ECO on the extracted wires, on the views of the rebuilt tile
(tile-signoff-3). Every stage ran on eight threads, from the committed scripts named in each section.

Global routing and repair (top-route-1, scripts of 5193c3f)
-------------------------------------------------------------

Signals route on M2 to M7 and the tree on M4 to M7, with a quarter of each layer held back for the detailed
router. The global router found no overflow in any round, and used under 10% of the resources (12% on M2,
M4 and M6, 2.7% on M7), so the array's channels and strips are not crowded on average. Timing on global
routes, slow corner for setup and fast corner for hold, in ps:

=======================================  =================  =================  =================
Figure (global routes)                   before repair      round 1            round 2
=======================================  =================  =================  =================
Setup WNS / TNS                          -124.1 / -31,743   -100.8 / -17,171   -70.7 / -10,708
Hold WNS, fast                           -22.3              +1.2               +5.5
Cells (without taps and fill)            27,651             28,458             28,534
Hold buffers (share of cell area)        1,924 (3.8%)       2,696 (5.3%)       2,763 (5.4%)
SLVT share of cells                      13.7%              13.7%              14.2%
Wire length                                                 741.6 mm           743.1 mm
=======================================  =================  =================  =================

The tree stage had read +7.0 ps on placement estimates. The worst endpoints on global routes are the egress
output registers (``m_axis_r_tdata`` and ``m_axis_r_tuser``), whose load enable follows ``m_axis_r_tready``
after its 375 ps input budget and fans out to registers spread 50 um along the south strip.

Each round's repair read its own result as met (setup +20.3 ps, hold +15.0 ps, from 172 and 153 resized
cells), yet the fresh global route after it read -100.8 and -70.7 ps. The resizer works here outside an
incremental global route, because inside one this design stopped the router with ``GRT-0228``, so the nets
it changes lose their routed estimates and read faster than they are. The gain of each round is therefore
far smaller than the repair reports, and the rest is left to the ECO on extracted wires, where the resizer
runs inside an incremental global route and re-estimates every net it changes.

Detailed routing (top-route-1, scripts of 29c6f2c)
--------------------------------------------------

The first detailed route ran with the passes capped at 30. The markers fell from 10,592 after the first pass
to 41 after the fifth, all on M5 (38 shorts and 2 end-of-line keep-outs), and the stubborn-tile passes after
it took about eight minutes each without clearing them, so the run was stopped in its ninth pass. The
route is now its own stage on the global route's database, and the router stops after its sixth pass::

    pass          0       1      2     3    4    5    6
    markers  10,592   2,264  1,784    69   41   41   39

All 39 are shorts on M5 between a net to a north tile's bank port (``north_read_data``,
``north_write_data``, ``north_read_address``, ``north_write_address``) and VSS, at y = 168.85 to 168.95 um,
the bottom edge of the middle channel. There the top's core grid has a VSS stripe on M6 along the channel
and VSS stripes on M5 across it (for example x = 174.120 to 174.240 um), and each marker is 2 nm wide,
where the via landing of a net running up the channel touches a stripe's edge. The nets cross the channel
straight between aligned tile pins, so the router cannot move them off the tracks beside the stripes. The
cause is the grid: its M5 stripes in the channel stand on the pin tracks of the tiles' north-bound
feedthroughs. The fix is in the grid stage (no M5 stripes over those tracks, or the stripes moved by a
track), which needs the top to be laid out again from the grid on; it is not in this run.

Routed and extracted (``rcx_patterns.rules``, one SPEF into both corners), the route stage read:

=======================================  ==================
Figure (route stage, extracted)          top-route-1
=======================================  ==================
Setup WNS / TNS, SS                      +8.8 ps / 0
Hold WNS / TNS, FF                       -12.1 ps / -23.7 ps (3 endpoints)
Hold WNS, SS                             -0.2 ps
Max-slew violations (flow report)        39 pins, worst 388.5 ps against 320 ps
Clock insertion, SS / FF                 560.4 / 420.0 ps (limit 595)
Skew, SS / FF                            56.2 / 59.2 ps (limit 100)
Tile clock pins, SS                      358.9 to 378.8 ps
Cells, hold buffers                      28,534, 2,763 (5.4% of cell area)
Router markers                           39 (M5 shorts to VSS)
Run time                                 61 minutes, 21 GB
=======================================  ==================

Setup came out 79 ps better than the global route's estimate. The hold misses are a scan input into
``u_sequencer.record_pass_q[0][55]`` (-12.1 ps) and ``m_axis_r_tready`` into ``blocks_sent`` (-11.6 ps).
The clock figures include each tile's own tree from its timing view, and both stay inside the
specification's 595 ps and 100 ps.

Timing ECO (top-eco-1, scripts of 29c6f2c)
------------------------------------------

The ECO stage reads the routed database, routes it globally for the resizer's trees, reads the route stage's
SPEF into both corners, and repairs with a 5 ps margin inside an incremental global route. Setup (+8.8 ps)
needed nothing; hold repair added two buffers for the three endpoints under 0. The stage then unrouted the
six nets on changed cells and their row neighbours and the 38 signal nets named by the route stage's markers,
and routed again (six passes, 58 minutes, 23 GB)::

    pass       0     1     2    3    4    5    6
    markers  112   114   112   62   62   56   56

=======================================  ==================  ==================
Figure (flow, extracted)                 route stage         after the ECO
=======================================  ==================  ==================
Setup WNS, SS                            +8.8 ps             +8.1 ps
Hold WNS / TNS, FF                       -12.1 / -23.7 ps    -16.4 / -18.9 ps
Hold WNS, SS                             -0.2 ps             -5.9 ps
Router markers                           39                  56 (38 shorts, 18 end-of-line), all M5
Clock insertion, SS / FF                 560.4 / 420.0 ps    560.4 / 419.5 ps
Skew, SS / FF                            56.2 / 59.2 ps      56.5 / 58.7 ps
Cells, hold buffers                      28,534, 2,763       28,536, 2,765
=======================================  ==================  ==================

The ECO did not help: rerouting the marked nets from scratch left more markers on the same bank nets, and
the worst hold endpoint moved to ``m_axis_r_tready`` into ``blocks_sent`` (-16.4 ps in the flow's report,
whose functional mode leaves ``scan_en`` free). The markers need the grid fix above, not more passes.

Own checks on the routed top
----------------------------

* ``make crossings-straight`` fails on both databases: 6,478 of 7,784 tile-to-tile hops and 805 of 904 bank
  crossings of the middle channel run as one straight segment between aligned pins, and all 556 nets of the
  east turn are connected. The other 1,405 leave the pins' layer (M4 pins with an M3 run, for example): the
  router was free to use any layer in the channels. Pre-routing the hops as straight M4 and M6 segments, or
  restricting their layers, is the next step.
* ``make level-cells`` passes: hold buffers are 5.37% of the top's cell area and 4.98% of the tile's (under
  8%), SLVT cells 14.2% and 16.0% (at most 28%).
* ``make scan-paths-top`` passes on the ECO netlist: the scan inputs reach only the 6 top SI pins and the 128
  tile scan inputs, 3,896 enables follow ``scan_en``, and all 134 scan outputs start at registers.
* The stage's own chain trace found all six top chains as listed (647, 647, 647, 647, 647 and 645 flops).
