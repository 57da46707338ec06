Top rebuilds: mirroring order, ECO markers and the Vt stage's timing
====================================================================

The builds of 23e2cf0 and a2ba291 run the same flow on the same inputs, yet their top layouts part at
placement (record "Slew sizing, early tile views and the build of 23e2cf0", section "Release 1.0: the
build of a2ba291"). This record covers the cause and the flow change that followed, the ECO stage's new
stop on router markers, and why the Vt stage read 9.1 ps less setup at SS than the ECO stage had just
reported on the same database.

Placement order
---------------

We ran the placement stage of a2ba291 seven times, one after another, from the release build's
``2_4_pdn.odb`` and tile views (top-place-8), with a copy of the script that wrote a database after each
step. Six runs used 8 threads, two of them with other heap settings of the C library (``GLIBC_TUNABLES``
top_pad and arena_max), and one used 4 threads. The databases after global placement, tie repair,
``repair_design`` and ``detailed_placement`` were equal bit for bit in all seven. ``optimize_mirroring``
then gave two results, each equal bit for bit to one of the two builds:

=======================  ===================  ====================  =============================
``3_place.odb``          Runs                 ``row_occupancy[5]``  Log of ``optimize_mirroring``
=======================  ===================  ====================  =============================
as the build of 23e2cf0  1, 2, 5 (4 threads)  R0                    ``Mirrored 11938 instances``
as the release build     3, 4, 6, 7           MY                    ``Mirrored 11939 instances``
=======================  ===================  ====================  =============================

The command sorts the nets by the length of their pin box and takes the cells on each box's edge as
candidates, longest net first. A flip is kept when it does not lengthen the cell's nets. The nets come from
a hash map keyed by their addresses in memory, and the sort leaves nets of equal length in the map's order,
which changes from one session to the next. On the legalised placement 22 nets are 0.779 um long, and two
of them decide the flop:

- ``_07058_`` joins the flop's D to ``_39143_/Y``. Taken first, it makes the flop the earlier candidate.
  Once ``place9881`` has flipped, the flop's own flip saves 0.299 um, so it turns to MY.
- ``_20757_`` joins ``_39143_/A2`` to ``_39140_/Y``. Taken first, it lets ``_39143_`` flip before the flop,
  and the flop's flip would then cost 0.151 um, so it stays R0.

The command alone on the legalised database, in a session of its own, gave MY in 40 of 40 runs with
address randomisation on and 40 of 40 with it off. What changes the order is the way the stage's session
allocated its nets, not the address at which its memory starts. The step is worth keeping:

==================================  ==============  ==================
Top placement, SS, estimated wires  Legalised only  With the mirroring
==================================  ==============  ==================
Setup WNS                           -14.3 ps        -10.3 ps
Setup TNS                           -1,048.7 ps     -528.3 ps
Pin box length (``HPWL``)           617,538.7 um    613,874.2 um
==================================  ==============  ==================

The placement stage now makes the same greedy pass in Tcl, with nets of equal length taken in the order
of their ids. On the legalised database it flips the same 11,939 cells as the release build, in 3.5 s.
Three runs of the changed stage (top-place-9: one by make, one plain, one at 4 threads with the top_pad
setting) wrote a ``3_place.odb`` equal bit for bit to the release build's, and equal ``3_place.def``
files. On that placement the scan stage (53 s) and the tree stage (285 s) rebuilt the release build's
``3_scan.odb``, ``scan_chains.txt`` and ``4_cts.odb`` bit for bit.

Two builds are compared with ``make top-checksums``, which writes the SHA-256 of ``3_place.def``,
``scan_chains.txt``, ``final.def``, ``final.v`` and ``final.gds`` to ``build/qra_top/checksums.txt``. The
DEF and netlist writers put no date or path in their files. The GDS writer stamped the time of the run in
the library record and in every cell's record, so the stream now writes those dates as zero. Two streams of
the release build's ``final.def`` came out equal, and equal to the release build's GDS in every record but
the 218 date records. Two ``make top-checksums`` runs on the top-vt-8 database wrote the same file.

ECO markers
-----------

The ECO stage now stops when its detailed route leaves a marker. It counts the ``violation type`` entries
of ``6_eco_drc.rpt``, which the router writes on every run, empty when it finds nothing, and it also stops
when the report is missing. The route stage keeps its markers for the ECO to clear, and the tile's route
stage has no marker check. We ran the new lines alone on three reports. The build of 23e2cf0's report
stopped them, as OpenROAD's exit status 1 shows::

    Error: in_openroad.tcl, 2 the ECO route left 52 router markers, listed in 6_eco_drc.rpt

The release build's empty report passed, and a missing report stopped them with ``the ECO route wrote no
marker report``.

Vt stage against the ECO stage
------------------------------

The release build's ECO stage ended with::

    setup_wns_slow_ps              12.9
    hold_wns_fast_ps                5.5

and its Vt stage opened the same database and SPEF with::

    setup_wns_slow_ps               3.8
    vt: pass 1, 1 endpoints under 5 ps (worst 3.8 ps), 6 cells to swap
    vt: 6 cells swapped to SLVT, 0 swaps undone for hold; setup 16.0 ps at SS, hold 8.4 ps at FF

The worst path at 3.8 ps runs from ``s_axis_row_tuser[4]`` to ``link_row_data[8440]``, and its input delay
counts from the register that ``at_mean_arrival`` picks when the constraints are read. Both stages read
them before any parasitics, so each picked on a clock tree without wire, and on a different database. We
timed the ECO database and SPEF against each pick:

===============================================  ======================================  ===========  ==========
Reference register of clk                        Picked                                  Setup at SS  Hold at FF
===============================================  ======================================  ===========  ==========
``u_sequencer.record_pass_q[0][7]``              by the ECO stage, on ``5_3_route.odb``  +12.9 ps     +5.5 ps
``u_sequencer.u_entries.busy_q[4]``              by the Vt stage, on ``6_eco.odb``       +3.8 ps      +8.4 ps
``u_egress.capture_q[13][19]``                   after the SPEF, both corners            +8.6 ps      +6.6 ps
``u_egress.capture_q[12][28]`` at SS,            after the SPEF, one corner a session    +8.5 ps      +6.5 ps
``u_sequencer.u_frontals.allocated_q[7]`` at FF  (the script of ``make top-report``)
===============================================  ======================================  ===========  ==========

The Vt stage's register sat 4.1 ps after the mean arrival at SS, so the stage swapped six cells (two LVT
and four RVT) that the one-corner report did not need. The release record and the run table said four
cells, and now say six, as the stage's log and summary do (SLVT cells 4,076 to 4,082). Both stages now read
the SPEF before the constraints, and again after them for the port loads. The changed Vt stage on the
release build's ECO database (top-vt-8) printed::

    reference register of clk: u_egress.capture_q[13][19]$_SDFFCE_PN0P_/CLK, offset +0.1 ps at slow -0.1 ps at fast
    vt: setup margin 5.1 ps
    vt: pass 1, 0 endpoints under 5 ps (worst 8.6 ps), 0 cells to swap
    vt: 0 cells swapped to SLVT, 0 swaps undone for hold; setup 8.6 ps at SS, hold 6.6 ps at FF

