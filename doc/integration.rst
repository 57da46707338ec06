==============================
Camaqua-QRA integration notes
==============================

The SoC carries one Camaqua-QRA, placed as the hardened top level
``qra_top``, a rectangle of 750.156 by 277.290 um. It contains 16 copies of the
hardened rotation tile ``qra_tile`` in two rows of eight, 16 R banks in a strip
along the south edge, and the AHB-Lite slave, ingress, sequencer and egress in
the west and south strips. Rows arrive from the Jacobian builder and R blocks
leave to the DMA on two AXI4-Stream ports of the core clock, and the fabric
reaches the registers over AHB-Lite. The ports and their behaviour are given in
the interface specification, and the design in the specification.

Release 1.0 is commit a2ba291. One ``make -k signoff`` from a clean checkout
of it gave SIGNOFF PASS at both levels (tile-signoff-10, top-signoff-10), the
project's own checks pass on that build, and both levels pass the release
bars (tile-signoff-11, top-signoff-11). Measured figures name the run and commit that gave
them, and the run records keep the reports.

Hand-off views
==============

``make handoff`` gathers the views from the final databases of both levels
into ``build/handoff``, with a manifest. It starts no layout stage, so it runs
after ``make tile-finish`` and ``make top-gds``. The signed-off databases are
those of release 1.1 (4ac05b7). Release 1.2 changes the top's clock structure
at the banks (see Clocks and modes) and the tile's budgets for its bank
enables (specification, section Budgets). Its views are not yet released.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - View
     - Level
     - Content and how it is made
   * - LEF
     - ``qra_tile``
     - Abstract written from the routed tile. Every layer from M1 to M6 is
       blocked over the whole tile, so the top routes only in the channels and
       on M7. Signal pins are on M4, M5 and M6, supply pins on M6.
   * - Liberty
     - ``qra_tile``
     - One timing model for each of SS, TT and FF, each written in its own
       session with only that corner's libraries loaded. With several corners
       loaded the model writer gives every view the slow corner's clock to
       output, which would hide hold misses at the top. The models are written
       without a driving cell on any input, the clock port included, because
       the writer would add that cell's delay (about 25 ps) to every arc.
       Setup checks are taken with a 320 ps input edge (the slew limit) and
       hold checks with an ideal one, and every check is measured again with
       the 5% derates and raised where that reads larger. From release 1.1
       on, every signal pin carries the tile's own limit: each input a ``max_transition``, the
       tightest Liberty limit of its first cells less what the tile's wire
       adds to a 320 ps edge on the way there (242 to 320 ps at SS), and each
       output a ``max_capacitance``, its last cell's limit less the tile's own
       wire and loads (92 or 184 fF at SS).
   * - Early Liberty
     - ``qra_tile``
     - ``qra_tile_CORNER_early.lib`` for each corner, to be read with
       ``read_liberty -min`` beside the model above (``-max``). The model
       writer builds every arc to an output from the latest arrival only, so
       this copy moves each such arc earlier by the gap between the output's
       latest and earliest arrival from the arc's start, measured without
       derates as the model is, and by 3 ps more. Read alone, the model above
       launches hold paths from the tile as late as setup paths.
   * - Pin order
     - ``qra_tile``
     - One line a signal port with its edge, layer and centre in um, edge by
       edge counterclockwise from the west and in order along each edge
       (1,474 ports).
   * - Netlists
     - both
     - The routed Verilog netlist of each level. The top's comes from the
       Vt-swap stage, the last stage that changes cells.
   * - SPEF
     - both
     - Parasitics of each level by corner. The kit has one set of extraction
       rules, so the three corners' files of a level hold the same extraction.
   * - SDC
     - both
     - Constraints of the modes ``func`` and ``shift`` for each level as
       sign-off reads them (``qra_top.func.sdc``), and the same constraints
       with plain numbers for each corner (``qra_top.func_slow.sdc``), as
       described under Constraints without the sign-off command.
   * - GDS
     - ``qra_top``
     - The full layout, with the kit's cells and the tile's own layout merged
       in. The kit's macro ``fakeregfile_128x64`` has no layout, so each bank
       cell carries the kit's abstract (outline, pins and labels).
   * - Scan chains
     - both
     - Not gathered by ``make handoff``. Each level's flow writes
       ``scan_chains.txt`` beside its database, each chain in shift order with
       the parity of every flop, written from or checked against the routed
       netlist.

The views were timed against the flat netlists on every tile-to-tile hop in
``func`` mode (``make view-check`` on the release 1.1 build's views, 4ac05b7,
view-check-2), with the early views read for hold. No hop reads better through
the views than flat.

