# Camaqua-QRA

Camaqua-QRA is the supernodal sparse QR factorization array of the SLAM processor. It factors the frontal
matrices of the smoother's measurement Jacobian into R blocks by Givens rotations, on a chain of 16 rotation
tiles (`qra_tile`, each a 26-stage CORDIC rotator with its residual buffer) under a top level (`qra_top`) that
holds the AHB-Lite slave, the row ingress, the supernode sequencer, the R egress and 16 R banks. It is built
for the ASAP7 kit with a 0.9375 ns core clock (1.0667 GHz) and a 2 ns fabric clock, in SystemVerilog, with
the project's own Yosys and OpenROAD scripts.

![Top level of the release 1.1 build: tiles, R banks and the top's signal wiring](runs/pictures/qra_top_4ac05b7.png)

The top level of the release 1.1 build of 4ac05b7 (run top-vt-11), drawn by `flow/picture.py`.

Releases 1.0 (a2ba291) and 1.1 (4ac05b7, with the sign-off record of d132660) are signed off. For each, one
`make -k signoff` from a clean checkout gave SIGNOFF PASS at both levels, and the release bars passed at
both. What each release changed, its runs and its second build are given in the
[Camaqua-QRA release notes](doc/release_notes.rst). Release 1.2 is in progress and is not signed off.

## Targets and results

The figures are release 1.1's, from the build of commit 4ac05b7, unless the run names another commit.
`signoff` runs are the sign-off command's own report. The others are the project's checks, and the run
table ([Runs](runs/README.md)) names the record of each.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off, top | SIGNOFF PASS | PASS, 29 checks, and release bars PASS, 30 checks | top-signoff-14, top-signoff-15 (record of d132660) |
| Sign-off, tile | SIGNOFF PASS | PASS, 27 checks, and release bars PASS, 28 checks | tile-signoff-15, tile-signoff-16 |
| Setup slack at SS and hold slack at FF, 5% OCV | not negative | top +16.9 / +8.1 ps, tile +17.6 / +6.1 ps | top-signoff-14, tile-signoff-15 |
| Top slew | at most 320 ps | 303.0 ps at SS (`place11762/A`), 313.0 ps at FF (`_27770_/B`) | top-signoff-14 |
| DRC and LVS | clean | PASS at both levels | top-signoff-14, tile-signoff-15 |
| Static IR drop, top and tile | 2.0% and 1.0% of the 3% | top 1.31% (VSS, 9.14 mV) and 1.21% (VDD), tile 0.18% (VSS, 1.29 mV) | top-signoff-14, tile-signoff-15 |
| Top power, bench workload, TT | | 192.0 mW, every tile at tile 0's power | top-signoff-14 |
| Throughput on the bench workload | 0.75 cycles per row and tile (12 at 16 tiles) | 0.643 (10.29 cycles per row) | top-signoff-14 |
| Clock insertion delay at SS, skew at SS / TT / FF, across levels, rising edge | 595 ps, 100 ps | 551.0 ps, 54.6 / 52.4 / 54.1 ps | `make clock-tree`, own-checks-13 |
| Flat timing of the tile-to-tile hops, setup SS / hold FF | not negative | +204.6 / +64.0 ps | `make flat-timing`, own-checks-13 |
| Flat timing inside the tiles, setup SS / hold FF | not negative | +66.9 / +7.0 ps | `make flat-timing`, own-checks-13 |
| Flat timing of the whole design, setup SS / hold FF | not negative | +5.4 / +6.9 ps | `make flat-timing`, own-checks-13 |
| Scan-enable tree, flat in `shift`, SS and FF | settles in the shift period, slew at most 320 ps | setup at least +5,641.3 ps, slew at most 262.0 ps | `make flat-timing`, own-checks-13 |
| Straight hops across the vertical channels, straight bank crossings of the middle channel, east turn of wire and buffers only | every one | 7,784 of 7,784 hops, 904 of 904 bank crossings, 556 of 556 turn connections (206 through buffers) | `make crossings-straight`, own-checks-13 |
| Tile views against flat timing, hold | never better than flat | PASS, with the early views the worst hop reads 3.2 ps (SS) and 2.8 ps (FF) less hold than flat | `make view-check`, view-check-2 |
| Hand-off SDCs against the project's, worst setup and hold per level, mode and corner | within 1 ps | 8 of 8 within 0.002 ps, and a 50 ps wrong ingress budget fails | `make -j 2 handoff-sdc-check`, handoff-sdc-2 |
| Top outline, channels between tiles | about 2.7:1, at most 10 um | 750.16 x 277.29 um (2.705:1), channels 9.96 um | `make check-top` on top-place-7, a2ba291 |
| Tile outline, placed utilisation | 1.25 times taller than wide, 54% | 77.88 x 97.47 um (1.2515), 55.3% | `make check-tile` on the placed tile, a2ba291 |
| Hold-buffer area | under 8% | top 4.55%, tile 4.98% | `make level-cells`, own-checks-13 |
| SLVT share of cells | at most 28% | top 14.99%, tile 16.04% | `make level-cells`, own-checks-13 |
| Scan chains, top and tile | 6 and 8, of at most 700 flops | top 6 of 6 shift (3,880 flops, at most 648 a chain), tile 8 of 8 (4,173 flops, at most 523) | `make scan-shift-top` and `scan-shift-tile`, own-checks-13 |
| Control outputs known after reset | never X | PASS, 984 samples | `make four-state`, own-checks-13 |
| Line and branch coverage | at least 90% | 99.7% and 99.2% | top-signoff-14 |
| Mutants caught, all and control | 85% of 30, 70% of 20 | top 28 of 30 (93%) and 18 of 20 (90%), tile 30 of 30 and 20 of 20 | top-signoff-14, tile-signoff-15 |
| Top mutant survivors that change nothing the top reads | every survivor | 4 of 4, 9 proofs at the tile's ports | `make -j 2 mutant-proofs`, mutant-proofs-2 (RTL of a2ba291, script of a269dee) |

The kit gives the banks a typical-only timing model, and bank paths are timed with a 10% derate, so they and
the top's power are estimates (Camaqua-QRA integration notes, section Known limits).

## Status

Closed are the specification, interface, integration notes, design review, bit-exact reference model and
schedule model, and the RTL at 16 tiles (frozen for releases 1.0 and 1.1 at bc0cd3c) with its self-checking
testbench. Both releases passed sign-off, every project check, the hand-off and the view check, and a second
build of 4ac05b7 gave the same `make top-checksums` file (top-vt-12). The top's four mutant survivors (2, 28,
94, 104) are proved to change nothing the top reads (mutant-proofs-2, mutant-proofs-demonstration-4).