=======================================  ===============  ===============
Release build, ECO database              Vt stage before  Vt stage after
=======================================  ===============  ===============
Setup at SS as the stage opens           +3.8 ps          +8.6 ps
Reference register of clk, offset at SS  -4.1 ps          +0.1 ps
Setup margin                             5.0 ps           5.1 ps
Cells swapped to SLVT                    6                0
Setup at SS / hold at FF at the end      +16.0 / +8.4 ps  +8.6 / +6.6 ps
Stage time, peak memory                  182.5 s, 6.6 GB  184.9 s, 6.2 GB
=======================================  ===============  ===============

The ECO stage's clock balance still moves the register that the stage picked at its start. On the
release build's route, the changed ECO stage would pick ``m_axis_r_tdata[19]`` (0.6 ps from the mean at
both corners), and on the ECO database that register reads +14.5 ps of setup and +3.0 ps of hold. The ECO's last
figures can therefore differ from the Vt stage's first by that much. Every routed stage's last reports now
print each reference register with the offset of the mean from it at SS and FF, so the two logs can be
read against each other.

Not run
-------

The ECO stage was not run with its new order of SPEF and constraints, nor with the marker stop, because
it needs 37 minutes and 25 GB. Its repairs will change with the new reference registers, so the figures of
release 1.0 hold for its own database only. Two clean builds of one commit were not compared with ``make
top-checksums`` through the route, ECO and GDS. The stages from global routing on were read, not run.
Their Tcl walks the database in its own order and sorts with tie-breaks, and we found nothing keyed on
addresses. The scan stage breaks ties between flops in one column and row by the database's order, which
repeats. OpenROAD's resizer has had the same kind of order as ``optimize_mirroring`` in its list of
buffers (buffers of equal input capacitance), and whether this build of it still has that was not checked.
No run here showed it, since ``repair_design`` repeated in every placement run and in the scan and tree
stages.
