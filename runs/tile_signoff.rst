Tile to GDS and its first sign-off run
======================================

The tile went from its placed database through scan stitching (8 chains of 521 and 522 flops), the clock
tree, routing on M1 to M6, fill and GDS, and the sign-off command then ran every check on it. Timing, layout
and the decks passed. Every check that runs the bench failed at once, before simulating anything::

    bench error: the bench does not build: %Error-MODMISSING: rtl/qra_bank.sv:19:3: Cannot find file
    containing module fakeregfile_128x64

The tile is tested where it stands, inside the top's bench, and the tile's configuration names no model of
the bank macro, which only the top's configuration declares. The bank model was added to the tile bench's file
list; ``signoff --only design,bench`` on the tile then passed (11 of 11). The full run is to be repeated with
``--record``, which also writes the tile's row of ``runs/signoff.csv`` (the check ``record`` failed for lack
of it).

=====================================  ==========================
Figure (sign-off, extracted)           Tile, first full run
=====================================  ==========================
Setup slack, func, SS                  +17.6 ps
Setup slack, func, TT / FF             +54.2 ps / +71.5 ps
Hold slack, func, FF / TT / SS         +6.1 ps / +18.0 ps / +33.5 ps
Setup slack, shift, SS                 +7.77 ns
Clock latency (SS) / skew              188 ps / 26 ps
Clock slew at registers (TT)           38 ps
Port skew                              13.5 ps
Router violations, DRC violations      0, 0 (12,843 stock markers)
LVS                                    pass
Cells placed / registers               28,647 / 4,173
Cell area                              4,307 um2
Utilisation (cells, taps over core)    60.2%
Wire length                            153 mm, most on M3
=====================================  ==========================

The worst setup path at SS is ``scan_en`` into the test enable of a residual-buffer clock gate, which
arrives after its 500 ps port budget and three buffers of the 74-load ``scan_en`` net. It is a functional-mode
path only because ``scan_en`` keeps its port budget there.

Checks that failed: bench, coverage, mutants, gatesim, power and ir (the missing bank model above), and record.
Not run by this configuration: levels, goals, faults and rebuilt have nothing to judge at the tile.

.. image:: pictures/qra_tile_route.png

Second full run
---------------

With the bank model in the tile's bench, the rule checks armed only after a reset (the gate-level run from
an all-ones start had tripped the sequencer's row check before the reset reached it), and the ten bench
runs, the full run on the same routed database gave::

    SIGNOFF PASS qra_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. The database was built by the scripts of ea6b26b from the RTL
before the tile adder was rewritten as flat vectors and the rule checks were armed; both changes leave the
logic as it was, and the ``rtl`` and ``equiv`` checks compare the layout with the RTL of 18e8600 and pass.

Third full run: the tile rebuilt from a clean checkout
------------------------------------------------------

``make tile-finish`` rebuilt the tile from the committed files at 2c0a1af on a fresh machine, on eight
threads: synthesis to the tree in about 8 minutes, routing 26 minutes (detailed routing clean after its
fifth pass), fill, GDS and the three timing views 2 minutes. The database came out as before: 28,647 cells,
4,307.1 um2, +16.0 ps setup at SS and +6.1 ps hold at FF in the flow's own report. The full run
(``signoff run signoff/qra_tile.toml -j 6``) then gave::

    SIGNOFF PASS qra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with its figures within 2% of ``runs/signoff.csv`` (the record check passed, 16 of 16). The kit's
technology LEF has no antenna rules, so no antenna repair runs and the antenna check has nothing to judge.
The scan-shift simulation (8 of 8 chains) and the scan-path proof (8 SI pins, 4,173 enables on
``scan_en``) passed on the rebuilt netlist.

Fourth full run: the bench with the driven tile
-----------------------------------------------

The bench gained a run (``tile_ports``) that drives a second tile straight from the bench, so that the
tile's last four mutant survivors (3, 101, 102 and 105) are caught. The tile's database is that of the third
run. The full run with ``--record`` (``signoff run signoff/qra_tile.toml -j 4 --record``, at aad6208) gave::

    PASS  gatesim      22 of 22 items passed, 1775 s
    PASS  mutants      2 of 2 items passed, 1857 s
    SIGNOFF PASS qra_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

and left ``runs/signoff.csv`` unchanged. With ``--record`` the record check writes the figures instead of
comparing them, so it counts as not applicable in this run. The mutant run now catches all 30 drawn mutants
(one proved equivalent) and all 20 of the control draw.

Release run (tile-signoff-5)
----------------------------

``signoff run signoff/qra_tile.toml --release -j 4`` at commit 472a3cb on the database of tile-signoff-3,
with the testbench that now reads back the vectoring residual on the driven tile. It took 27 minutes and
gave ``SIGNOFF PASS qra_tile: 28 passed`` with the release bars, the new die-area goal included (7,591 um2):
setup +17.6 ps at SS, hold +6.1 ps at FF, bench 14 of 14, mutants 30 of 30 and 20 of 20 in control. It was run with its own
output folder and without ``--record``; the tile's rows in ``runs/signoff.csv`` are unchanged. The worst
paths::

    setup, func, SS: scan_en (input port) -> u_write_gate.u_cell (clock-gate enable)   +17.6 ps
    hold, func, FF: row_out_data[486]$_DFF_P_ -> u_residual_buffer.entry_data[77] (SI)  +6.1 ps
