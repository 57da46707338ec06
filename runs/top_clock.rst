Top clock trees and the first routed top
========================================

These runs took ``qra_top`` from placement through scan, the clock trees and routing, on the tile's routed
views. The synthesized top holds 4,660 flops, which do not fit six chains of 700, so the scan stage of the
flow stops as it should::

    Error: scan_top.tcl, 103 4660 scan flops do not fit 6 chains of 700 flops

To get the later stages going, these runs used a copy of the scan stage with the limit raised to 800. The
chains came out at 777, 777, 777, 777, 777 and 775 flops, chain 0 holding the 89 fabric flops ahead of the
lockup latch. Every figure below therefore rests on chains that break the specification's 700, and on the
netlist from before the ingress and sequencer lose their launch and beat registers.

Trunk delay
-----------

The first trunk was a binary tree along each row, fed from a split buffer in the west strip, with the tree
wires estimated on M5 as the tile does. The clock reached the tile pins 465 ps after the port at the slow
corner, so the tiles' registers would have seen about 670 ps against the specification's 595. The report
showed the wire between buffers taking most of it::

     1   23.2   29.5  103.8  212.3 ^ clock_south_feed_1/Y (BUFx12f_ASAP7_75t_SL)
     2   65.0   54.9   63.1  329.3 ^ clock_south_tree/Y (BUFx12f_ASAP7_75t_SL)
     2   34.9   43.6   89.6  418.9 ^ clock_south_tree_0/Y (BUFx12f_ASAP7_75t_SL)

The root was moved to the split point, the trunk nets got a rule of double width and spacing, and the
trees are estimated on M6, where the horizontal runs go. In a trial estimate, halving the resistance took the pins
from 379 ps to 315 ps (see Routing for why the doubled width had to go).

Register and bank latency
-------------------------

