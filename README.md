# Camaqua-QRA

Camaqua-QRA is the supernodal sparse QR factorization array of the SLAM processor. It factors the frontal
matrices of the smoother's measurement Jacobian into R blocks by Givens rotations, on a chain of 16 rotation
tiles (`qra_tile`, each a 26-stage CORDIC rotator with its residual buffer) under a top level (`qra_top`) that
holds the AHB-Lite slave, the row ingress, the supernode sequencer, the R egress and 16 R banks. It is built
for the ASAP7 kit with a 0.9375 ns core clock (1.0667 GHz) and a 2 ns fabric clock, in SystemVerilog, with
the project's own Yosys and OpenROAD scripts.

![Top level of top-vt-5: tiles, R banks and the top's signal wiring](runs/pictures/qra_top.png)

The top level of run top-vt-5 (commit f36b306), drawn by `flow/picture.py`.

The design is **not signed off**. The tile gives SIGNOFF PASS with the release bars from a clean checkout
(tile-signoff-7, ff05225). The top's fifth layout pass (top-vt-5) meets setup (+20.6 ps at SS) and hold
(+7.2 ps at FF) at sign-off, lays every crossing straight and passes every project check, but its sign-off
run failed on the slew of two scan buffers in the middle channel (340.2 and 321.5 ps against 320 ps at SS).
The ECO stage now sizes those drivers on the extracted wires (b80dc68), which on top-vt-5's database brings
the two pins to 222.1 and 303.6 ps (runs/release.rst). Release 1.0 has not been cut.

## Targets and results

One row a figure. `signoff` rows are the sign-off command's own report, and the run records in `runs/` give
the rest. The top's figures come from the fifth layout pass (top-vt-5, scripts of f36b306 with the GDS
stream of 61d9065) and the tile's from the clean build at ff05225.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Top sign-off | SIGNOFF PASS | **FAIL**: 28 checks pass, electrical fails (slew on 2 pins, up to 340.2 ps at SS) | top-signoff-7 | 61d9065 (database top-vt-5) |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks | tile-signoff-6 | ff05225 |
| Tile sign-off, release bars | SIGNOFF PASS | PASS, 28 checks | tile-signoff-7 | ff05225 |
| Throughput on the bench workload | 0.75 cycles per row and tile (12 at 16 tiles) | 0.643 (10.29 cycles per row) | tile-signoff-7 | ff05225 |
| Top setup slack, SS, 5% OCV | not negative | +20.6 ps | top-signoff-7 | 61d9065 |
| Top hold slack, FF | not negative | +7.2 ps | top-signoff-7 | 61d9065 |
| Tile setup slack, SS, 5% OCV | not negative | +17.6 ps | tile-signoff-7 | ff05225 |
| Tile hold slack, FF | not negative | +6.1 ps | tile-signoff-7 | ff05225 |
| Top DRC and LVS | clean | PASS | top-signoff-7 | 61d9065 |
| Tile DRC and LVS | clean | PASS | tile-signoff-7 | ff05225 |
| Top static IR drop | 2.0% of the 3% | PASS (figure in build/signoff/qra_top/ir, not copied here) | top-signoff-7 | 61d9065 |
| Tile static IR drop | 1.0% of the 3% | 0.18% | tile-signoff-2 | 18e8600 |
| Clock insertion delay across levels, rising edge, SS | 595 ps | 552.3 ps | `make clock-tree` on top-signoff-7's views | 61d9065 |
| Clock skew across levels, rising edge, SS | 100 ps | 57.5 ps | `make clock-tree` on top-signoff-7's views | 61d9065 |
| Clock skew across levels, rising edge, TT | 100 ps | 54.1 ps | `make clock-tree` on top-signoff-7's views | 61d9065 |
| Clock skew across levels, rising edge, FF | 100 ps | 55.3 ps | `make clock-tree` on top-signoff-7's views | 61d9065 |
| Flat timing of the tile-to-tile hops, worst setup, SS | not negative | +194.8 ps | `make flat-timing` on top-signoff-7's views | 61d9065 |
| Flat timing of the tile-to-tile hops, worst hold, FF | not negative | +71.4 ps | `make flat-timing` on top-signoff-7's views | 61d9065 |
| Flat timing inside the tiles, worst setup, SS | not negative | +66.9 ps | `make flat-timing` on top-signoff-7's views | 61d9065 |
| Flat timing inside the tiles, worst hold, FF | not negative | +6.9 ps | `make flat-timing` on top-signoff-7's views | 61d9065 |
| Flat timing of the whole design, worst setup, SS | not negative | +15.7 ps | `make flat-timing` on top-signoff-7's views | 61d9065 |
| Flat timing of the whole design, worst hold, FF | not negative | +6.9 ps | `make flat-timing` on top-signoff-7's views | 61d9065 |
| Straight hops across the vertical channels | every hop | 7,784 of 7,784 | `make crossings-straight` on top-vt-5 | 61d9065 |
| Straight bank crossings of the middle channel | every crossing | 904 of 904 | `make crossings-straight` on top-vt-5 | 61d9065 |
| Tile views against flat timing, hold | never better than flat | PASS: at least 2.9 ps below flat at SS, 2.8 ps at FF, with the early views | view check (tools/flat_timing.tcl and tools/view_check.py by hand) on top-signoff-7's views with early views of 23e2cf0 | 23e2cf0 |
| Top outline | about 2.7:1 | 750.16 x 277.29 um, 2.705:1 | `make check-top` on top-place-3 | 3f2e5ec |
| Channels between tiles | at most 10 um | 9.96 um | `make check-top` on top-place-3 | 3f2e5ec |
| Tile outline | 1.25 times taller than wide | 77.88 x 97.47 um, 1.2515 | `make check-tile` on the placed tile of tile-signoff-3 | 2c0a1af |
| Tile utilisation, placed | 54% | 55.3% | `make check-tile` on the placed tile of tile-signoff-3 | 2c0a1af |
| Top hold-buffer area | under 8% | 5.09% | `make level-cells` on top-vt-5 | 61d9065 |
| Tile hold-buffer area | under 8% | 4.98% | `make level-cells` on tile-signoff-6's database | 61d9065 |
| Top SLVT share of cells | at most 28% | 14.23% | `make level-cells` on top-vt-5 | 61d9065 |
| Tile SLVT share of cells | at most 28% | 16.04% | `make level-cells` on tile-signoff-6's database | 61d9065 |
| Top scan chains | 6 of at most 700 flops | 6 of 6 shift, at most 647 flops | `make scan-shift-top` on top-vt-5 | 61d9065 |
| Tile scan chains | 8 of at most 700 flops | 8 of 8 shift, 4,173 flops | `make scan-shift-tile` on tile-signoff-6's database | ff05225 |
| Control outputs known after reset | never X | PASS, 984 samples | `make four-state` | ff05225 |
| Line coverage | at least 90% | 99.7% | `make function` | a20c381 |
| Branch coverage | at least 90% | 99.2% | `make function` | a20c381 |
| Mutants caught, top | 85% of 30 | 28 of 30 (93%) | `make function` | a20c381 |
| Control mutants caught, top | 70% of 20 | 18 of 20 (90%) | `make function` | a20c381 |
| Mutants caught, tile | 85% of 30 | 30 of 30 | tile-signoff-7 | ff05225 |
| Control mutants caught, tile | 70% of 20 | 20 of 20 | tile-signoff-7 | ff05225 |

