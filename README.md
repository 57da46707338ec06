# Camaqua-QRA

Camaqua-QRA is the supernodal sparse QR factorization array of the SLAM processor. It factors the frontal
matrices of the smoother's measurement Jacobian into R blocks by Givens rotations, on a chain of 16 rotation
tiles (`qra_tile`, each a 26-stage CORDIC rotator with its residual buffer) under a top level (`qra_top`) that
holds the AHB-Lite slave, the row ingress, the supernode sequencer, the R egress and 16 R banks. It is built
for the ASAP7 kit with a 0.9375 ns core clock (1.0667 GHz) and a 2 ns fabric clock, in SystemVerilog, with
the project's own Yosys and OpenROAD scripts.

![Top level of the release 1.1 build: tiles, R banks and the top's signal wiring](runs/pictures/qra_top_4ac05b7.png)

The top level of the release 1.1 build of 4ac05b7 (run top-vt-11), drawn by `flow/picture.py`.

Release 1.0 is commit a2ba291. From a clean checkout of it with an empty `build/`, one `make -k signoff`
built both levels to GDS and gave SIGNOFF PASS for the tile (27 checks, tile-signoff-10) and the top
(29 checks, top-signoff-10), with +17.0 ps of setup at SS and +6.5 ps of hold at FF at the top, and every
project check passed after it. `signoff run --release` then passed at both levels (tile-signoff-11,
28 checks; top-signoff-11, 30 checks). The run is recorded in runs/release.rst.

Release 1.1 is commit 4ac05b7, with the `runs/signoff.csv` that its record run renewed in d132660. From a
clean checkout of it with an empty `build/`, one `make -k signoff` (3 hours 57 minutes on eight threads)
built both levels to GDS and gave SIGNOFF PASS for the tile (27 checks, tile-signoff-15) and the top (29 checks, top-signoff-14), with +16.9 ps of setup at SS
and +8.1 ps of hold at FF at the top, and every project check passed after it (own-checks-13). The record
run renewed `runs/signoff.csv`, which is committed as d132660 on top of 4ac05b7. On that checkout the
release bars passed at both levels (tile-signoff-16, 28 checks; top-signoff-15, 30 checks), `make handoff`
wrote the views with a manifest naming d132660, and the view check and the hand-off SDC check with its
demonstration passed (runs/release_1_1_build.rst). A second build of 4ac05b7 from another clean
checkout, run alone, gave the same top databases through the ECO and GDS: its `make top-checksums` file
(placement DEF, scan chains, final DEF, netlist and GDS) equals the first build's, and 78 of the 83
databases, netlists, views and reports that both builds wrote are byte for byte the same, the other five
differing only in their dates (top-vt-12). The figures below are those of the first 4ac05b7 build unless a
row names release 1.0. The commits after 4ac05b7 change no layout and no figure: a20a963 lets `make
top-checksums` start from an empty `build/`, 4e67b39 writes the tile's GDS without its date records (the
top's GDS is unchanged, and the tile's DRC and LVS pass on it, tile-signoff-17), and a269dee runs the
mutant proofs on one thread.

## Changes since release 1.0

- **Constraints that stand alone.** `make handoff` also writes an SDC for each level, mode and corner in
  which every port budget is a plain number against a named clock, with the reference register's late
  arrival folded into each `-max` delay and its early arrival into each `-min` delay. `make -j 2
  handoff-sdc-check` times every level and mode at SS and FF with both forms and found them within
  0.002 ps on the design and on every port bus, on release 1.0 and on the release 1.1 build. Its
  demonstration fails on a 50 ps wrong ingress budget (handoff-sdc-1, runs/handoff_sdc.rst; handoff-sdc-2,
  runs/release_1_1_build.rst).
- **Judged tile pins.** Every signal pin of the tile's views carries the tile's own limit (`max_transition`
  on inputs, 242 to 320 ps at SS, and `max_capacitance` on outputs). Sign-off times the top through these
  views, and without limits nothing judged a top net at a tile pin: on release 1.0 the flow read 1,664 ps
  at the north tiles' `scan_en` pins, 605 ps at `scan_in` pins and 510 ps at the tied `ft_n_*` inputs. A
  north strip of four rows now holds those tie cells beside their pins, with no M5 strap over the north
  tiles' pin spans, and the ECO sizes drivers for tile pins too (runs/tile_pins.rst).
