# Camaqua-QRA

Camaqua-QRA is the supernodal sparse QR factorization array of the SLAM processor. It factors the frontal
matrices of the smoother's measurement Jacobian into R blocks by Givens rotations, on a chain of 16 rotation
tiles (`qra_tile`, each a 26-stage CORDIC rotator with its residual buffer) under a top level (`qra_top`) that
holds the AHB-Lite slave, the row ingress, the supernode sequencer, the R egress and 16 R banks. It is built
for the ASAP7 kit with a 0.9375 ns core clock (1.0667 GHz) and a 2 ns fabric clock, in SystemVerilog, with
the project's own Yosys and OpenROAD scripts.

![Top level of the build of 23e2cf0: tiles, R banks and the top's signal wiring](runs/pictures/qra_top.png)

The top level built from a clean checkout of 23e2cf0 (run top-vt-6), drawn by `flow/picture.py`.

Both levels give SIGNOFF PASS from one build of a clean checkout of 23e2cf0 (`make -k signoff`, signed off
at 9f65315): the tile with 27 checks (tile-signoff-8) and the top with 29 (top-signoff-8), with +20.6 ps of
setup at SS and +7.2 ps of hold at FF at the top. Every project check passes on that build, two of them on a
second call after the sign-off runs (see Status). Both levels also pass the release bars (tile-signoff-9,
28 checks; top-signoff-9, 30 checks). Release 1.0 has not been cut, because the release asks for one
uninterrupted `make -k signoff` and `make release` from one commit, and this build deviated twice (the
checkout moved to 9f65315 before sign-off, and two cross-level checks ran in a second call, see Status). A
clean run of the present commit, whose Makefile runs the checks in order, is to be the release.

## Targets and results

One row a figure. `signoff` rows are the sign-off command's own report, and the run records in `runs/` give
the rest. Every figure comes from one build of both levels from a clean checkout of 23e2cf0 with an empty
`build/`, signed off at 9f65315, which changes only the pending list and documents (runs/release.rst),
unless its row names another run.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | top-signoff-8 | 9f65315 (build of 23e2cf0) |
| Top sign-off, release bars | SIGNOFF PASS | PASS, 30 checks | top-signoff-9 | 9f65315 (build of 23e2cf0) |
| Top setup slack, SS, 5% OCV | not negative | +20.6 ps | top-signoff-8 | 9f65315 |
| Top hold slack, FF | not negative | +7.2 ps | top-signoff-8 | 9f65315 |
| Top slew, SS | at most 320 ps | 298.5 ps (`place10766/Y`) | top-signoff-8 | 9f65315 |
| Top DRC and LVS | clean | PASS | top-signoff-8 | 9f65315 |
| Top static IR drop | 2.0% of the 3% | 1.31% (VSS, 9.15 mV), 1.21% (VDD) | top-signoff-8 | 9f65315 |
| Top power, bench workload, TT | | 191.9 mW | top-signoff-8 | 9f65315 |
| Tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile-signoff-8 | 23e2cf0 |
| Tile sign-off, release bars | SIGNOFF PASS | PASS, 28 checks | tile-signoff-9 | 23e2cf0 |
| Throughput on the bench workload | 0.75 cycles per row and tile (12 at 16 tiles) | 0.643 (10.29 cycles per row) | tile-signoff-8 | 23e2cf0 |
| Tile setup slack, SS, 5% OCV | not negative | +17.6 ps | tile-signoff-8 | 23e2cf0 |
| Tile hold slack, FF | not negative | +6.1 ps | tile-signoff-8 | 23e2cf0 |
| Tile DRC and LVS | clean | PASS | tile-signoff-8 | 23e2cf0 |
| Tile static IR drop | 1.0% of the 3% | 0.18% (VSS, 1.29 mV) | tile-signoff-8 | 23e2cf0 |
| Clock insertion delay across levels, rising edge, SS | 595 ps | 552.3 ps | `make clock-tree` on top-signoff-8's views | 9f65315 |
| Clock skew across levels, rising edge, SS | 100 ps | 57.5 ps | `make clock-tree` on top-signoff-8's views | 9f65315 |
| Clock skew across levels, rising edge, TT | 100 ps | 54.1 ps | `make clock-tree` on top-signoff-8's views | 9f65315 |
| Clock skew across levels, rising edge, FF | 100 ps | 55.3 ps | `make clock-tree` on top-signoff-8's views | 9f65315 |
| Flat timing of the tile-to-tile hops, worst setup, SS | not negative | +194.8 ps | `make flat-timing` on top-signoff-8's views | 9f65315 |
| Flat timing of the tile-to-tile hops, worst hold, FF | not negative | +71.4 ps | `make flat-timing` on top-signoff-8's views | 9f65315 |
| Flat timing inside the tiles, worst setup, SS | not negative | +66.9 ps | `make flat-timing` on top-signoff-8's views | 9f65315 |
| Flat timing inside the tiles, worst hold, FF | not negative | +6.9 ps | `make flat-timing` on top-signoff-8's views | 9f65315 |
| Flat timing of the whole design, worst setup, SS | not negative | +15.7 ps | `make flat-timing` on top-signoff-8's views | 9f65315 |
| Flat timing of the whole design, worst hold, FF | not negative | +6.9 ps | `make flat-timing` on top-signoff-8's views | 9f65315 |
| Straight hops across the vertical channels | every hop | 7,784 of 7,784 | `make crossings-straight` on top-vt-6 | 23e2cf0 |
| Straight bank crossings of the middle channel | every crossing | 904 of 904 | `make crossings-straight` on top-vt-6 | 23e2cf0 |
| Tile views against flat timing, hold | never better than flat | PASS: with the early views, the worst hop reads 2.9 ps (SS) and 2.8 ps (FF) less hold than flat | `make view-check` on top-signoff-8's views | 9f65315 |
| Top outline | about 2.7:1 | 750.16 x 277.29 um, 2.705:1 | `make check-top` on top-place-6 | 23e2cf0 |
| Channels between tiles | at most 10 um | 9.96 um | `make check-top` on top-place-6 | 23e2cf0 |
| Tile outline | 1.25 times taller than wide | 77.88 x 97.47 um, 1.2515 | `make check-tile` on the placed tile | 23e2cf0 |
| Tile utilisation, placed | 54% | 55.3% | `make check-tile` on the placed tile | 23e2cf0 |
| Top hold-buffer area | under 8% | 5.09% | `make level-cells` on top-vt-6 | 23e2cf0 |
| Tile hold-buffer area | under 8% | 4.98% | `make level-cells` on the tile | 23e2cf0 |
| Top SLVT share of cells | at most 28% | 14.23% | `make level-cells` on top-vt-6 | 23e2cf0 |
| Tile SLVT share of cells | at most 28% | 16.04% | `make level-cells` on the tile | 23e2cf0 |
| Top scan chains | 6 of at most 700 flops | 6 of 6 shift, at most 647 flops | `make scan-shift-top` on top-vt-6 | 23e2cf0 |
| Tile scan chains | 8 of at most 700 flops | 8 of 8 shift, 4,173 flops | `make scan-shift-tile` on the tile | 23e2cf0 |
| Control outputs known after reset | never X | PASS, 984 samples | `make four-state` | 23e2cf0 |
| Line coverage | at least 90% | 99.7% | top-signoff-8 | 9f65315 |
| Branch coverage | at least 90% | 99.2% | top-signoff-8 | 9f65315 |
| Mutants caught, top | 85% of 30 | 28 of 30 (93%) | top-signoff-8 | 9f65315 |
| Control mutants caught, top | 70% of 20 | 18 of 20 (90%) | top-signoff-8 | 9f65315 |
| Mutants caught, tile | 85% of 30 | 30 of 30 | tile-signoff-8 | 23e2cf0 |
| Control mutants caught, tile | 70% of 20 | 20 of 20 | tile-signoff-8 | 23e2cf0 |

## Status

The RTL is frozen at commit bc0cd3c. Closed:

- the specification, interface, integration notes and review table
- the bit-exact reference model and the schedule model
- the RTL at 16 tiles and its self-checking testbench
- both levels from a clean checkout to GDS with `make -k signoff`, and SIGNOFF PASS at both (23e2cf0,
  signed off at 9f65315)
- the project's own checks on that build: flat timing of the whole design, the hops and every tile's
  internal paths in both modes at SS and FF; clock insertion delay and skew across both levels at SS, TT
  and FF; straight crossings (7,784 hops, 904 bank crossings, 556 nets of the east turn); scan shift
  through every chain of both levels; the four-state run; hold-buffer and SLVT shares; outlines,
  utilisation and channel widths
- the hand-off views (`make handoff`), with early tile views for hold, and the view check against flat
  timing
- the release bars at both levels on that build (tile-signoff-9, top-signoff-9)
- review findings 16 and 19 in the testbench: bench run workload counts the EGRESS reads of every block
  at the egress port (16 in each of 8 blocks), and bench run registers reads STATUS while beat 0 of a row
  waits at the ingress (bench-1, a sign-off run of bench, coverage and mutants on the testbench that
  follows the release commit; same coverage and the same four mutant survivors)

Open or weak:

- **Order of the checks in `make signoff`.** In the build of 23e2cf0 the cross-level checks (`flat-timing`,
  `clock-tree`) ran beside the top's sign-off and stopped at once, because they read the netlists and
  parasitics that sign-off writes. They were run again with `make -k -j 2 flat-timing clock-tree` on the
  same checkout once the files were there, and passed. `make signoff` now runs the own checks after both
  sign-off runs, whatever their verdicts, but no build has yet run through that order.
- The ECO stage ends with 52 router markers on clock nets against the rails (M1 and M2 spacing, three V5
  cut-spacing), the same nets as in the fifth pass. Sign-off's drc and routing pass on the GDS, but the
  stage does not stop on markers.
- The tile tree's mean insertion delay is 188 ps at SS, 8 ps over its 180 ps share of the 595 ps target.
- Top mutant survivors 2, 28, 94 and 104 have no test that catches them. The bench may not reach inside the
  design, and by reading the RTL none of them shows at the top's ports for any legal input. This is
  reasoning, not a proof.
- The flow's own timing of the top reads slews up to 1.6 ns at tile input pins (scan enables, scan inputs
  and the north tiles' tied-off feedthrough inputs), where sign-off's flat run finds no judged pin over 298.5 ps.
  The pins have no limit in the tile's view, so the flow repairs nothing there. Not investigated.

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

`make -k signoff` builds both levels from a clean checkout to GDS, runs `signoff --record` on each and then
the project's own checks, which read the netlists and parasitics that sign-off writes. On eight threads the
tile took 32.5 minutes and the top 2 hours 45 minutes, most of it in detailed routing and the ECO, and the
top's sign-off about an hour (runs/release.rst). Each stage writes its database and log under `build/`.
`make release` then applies the release bars to both levels in folders of their own.

After that, `make top-report` times the top one session a mode and corner, as sign-off does, and
`make handoff` gathers the hand-off views into `build/handoff` with a manifest. `make view-check` times the
hops through the tile's views against the flat netlists.
