Hand-off SDCs by corner (handoff-sdc-1)
=======================================

The hand-off copied the project's SDCs as they are, and each of them sources the sign-off command's
``sdc.tcl`` and takes its port budgets from ``at_mean_arrival``. A chip-level timer without that command
cannot read them. ``make handoff`` now also writes one SDC for each level, mode and corner with every budget
a plain number, and ``make handoff-sdc-check`` times both forms on the same views. Run handoff-sdc-1 did both
on the release 1.0 databases (a2ba291), with uncommitted scripts on a9695f6. The hand-off views were
those of the release build, copied into a build folder of their own, and only the new files were written.

Cause
-----

A budget in the project's SDC counts from one register per clock, the one nearest the mean clock arrival,
which ``at_mean_arrival`` chooses after the tree is built. Sign-off's constraints as read show it:

.. code-block:: none

    sdc  set_input_delay  1.000000  -clock  clocks:hclk  -max  -add_delay  -reference_pin
         pins:u_host.u_fabric.fabric_ack_sync$_DFF_P_/CLK  ports:ahb_haddr[0]

The register differs by corner (at the top ``u_egress.capture_q[12][28]`` at SS,
``u_sequencer.u_entries.valid_q[6]`` at TT and ``u_sequencer.u_frontals.allocated_q[7]`` at FF), so one
plain file cannot serve all corners.

We tried three ways of folding on the tile at SS and compared the worst slack of every port bus with the
project's form. Adding the register's mean arrival (188.376 ps) to every input delay gave each input bus
15.04 ps more slack at setup and at hold, the gaps to its late (203.416 ps) and early (173.335 ps)
arrivals. Adding the late arrival to ``-max`` and the early one to ``-min`` matched every input bus to
0.001 ps, but the output buses moved by twice those figures, because an output delay must lose the arrival
instead. With that sign
every bus of the tile and of the top matched. OpenSTA thus takes the reference register's arrival on the
same side as the path and gives no reconvergence credit between that register and the path's own, so
uncertainty and derates need no change. ``rst_n``, which is bounded by ``set_max_delay
-ignore_clock_latency``, also times the same.

A second hazard showed in the tile's shift sessions. The kit's clock gates carry a conditional copy of the
arc from CLK to GCLK with the falling edge alone, and with ``scan_en`` held high its condition is true, so
OpenSTA drops the unconditional arc:

.. code-block:: none

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 16.68:18.42
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 17.32:18.99

No rising edge then passes a gate, the registers behind the gates lose their clock, and the session read
9086.4 ps of setup against sign-off's 7770.7 ps and chose ``row_out_data[157]`` instead of sign-off's
``element_word[22]`` as the reference. Sign-off reads the sequential libraries without that condition.

Fix
---

``flow/handoff_sdc.tcl`` loads each level from the hand-off netlist and SPEF as sign-off loads it, the top
with the tile's late Liberty view of the corner, and reads the project's SDC. It then rewrites that SDC line by
line. Each ``{*}$clock`` delay names its clock and carries the reference register's late arrival in ``-max``
and its early arrival in ``-min``, added to an input delay and taken from an output delay. The ``source`` of
``sdc.tcl`` is dropped, the tile's driving-cell condition is resolved to the sign-off form, and every other
line is kept with its comments. A line that the rewrite does not understand stops the hand-off.
``flow/handoff_session.tcl`` holds the loading, which the check shares, and reads the sequential libraries
from copies without the clock gates' condition.

``tools/handoff_sdc_timing.tcl`` times one level, mode and corner under one SDC and writes the worst setup and
hold of the design and of every port bus. ``tools/handoff_sdc_compare.py`` compares the two forms, fails on a
difference over 1 ps, a missing file, a session that did not finish, a line that is not plain SDC or a
reference that differs from the one folded, and prints sign-off's figures beside them.

Results
-------

``make -j 2 handoff`` wrote the 12 files in 3 minutes 39 seconds (21 to 29 s a tile session at 0.8 GB, 42 to
50 s a top session at 2.6 GB). ``make -j 2 handoff-sdc-check`` took 34 minutes 52 seconds, with 21 to 35 s for a
tile session, 50 to 69 s for a top session through the views and 5.7 to 7.8 minutes at up to 8.0 GB for a
flat one. The table gives the worst slack in ps with the project's SDC and with the per-corner file. Every
bus's worst slack agrees as closely.

========  =====  ======  ===================  =================  ===========  ========
Level     Mode   Corner  Setup                Hold               Largest bus  Sign-off
                                                                 difference
========  =====  ======  ===================  =================  ===========  ========
qra_tile  func   SS      17.586 / 17.586      33.486 / 33.486    0.001        same
qra_tile  func   FF      71.500 / 71.500      6.054 / 6.054      0.001        same
qra_tile  shift  SS      7770.700 / 7770.701  33.486 / 33.486    0.002        same
qra_tile  shift  FF      7867.490 / 7867.490  6.054 / 6.054      0.001        same
qra_top   func   SS      17.017 / 17.017      25.123 / 25.124    0.001        same
qra_top   func   FF      166.580 / 166.580    6.522 / 6.522      0.001        same
qra_top   shift  SS      1392.444 / 1392.443  25.123 / 25.124    0.001        same
qra_top   shift  FF      1568.626 / 1568.626  6.522 / 6.522      0.001        same
========  =====  ======  ===================  =================  ===========  ========

.. code-block:: none

    PASS: every worst slack and every bus's worst slack with the hand-off SDCs is within 1 ps of the
    project's SDCs in 8 cases

The same sessions at TT, run by hand with ``HANDOFF_SDC_CHECK_CORNERS=typical``, agree to 0.001 ps and match
sign-off (tile 54.158 and 18.043 ps, top 122.560 and 13.541 ps in ``func``). ``make
handoff-sdc-check-demonstration`` moved the top's ingress ``-max`` budget at SS 50 ps later and the comparison
failed as it must, on all four ingress buses, with the worst setup at -29.348 ps against 17.017 ps.

For information the check also times the top flat. There the project's SDC chooses among the tiles' registers
too (``g_tile[7]`` at SS, ``g_tile[11]`` at FF), 7.684 ps later on the late side and 3.455 ps on the early
side at SS (7.407 and 4.619 ps at FF). Every bus then differs by exactly that shift or by nothing, to 0.001 ps.
Flat with the per-corner files the top reads 16.258 ps of setup and 25.783 ps of hold at SS in ``func``, and
5.337 ps of hold at FF. Through the tile's late and early views together the top's worst hold at FF falls to
0.059 ps in both modes, on a path that does not start or end at a port. Sign-off reads the late view alone.

Not checked
-----------

The check compares timing in OpenSTA only. No other timer read the files. The flat and early-view figures
are information and do not fail the check. Nothing looked for the path behind the 0.059 ps hold. The shift
files were not run with a ``scan_en`` budget in place of its case analysis, although a trial copy of the top's
shift SDC with one was rewritten correctly. ``tools/flat_timing.tcl`` reads the kit's libraries unchanged, so
its shift sessions probably lose the clocks behind the tile's gates in the same way. That was not checked.