- **A timed scan-enable tree.** The shift mode leaves `scan_en` free at both levels, with 2.0 ns at the
  top's port and 2.5 ns at the tile's, so sign-off times its tree to every SE pin and clock-gate test pin
  and judges its slew. `make flat-timing` in `shift` reports the tree by pin group across both levels. On
  release 1.0 that tree read 1,676 ps at tile 8's `scan_en` buffer and missed hold by 5.3 ps at FF, and
  the flow now repairs its hold. The tile's own shift mode passes sign-off's timing with it
  (tile-signoff-12, whose `record` check fails only on the endpoint and exception counts that moved). On the
  release 1.1 build, flat across both levels, every SE pin and clock-gate test pin settled with at least
  5.6 ns of setup slack and at most 262.0 ps of slew at SS and FF (runs/release_1_1_build.rst).
- **A repeatable top build.** `optimize_mirroring` took nets of equal length in the order of their
  addresses in memory, so `row_occupancy[5]` came out R0 in one build and MY in another. The placement
  stage makes the same pass with ties taken by net id, and three runs rebuilt the release placement,
  chains and tree bit for bit (runs/top_rebuild.rst). `make top-checksums` writes the checksums that two
  builds are compared by, and the GDS carries no dates. The ECO and Vt stages pick their reference
  registers on extracted wires, as sign-off does, and the ECO stage stops on any router marker and keeps
  its database. `make handoff` refuses a checkout with uncommitted changes, so its manifest
  names the commit that holds `runs/signoff.csv`. Two builds of 4ac05b7 from clean checkouts gave the
  same placement, chains, ECO database, final DEF, netlist and GDS (top-vt-11, top-vt-12).
- **An ECO that keeps wide nets and judges its own wires.** A cell on a net of more than 64 pins that the
  ECO's setup or hold repair resizes gets its master back, so the net keeps the route stage's tree; a cell
  that only changed its Vt flavour keeps its wires; the ECO and Vt stages stop on any slew, capacitance or
  fanout miss on their own extracted wires; and the Vt stage swaps every path under 20 ps of setup plus
  the reference-register offset, for the flat run's later reference (runs/release_1_1.rst).
- **Buffers allowed on the east turn.** With tile 8's input slew limit in its view, placement buffers 206
  of the 556 turn connections. The crossing check lets a turn connection pass through non-inverting
  buffers and nothing else, as the specification allows between tiles, and keeps the one-net straight
  rule for the channel hops (runs/release_1_1.rst).

## Targets and results

