Top grid and channels: second layout pass
=========================================

The first routed top (top-route-1 and top-eco-1) left 39 router markers on M5, a 2.5%
static drop at the banks, 1,405 channel crossings off their pins' layer and 37 pins over the slew limit. This
pass changed the floorplan, the grid and the ECO, and took the top again from the macro stage to GDS on the
unchanged tile views (tile-signoff-3) and the RTL of bc0cd3c. Every stage ran on eight threads.

Causes
------

Router markers. The core grid's M5 straps crossed the middle channel at a 5.4 um pitch. The north tiles'
bank buses cross that channel on M5, from the south tiles' ``ft_n_*`` pins to the north tiles' ``bank_*``
pins, at a 0.288 um pitch over 33 um of each column. A strap pair is 0.312 um wide, so every strap in that
span stood on or beside a pin track, and the router left shorts to VSS at the channel's bottom edge.

Crossings off their layer. The hops cross the channels between tiles on M4 and M6. The channels held cell
rows, and each rail met the M5 straps through a via stack whose M3 and M4 pads stood on the hops' M4 tracks.
For example, ``link_row_data[7874]`` (tile 0 to tile 1, pin at y = 113.100 um) met a ``VIA34`` pad at
y = 113.107 to 113.153 um under the VDD strap at x = 125.712 um, and stepped down to M3 around it.

IR drop. Each bank draws 8.9 mW at sign-off (5.9 mW from its Liberty view and the specification's 3 mW
added), through the M4 strips of its supply pins. Only two of the core's M5 straps crossed each 8.36 um bank,
and sign-off found the worst drop at the banks (2.53% on VDD, 2.46% on VSS).

Slew. The ECO stage ran no slew repair, and the scan-tile input buffers stand far from their ports.

Fixes
-----

* The macro stage takes the rows out of the channels between the tiles of a row (5,068 row segments), so
  that no rail, via stack or cell stands there, and the grid stage keeps M5 straps out of them. The channels
  had held 259 tie cells and 101 buffers, which the placer put elsewhere.
* The grid stage keeps M5 straps off the middle channel from 0.35 um before the first to 0.35 um after the
  last pin of each column's two-pin crossings (x = 80.158 to 113.114 um in column 0). The straps on either
  side still feed the channel's cells.
* Each bank gets its own grid: M5 straps at a 1.08 um pitch, M6 and M7 straps at 2.7 um, down to the M8
  mesh, with M5 kept 0.6 um clear of the bank's pin edge.
* The ECO stage repairs slew and capacitance before setup and hold. On this database ``repair_design`` on
  global routes stopped with ``RSZ-0074``, so the stage repaired on placement estimates and read the
  extracted wires again (9 nets buffered).

Results
-------

=======================================  ======================  ========================
Figure                                   first pass              this pass
=======================================  ======================  ========================
Placement setup WNS, ideal clocks        -45.0 ps                -91.4 ps
Tree stage setup WNS, SS                 +7.0 ps                 -13.9 ps
Global route setup WNS, after 2 rounds   -70.7 ps                -115.4 ps
Global route overflow                    0                       0
Router markers per pass (0 to 6)         10,592 to 39            9,418, 1,221, 926, 10, 0
Route stage setup WNS / TNS, SS          +8.8 ps / 0             -16.5 ps / -41.9 ps
Route stage hold WNS, FF                 -12.1 ps                +4.8 ps
Slew violations (flow report)            39                      7
Clock insertion / skew, SS               560.4 / 56.2 ps         538.1 / 59.9 ps
Cells, hold buffers (area share)         28,534, 2,763 (5.4%)    29,107, 3,245 (6.2%)
Route stage run time, peak memory        61 min, 21 GB           68 min, 21 GB
=======================================  ======================  ========================

The route is clean. Setup is worse at every stage before extraction, and the worst endpoints are again the
egress output registers behind ``m_axis_r_tready`` (for example ``m_axis_r_tdata[167]`` at -13.9 ps after
the tree, 375 ps of input budget and 437 ps of fan-out logic). Hold repair added 3,245 buffers, against 2,763
before. Neither change was traced to its cause in this pass.

``make crossings-straight`` on the route stage's database::

    straight hops across vertical channels: 7770 of 7784
    straight bank crossings of the middle channel: 727 of 904
    connected nets of the east turn: 556 of 556