## Status

The RTL is frozen at commit bc0cd3c. Closed:

- the specification, interface, integration notes and review table
- the bit-exact reference model and the schedule model
- the RTL at 16 tiles and its self-checking testbench
- the tile from a clean checkout to GDS and views, with SIGNOFF PASS with and without the release bars
- the top to GDS with the committed scripts (fifth layout pass): setup, hold, DRC, LVS, IR drop, routing and
  every sign-off check but electrical; flat timing of the whole design, the hops and every tile's internal
  paths; clock insertion delay and skew across both levels at SS, TT and FF; straight crossings (904 of
  904 bank crossings); scan shift through every chain; hold-buffer and SLVT shares
- the hand-off views (`make handoff`)

Open:

- **Top slew.** The fix (driver sizing in the ECO stage, b80dc68) has been checked on top-vt-5's database
  only. A build of both levels from a clean checkout of 23e2cf0 is the first to run it through routing and
  sign-off, so the two `signoff/pending` rows were removed ahead of it.
- **Tile views against flat timing.** The hand-off now writes an early view beside each tile Liberty view
  (b80dc68, 23e2cf0). On top-vt-5 `make view-check` then passes at SS and FF (every hop's hold through the
  views is at least 2.8 ps below flat), where the late view alone read up to 16.3 ps better. It has not yet
  run on a database built with these scripts.

Also open, outside `signoff/pending`:

- The ECO stage left 52 router markers on clock nets against the rails (M1 and M2 spacing, 3 V5
  cut-spacing); sign-off's drc and routing pass on the GDS, but the stage does not stop on markers.
- No single `make -k signoff` has yet given SIGNOFF PASS at both levels: the clean build at ff05225 stopped
  at the top's tree stage (-52.0 ps), and the fifth pass ran the stages of f36b306 from placement on that
  build's synthesis and floorplan. `make release` has run for the tile only.
- The tile tree's mean insertion delay is 188 ps at SS, 8 ps over its 180 ps share of the 595 ps target.
- Top mutant survivors 2, 28, 94 and 104 have no test that catches them. The bench may not reach inside the
  design, and by reading the RTL none of them shows at the top's ports for any legal input. This is
  reasoning, not a proof.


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