One row a figure. `signoff` rows are the sign-off command's own report, and the run records in `runs/` give
the rest. Every figure comes from the release 1.1 build of 4ac05b7 (runs/release_1_1_build.rst) unless its
row names another run.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | top-signoff-14 | 4ac05b7 |
| Top sign-off, release bars | SIGNOFF PASS | PASS, 30 checks | top-signoff-15 | 4ac05b7, `runs/signoff.csv` of d132660 |
| Top setup slack, SS, 5% OCV | not negative | +16.9 ps | top-signoff-14 | 4ac05b7 |
| Top hold slack, FF | not negative | +8.1 ps | top-signoff-14 | 4ac05b7 |
| Top slew | at most 320 ps | 303.0 ps at SS (`place11762/A`), 313.0 ps at FF (`_27770_/B`) | top-signoff-14 | 4ac05b7 |
| Top DRC and LVS | clean | PASS | top-signoff-14 | 4ac05b7 |
| Top static IR drop | 2.0% of the 3% | 1.31% (VSS, 9.14 mV), 1.21% (VDD) | top-signoff-14 | 4ac05b7 |
| Top power, bench workload, TT | | 192.0 mW | top-signoff-14 | 4ac05b7 |
| Tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile-signoff-15 | 4ac05b7 |
| Tile sign-off, release bars | SIGNOFF PASS | PASS, 28 checks | tile-signoff-16 | 4ac05b7 |
| Throughput on the bench workload | 0.75 cycles per row and tile (12 at 16 tiles) | 0.643 (10.29 cycles per row) | top-signoff-14 | 4ac05b7 |
| Tile setup slack, SS, 5% OCV | not negative | +17.6 ps | tile-signoff-15 | 4ac05b7 |
| Tile hold slack, FF | not negative | +6.1 ps | tile-signoff-15 | 4ac05b7 |
| Tile DRC and LVS | clean | PASS | tile-signoff-15 | 4ac05b7 |
| Tile static IR drop | 1.0% of the 3% | 0.18% (VSS, 1.29 mV) | tile-signoff-15 | 4ac05b7 |
| Clock insertion delay across levels, rising edge, SS | 595 ps | 551.0 ps | `make clock-tree` in own-checks-13 | 4ac05b7 |
| Clock skew across levels, rising edge, SS | 100 ps | 54.6 ps | `make clock-tree` in own-checks-13 | 4ac05b7 |
| Clock skew across levels, rising edge, TT | 100 ps | 52.4 ps | `make clock-tree` in own-checks-13 | 4ac05b7 |
| Clock skew across levels, rising edge, FF | 100 ps | 54.1 ps | `make clock-tree` in own-checks-13 | 4ac05b7 |
| Flat timing of the tile-to-tile hops, worst setup, SS | not negative | +204.6 ps | `make flat-timing` in own-checks-13 | 4ac05b7 |
| Flat timing of the tile-to-tile hops, worst hold, FF | not negative | +64.0 ps | `make flat-timing` in own-checks-13 | 4ac05b7 |
| Flat timing inside the tiles, worst setup, SS | not negative | +66.9 ps | `make flat-timing` in own-checks-13 | 4ac05b7 |
| Flat timing inside the tiles, worst hold, FF | not negative | +7.0 ps | `make flat-timing` in own-checks-13 | 4ac05b7 |
| Flat timing of the whole design, worst setup, SS | not negative | +5.4 ps | `make flat-timing` in own-checks-13 | 4ac05b7 |
| Flat timing of the whole design, worst hold, FF | not negative | +6.9 ps | `make flat-timing` in own-checks-13 | 4ac05b7 |
| Scan-enable tree, flat in `shift`, SS and FF | settles in the shift period, slew at most 320 ps | setup at least +5,641.3 ps, slew at most 262.0 ps | `make flat-timing` in own-checks-13 | 4ac05b7 |
| Straight hops across the vertical channels | every hop | 7,784 of 7,784 | `make crossings-straight` in own-checks-13 | 4ac05b7 |
| Straight bank crossings of the middle channel | every crossing | 904 of 904 | `make crossings-straight` in own-checks-13 | 4ac05b7 |
| East turn, wire and buffers only | every connection | 556 of 556, 206 through buffers | `make crossings-straight` in own-checks-13 | 4ac05b7 |
| Tile views against flat timing, hold | never better than flat | PASS: with the early views, the worst hop reads 3.2 ps (SS) and 2.8 ps (FF) less hold than flat | `make view-check` (view-check-2) | 4ac05b7 |
| Hand-off SDCs against the project's, worst setup and hold per level, mode and corner | within 1 ps | 8 of 8 within 0.002 ps; a 50 ps wrong ingress budget fails | `make -j 2 handoff-sdc-check` and its demonstration (handoff-sdc-2) | 4ac05b7 |
| Top outline | about 2.7:1 | 750.16 x 277.29 um, 2.705:1 | `make check-top` on top-place-7 | a2ba291 |
| Channels between tiles | at most 10 um | 9.96 um | `make check-top` on top-place-7 | a2ba291 |
| Tile outline | 1.25 times taller than wide | 77.88 x 97.47 um, 1.2515 | `make check-tile` on the placed tile | a2ba291 |
| Tile utilisation, placed | 54% | 55.3% | `make check-tile` on the placed tile | a2ba291 |
| Top hold-buffer area | under 8% | 4.55% | `make level-cells` in own-checks-13 | 4ac05b7 |
| Tile hold-buffer area | under 8% | 4.98% | `make level-cells` in own-checks-13 | 4ac05b7 |
| Top SLVT share of cells | at most 28% | 14.99% | `make level-cells` in own-checks-13 | 4ac05b7 |
| Tile SLVT share of cells | at most 28% | 16.04% | `make level-cells` in own-checks-13 | 4ac05b7 |
| Top scan chains | 6 of at most 700 flops | 6 of 6 shift, 3,880 flops, at most 648 a chain | `make scan-shift-top` in own-checks-13 | 4ac05b7 |
| Tile scan chains | 8 of at most 700 flops | 8 of 8 shift, 4,173 flops, at most 523 a chain | `make scan-shift-tile` in own-checks-13 | 4ac05b7 |
| Control outputs known after reset | never X | PASS, 984 samples | `make four-state` in own-checks-13 | 4ac05b7 |
| Line coverage | at least 90% | 99.7% | top-signoff-14 | 4ac05b7 |
| Branch coverage | at least 90% | 99.2% | top-signoff-14 | 4ac05b7 |
| Mutants caught, top | 85% of 30 | 28 of 30 (93%) | top-signoff-14 | 4ac05b7 |
| Control mutants caught, top | 70% of 20 | 18 of 20 (90%) | top-signoff-14 | 4ac05b7 |
| Mutants caught, tile | 85% of 30 | 30 of 30 | tile-signoff-15 | 4ac05b7 |
| Control mutants caught, tile | 70% of 20 | 20 of 20 | tile-signoff-15 | 4ac05b7 |
| Top mutant survivors that change nothing the top reads | every survivor | 4 of 4, 9 proofs at the tile's ports | `make -j 2 mutant-proofs` (mutant-proofs-2) | RTL of a2ba291, script of a269dee |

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
- `make mutant-proofs-demonstration` passes (mutant-proofs-demonstration-3, d5fa7f5): the miters of
  mutants 25, 94 and 104 rise under `dprove`, and the miter of mutant 28, which no engine decided, rises
  in cycle 69 on a hand-written input sequence replayed on it and accepted by ABC's `read_cex`, while the
  same sequence keeps the tile-against-itself miter low in all 80 cycles (runs/mutant_proofs.rst). One
  sequence at one tile index shows it, so a change of the rotator's latency needs a new sequence.