Release 1.2 (power recovery) is in progress and is not signed off. Landed so far:

- The bank clocks are gated: each bank's `rclk` and `wclk` have an `ICGx4_ASAP7_75t_SL` gate of their own,
  placed beside the macro pin on the bank pair's clock head (specification, section Gated bank clocks). The
  bench, coverage and mutants pass as in release 1.1 (bench-2), the four-state run passes (four-state-1), and
  14 of 14 mutant proofs pass, five of them for mutants that only keep a bank clock running
  (mutant-proofs-3).
- The bank model arms its read-during-write check on the enables' level, and `make word-rule-demonstration`
  shows it stopping RTL and netlist without the sequencer's word rule, where the old arming stayed silent
  (word-rule-demonstration-2, word-rule-bad-1).
- The tile's power is taken at tile 15, the busiest copy. On release 1.1's tile it draws 13.92 mW, against
  the 2.33 mW of tile 0 that releases 1.0 and 1.1 recorded, and the tile's drop is 0.33% (tile-signoff-18).
  Counted that way, release 1.1's top would draw about 377 mW, which is the baseline of the power target
  (specification, section Power target of release 1.2).
- The row-load enables get a planned buffer level at placement, and the ECO routes its balanced clock nets
  before its repairs. On the first build with these changes (e2abf0a, runs/release_1_2_first_build.rst) the
  repairs read +9.4 ps of setup and the ECO's final route +9.3 ps, where release 1.1 read +13.0 and -19.9 ps.
- The tile's bank and feedthrough enables have budgets of their own (305 ps and 135 ps), because they now
  also feed the bank gates. The release 1.1 tile meets them with 32.1 ps to spare at SS.

