# Camaqua-QRA

Camaqua-QRA is the supernodal sparse QR factorization array of the SLAM processor. It factors the frontal
matrices of the smoother's measurement Jacobian into R blocks by Givens rotations, on a chain of 16 rotation
tiles (`qra_tile`, each a 26-stage CORDIC rotator with its residual buffer) under a top level (`qra_top`) that
holds the AHB-Lite slave, the row ingress, the supernode sequencer, the R egress and 16 R banks. It is built
for the ASAP7 kit at 1.0667 GHz (0.9375 ns), in SystemVerilog, with the project's own Yosys and OpenROAD scripts.

![Routed tile, M5 and M6 wiring over the grid](runs/pictures/qra_tile_route.png)

The design is **not signed off**: both levels give SIGNOFF PASS, but two of the project's own checks (clock
tree across the levels and straight channel crossings) still fail.

## Targets and results

Figures come from the runs named in the last column; `signoff` rows are the sign-off command's own report.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Throughput on the bench workload | at most 12 cycles per row (0.75 per tile) | 10.29 cycles per row (0.64 per tile) | bench run `workload`, commit c1889e8 |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks | runs tile-signoff-2 to -4 (runs/tile_signoff.rst), last at aad6208 |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | run top-signoff-4 (runs/top_signoff.rst), bfae776 |
| Tile setup slack, 0.9375 ns, SS with 5% OCV | not negative | +17.6 ps (routed, extracted) | run tile-signoff-2 (runs/tile_signoff.rst) |
| Tile hold slack, FF | not negative | +6.1 ps | same run |
| Tile DRC and LVS | clean | 0 violations, LVS pass | same run |
| Tile clock latency and skew | part of 595 ps and 100 ps | 188 ps (SS), 26 ps | same run |
| Tile utilisation | 54% | 54.0% at floorplan, 60.2% routed with tree and hold buffers | tile floorplan, same run |
| Tile outline height / width | 1.25 | 1.250 (77.88 x 97.47 um) | same run |
| Tile SLVT share / hold-buffer area | at most 28% / under 8% | 16.0% / 5.0% | tile back-end reports, runs/tile_route.rst |
| Top placed setup slack, SS | within 5% of the period (-47 ps) at placement | -45.0 ps | run top-place-2 (runs/top_place.rst), bc0cd3c |
| Top flops for 6 scan chains of 700 | at most 4,200 | 3,880 in chains of 647 or fewer | top synthesis and scan stage at bc0cd3c (runs/top_clock.rst) |
| Top routed slack, both modes, every corner (`signoff`) | not negative | PASS, 36 of 36: setup +5.7 ps at SS, hold +6.9 ps at FF | run top-signoff-4 (runs/top_signoff.rst), bfae776 |
| Top DRC and LVS (`signoff`) | clean | PASS, no judged rule broken and no short | run top-signoff-4 |
| Top static IR drop (`signoff`) | at most 2% | 1.46% | run top-signoff-4 |
| Top slew (`signoff` electrical) | 320 ps | PASS, no pin over | run top-signoff-4 |
| Clock insertion and skew across levels, with 5% derates | 595 ps, 100 ps | FAIL: rise 576.0 ps and 130.9 ps at SS, fall 624.4 ps and 141.2 ps; rise skew 107.5 ps TT, 100.8 ps FF | `make clock-tree` on top-signoff-4's views |
| Flat hop timing across levels | every hop met | PASS, both modes, SS and FF (worst hop hold +64.2 ps at FF) | `make flat-timing` on top-signoff-4's views |
| Straight channel crossings | every inter-tile net | FAIL: 7,770 of 7,784 hops, 727 of 904 bank crossings | `make crossings-straight` on top-vt-2 |
| Scan shift through every top chain | every chain | 6 of 6 on the final netlist of top-vt-2 | `tools/scan_shift.py top` |
| Line and branch coverage | at least 90% | 99.6% lines, 99.1% branches | `signoff --only coverage` before c1889e8 |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 93% (28 of 30), 90% (18 of 20) | `make function` on the commit that adds the parked-row cases (after b8b12f5) |
| Mutants caught, tile | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | tile-signoff-4, aad6208 |
| Control outputs known after reset | never X | pass, 984 samples | `tools/four_state.py` |
| Scan shift through every tile chain | every chain | 8 of 8 chains pass on the routed tile | `tools/scan_shift.py tile` |

## Status

The figures above come from the commits and runs named in each row. RTL freeze: the RTL is frozen at
commit bc0cd3c (unchanged since); a later RTL change needs a reason from a report, a review or a failing
test, named in its commit and run record.