- one thread a proof (a269dee): `tools/mutant_proofs.py` passes `--threads 1` to `read_slang`, which had
  started 16 parsing workers whatever the caller set, and runs every step with `YOSYS_MAX_THREADS=1`. On a
  clean clone of a20a963 with that script every sample of the Yosys thread count read 1, the
  demonstration passed in 5 min 18 s (mutant-proofs-demonstration-4) and `make -j 2 mutant-proofs` proved
  9 of 9 in 10 min 45 s (mutant-proofs-2, runs/mutant_proofs.rst).

- the release 1.1 build of 4ac05b7 (runs/release_1_1_build.rst): both levels from a clean checkout to
  GDS with one `make -k signoff`, SIGNOFF PASS at both (tile-signoff-15, top-signoff-14), the tile's
  release bars (tile-signoff-16), and every project check after it (own-checks-13), among them flat timing
  at SS (+5.4 ps), the scan-enable tree across both levels (setup at least +5,641.3 ps, slew at most
  262.0 ps at SS and FF), and the crossing check with the east turn's buffers (556 of 556, 206 through
  buffers) and its demonstration on two bad copies (crossings-bad-2)
- a repeatable top build: the second build of 4ac05b7, from another clean checkout and alone on the
  machine (`make -j 2 top-gds THREADS=8`, 2 hours 8 minutes, peak 26.7 GB), gave a `make top-checksums`
  file equal to the first build's. All 22 databases from the floorplans to the top's `6_eco.odb` and
  `final.odb`, the tile's DEF, netlist, LEF and views, and 41 reports are byte for byte the same; the
  four SPEFs differ only in their `*DATE` line and the tile's GDS only in its date records, which the
  tile's stream no longer writes (4e67b39). The Vt stage's log reads 414 cells swapped, +17.6 ps at SS
  and +8.1 ps at FF, in both (runs/release_1_1_build.rst, review finding 23).
