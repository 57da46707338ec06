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
28 checks; top-signoff-11, 30 checks). The run is recorded in runs/release.rst. The figures below stay
those of a2ba291 unless a row says otherwise.

Release 1.1 is in preparation and has not been cut. Its first build from a clean checkout, of 24b1c5c
(runs/release_1_1.rst), built both levels to GDS with the changes below. The tile passed sign-off and its
release bars with the figures of release 1.0. The top's sign-off failed on two checks (top-signoff-12): a
crossing that the shift mode now shows (its listing is fixed in 377cfdd) and slew on 45 pins of one wide net
that the ECO had routed anew (up to 351.9 ps at FF against 320 ps). Two of the project's checks failed as
well: flat timing at SS (-10.5 ps on the same input path that sign-off reads at +1.8 ps) and the east turn's
straight-crossing rule (206 of 556 nets buffered). The flow changes that followed are described under
Status. Release 1.0 stays the reference. The release build of 4ac05b7 is running.

## Changes since release 1.0

- **Constraints that stand alone.** `make handoff` also writes an SDC for each level, mode and corner in
  which every port budget is a plain number against a named clock, with the reference register's late
  arrival folded into each `-max` delay and its early arrival into each `-min` delay. `make -j 2
  handoff-sdc-check` times every level and mode at SS and FF with both forms and found them within
  0.002 ps on the design and on every port bus of release 1.0. Its demonstration fails on a 50 ps wrong
  ingress budget (handoff-sdc-1, runs/handoff_sdc.rst).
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
  build of 24b1c5c, flat across both levels, every SE pin and clock-gate test pin settled with at least
  5.6 ns of setup slack and at most 262.0 ps of slew at SS and FF (runs/release_1_1.rst).
- **A repeatable top build.** `optimize_mirroring` took nets of equal length in the order of their
  addresses in memory, so `row_occupancy[5]` came out R0 in one build and MY in another. The placement
  stage makes the same pass with ties taken by net id, and three runs rebuilt the release placement,
  chains and tree bit for bit (runs/top_rebuild.rst). `make top-checksums` writes the checksums that two
  builds are compared by, and the GDS carries no dates. The ECO and Vt stages pick their reference
  registers on extracted wires, as sign-off does, and the ECO stage stops on any router marker and keeps
  its database. `make handoff` refuses a checkout with uncommitted changes, so its manifest
  names the commit that holds `runs/signoff.csv`.
- **An ECO that keeps wide nets and judges its own wires.** A cell on a net of more than 64 pins that the
  ECO's setup or hold repair resizes gets its master back, so the net keeps the route stage's tree; a cell
  that only changed its Vt flavour keeps its wires; the ECO and Vt stages stop on any slew, capacitance or
  fanout miss on their own extracted wires; and the Vt stage swaps every path under 20 ps of setup plus
  the reference-register offset, for the flat run's later reference (runs/release_1_1.rst).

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
- `make mutant-proofs-demonstration` passes (mutant-proofs-demonstration-3, d5fa7f5): the miters of
  mutants 25, 94 and 104 rise under `dprove`, and the miter of mutant 28, which no engine decided, rises
  in cycle 69 on a hand-written input sequence replayed on it and accepted by ABC's `read_cex`, while the
  same sequence keeps the tile-against-itself miter low in all 80 cycles (runs/mutant_proofs.rst). One
  sequence at one tile index shows it, so a change of the rotator's latency needs a new sequence.

Open or weak:

- **Release 1.1 has not been cut.** The build of 24b1c5c (runs/release_1_1.rst) is the first from a clean
  checkout with its changes. Its top failed sign-off (top-signoff-12), so its release bars, `make handoff`,
  the view check and the hand-off SDC check were not run, and the second build of one commit that would
  show two identical databases through the ECO and GDS has not run.
- **Slew on a wide net after the ECO.** The ECO's setup repair upsized one of the 117 loads of `net9919`
  (the ingress's row-load enable), the net was routed anew, and 45 of its pins reached 351.9 ps at FF
  against the 320 ps limit; neither the ECO nor the Vt stage judged slew after its last change. The ECO now
  gives such cells on nets of more than 64 pins their masters back after its repairs, keeps the wires of
  cells that only changed their Vt flavour, and both stages stop on any electrical miss on their own
  extracted wires. On this
  build's route database the changed stages (top-eco-10, top-vt-10) ended with no electrical miss, +17.6 ps
  of setup at SS and +8.1 ps of hold at FF (`make top-report` +16.9 ps at SS), with 414 cells swapped to
  SLVT (15.0% of cells). Sign-off's electrical, slack and crossing checks passed on it (top-signoff-13,
  `--only`): setup +16.9 ps at SS, hold +8.1 ps at FF, worst slew 303.0 ps at SS and 313.0 ps at FF, the
  latter on a load of `net9919`. Its other checks were not run on it.
- **Flat timing at SS.** The flat run across both levels read the top's worst input path at -10.5 ps
  where sign-off reads +1.8 ps, because it counts the port budgets from the mean arrival of every register,
  the tiles' among them (a gap of 12.3 ps here, 5.5 ps on release 1.0). The Vt stage's setup margin now has
  15 ps more for it. On the trial database (top-vt-10) the flat run read +5.4 ps at SS, with the flow's own
  extraction of the top in place of sign-off's. The worst path crosses `net9919`, whose far loads take 143 ps from the
  buffer, and two hold buffers that the hold repair put on `s_axis_row_tvalid`; a buffer tree for that net
  would take the cause away.
- **Buffers on the east turn.** On the build of 24b1c5c, placement put a buffer on 206 of the 556
  connections from tile 7 to tile 8 (in the east strip and at the east end of the middle channel), since
  tile 8's view limits its input slew and the turn is about 200 um long. The crossing check took the turn as
  one net, as release 1.0 built it, and failed those 206. The specification allows wire and buffers between
  two tiles and no logic, so the check now follows it: a turn connection may pass through non-inverting
  buffers, each with one input and one output, on nets of one driver and one load routed to both pins
  (4ac05b7). On the final databases of 24b1c5c and of the trial top-vt-10 it passes 556 of 556, 206 of them
  through buffers. `make crossings-straight-demonstration` shows it failing on an inverter in place of one
  of those buffers and on a second load on a turn net (crossings-bad-1). The rule for the channel hops is
  unchanged.
- The tile tree's mean insertion delay is 188 ps at SS, 8 ps over its 180 ps share of the 595 ps target.
  The target across both levels is met (558.0 ps).
- Read with the tile's early views beside its late ones, the top's worst hold at FF is 0.059 ps, on a
  path that starts and ends at no port (handoff-sdc-1). Sign-off reads the late views only. The path was
  not traced.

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
472a3cb and 82d5b7a, and 19 minutes at 377cfdd, with layout runs beside it.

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