Closed: the specification, interface and integration documents and the review table (19 findings, 15 with
their covering run passing); the bit-exact reference model and its bench cases; the schedule model; the full
RTL at 16 tiles; the self-checking testbench (eleven runs, all passing in 36 s, with mutants and coverage above their
bars, and coverage and mutants in CI); the tile from synthesis to GDS with its abstract, pin order and one
Liberty view per corner, rebuilt from a clean checkout with a full `signoff` run that gives SIGNOFF PASS
(runs/tile_signoff.rst, runs/signoff.csv); both levels placed within 5% of the period; the top's scan chains
(six, at most 647 flops) and clock trees; the project's own checks (four-state run, scan-shift simulation,
scan-path proof, tile floorplan check, top floorplan check, flat hop timing, straight crossings, clock tree
across levels, hold-buffer and SLVT shares), each seen to fail on a bad input.

Closed for the top: a full `signoff` run, top-signoff-4 at bfae776, gives SIGNOFF PASS with 29 checks
(runs/top_signoff.rst), on the second layout pass (runs/top_grid.rst) after a Vt-swap stage that closed its
last setup miss (setup +5.7 ps at SS, hold +6.9 ps at FF, IR drop 1.46%, no router marker, LVS and DRC
clean). Its figures are the top's rows in `runs/signoff.csv`. Also closed: scan chains and trees, flat hop
timing across both levels (every hop and the east turn met in both modes at SS and FF), the scan-shift
simulation of all six top chains and the scan-path proof on the final netlist, and the hold-buffer and SLVT
shares.

Open (each has a row in `signoff/pending`):

- The project's clock-tree check across both levels fails with the SDC's 5% derates: rising-edge skew
  130.9 ps at SS, 107.5 ps at TT and 100.8 ps at FF (limit 100), from the top's registers and banks to tile
  0's registers, and the falling edge reaches 624.4 ps at SS (limit 595) with skew up to 141.2 ps; the
  rising edge is at most 576.0 ps. The tiles' own trees spread over about 40 ps and their clock pins over
  19 ps after routing, because the south taps also drive the register and bank groups, and the 5% derates
  add about 50 ps. This is the third layout pass that misses it.
- The straight-crossing check fails: 7,770 of 7,784 tile-to-tile hops cross straight, but 177 of the 904
  bank crossings of the middle channel carry a hold buffer, which hold repair put on the north tiles' write
  buses before the feedthrough, and 14 hops (bits 411 and 458 of each south-row channel, M6 pins) jog at
  the channel's west edge. Keeping the resizer off the two-pin crossing nets needs the top laid out again
  from the tree stage.
- Mutant survivors 2, 28, 94 and 104 of the top's run have no test that catches them. By reading the RTL,
  none of them changes a top port for any legal input: 2 and 94 keep a rotator stage's registers loading
  in idle cycles from values that are held anyway, 28 leaves a nonzero residual in the vectoring tile where
  no later wave reads it, and 104 lets a loop line run freely where every read comes two cycles after a valid
  write. This is reasoning, not a proof. Survivors 16 and 106 (the sequencer's predecessor links) are now
  caught by two cases added to the short_frontal run, a row parked behind a moved predecessor and a stale
  link left in a freed entry. Both cases rely on exact issue cycles from an idle array, and parked_links
  only at 16 tiles, so a change of RTL timing can quietly stop them from catching their mutant. The tile's
  bench check, which shares that run, passes with them (14 of 14); the tile's full run was not repeated.
- The tile tree's mean insertion delay is 188 ps at SS, 8 ps over its 180 ps share of the 595 ps target.

The design is not signed off.

## Sizing

`TILES` is 16. The first synthesis gave 22,618 cells for a tile and 23,972 for the top without its tiles
and banks (25,394 and 22,127 with the RTL of ea6b26b), so 16 tiles, the most the specification accepts,
come nearest the specification's 434,000 cells: 16 x 25,394 + 22,127 = 428,431.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 (standard library only), with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Test

The test command, which CI runs through `.ci/run`:

    make test

It regenerates the bench cases and compares them with the committed ones, runs the model's self-test and
the four-state Icarus run, runs the testbench, coverage and mutants through `signoff`, takes the tile through
synthesis, floorplan and placement, runs `signoff --early` on the placed tile and the synthesised top, and
holds the placed tile to its floorplan and scan targets. It took 29 minutes on a clean clone at 7ffc613, 24 minutes in CI at c7ab324 and 24 minutes on a clean clone at b8b12f5 (21 minutes at
39aedb1, before the bench's eleventh run was added).

`make -k signoff` builds both levels from the committed files to GDS (`make tile-finish`, then `make top-gds`
for the top's floorplan, placement, scan, tree, global route, detailed route, ECO, Vt swap and stream stages), runs
`signoff` on each level, and then the project's own checks (`make own-checks`). The tile takes about 35
minutes on eight threads and the top about 3 hours (placement 8 minutes, tree 9, global route 38, detailed
route 68, ECO 57, Vt swap 4, in the runs of 3f2e5ec and bfae776); each stage writes its database and log under `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | design, one module per file |
| `sim/` | behavioural model of the bank macro |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, case generator, schedule model |
| `tests/cases/` | bench inputs and expected outputs written by `model/make_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and physical design scripts, one per stage |
| `designs/`, `signoff/` | sign-off configuration and the specification's locked limits |
| `tools/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