- slew on wide nets after the ECO: on the build of 24b1c5c the ECO's setup repair upsized one of the 117
  loads of `net9919` (the ingress's row-load enable), the net was routed anew, and 45 of its pins reached
  351.9 ps at FF (top-signoff-12). The ECO now gives cells on nets of more than 64 pins their masters back
  after its repairs, keeps the wires of cells that only changed their Vt flavour, and both the ECO and Vt
  stages stop on any electrical miss on their own extracted wires. The release build ended with no miss
  (worst 313.0 ps at FF, top-signoff-14).
- flat timing at SS: the flat run counts the port budgets from the mean arrival of every register, the
  tiles' among them, and read -10.5 ps on the build of 24b1c5c where sign-off read +1.8 ps. The Vt
  stage's margin is now 20 ps over the reference-register offset, and the release build reads +5.4 ps
  flat and +16.9 ps at sign-off.
- buffers on the east turn: with tile 8's input slew limit in its view, placement puts a buffer on 206 of
  the 556 connections from tile 7 to tile 8 (in the east strip and at the east end of the middle channel).
  The crossing check took the turn as one net, as release 1.0 built it, and failed them on the build of
  24b1c5c. The specification allows wire and buffers between two tiles and no logic, so the check now
  follows it (4ac05b7): a turn connection may pass through non-inverting buffers, each with one input and
  one output, on nets of one driver and one load routed to both pins. The rule for the channel hops is
  unchanged, and `make crossings-straight-demonstration` fails the check on an inverter in place of one
  of those buffers and on a second load on a turn net (crossings-bad-1, crossings-bad-2).

Open or weak:

- `net9919` holds the top's thinnest margins: 313.0 ps of slew at FF and the worst flat path (+5.4 ps at
  SS), whose far loads take 143 ps from their buffer, with two hold buffers on `s_axis_row_tvalid` on the
  setup path. A buffer tree for the row-load enable would take the cause away; it needs a new placement.
- The ECO's setup repair reads its result on edited clock nets without wires (+13.0 ps before its route
  against -19.9 ps after it, on the build of 24b1c5c).
- The tile tree's mean insertion delay is 188 ps at SS, 8 ps over its 180 ps share of the 595 ps target.
  The target across both levels is met (551.0 ps).
- Read with the tile's early views beside its late ones, the top's worst hold at FF is 4.917 ps, against
  8.111 ps at sign-off on the late views alone, on the path from tile 8's `bank_write_address[4]` into
  bank 8 (handoff-sdc-2, view-check-2). Sign-off does not read the early views, so this margin is judged
  by no sign-off check. On release 1.0 the same reading was 0.059 ps and untraced.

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
Its steps run side by side (`make -j 4`). It took 14, 16 and 16 minutes on clean clones at 59d7546,
472a3cb and 82d5b7a, 19 minutes at 377cfdd with layout runs beside it, and 13 minutes at 7c60105 and
at bee2529.

`make -j 2 mutant-proofs` proves that the top's four mutant survivors change nothing the top reads. It takes
about 11 minutes on two threads, so it stays out of CI, and `make mutant-proofs-demonstration` runs the
miters that must rise.

`make -k signoff` builds both levels from a clean checkout to GDS, runs `signoff --record` on each and then
the project's own checks, which read the netlists and parasitics that sign-off writes. On eight threads the
whole run took 3 hours 57 minutes for the release 1.1 build: the tile 39 minutes of stage time, the top's
flow about 2 hours, most of it in detailed routing and the ECO, the top's sign-off 65 minutes and the own
checks 20 (runs/release_1_1_build.rst). Each stage writes its database and log under `build/`.
`make release` then applies the release bars to both levels in folders of their own.

After that, `make top-report` times the top one session a mode and corner, as sign-off does, and
`make handoff` gathers the hand-off views into `build/handoff` with a manifest. `make view-check` times the
hops through the tile's views against the flat netlists. The hand-off holds each SDC twice: as the project keeps it,
for sign-off, and for each corner with the port budgets as plain numbers, for a timer without the sign-off
command. `make -j 2 handoff-sdc-check` times every level and mode at SS and FF with both and fails on a
difference over 1 ps (about 35 minutes, runs/handoff_sdc.rst).
