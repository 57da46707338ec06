# Camaqua-QRA

Camaqua-QRA is the supernodal sparse QR factorization array of the SLAM processor. It factors the frontal
matrices of the smoother's measurement Jacobian into R blocks by Givens rotations, on a chain of 16 rotation
tiles (`qra_tile`, each a 26-stage CORDIC rotator with its residual buffer) under a top level (`qra_top`) that
holds the AHB-Lite slave, the row ingress, the supernode sequencer, the R egress and 16 R banks. It is built
for the ASAP7 kit with a 0.9375 ns core clock (1.0667 GHz) and a 2 ns fabric clock, in SystemVerilog, with
the project's own Yosys and OpenROAD scripts.

![Top level of release 1.0: tiles, R banks and the top's signal wiring](runs/pictures/qra_top.png)

The top level of release 1.0 (run top-vt-7), drawn by `flow/picture.py`.

Release 1.0 is commit a2ba291. From a clean checkout of it with an empty `build/`, one `make -k signoff`
built both levels to GDS and gave SIGNOFF PASS for the tile (27 checks, tile-signoff-10) and the top
(29 checks, top-signoff-10), with +17.0 ps of setup at SS and +6.5 ps of hold at FF at the top, and every
project check passed after it. `signoff run --release` then passed at both levels (tile-signoff-11,
28 checks; top-signoff-11, 30 checks). The run is recorded in runs/release.rst. Later commits change only
the testbench, the project's own checks and documents, and the figures below stay those of a2ba291 unless a
row says otherwise.

## Targets and results

One row a figure. `signoff` rows are the sign-off command's own report, and the run records in `runs/` give
the rest. Every figure comes from the release build of a2ba291 (runs/release.rst) unless its row names
another run.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | top-signoff-10 | a2ba291 |
| Top sign-off, release bars | SIGNOFF PASS | PASS, 30 checks | top-signoff-11 | a2ba291 |
| Top setup slack, SS, 5% OCV | not negative | +17.0 ps | top-signoff-10 | a2ba291 |
| Top hold slack, FF | not negative | +6.5 ps | top-signoff-10 | a2ba291 |
| Top slew, SS | at most 320 ps | 304.0 ps (`_27188_/A`) | top-signoff-10 | a2ba291 |
| Top DRC and LVS | clean | PASS | top-signoff-10 | a2ba291 |
| Top static IR drop | 2.0% of the 3% | 1.31% (VSS, 9.15 mV), 1.21% (VDD) | top-signoff-10 | a2ba291 |
| Top power, bench workload, TT | | 191.9 mW | top-signoff-10 | a2ba291 |
| Tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile-signoff-10 | a2ba291 |
| Tile sign-off, release bars | SIGNOFF PASS | PASS, 28 checks | tile-signoff-11 | a2ba291 |
| Throughput on the bench workload | 0.75 cycles per row and tile (12 at 16 tiles) | 0.643 (10.29 cycles per row) | tile-signoff-10 | a2ba291 |
| Tile setup slack, SS, 5% OCV | not negative | +17.6 ps | tile-signoff-10 | a2ba291 |
| Tile hold slack, FF | not negative | +6.1 ps | tile-signoff-10 | a2ba291 |
| Tile DRC and LVS | clean | PASS | tile-signoff-10 | a2ba291 |
| Tile static IR drop | 1.0% of the 3% | 0.18% (VSS, 1.29 mV) | tile-signoff-10 | a2ba291 |
| Clock insertion delay across levels, rising edge, SS | 595 ps | 558.0 ps | `make clock-tree` on top-signoff-10's views | a2ba291 |
| Clock skew across levels, rising edge, SS | 100 ps | 61.7 ps | `make clock-tree` on top-signoff-10's views | a2ba291 |
| Clock skew across levels, rising edge, TT | 100 ps | 56.9 ps | `make clock-tree` on top-signoff-10's views | a2ba291 |
| Clock skew across levels, rising edge, FF | 100 ps | 57.9 ps | `make clock-tree` on top-signoff-10's views | a2ba291 |
| Flat timing of the tile-to-tile hops, worst setup, SS | not negative | +192.6 ps | `make flat-timing` on top-signoff-10's views | a2ba291 |
| Flat timing of the tile-to-tile hops, worst hold, FF | not negative | +70.1 ps | `make flat-timing` on top-signoff-10's views | a2ba291 |
| Flat timing inside the tiles, worst setup, SS | not negative | +66.9 ps | `make flat-timing` on top-signoff-10's views | a2ba291 |
| Flat timing inside the tiles, worst hold, FF | not negative | +7.0 ps | `make flat-timing` on top-signoff-10's views | a2ba291 |
| Flat timing of the whole design, worst setup, SS | not negative | +11.5 ps | `make flat-timing` on top-signoff-10's views | a2ba291 |
| Flat timing of the whole design, worst hold, FF | not negative | +5.3 ps | `make flat-timing` on top-signoff-10's views | a2ba291 |
| Straight hops across the vertical channels | every hop | 7,784 of 7,784 | `make crossings-straight` on top-vt-7 | a2ba291 |
| Straight bank crossings of the middle channel | every crossing | 904 of 904 | `make crossings-straight` on top-vt-7 | a2ba291 |
| Tile views against flat timing, hold | never better than flat | PASS: with the early views, the worst hop reads 2.2 ps (SS) and 2.4 ps (FF) less hold than flat | `make view-check` on top-signoff-10's views | a2ba291 |
| Top outline | about 2.7:1 | 750.16 x 277.29 um, 2.705:1 | `make check-top` on top-place-7 | a2ba291 |
| Channels between tiles | at most 10 um | 9.96 um | `make check-top` on top-place-7 | a2ba291 |
| Tile outline | 1.25 times taller than wide | 77.88 x 97.47 um, 1.2515 | `make check-tile` on the placed tile | a2ba291 |
| Tile utilisation, placed | 54% | 55.3% | `make check-tile` on the placed tile | a2ba291 |
| Top hold-buffer area | under 8% | 5.10% | `make level-cells` on top-vt-7 | a2ba291 |
| Tile hold-buffer area | under 8% | 4.98% | `make level-cells` on the tile | a2ba291 |
| Top SLVT share of cells | at most 28% | 14.25% | `make level-cells` on top-vt-7 | a2ba291 |
| Tile SLVT share of cells | at most 28% | 16.04% | `make level-cells` on the tile | a2ba291 |
| Top scan chains | 6 of at most 700 flops | 6 of 6 shift, at most 647 flops | `make scan-shift-top` on top-vt-7 | a2ba291 |
| Tile scan chains | 8 of at most 700 flops | 8 of 8 shift, 4,173 flops | `make scan-shift-tile` on the tile | a2ba291 |
| Control outputs known after reset | never X | PASS, 984 samples | `make four-state` | a2ba291 |
| Line coverage | at least 90% | 99.7% | top-signoff-10 | a2ba291 |
| Branch coverage | at least 90% | 99.2% | top-signoff-10 | a2ba291 |
| Mutants caught, top | 85% of 30 | 28 of 30 (93%) | top-signoff-10 | a2ba291 |
| Control mutants caught, top | 70% of 20 | 18 of 20 (90%) | top-signoff-10 | a2ba291 |
| Mutants caught, tile | 85% of 30 | 30 of 30 | tile-signoff-10 | a2ba291 |
| Control mutants caught, tile | 70% of 20 | 20 of 20 | tile-signoff-10 | a2ba291 |
| Top mutant survivors that change nothing the top reads | every survivor | 4 of 4, 9 proofs at the tile's ports | `make -j 2 mutant-proofs` (mutant-proofs-1) | RTL of a2ba291 |

## Status

The RTL is frozen at commit bc0cd3c. Closed:

- the specification, interface, integration notes and review table
- the bit-exact reference model and the schedule model
- the RTL at 16 tiles and its self-checking testbench
- release 1.0 (a2ba291): both levels from a clean checkout to GDS with one `make -k signoff`, SIGNOFF PASS
  at both, and the release bars at both (runs/release.rst)
- the project's own checks on that build, all run by the same `make -k signoff` after the sign-off runs:
  flat timing of the whole design, the hops and every tile's internal paths in both modes at SS and FF;
  clock insertion delay and skew across both levels at SS, TT and FF; straight crossings (7,784 hops,
  904 bank crossings, 556 nets of the east turn); scan shift through every chain of both levels; the
  four-state run; hold-buffer and SLVT shares
- on the same checkout after it: the hand-off views (`make handoff`), with early tile views for hold, the
  view check against flat timing, and the outline, utilisation and channel checks
- review findings 16 and 19 in the testbench (55ab6d4, after the release): bench run workload counts the
  EGRESS reads of every block at the egress port (16 in each of 8 blocks), and bench run registers reads
  STATUS while beat 0 of a row waits at the ingress (bench-1: bench, coverage and mutants pass, with the
  same coverage and the same four mutant survivors)
- the top's four mutant survivors (2, 28, 94, 104): `make -j 2 mutant-proofs` proves at a tile's ports that
  none of them changes what the top reads (runs/mutant_proofs.rst). Mutant 2 holds for any tile inputs.
  The other three rest on two rules of the chain ports, which are proved for the sequencer and for each
  tile. The step from the tiles to the top is an argument on the top's wiring, not a machine proof, and
  the sign-off command still counts the four as survivors.
- the ECO stage stops when its route leaves a router marker. The build of 23e2cf0 would have stopped on its
  52 markers, and the release build's route left none (runs/top_rebuild.rst).

Open or weak:

- **Two full rebuilds of one commit have not been compared.** `optimize_mirroring` flipped
  `row_occupancy[5]` in one build of the release flow and not in another, because it takes nets of equal
  length in the order of their addresses in memory. The placement stage now makes the same pass with ties
  taken by net id. It rebuilt the release build's placement, and the scan and tree stages then rebuilt its
  chains and tree, each bit for bit (runs/top_rebuild.rst). The routing stages were not rerun.
  `make top-checksums` writes the checksums that two builds are compared by.
- The ECO and Vt stages now read the constraints after the SPEF, so that their reference registers are
  picked on extracted wires as at sign-off. On the release build's ECO database the Vt stage then swaps no
  cell, where it swapped six, and reads +8.6 ps of setup at SS. The ECO stage has not run since this change,
  and its repairs will differ, so the release figures in this file hold for the release database only.
- The tile tree's mean insertion delay is 188 ps at SS, 8 ps over its 180 ps share of the 595 ps target.
  The target across both levels is met (558.0 ps).
- The flow's own timing of the top reads slews up to 1.6 ns at tile input pins (scan enables, scan inputs
  and the north tiles' tied-off feedthrough inputs), where sign-off's flat run finds no judged pin over
  304.0 ps. The pins have no limit in the tile's view, so the flow repairs nothing there. Not investigated.
- `make mutant-proofs-demonstration` fails: the miter of mutant 28 with free inputs, which must rise, was
  left undecided by `dprove` (706 s) and by a 100-frame `bmc3` run by hand (17 frames in 1,500 s). The other three
  miters, a bench-caught mutant among them, rose as they must, but in a run made before the proofs' last
  change to the start state, which only frees more start values. They were not run again (runs/mutant_proofs.rst).
- The hand-off manifest names the commit as a2ba291-dirty, because `signoff --record` had rewritten
  `runs/signoff.csv` in the checkout before `make handoff` ran.

## Tools

- `signoff`, the sign-off command (version 1.6d)
- Yosys with read_slang and its ABC (`yosys-abc`), OpenROAD and OpenSTA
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

`make -j 2 mutant-proofs` proves that the top's four mutant survivors change nothing the top reads. It takes
about 16 minutes on two threads, so it stays out of CI, and `make mutant-proofs-demonstration` runs the
miters that must rise.

`make -k signoff` builds both levels from a clean checkout to GDS, runs `signoff --record` on each and then
the project's own checks, which read the netlists and parasitics that sign-off writes. On eight threads the
tile took 32.5 minutes and the top 2 hours 45 minutes, most of it in detailed routing and the ECO, and the
top's sign-off about an hour (runs/release.rst). Each stage writes its database and log under `build/`.
`make release` then applies the release bars to both levels in folders of their own.

After that, `make top-report` times the top one session a mode and corner, as sign-off does, and
`make handoff` gathers the hand-off views into `build/handoff` with a manifest. `make view-check` times the
hops through the tile's views against the flat netlists. The hand-off holds each SDC twice: as the project keeps it,
for sign-off, and for each corner with the port budgets as plain numbers, for a timer without the sign-off
command. `make -j 2 handoff-sdc-check` times every level and mode at SS and FF with both and fails on a
difference over 1 ps (about 35 minutes, runs/handoff_sdc.rst).