.. list-table:: Worst hop slack through the views less flat slack, in ps
   :header-rows: 1
   :widths: 40 20 20

   * - Check
     - SS
     - FF
   * - Setup
     - -22.4
     - -24.7
   * - Hold
     - -3.2
     - -2.8
   * - Hold, east turn
     - -29.4
     - -19.7

On release 1.0 (top-signoff-10's views) the same check read -18.4 and -12.4 ps
for setup, -2.2 and -2.4 ps for hold, and -34.7 and -15.4 ps for hold on the
east turn.

Without the early views, hold through the late views alone read up to 16.3 ps
better than flat at SS and 8.6 ps at FF on the same hops (top-vt-5).

The tile's views are written from its functional constraints only, and they
serve a ``shift`` run as well. In ``func`` the tile times ``scan_en`` and
``scan_in`` like its other inputs (no case analysis holds ``scan_en``), so each
view carries setup and hold checks from ``clk`` on ``scan_en`` and on every
``scan_in`` bit, and an arc from ``clk`` to every ``scan_out`` bit. These
checks and arcs follow from the tile's wires, cells and clock tree, which do
not change with the mode, and the top's ``shift`` constraints give them the
100 MHz period. Sign-off times the top's ``shift`` mode through these views.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - LPDDR5X-8533 clock divided by eight
     - 0.9375 ns
     - tiles, banks, streams, sequencer
   * - ``hclk``
     - fabric clock, asynchronous to ``clk``
     - 2.0 ns
     - AHB-Lite slave and its registers

``clk`` must arrive at the port as the divided clock itself, not as a faster
clock with an enable. The Jacobian builder and the DMA run on the same clock,
so the streams need no FIFO. Every crossing between ``clk`` and ``hclk`` is
inside the block, through two-flop synchronisers or held-data handshakes.

The block has two modes. In ``func`` the ``scan_en`` port is held low. In
``shift`` both clocks must be driven with the same 100 MHz waveform, because
top chain 0 runs from ``hclk`` flops into ``clk`` flops through a lockup latch,
which absorbs the skew between the two trees but not a different waveform.
``scan_en`` is high while the chains shift and low for the capture cycle. It
is timed in ``shift`` like any other input, and it must reach the port within
2.0 ns of the ``clk`` edge (the tile's own budget is 2.5 ns, which leaves
0.5 ns for the top's tree). The tree must then settle at every SE pin and
clock-gate test pin within the shift period, with every pin under the 320 ps
slew limit at SS and FF.

From release 1.2 each bank's ``rclk`` and ``wclk`` come from a clock gate of
their own beside the macro (``ICGx4_ASAP7_75t_SL``), enabled by the bank's
read or write enable, so a bank's clock pins see an edge only in a cycle that
reads or writes it. The gates' test enable is tied low, so this holds in
``shift`` too. Each bank pair's clock head drives its four gates, and the
macro pins behind them are balanced to the tiles' earliest registers as
before. A chip-level tool that looks for every clock sink on ``clk`` finds
the macro pins behind the gates, and a clock-gating check on each gate's
enable. The release 1.0 layout was built with ``scan_en``
held in both modes and does not meet this (see Known limits).

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Domain
     - Rules
   * - ``rst_n``
     - core and tiles
     - Active low and asynchronous. It may be asserted and released at any
       time with respect to ``clk`` and must stay low for at least two ``clk``
       cycles. The core enters reset within three ``clk`` cycles of the fall
       and leaves it within four of the rise. A core-side register access that
       starts 12 or more ``hclk`` cycles after the rise is served normally.
   * - ``hresetn``
     - fabric
     - Active low. It must stay low for at least one ``hclk`` cycle and be
       released synchronously to ``hclk``, and it is timed like the AHB
       inputs. An access in the first ``hclk`` cycle after the release is
       taken.

Either reset may be applied alone. A core reset loses the frontals in flight
and cuts a block being sent. The DMA should then resend the interrupted
frontal from its first row, since the ingress discards beats until a start of
frontal. The receiver of the R stream should drop a block that ends without
TLAST, which it can recognise by a start-of-block beat arriving before the
TLAST it expects. The interface specification, section Resets, gives the
details. Shifting leaves the state undefined, so both resets must be applied
in ``func`` before traffic.

Port budgets
============

The specification's budgets and the project's own for the scan ports in
``func`` are listed, with the driver and load of each port, in the interface
specification, section Port timing.

Every budget counts from the mean arrival of the port's clock at the block's
port registers, which the timer finds at each corner, and not from the edge at
the ``clk`` port. The Jacobian builder's and the DMA's stream registers must
therefore see ``clk`` at about the same time as the block's own registers, at
every corner. The
scan data ports carry a defined value only while ``scan_en`` is high, so in
``func`` their paths get two core periods and the chip must not use them.

Constraints without the sign-off command
========================================

The project's SDCs count each port budget from one register, the one whose
clock arrival is nearest the mean at the corner. The sign-off command's
``at_mean_arrival`` chooses it once the tree is built, so these SDCs source
that command's ``sdc.tcl``, and a timer without the command cannot read them.
Such a timer should read the per-corner files instead, one for each level,
mode and corner, for example ``qra_top.func_slow.sdc`` for the top in ``func``
at SS. They are plain SDC with every budget a number against a named clock,
and they keep the comments and the order of the project's files.

The chosen register and its arrival change with the corner, so each file has
them folded into its numbers. OpenSTA counts a ``-max`` delay from the
register's late clock arrival and a ``-min`` delay from its early one, both
with the 5% derates. We therefore add the late arrival to every ``-max`` input
delay and the early one to every ``-min`` input delay, and subtract them from
the output delays, because the register outside that captures an output sees
its clock that much later. At SS the top's reference register sees ``clk``
541.959 ps late and 473.340 ps early, so the ingress budget of 420 ps reads

.. code-block:: none

    set_input_delay -clock clk -max 961.959 $ingress_inputs
    set_input_delay -clock clk -min 473.34 $ingress_inputs
    set_output_delay -clock clk -max -121.959 [get_ports s_axis_row_tready]
    set_output_delay -clock clk -min -473.34 [get_ports s_axis_row_tready]

Each file names its reference registers and their arrivals in a comment. We
found the rule by timing the tile both ways. With the late arrival on ``-max``
and the early one on ``-min`` the worst slack of every port bus agreed to
0.001 ps, while the mean of the two left every input bus 15.04 ps apart. No
clock reconvergence credit is taken between the reference register and the
registers of a path, and uncertainty and derates apply as before, so nothing
else needs folding.

``make handoff`` writes these files, one session for each. The session loads
the level from the hand-off netlist and SPEF as sign-off loads it, the top
with the tile's late Liberty view of the corner, reads the project's SDC and
then rewrites its text line by line. A line that the rewrite does not
understand stops the hand-off.

Sign-off times the top through the tile's view, so the top's reference is one
of its own registers. In a flat session the project's SDC would choose among
the tiles' registers too, and at SS its reference would be 7.7 ps later on the
late side and 3.5 ps later on the early side. A flat chip-level run with the
per-corner files therefore keeps the budgets that the top was signed off
against, and each port bus then reads exactly that shift better or worse than
with the project's SDC read flat.

``make -j 2 handoff-sdc-check`` times every level and mode at SS and FF once
with the project's SDC and once with the per-corner file, loaded as sign-off
loads it, and compares the worst setup and hold slack of the design and of
every port bus. Run handoff-sdc-1 on the release 1.0 databases (a2ba291) gave
the figures below. Every worst slack with the per-corner files lies within
0.002 ps of the project's, on the design and on all 43 port buses of the tile
and 32 of the top, and the project's equal sign-off's.

.. list-table:: Worst slack with the project's SDC, in ps (handoff-sdc-1)
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Level
     - Mode
     - Corner
     - Setup
     - Hold
     - Largest difference
   * - ``qra_tile``
     - ``func``
     - SS / FF
     - 17.586 / 71.500
     - 33.486 / 6.054
     - 0.001
   * - ``qra_tile``
     - ``shift``
     - SS / FF
     - 7770.700 / 7867.490
     - 33.486 / 6.054
     - 0.002
   * - ``qra_top``
     - ``func``
     - SS / FF
     - 17.017 / 166.580
     - 25.123 / 6.522
     - 0.001
   * - ``qra_top``
     - ``shift``
     - SS / FF
     - 1392.444 / 1568.626
     - 25.123 / 6.522
     - 0.001

The typical corner was compared by hand with the same sessions and agrees as
closely. A file with one ingress budget 50 ps late fails the comparison on the
ingress buses (``make handoff-sdc-check-demonstration``).

Clock insertion delay and skew
==============================

The SoC tree must meet the block at the ``clk`` port on the west edge, on M4,
between the banks and the south row of tiles (y = 65.724 um). From there the block's root buffer in the west strip feeds
two trunks, one along the bank strip and one along the middle channel, and
each tile's own tree starts at the clock pin in the middle of its south edge.
``hclk`` enters on the west edge near the north end (y = 272.556 um).

The specification allows at most 595 ps of insertion delay at SS and 100 ps
of skew across both levels at every corner, measured on rising-edge arrivals
without derates as its section Clock defines them. The derated spread and the
falling edge are given as figures only.

.. list-table:: Clock latency across both levels, in ps
   :header-rows: 1
   :widths: 40 14 12 12 22

   * - Figure
     - Corner
     - Result
     - Limit
     - Run, commit
   * - Insertion delay
     - SS
     - 558.0
     - 595
     - top-signoff-10, a2ba291
   * - Skew
     - SS / TT / FF
     - 61.7 / 56.9 / 57.9
     - 100
     - top-signoff-10, a2ba291
   * - Spread with 5% derates, earliest early to latest late
     - SS / TT / FF
     - 133.8 / 110.6 / 105.1
     - figure only
     - top-signoff-10, a2ba291
   * - Falling edge, latest arrival without derates
     - SS
     - 606.1
     - figure only
     - top-signoff-10, a2ba291
   * - Tile clock pins (flow)
     - SS
     - 333.6 to 366.1
     -
     - top-route-6, a2ba291

The earliest sink is the write clock of bank 11 at TT and FF and a register of
tile 14's rotator at SS, and the latest is a register of tile 0's residual
buffer at every corner. The figures are those of ``make
clock-tree`` on the netlists and parasitics of the sign-off run named.

Power
=====

The block has one supply pair, VDD and VSS, at a nominal 0.7 V. The top brings
it in on a mesh of M8 and M9 straps 1.6 um wide at a 10 um pitch, and ties the
tiles' M6 supply pins to it through M7 stubs. Each bank has its own denser M5
to M7 grid down to M8.

Sign-off models the supply as flip-chip bumps in a checkerboard, each rail at
a 50 um pitch in both directions with VSS offset by half a pitch from VDD.
That gives 90 VDD and 70 VSS bump sites over the outline. Each bump feeds the
grid through ten source points on the two M9 straps of its net, 5 um either
side of its centre, which both lie under a 16 um pad. The points are listed in
the sign-off configuration's bump table, which the grid stage writes. The chip
must provide bumps at those sites, or an equivalent connection to the M9
straps.

The specification's limit of 3% static drop per rail holds for both levels
together, because their drops add. It is shared out as 1.0% inside a tile
(7 mV) and 2.0% in the top (14 mV), both counted from the bumps, with each
bank taken at its Liberty power plus the specification's 3 mW (8.9 mW in all).
The drop in the package and in the chip's bump connection is outside this
budget.

.. list-table:: Static IR drop and power
   :header-rows: 1
   :widths: 40 24 12 24

   * - Figure
     - Result
     - Limit
     - Run, commit
   * - Top drop, VDD
     - 1.21% (8.5 mV)
     - 2.0%
     - top-signoff-10, a2ba291
   * - Top drop, VSS
     - 1.31% (9.2 mV)
     - 2.0%
     - top-signoff-10, a2ba291
   * - Tile drop
     - 0.18% (1.3 mV)
     - 1.0%
     - tile-signoff-10, a2ba291
   * - Top power, bench workload, TT
     - 191.9 mW
     -
     - top-signoff-10, a2ba291
   * - Tile power, bench workload, TT
     - 2.33 mW
     -
     - tile-signoff-10, a2ba291

The worst drop in the top is in the bank strip (VSS at bank 14, VDD at the
clock head of bank pair 6). The top's power figure counts each tile at the
2.33 mW of its own run and each bank at its Liberty power plus 3 mW, so 179.7 mW
of the 191.9 mW are the tiles and banks.

The tile's own run took its activity from tile 0 up to release 1.1, and tile 0
is the idlest copy: it takes part only in pass-0 waves and egress reads. So
the 2.33 mW a tile, the 191.9 mW at the top and the tile's 0.18% drop of
releases 1.0 and 1.1 are not bounds. From release 1.2 the tile's run takes
tile 15, which takes part in every wave. On release 1.1's tile that copy
draws 13.92 mW on the same workload, with a drop of 0.33% (VDD) and 0.29%
(VSS), and every other check of the tile's sign-off passes
(tile-signoff-18, runs/release_1_2_first_build.rst). Counted that way, release
1.1's top would draw about 377 mW, 16 times 11.59 mW more than its record,
which is the baseline of release 1.2's power recovery. A flat power run of
the project reads all 16 copies with their own activity, and its figure
stands beside sign-off's bound in the release record. The bank figures rest
on the kit's typical-only register-file model and are estimates. A compiled
memory would charge a disabled cycle less than this model does.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Level
     - Chains
     - Ports
     - Flops per chain
   * - ``qra_top``
     - 6
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - 647, 647, 647, 647, 647, 645 (top-vt-7, a2ba291)
   * - ``qra_tile``
     - 8 a tile
     - ``scan_tile_in``, ``scan_tile_out``, tile ``j`` on bits ``8j+7`` to
       ``8j``
     - 521 or 522 (tile of a2ba291)

All chains come out to ports on the west edge, which the chip's test
controller connects to its scan routing. Shift runs at 100 MHz with
``scan_en`` high, and ``scan_en`` switches for the capture cycle within the
budget given above. Top chain 0 holds the 89 fabric flops first, so
``scan_in[0]`` is timed on ``hclk``, and then core flops behind the lockup
latch ``scan_lockup_0``, which takes no shift position. The kit's scan flop
has only an inverted output, so every flop in a chain inverts. The chain lists
give each flop's parity against the bit that entered at ``scan_in``.

In the capture cycle the crossings between the clocks capture on the same
tester edge as their drivers, so ``shift`` times their hold at SS and FF like
any other path, and so does the hand-off SDC. They end on the host core's
synchroniser first stages, its ``control_q`` and ``read_data_q`` on ``clk``,
and on the fabric's flops that load from the core. We give ``hclk``'s root a
delay chain that brings its 90 registers to the mean arrival of the core's
registers, so that neither side of a crossing is clocked much earlier than
the other. The tester must drive ``clk`` and ``hclk`` from one edge, because
a skew between the ports takes from the hold of one direction.

Physical
========

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Edge
     - Pins
     - Layer
     - Placement
   * - West
     - AHB-Lite, ``hclk``, ``hresetn``, ``clk``, ``rst_n``, scan
     - M4
     - scan at the south end, ``clk`` and ``rst_n`` between the banks and
       the south tiles, AHB-Lite at the north end
   * - South
     - ``s_axis_row_*``
     - M5
     - at the west end, 0.144 um apart
   * - South
     - ``m_axis_r_*``
     - M5
     - centred on the tile array, 0.192 um apart

The west edge holds 387 signal pins and the south edge 550 (top-place-7,
a2ba291). The block routes signals on M1 to M7 and carries power on M8 and M9,
so chip-level routing must go around it.

The channels between the tiles are 9.96 um wide (top-place-7) and carry only
the tile-to-tile hops, which cross them straight between aligned pins. The
middle channel between the two rows also carries the north tiles' bank buses
on M5. The east turn from tile 7 to tile 8 is the only hop routed in
top-level metal, in the 15 um east strip. From release 1.1, tile 8's view
limits the slew at its inputs, so 206 of the 556 turn connections carry a
buffer, in the east strip or at the east end of the middle channel. Each bank
has a 1.08 um halo.

From release 1.1 the core reaches the block's north edge, where four rows
above the north tiles hold the tie cells of their unused feedthrough inputs.
Cells therefore stand at that edge, with their rails on it, and the chip must
keep its own cells and wires clear of it as of any cell row. The other three
edges keep a 1.08 um margin.

Known limits
============

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Limit
     - Figure
     - Run, commit
   * - Tile tree insertion delay at SS
     - 188 ps against its 180 ps share
     - tile-signoff-10, a2ba291
   * - DRC windows judged by sign-off
     - 426 of 2,128
     - top-signoff-10, a2ba291
   * - ``scan_en`` tree and tile pins of the release 1.0 layout
     - 1,676 ps of slew at tile 8's ``scan_en`` buffer and 5.3 ps of hold
       missed at a top SE pin at FF, with ``scan_en`` free; up to 605 ps at
       ``scan_in`` tile pins and 510 ps at the tied ``ft_n_*`` inputs. The
       flow that fixes them has not yet built a release.
     - runs/tile_pins.rst, a2ba291
   * - Bank timing and power
     - typical-only model with a 10% derate, estimates
     - every run
   * - Bank layout in the GDS
     - the kit's abstract only
     - every run

The project's constraints take the mean clock arrival from a procedure of the
sign-off command (``at_mean_arrival``). With slow and fast corners loaded in one
session that procedure picks a compromise register, 15.4 ps from the slow
corner's own mean on top-vt-2, so the block's figures are given one corner a
session. A chip-level run without the command reads the per-corner files
described under Constraints without the sign-off command, which are also one
corner each.
