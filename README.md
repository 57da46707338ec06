# Camaqua-QRA

Camaqua-QRA is the supernodal sparse QR factorization array of the SLAM processor. It factors the frontal
matrices of the smoother's measurement Jacobian into R blocks by Givens rotations, on a chain of 16 rotation
tiles (`qra_tile`, each a 26-stage CORDIC rotator with its residual buffer) under a top level (`qra_top`) that
holds the AHB-Lite slave, the row ingress, the supernode sequencer, the R egress and 16 R banks. It is built
for the ASAP7 kit with a 0.9375 ns core clock (1.0667 GHz) and a 2 ns fabric clock, in SystemVerilog, with
the project's own Yosys and OpenROAD scripts.

![Top level of the build of 0567a0b: tiles, R banks and the top's signal wiring](runs/pictures/qra_top_0567a0b.png)

The top level of the build of 0567a0b (run top-vt-14), drawn by `flow/picture.py`.

Releases 1.0 (a2ba291) and 1.1 (4ac05b7, with the sign-off record of d132660) are signed off. For each, one
`make -k signoff` from a clean checkout gave SIGNOFF PASS at both levels, and the release bars passed at
both. What each release changed, its runs and its second build are given in the
[Camaqua-QRA release notes](doc/release_notes.rst). Release 1.2 is in progress and is not a release: its
power target is open. Its present layout, the build of 0567a0b, passes sign-off at both levels (below).

## Targets and results

The present layout is the build of 0567a0b: the tile of tile-build-21 (its RTL, scripts and constraints
unchanged since 58106dc, its figures those of tile-signoff-20) and a top with the gated bank clocks, the
STATUS mend and the hold of the capture cycle in `shift`. The top's stages up to the ECO's route ran on
47bede6, the ECO's finishing stage on 7cdb4da, and 0567a0b changes only the shift constraints, which no
stage of the layout reads. The build ran stage by stage over two sessions on a kept build folder, not
as one `make -k signoff` from a clean checkout. The top's figures are from one `signoff --record` run on
its database (top-signoff-18, runs/signoff.csv at b53016c), and the hand-off (handoff-3) was written
at 3f480dd. Its picture is above. The release 1.1 column
gives that release's figures. `signoff` runs are the sign-off command's own report. The others are the
project's checks, and the run table ([Runs](runs/README.md)) names the record of each.

| Target | Limit | Build of 0567a0b | Release 1.1 (4ac05b7) |
|---|---|---|---|
| Sign-off, top | SIGNOFF PASS | PASS, 29 checks (top-signoff-18) | PASS, 29 checks, release bars PASS (top-signoff-14, -15) |
| Sign-off, tile | SIGNOFF PASS | PASS, 27 checks (tile-signoff-20, -21) | PASS, 27 checks, release bars PASS (tile-signoff-15, -16) |
| Setup slack at SS and hold slack at FF, 5% OCV | not negative | top +21.8 / +7.3 ps (top-signoff-18), tile +24.0 / +7.0 ps (tile-signoff-20) | top +16.9 / +8.1 ps, tile +17.6 / +6.1 ps |
| Hold in `shift` on the capture paths between `clk` and `hclk`, SS and FF | not negative | +3.3 ps at SS, +7.3 ps at FF, the worst of all `shift` endpoints at each corner (top-signoff-18) | not checked: the paths carried a hold exception |
| Top slew | at most 320 ps | 302.9 ps at SS, 287.2 ps at FF (top-signoff-18) | 303.0 ps at SS, 313.0 ps at FF (top-signoff-14) |
| DRC and LVS | clean | PASS at both levels (top-signoff-18, tile-signoff-20) | PASS at both levels |
| Static IR drop, top and tile | 2.0% and 1.0% of the 3% | top 1.51% (VSS; VDD 1.05%), every tile at tile 15's power (top-signoff-18); tile 0.334% (tile-signoff-20) | top 1.31%, tile 0.18%, every tile at tile 0's power |
| Tile power, bench workload, TT, tile 15 | | 13.904 mW (tile-signoff-20) | 13.917 mW (tile-signoff-18) |
| Throughput on the bench workload | 0.75 cycles per row and tile (12 at 16 tiles) | 0.643 (10.29 cycles per row, bench-5) | 0.643 |
| Clock insertion delay at SS, skew at SS / TT / FF, across levels, rising edge | 595 ps, 100 ps | 555.8 ps, 71.1 / 59.2 / 57.4 ps (own-checks-15) | 551.0 ps, 54.6 / 52.4 / 54.1 ps (own-checks-13) |
| Flat timing of hops, inside the tiles and of the whole design, setup SS / hold FF | not negative | +178.3 / +66.2, +80.9 / +7.9, +18.7 / +7.9 ps; `shift` at SS, hold +1.6 ps (own-checks-15) | +204.6 / +64.0, +66.9 / +7.0, +5.4 / +6.9 ps (own-checks-13) |
| Tile views against flat timing, hold | never better than flat | PASS at SS and FF (view-check-3) | PASS (view-check-2) |
| Hand-off SDCs against the project's | within 1 ps | 8 of 8 within 0.002 ps (handoff-sdc-3) | 8 of 8 within 0.002 ps (handoff-sdc-2) |
| Top outline, channels between tiles | about 2.7:1, at most 10 um | unchanged floorplan, die 208,011 um2 (top-signoff-18) | 750.16 x 277.29 um (2.705:1), channels 9.96 um (top-place-7) |
| Tile outline, placed utilisation | 1.25 times taller than wide, 54% | unchanged floorplan | 77.88 x 97.47 um (1.2515), 55.3% |
| Hold-buffer area | under 8% | top 4.89%, tile 4.98% (own-checks-15) | top 4.55%, tile 4.98% (own-checks-13) |
| SLVT share of cells | at most 28% | top 11.50%, tile 16.06% (own-checks-15) | top 14.99%, tile 16.04% (own-checks-13) |
| Scan chains, top and tile | 6 and 8, of at most 700 flops | top 6 of 6 shift (3,875 flops, own-checks-15), tile 8 of 8 (4,173 flops, own-checks-14) | top 6 of 6, tile 8 of 8 (own-checks-13) |
| Control outputs known after reset | never X | PASS, 984 samples (CI at 81ccdef) | PASS, 984 samples |
| Line and branch coverage | at least 90% | 99.7% and 99.2% (top-signoff-18) | 99.7% and 99.2% |
| Mutants caught, all and control | 85% of 30, 70% of 20 | top 28 of 30 and 18 of 20 (top-signoff-18), tile 30 of 30 and 20 of 20 (tile-signoff-20) | the same |
| Top mutant survivors that change nothing the top reads | every survivor | 4 of 4, with the five bank clock-keeping proofs 14 of 14 (mutant-proofs-4) | 4 of 4 (mutant-proofs-2) |

The kit gives the banks a typical-only timing model, and bank paths are timed with a 10% derate, so they and
the top's power are estimates (Camaqua-QRA integration notes, section Known limits).

## Status

Closed are the specification, interface, integration notes, design review, bit-exact reference model and
schedule model, and the RTL at 16 tiles with its self-checking testbench. Releases 1.0 and 1.1 passed
sign-off, every project check, the hand-off and the view check, and a second build of 4ac05b7 gave the
same `make top-checksums` file (top-vt-12).

Closed since release 1.1's layout:

- STATUS returns one state in every cycle. Its count of blocks waiting was a register that moved a cycle
  after busy and the frontal count, and is now taken straight from the slot bits (design review, finding
  40). The bench's `status` test fails on the old RTL with eight reads out of step (bench-status-1) and
  passes now, with the other 15 tests, coverage and mutants as before (bench-4, bench-5).
- The documents state the gain constant's error, the row-order rule, the leading column, the wait of a
  row at the ingress, what a core reset loses, admission during a pause, writes to read-only registers,
  the effect of an ERROR transfer, what STATUS counts as waiting, and the resets around scan shift.
- Hold of the capture cycle in `shift` (design review, finding 41). The shift constraints and the
  hand-off SDC keep hold on the crossings between `clk` and `hclk`, `hclk`'s root has a delay chain up to
  the core registers' mean arrival, and the flow repairs those paths. The shift constraints time
  `scan_in[0]` on `hclk`, as the functional ones do, since top chain 0 starts with the fabric registers
  (0567a0b). Sign-off reads +3.3 ps of hold in `shift` at SS and +7.3 ps at FF over every endpoint of the
  mode (top-signoff-18). The chain lands about 40 ps after the tiles' mean at SS and 33 ps before it at
  FF, and hold buffers take up the rest.
- The top of the build of 0567a0b passes sign-off (SIGNOFF PASS, 29 checks, top-signoff-18), with the
  short of design review finding 39 gone: the ECO holds each hop that a route bent as a straight special
  net while the router runs (47bede6), and clears the router's leftover markers in a session of its own
  (7cdb4da). The project's checks across both levels pass on it (own-checks-15), and so do the view
  check and the hand-off SDC check (view-check-3, handoff-sdc-3).

Open:

- Release 1.2's power target (specification, section Power target of release 1.2) is open and its work is
  paused. The gated bank clocks are in this layout, which reads 306.3 mW at sign-off, 18.8% below the
  377.4 mW baseline and short of the 20% (top-signoff-18). On the trial build of e2abf0a the banks'
  Liberty power was 23.8 mW, 25% of release 1.1's (top-signoff-16). The gate of the tile's row register
  is not in the design, and release 1.1's databases have not been measured again at the top by the flat
  power run.
- The ECO is slow: on this machine its repair stage took 54 minutes, 43 of them in the route of the
  balanced clock nets (top-eco-16), its route 56 minutes (top-eco-route-5) and its finishing stage 45
  more (top-eco-finish-1), against 33 minutes for the whole ECO in release 1.1. A build from an empty
  folder takes about 6 hours to the end of the top's sign-off. The layout needs no script or patch
  outside the flow: every ECO step is a stage of `make`.
- The ECO's route stage of 7cdb4da has not run as such: the build's `6_eco_routed.odb` is the database
  that top-eco-route-5 wrote after the same steps, and top-eco-route-8 repeated that route to the same
  passes and markers. The finishing stage ran in full on it (top-eco-finish-1).
- The top's worst hold is 3.3 ps, in `shift` at SS (top-signoff-18), and 1.6 ps on the same path in the
  flat run of both netlists (own-checks-15). Release 1.1's top kept 8.1 ps, but its `shift` mode did not
  check these paths.
- The tile tree's mean insertion delay is 188 ps at SS, 8 ps over its 180 ps share of the 595 ps target.
  The target across both levels is met (555.8 ps, own-checks-15).
- Read with the tile's early views beside its late ones, the top of this build has 1.724 ps of hold at
  FF, against 7.278 ps at sign-off on the late views alone (handoff-sdc-3; release 1.1: 4.917 and 8.111
  ps). Sign-off does not read the early views, so no sign-off check judges this margin.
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

CI runs it through `.ci/run`, with its steps side by side (`make -j 4`), in about 15 to 21 minutes on a clean
clone. It checks the bench cases against the model, runs the model's self-test, the four-state run, and
the testbench with coverage and mutants through `signoff`, takes the tile through placement with
`signoff --early` and its floorplan check, and runs `signoff --early` on the synthesised top.
`make -j 2 mutant-proofs` (about 15 to 19 minutes on two threads) and `make mutant-proofs-demonstration`,
which runs the miters that must rise, stay out of CI, as do `make word-rule-demonstration` (about 12
minutes) and `make bank-model-arming` (about 8 minutes), which run the bank model's check on a design
without the word rule and on the committed one.

`make -k signoff` builds both levels from a clean checkout to GDS, runs `signoff --record` on each and
then the project's own checks, which read the netlists and parasitics that sign-off writes. It takes about
6 hours on eight threads on this machine (the build of 47bede6 took 4.4 hours to the end of the ECO's
route, the ECO's finishing stage 45 minutes more and the top's sign-off 76), and each stage writes its
database and log under `build/`. `make release` then
applies the release bars to both levels in folders of their own.

`make top-report` times the top one session a mode and corner, as sign-off does. `make handoff` gathers
the hand-off views into `build/handoff` with a manifest, and `make view-check` times the hops through the
tile's views against flat. The hand-off holds each SDC as the project keeps it, for sign-off, and per corner
with plain-number port budgets, for a timer without the sign-off command. `make -j 2 handoff-sdc-check`
(about 35 minutes) fails on a difference over 1 ps between the two.
