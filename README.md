# Camaqua-QRA

Camaqua-QRA is the supernodal sparse QR factorization array of the SLAM processor. It factors the frontal
matrices of the smoother's measurement Jacobian into R blocks by Givens rotations, on a chain of 16 rotation
tiles (`qra_tile`, each a 26-stage CORDIC rotator with its residual buffer) under a top level (`qra_top`) that
holds the AHB-Lite slave, the row ingress, the supernode sequencer, the R egress and 16 R banks. It is built
for the ASAP7 kit with a 0.9375 ns core clock (1.0667 GHz) and a 2 ns fabric clock, in SystemVerilog, with
the project's own Yosys and OpenROAD scripts.

![Top level of top-vt-2: tiles, R banks and the top's signal wiring](runs/pictures/qra_top.png)

The top level of run top-vt-4 (commit 3e99a16), drawn by `flow/picture.py`.

The design is **not signed off**. Both levels give SIGNOFF PASS (top-signoff-5 and tile-signoff-5, the
tile's with the release bars), but two of the project's own checks still fail: the straight bank crossings
and the tile views' hold against flat timing. Release 1.0 has not been cut.

## Targets and results

One row a figure. `signoff` rows are the sign-off command's own report, and the run records in `runs/` give
the rest.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | top-signoff-5 | 472a3cb (database top-vt-4) |
| Tile sign-off, release bars | SIGNOFF PASS | PASS, 28 checks | tile-signoff-5 | 472a3cb |
| Throughput on the bench workload | 0.75 cycles per row and tile (12 at 16 tiles) | 0.643 (10.29 cycles per row) | top-signoff-5 | 472a3cb |
| Top setup slack, SS, 5% OCV | not negative | +5.7 ps | top-signoff-5 | 472a3cb |
| Top hold slack, FF | not negative | +6.9 ps | top-signoff-5 | 472a3cb |
| Tile setup slack, SS, 5% OCV | not negative | +17.6 ps | tile-signoff-5 | 472a3cb |
| Tile hold slack, FF | not negative | +6.1 ps | tile-signoff-5 | 472a3cb |
| Top DRC and LVS | clean | PASS | top-signoff-5 | 472a3cb |
| Tile DRC and LVS | clean | PASS | tile-signoff-5 | 472a3cb |
| Top static IR drop | 2.0% of the 3% | 1.46% | top-signoff-5 | 472a3cb |
| Tile static IR drop | 1.0% of the 3% | 0.18% | tile-signoff-2 | 18e8600 |
| Top slew | 320 ps | PASS, no pin over | top-signoff-5 | 472a3cb |
| Clock insertion delay across levels, rising edge, SS | 595 ps | 548.6 ps | `make clock-tree` on top-signoff-5's views | 472a3cb |
| Clock skew across levels, rising edge, SS | 100 ps | 63.4 ps | `make clock-tree` on top-signoff-5's views | 472a3cb |
| Clock skew across levels, rising edge, TT | 100 ps | 53.0 ps | `make clock-tree` on top-signoff-5's views | 472a3cb |
| Clock skew across levels, rising edge, FF | 100 ps | 54.3 ps | `make clock-tree` on top-signoff-5's views | 472a3cb |
| Flat timing of the tile-to-tile hops, worst setup, SS | not negative | +206.7 ps | `make flat-timing` on top-signoff-5's views | 472a3cb |
| Flat timing of the tile-to-tile hops, worst hold, FF | not negative | +64.2 ps | `make flat-timing` on top-signoff-5's views | 472a3cb |
| Flat timing inside the tiles, worst setup, SS | not negative | +66.9 ps | `make flat-timing` on top-signoff-5's views | 472a3cb |
| Flat timing inside the tiles, worst hold, FF | not negative | +7.0 ps | `make flat-timing` on top-signoff-5's views | 472a3cb |
| Straight hops across the vertical channels | every hop | 7,784 of 7,784 | `make crossings-straight` on top-vt-4 | 3e99a16 |
| Straight bank crossings of the middle channel | every crossing | **FAIL**: 729 of 904 (904 of 904 on top-vt-3, whose setup missed) | `make crossings-straight` on top-vt-4 | 3e99a16 |
| Tile views against flat timing, hold | never better than flat | **FAIL**: up to 17.1 ps better at SS, 9.3 ps at FF | `make view-check`, runs/handoff_views.rst | b3d66a3 |
| Top outline | about 2.7:1 | 750.16 x 277.29 um, 2.705:1 | `make check-top` on top-place-3 | 3f2e5ec |
| Channels between tiles | at most 10 um | 9.96 um | `make check-top` on top-place-3 | 3f2e5ec |
| Tile outline | 1.25 times taller than wide | 77.88 x 97.47 um, 1.2515 | `make check-tile` on the placed tile of tile-signoff-3 | 2c0a1af |
| Tile utilisation, placed | 54% | 55.3% | `make check-tile` on the placed tile of tile-signoff-3 | 2c0a1af |
| Top hold-buffer area | under 8% | 6.22% | `make level-cells` on top-signoff-5's views | 472a3cb |
| Tile hold-buffer area | under 8% | 4.98% | `make level-cells` on top-signoff-1's views | 29c6f2c |
| Top SLVT share of cells | at most 28% | 15.15% | `make level-cells` on top-signoff-5's views | 472a3cb |
| Tile SLVT share of cells | at most 28% | 16.0% | `make level-cells` on top-signoff-1's views | 29c6f2c |
| Top scan chains | 6 of at most 700 flops | 6 of 6 shift, at most 647 flops | `make scan-shift-top` on top-signoff-5's views | 472a3cb |
| Tile scan chains | 8 of at most 700 flops | 8 of 8 shift, 521 or 522 flops | `make scan-shift-tile` on tile-signoff-3 | 2c0a1af |
| Control outputs known after reset | never X | PASS, 984 samples | `make four-state` | 80afe1c |
| Line coverage | at least 90% | 99.7% | `make function` | a20c381 |
| Branch coverage | at least 90% | 99.2% | `make function` | a20c381 |
| Mutants caught, top | 85% of 30 | 28 of 30 (93%) | `make function` | a20c381 |
| Control mutants caught, top | 70% of 20 | 18 of 20 (90%) | `make function` | a20c381 |
| Mutants caught, tile | 85% of 30 | 30 of 30 | tile-signoff-4 | aad6208 |
| Control mutants caught, tile | 70% of 20 | 20 of 20 | tile-signoff-4 | aad6208 |

## Status

The RTL is frozen at commit bc0cd3c. Closed:

- the specification, interface, integration notes and review table
- the bit-exact reference model and the schedule model
- the RTL at 16 tiles and its self-checking testbench (eleven runs)
- both levels to GDS, each with a full `signoff` run that gives SIGNOFF PASS (top-signoff-5 on the database
  of top-vt-4, tile-signoff-5 with the release bars)
- the flow's final timing, one session a mode and corner (`make top-report`), which reads the same figures
  as sign-off on the same database (runs/top_closure.rst)
- flat timing of the hops and of every tile's internal paths, clock insertion delay and skew across both
  levels, scan shift through every chain, the scan-path proof and the four-state run
- the outline, channel, utilisation, hold-buffer and SLVT targets, and the die-area goals
- the hand-off views (`make handoff`)

Open, each with its row in `signoff/pending`:

- **Straight bank crossings.** On top-vt-4, 175 of the 904 bank crossings of the middle channel carry a
  hold buffer that repair put on the north tiles' write buses in the second layout pass. The flow now keeps
  the resizer off these nets from the tree stage on, and the third layout pass came out with 904 of 904,
  but that pass missed setup by 68 ps on the input paths from `m_axis_r_tready` (runs/top_closure.rst).
  Closing it needs the top laid out again from the tree stage with the current scripts.
- **Tile views against flat timing.** Setup through the tile's Liberty views is never better than flat,
  but hold reads 14.5 to 17.1 ps better at SS and 8.1 to 9.3 ps at FF, because a scalar view has one
  clock-to-output arc, taken from the late arrival (runs/handoff_views.rst). The hops keep +64.2 ps of flat
  hold at FF.

Also open, outside `signoff/pending`:

- No `make -k signoff` has yet run from a clean checkout of one commit with the current scripts. The
  signed-off top database is the second layout pass (scripts of 3f2e5ec up to its ECO) with the Vt stage of
  3e99a16.
- The tile tree's mean insertion delay is 188 ps at SS, 8 ps over its 180 ps share of the 595 ps target.
- Top mutant survivors 2, 28, 94 and 104 have no test that catches them. The sign-off command runs the
  mutants on one flattened `qra_top` and the bench may not reach inside the design, so a check can only read
  the top's ports, where by reading the RTL none of them shows for any legal input: 2 and 104 only give a
  register group clock edges that reload the values it holds, 94 reloads a direction register of tile 1 in
  cycles in which tile 2 does not read it, and 28 leaves a nonzero residual in tile 15 that no launch reads
  back. This is reasoning, not a proof. The driven tile of the tile_ports run now reads each vectoring
  residual back and checks that exactly zero is written, so that fault is caught where a tile's own ports
  are seen.
- The parked-row cases that catch survivors 16 and 106 check their own launch cycles at the ports, so a
  timing change fails them rather than leaving them untested. parked_links holds a fixed schedule at 16
  tiles, on which the stale link forms inside the sequencer where no port shows it.

## Tools

- `signoff`, the sign-off command (version 1.6d)
- Yosys with read_slang, OpenROAD and OpenSTA
- Verilator and Icarus Verilog
- KLayout with its Python module, and Python 3 (standard library only)
- the ASAP7 platform under `$FLOW_HOME/platforms/asap7`

## Test

    make test

CI runs it through `.ci/run`. It checks the bench cases against the model, runs the model's self-test, the
four-state run, and the testbench with coverage and mutants through `signoff`, takes the tile through
placement with `signoff --early` and its floorplan check, and runs `signoff --early` on the synthesised top.
Its steps run side by side (`make -j 4`). It took 14 and 16 minutes on clean clones at 59d7546 and
472a3cb, with layout runs beside it.

`make -k signoff` builds both levels from a clean checkout to GDS, runs `signoff` on each and then the
project's own checks. The tile takes about 35 minutes on eight threads and the top about 3 hours, most of it
in detailed routing and the ECO (runs of 3f2e5ec and bfae776). Each stage writes its database and log under
`build/`.

After that, `make top-report` times the top one session a mode and corner, as sign-off does, and
`make handoff` gathers the hand-off views into `build/handoff` with a manifest (about 2 minutes at 3d0361c).
`make view-check` times the hops through the tile's views against the flat netlists.