The 14 hops left jog at y = 150.592 and 158.544 um, at the west edge of each channel. The 177 bank crossings
that fail now have a hold buffer in the middle channel: repair buffered the write buses from the north tiles
to the banks on their first segment, so the two tile pins are no longer on one net. The fix is to keep the
resizer off the two-pin crossing nets (``set_dont_touch``) in the tree, global route and ECO stages, so that
the bank's hold buffers go on the strip side of the feedthrough. It needs the top laid out again from the
tree stage and is not in this pass.

Timing ECO (top-eco-2)
----------------------

The ECO stage read the route stage's database and SPEF. Slew repair on global routes stopped at once with
``RSZ-0074`` on net ``_03886_``, whose global route reached one of its two pins, so the fallback repaired on
placement estimates and buffered 9 nets. Setup and hold repair then read +5.0 ps and +7.2 ps. The stage
unrouted 36 nets on 23 changed cells and their 50 row neighbours and routed again (57 minutes, 23 GB)::

    pass       0    1    2    3    4    5    6
    markers  597   64   64    3    2    2    0

=======================================  ==================  ==================
Figure (flow)                            route stage         after the ECO
=======================================  ==================  ==================
Setup WNS / TNS, SS                      -16.5 / -41.9 ps    -8.4 / -8.4 ps
Hold WNS, FF / SS                        +4.8 / +20.5 ps     +6.9 / +20.3 ps
Slew violations                          7                   0
Router markers                           0                   0
Clock insertion / skew, SS               538.1 / 59.9 ps     538.1 / 59.8 ps
Cells, hold buffers                      29,107, 3,245       29,117, 3,246
=======================================  ==================  ==================

The figures after the ECO come from a fresh extraction of the whole routed database. Its one setup miss,
``rows_admitted`` (-8.4 ps, from ``_39653_``), had read as met on the estimates that the repair used.

Vt swap (top-vt-1)
------------------

The setup miss was closed by a new stage after the ECO, ``flow/vt_top.tcl``. It reads the ECO's database and
SPEF, finds every endpoint under a margin at SS, and gives each cell on those paths that is not in a clock
tree its SLVT twin of the same function and drive. The kit's flavours share footprint and pins, so no cell
moves and no wire changes, and only the GDS is streamed again. A swap that takes hold at FF below 5 ps is
undone. The stage then extracts the database again and reports.

With a margin of 10 ps it swapped 30 cells and read +10.1 ps, but a sign-off run on that database read
-1.7 ps on an input path, ``s_axis_row_tdata[130]`` to ``link_row_data[8578]``, into the west_north
group, whose registers are clocked about 20 ps before the tiles' mean. The flow had that path above 10 ps,
so the margin is now 20 ps (commit bfae776)::

    vt: pass 1, 39 endpoints under 20 ps (worst -8.4 ps), 157 cells to swap
    vt: pass 2, 1 endpoints under 20 ps (worst 14.1 ps), 5 cells to swap
    vt: pass 3, 0 endpoints under 20 ps (worst 20.4 ps), 0 cells to swap
    vt: 160 cells swapped to SLVT, 2 swaps undone for hold; setup 20.4 ps at SS, hold 6.9 ps at FF

=======================================  ==================  ==================
Figure (flow, extracted)                 after the ECO       after the swap
=======================================  ==================  ==================
Setup WNS, SS                            -8.4 ps             +20.4 ps
Hold WNS, FF / SS                        +6.9 / +20.3 ps     +6.9 / +20.3 ps
SLVT cells                               4,270 (14.7%)       4,400 (15.1%)
=======================================  ==================  ==================

Sign-off of this pass
---------------------

top-signoff-3 judged the ECO database: no marker from the router's checker, no short
in LVS, no ``M5.AUX.3`` in DRC, a static drop of 1.46% on VDD and 1.36% on VSS (was 2.53% and 2.46%, limit
2%), and no pin over the slew limit (was 37). Its one real failure is the -8.4 ps setup miss above.

top-signoff-4 then judged the database of the Vt swap and gave SIGNOFF PASS (29 checks), with setup at SS
+5.7 ps and hold at FF +6.9 ps.