Open or weak:

- Release 1.1's 192 mW took every tile at tile 0's power, and tile 0 is the idlest copy, so the figure is
  not a bound. Release 1.1's databases have not yet been measured again at the top with tile 15 and by the
  project's flat power run.
- The banks alone save about 65 mW, some 17% of the 377 mW baseline, short of the 20% target. The tile's
  row register, which loads every cycle, is the next contributor, and its gate is not yet in the design.
- The first build with gated banks (e2abf0a, a trial on release 1.1's tile) brings the top to 306.62 mW at
  sign-off, 18.8% below the 377.4 mW baseline, with the banks' Liberty power at 23.8 mW, 25% of release 1.1's
  94.4 mW (top-signoff-16, SIGNOFF FAIL with 26 checks passed). Its timing (setup +24.1 ps, hold +4.9 ps,
  3.2 ps thinner than release 1.1's), electrical, DRC, power and IR checks pass (VSS drop 1.52% with every
  tile at tile 15's power). Its clock check failed on one
  register hung on a distant tree (fixed in the tree stage, top-cts-17, not yet built).
- The same build's sign-off fails routing and LVS on one short,
  where the ECO laid the hop `link_direction[390]` straight over a jog of the clock root net (design review,
  finding 39). The ECO now clears a hop's track and routes the other net again, but that repair has not yet
  run in a build.
- The ECO's early route of its balanced clock nets took the stage from 33 to 79 minutes.
- The tile tree's mean insertion delay is 188 ps at SS, 8 ps over its 180 ps share of the 595 ps target.
  The target across both levels is met (551.0 ps in release 1.1).
- Read with the tile's early views beside its late ones, the top's worst hold at FF is 4.917 ps, against
  8.111 ps at sign-off on the late views alone, on the path from tile 8's `bank_write_address[4]` into
  bank 8 (handoff-sdc-2, view-check-2). Sign-off does not read the early views, so no sign-off check
  judges this margin. On release 1.0 the same reading was 0.059 ps and untraced.
- The mutant proofs reach the top by an argument on its wiring, not by a machine proof, and the sign-off
  command still counts the four survivors. Mutant 28's demonstration rests on one input sequence at one
  tile index, so a change of the rotator's latency needs a new sequence.
- The bank model's level arming can arm at time zero in a two-state run from random starts and judge the
  few cycles before reset, as the old arming could (design review, finding 30).

Open items of sign-off stand in `tb/pending`, a row each. Up to release 1.1 they stood in `signoff/pending`.

## Build and test

The project needs `signoff`, the sign-off command (version 1.6d), Yosys with read_slang and its ABC
(`yosys-abc`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3
(standard library only), and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

    make test

CI runs it through `.ci/run`, with its steps side by side (`make -j 4`), in about 13 minutes on a clean
clone. It checks the bench cases against the model, runs the model's self-test, the four-state run, and
the testbench with coverage and mutants through `signoff`, takes the tile through placement with
`signoff --early` and its floorplan check, and runs `signoff --early` on the synthesised top.
`make -j 2 mutant-proofs` (about 15 to 19 minutes on two threads) and `make mutant-proofs-demonstration`,
which runs the miters that must rise, stay out of CI, as do `make word-rule-demonstration` (about 12
minutes) and `make bank-model-arming` (about 8 minutes), which run the bank model's check on a design
without the word rule and on the committed one.

`make -k signoff` builds both levels from a clean checkout to GDS, runs `signoff --record` on each and
then the project's own checks, which read the netlists and parasitics that sign-off writes. It takes about
4 hours on eight threads, and each stage writes its database and log under `build/`. `make release` then
applies the release bars to both levels in folders of their own.

`make top-report` times the top one session a mode and corner, as sign-off does. `make handoff` gathers
the hand-off views into `build/handoff` with a manifest, and `make view-check` times the hops through the
tile's views against flat. The hand-off holds each SDC as the project keeps it, for sign-off, and per corner
with plain-number port budgets, for a timer without the sign-off command. `make -j 2 handoff-sdc-check`
(about 35 minutes) fails on a difference over 1 ps between the two.