One tree for all top registers from the west edge reached the egress registers 700 um away and spread over
180 ps. The registers were split into groups: those west of the array, and the rest by the nearest tile column,
each hung on a south tap with delay buffers in front of it so that its mean arrival meets the tiles' mean
register arrival (clock pin plus the view's ``min_clock_tree_path`` and ``max_clock_tree_path``).

With the banks tied to the nearest register leaf, 3,428 endpoints missed hold, the worst at a bank input::

    g_bank[11].u_bank.u_macro/ren_in   -105.1 (VIOLATED)

and hold repair stopped with RSZ-0060. The leaf ran 129 ps of wire to the bank, so the bank was clocked after
the tile register that drives it. Each bank pair now has its own head in the pair's gap, aimed at the tiles'
earliest registers. The same repair then needed 2,966 buffers and met hold.

Routing
-------

Timing repair inside an incremental global route stopped with ``GRT-0228`` (an edge usage of 65535). The
route stage now repairs on the global-route estimates outside incremental mode and then routes the design
again from scratch. Global routing had no overflow (9.7% of the M2 to M7 resources in use). The estimates
moved a lot from placement to global routes, mostly on the egress, where one register (``half_q``) selects
the half of all 512 capture registers along the 700 um south strip::

    0* | -210.043 | -34988.3 | -21793.7 | 735 | u_egress.capture_q\[8\]\[17\]$_SDFFCE_PN0P_/D

======================================  ===============  ==============  ===============
Figure                                  after the tree   global route    global route,
                                                                         repaired
======================================  ===============  ==============  ===============
Setup WNS, slow (ps)                    +3.0             -210.0          -108.8
Setup TNS, slow (ps)                    0                -21,867         -2,726
Hold WNS, fast (ps)                     +14.8            -1.9            -0.7
Hold buffers                            2,966            2,966           3,194 (5.6%)
======================================  ===============  ==============  ===============

Detailed routing used up to 21 GB with six threads. Its first pass left 11,849 violations and the second
about 2,100, but after 19 passes (75 minutes) 97 markers stayed, all on M5::

    Viol/Layer          M5
    Metal Spacing       13
    Rect Only           36
    Short               30
    eolKeepOut          18

The trunk rule doubled the width, and M4 to M7 accept only the widths in their width tables (0.024, 0.12 and
so on for M5), so the router could not legalise the trunk's M5 segments. That run was stopped. The rule now
doubles the spacing only, and the router's passes are capped at 30. The trunk's resistance is then the
estimate's, so the insertion delay stays near the 614 ps that the tree stage reports.

The second run used the tile's newer views (tile tree 145.5 to 181.6 ps at the slow corner) and repeated the
tree and routing stages:

======================================  ===============  ==============  ===============
Figure                                  after the tree   global route    global route,
                                                                         repaired
======================================  ===============  ==============  ===============
Setup WNS, slow (ps)                    +2.4             -195.9          -66.2
Setup TNS, slow (ps)                    0                -21,726         -5,613
Hold WNS, fast (ps)                     +14.8            -21.7           +9.5
Hold buffers (share of cell area)       3,118 (5.5%)     3,118           3,732
Tile clock pins, spread slow / fast     11.4 / 7.8 ps
Insertion, slow / fast (ps)             614 / 446
Skew, slow / fast (ps)                  96 / 95
======================================  ===============  ==============  ===============

The latest registers are in the west group, which hangs on column 0's tap with no delay buffers and still
arrives 31 ps after the tiles' mean at the slow corner.

Results
-------

Figures are from the flow's estimates after the tree stage unless marked. "Provisional views" are abstracts
written from the tile's placed database, and "final views" the tile's routed LEF and Liberty.

============================================  ===================  ===================
Figure                                        provisional views    final views
============================================  ===================  ===================
Setup WNS, slow (ps)                          -289.7 (scan_in[0])  +3.0
Hold WNS, fast (ps)                           +14.8                +14.8
Hold buffers (count, share of cell area)      3,163, 5.5%          2,966, 5.3%
SLVT share of cells                           11.2%                12.4%
Tile clock pins, spread slow / fast (ps)      11.2 / 8.8           11.4 / 7.8
Insertion, slow / fast (ps)                   617 / 430            614 / 446
Skew, slow / fast (ps)                        84 / 79              97 / 95
============================================  ===================  ===================

The setup miss of the first column came from ``scan_in[0]``, which fed a fabric flop while timed on ``clk``.
The constraints now time ``scan_in[0]`` on ``hclk`` and give every scan data port two core periods.

Not checked here: the insertion delay is over the specification's 595 ps at the slow corner on estimated
wires, and only the routed, extracted figures can say whether the trunk rule brings it under. Flat timing
across the tiles, the scan shift simulation and sign-off are not part of these runs.

Trees on the committed scripts
------------------------------

The scan, tree and routing stages went into the repository at bc0cd3c and ran on the netlist of 3,880 flops.
The scan stage stitched six chains of 647, 647, 647, 647, 647 and 645 flops, chain 0 holding the 89 fabric
flops ahead of the lockup latch. The first tree stage stopped at once (``CTS-0056``) because the tree roots
were looked up by their buffers' names, which their nets had just been given apart from: an instance and a net
of one name made the written netlist unreadable to sign-off's Yosys. With that fixed (top-cts-3), the
tree again came out over the specification::

    corner    tile_pin  tile_pin tile_skew   reg_min   reg_max tile_mean insertion      skew
    slow         371.9     382.5      10.7     518.3     627.9     537.4     627.9     110.5

The latest registers were all in the west strip, and the two latest (``u_host.core_read_data[2]`` and
``[3]``) at its north end, 150 um above the west group's head on the south trunk. The group's own tree spread
over 40 ps with these outliers beyond. The west registers were split at the root's height into a southern group
on column 0's south tap and a northern group on the first north tile's tap of the middle trunk, each with its
head next to the array (top-cts-4, commit a6b2c63)::

    slow         371.9     378.8       6.9     504.1     550.8     537.4     560.4      56.3
    slow group means: west_south 534.8 west_north 531.7 column_0 542.1 ...

======================================  ===============  ===============
Figure (after the tree, estimates)      top-cts-3        top-cts-4
======================================  ===============  ===============
Setup WNS, slow (ps)                    +5.4             +7.0
Hold WNS, fast (ps)                     +15.0            +15.0
Hold buffers (share of cell area)       2,055 (4.1%)     1,924 (3.8%)
SLVT share of cells                     12.9%            13.7%
Tile clock pins, spread slow / fast     10.7 / 7.2 ps    6.9 / 4.1 ps
Insertion, slow / fast (ps)             627.9 / 461.3    560.4 / 395.7
Skew, slow / fast (ps)                  110.5 / 110.9    56.3 / 46.0
======================================  ===============  ===============

These are the tree stage's figures on estimated wires. The routed and extracted figures, across both levels,
come from ``tools/clock_tree.tcl`` on the sign-off views.
