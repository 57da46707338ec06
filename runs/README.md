# Runs

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and the
fast corner for hold, in ps, from the flow's own reports unless the row says `signoff`. Area is standard-cell
area in um2. Records are in the .rst files named in the last column.

| Run | Level | Commit | Stage reached | WNS | TNS | Hold WNS | Overflow | DRC | Cells | Area | Record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| schedule model | sequencer | 1225dbc | model | | | | | | | | schedule_model.rst |
| tile-place-1 | qra_tile | before 6cbb467 | placement | -215 | -88451 | -2.0 | | | 22,619 at synthesis | 3,520 | tile_place.rst |
| tile-place-2 | qra_tile | 6cbb467 | placement | +28.4 | 0 | -1.9 | | | 26,199 | 3,971 | tile_place.rst |
| top-cts-1 | qra_top | uncommitted scripts, RTL before c1889e8 | clock tree, provisional tile views | -289.7 | -338.7 | +14.8 | | | 30,714 | 4,167 | top_clock.rst |
| top-cts-2 | qra_top | uncommitted scripts, RTL before c1889e8 | clock tree, final tile views | +3.0 | 0 | +14.8 | | | 30,323 | 4,121 | top_clock.rst |
| tile-signoff-1 | qra_tile | scripts of ea6b26b | GDS, full `signoff` | +17.6 | 0 | +6.1 | 0 | 0 | 28,647 | 4,307 | tile_signoff.rst |
| top-place-1 | qra_top | ea6b26b | placement | -378.9 (-46.1 without scan ports) | -29335 | | | | 22,127 at synthesis | | top_place.rst |
| tile-signoff-2 | qra_tile | 18e8600 (database of ea6b26b) | full `signoff`: PASS | +17.6 | 0 | +6.1 | 0 | 0 | 28,647 | 4,307 | tile_signoff.rst |
| top-place-2 | qra_top | bc0cd3c | placement | -45.0 | -6177 | | | | 22,480 at synthesis | | top_place.rst |
| top-cts-3 | qra_top | bc0cd3c | clock tree | +5.4 | 0 | +15.0 | | | | | top_clock.rst |
| top-cts-4 | qra_top | a6b2c63 | clock tree | +7.0 | 0 | +15.0 | | | | | top_clock.rst |
| tile-signoff-3 | qra_tile | 2c0a1af, rebuilt from a clean checkout | full `signoff`: PASS | +17.6 | 0 | +6.1 | 0 | 0 | 28,647 | 4,307 | tile_signoff.rst |
| top-route-1 | qra_top | 29c6f2c | detailed route, extracted | +8.8 | 0 | -12.1 | 0 | 39 router markers | 28,534 | 3,751 | top_route.rst |
| top-eco-1 | qra_top | 29c6f2c | ECO, fill, GDS | +8.1 | 0 | -16.4 | | 56 router markers | 28,536 | 3,751 | top_route.rst |
| top-signoff-1 | qra_top | 29c6f2c (route stage's database) | `signoff`, killed in drc | +0.2 `signoff` | 0 | +5.4 `signoff` | | | | | top_signoff.rst |
| top-signoff-2 | qra_top | c2a703a (ECO database) | `signoff`, partial when recorded | +2.0 `signoff` | 0 | +1.4 `signoff` | | M5.AUX.3 x22 | 28,536 | 3,751 | top_signoff.rst |
| tile-signoff-4 | qra_tile | aad6208 (database of tile-signoff-3, bench with the driven tile) | full `signoff`: PASS | +17.6 | 0 | +6.1 | 0 | 0 | 28,647 | 4,307 | tile_signoff.rst |
| top-place-3 | qra_top | 3f2e5ec | placement, no rows in the tile channels | -91.4 | -17731 | | | | | | top_grid.rst |
| top-cts-5 | qra_top | 3f2e5ec | clock tree | -13.9 | -2256 | +14.7 | | | 27,731 | 3,688 | top_grid.rst |
| top-route-2 | qra_top | 3f2e5ec | detailed route, extracted | -16.5 | -42 | +4.8 | 0 | 0 router markers | 29,107 | 3,799 | top_grid.rst |
| top-eco-2 | qra_top | 3f2e5ec | ECO, fill, GDS | -8.4 | -8 | +6.9 | | 0 router markers | 29,117 | 3,802 | top_grid.rst |
| top-signoff-3 | qra_top | 3f2e5ec (ECO database top-eco-2) | full `signoff`: FAIL, 23 passed | -8.4 `signoff` | -10 | +6.9 `signoff` | | 0 | 29,117 | 3,802 | top_signoff.rst |
| top-vt-1 | qra_top | ef0b814 (ECO database top-eco-2) | Vt swap at a 10 ps margin, GDS | +10.1 | 0 | +6.9 | | | 29,117 | 3,802 | top_grid.rst |
| top-vt-2 | qra_top | bfae776 (ECO database top-eco-2) | Vt swap at a 20 ps margin, GDS | +20.4 | 0 | +6.9 | | | 29,117 | 3,802 | top_grid.rst |
| top-signoff-4 | qra_top | bfae776 (database of top-vt-2) | full `signoff`: PASS, 29 checks | +5.7 `signoff` | 0 | +6.9 `signoff` | | 0 | 29,117 | 3,802 | top_signoff.rst |
| top-cts-6 | qra_top | 80afe1c | clock tree with tap branch buffers, crossings kept from the resizer | -6.2 | -189 | +14.9 | | | 27,686 | 3,685 | top_closure.rst |
| top-route-3 | qra_top | 80afe1c | detailed route, extracted | -73.4 | -14744 | +4.4 | 0 | 0 router markers | 27,826 | 3,706 | top_closure.rst |
| top-eco-3 | qra_top | 59d7546 | ECO, crossings straightened | -73.7 | -14642 | +10.4 | | | 27,852 | 3,711 | top_closure.rst |
| top-vt-3 | qra_top | 59d7546 (database of top-eco-3) | Vt swap, 320 cells | -68.2 | -13182 | +7.8 | | | 27,852 | 3,711 | top_closure.rst |
| top-vt-4 | qra_top | 3e99a16 (ECO database top-eco-2, new tile views) | Vt swap, 171 cells, 16 crossings straightened, GDS | +5.7 (`make top-report`) | 0 | +6.9 (`make top-report`) | | | 29,117 | 3,802 | top_closure.rst |
| top-signoff-5 | qra_top | 472a3cb (database of top-vt-4) | full `signoff`: PASS, 29 checks | +5.7 `signoff` | 0 | +6.9 `signoff` | | 0 | 29,117 | 3,802 | top_signoff.rst |
| tile-signoff-5 | qra_tile | 472a3cb (database of tile-signoff-3) | `signoff --release`: PASS, 28 checks | +17.6 | 0 | +6.1 | 0 | 0 | 28,647 | 4,307 | tile_signoff.rst |
| tile-signoff-6 | qra_tile | ff05225, clean checkout, built by `make -k signoff` | `signoff --record`: PASS, 26 checks | +17.6 | 0 | +6.1 | 0 | 0 | 28,647 | 4,307 | clean_build.rst |
| tile-signoff-7 | qra_tile | ff05225 (database of tile-signoff-6) | `signoff --release`: PASS, 28 checks | +17.6 | 0 | +6.1 | 0 | 0 | 28,647 | 4,307 | clean_build.rst |
| top-place-4 | qra_top | ff05225, clean checkout | placement | -130.0 | -24726 | | | | | | clean_build.rst |
| top-cts-7 | qra_top | ff05225, clean checkout | clock tree; run stopped in global route | -52.0 | -10982 | +14.8 | | | 27,689 | 3,694 | clean_build.rst |
| top-place-5 | qra_top | f36b306 | placement, egress control beside its port | -10.3 | -528 | | | | | | clean_build.rst |
| top-cts-8 | qra_top | f36b306 | clock tree | +20.7 | 0 | +14.8 | | | 27,699 | 3,681 | clean_build.rst |
| top-route-4 | qra_top | f36b306 | detailed route, extracted | -5.5 | -121 | +2.2 | 0 | 0 router markers | 28,627 | 3,767 | clean_build.rst |
| top-eco-4 | qra_top | f36b306 | ECO | +20.6 | 0 | +5.5 | | 52 router markers | 28,633 | 3,769 | clean_build.rst |
| top-vt-5 | qra_top | f36b306, GDS of 61d9065 | Vt swap (no cell), reports, GDS | +20.6 (`make top-report`) | 0 | +7.2 (`make top-report`) | | 52 router markers | 28,633 | 3,769 | clean_build.rst |
| top-signoff-6 | qra_top | f36b306 (database of top-vt-5) | `signoff --record`, stopped after lvs failed on the GDS | | | | | | | | clean_build.rst |
| top-signoff-7 | qra_top | 61d9065 (database of top-vt-5) | full `signoff --record`: FAIL, 28 passed, electrical failed (slew, 2 pins) | +20.6 `signoff` | 0 | +7.2 `signoff` | | 0 | 28,633 | 3,769 | clean_build.rst |
| slew-sizing probe | qra_top | b80dc68 (ECO stage's sizing pass on top-vt-5's database and SPEF) | probe, not written back | | | | | | | | release.rst |
| view-check-early | qra_top | 23e2cf0 (early tile views on top-signoff-7's views) | view check by hand (the scripts of `make view-check`): PASS at SS and FF | | | | | | | | release.rst |
| tile-signoff-8 | qra_tile | 23e2cf0, clean checkout, built by `make -k signoff` | `signoff --record`: PASS, 27 checks | +17.6 `signoff` | 0 | +6.1 `signoff` | 0 | 0 | 28,647 | 4,307 | release.rst |
| tile-signoff-9 | qra_tile | 23e2cf0 (database of tile-signoff-8) | `signoff --release`: PASS, 28 checks | +17.6 `signoff` | 0 | +6.1 `signoff` | 0 | 0 | 28,647 | 4,307 | release.rst |
| top-place-6 | qra_top | 23e2cf0, clean checkout | placement (same reports as top-place-5) | -10.3 | -528 | | | | | | release.rst |
| top-cts-9 | qra_top | 23e2cf0, clean checkout | clock tree (same reports as top-cts-8) | +20.7 | 0 | +14.8 | | | 27,699 | 3,681 | release.rst |
| top-route-5 | qra_top | 23e2cf0, clean checkout | detailed route, extracted (same reports as top-route-4) | -5.5 | -121 | +2.2 | 0 | 0 router markers | 28,627 | 3,767 | release.rst |
| top-eco-5 | qra_top | 23e2cf0, clean checkout | ECO with driver sizing on extracted wires | +20.6 | 0 | +5.5 | | 52 router markers | 28,633 | 3,769 | release.rst |
| top-vt-6 | qra_top | 23e2cf0, clean checkout | Vt swap (no cell), reports, GDS | +20.6 (`make top-report`) | 0 | +7.2 (`make top-report`) | | 52 router markers | 28,633 | 3,769 | release.rst |
| top-signoff-8 | qra_top | 9f65315 (database of top-vt-6) | full `signoff --record`: PASS, 29 checks | +20.6 `signoff` | 0 | +7.2 `signoff` | | 0 | 28,633 | 3,769 | release.rst |
| top-signoff-9 | qra_top | 9f65315 (database of top-vt-6) | `signoff --release`: PASS, 30 checks | +20.6 `signoff` | 0 | +7.2 `signoff` | | 0 | 28,633 | 3,769 | release.rst |
| tile-signoff-10 | qra_tile | a2ba291, clean checkout, built by `make -k signoff` (release 1.0) | `signoff --record`: PASS, 27 checks | +17.6 `signoff` | 0 | +6.1 `signoff` | 0 | 0 | 28,647 | 4,307 | release.rst |
| tile-signoff-11 | qra_tile | a2ba291 (database of tile-signoff-10) | `signoff --release`: PASS, 28 checks | +17.6 `signoff` | 0 | +6.1 `signoff` | 0 | 0 | 28,647 | 4,307 | release.rst |
| top-place-7 | qra_top | a2ba291, clean checkout | placement (one flop mirrored unlike top-place-6) | -10.3 | -528 | | | | | | release.rst |
| top-cts-10 | qra_top | a2ba291, clean checkout | clock tree | +20.7 | 0 | +14.8 | | | | | release.rst |
| top-route-6 | qra_top | a2ba291, clean checkout | detailed route, extracted | -23.7 | -729 | -6.3 | 0 | | 28,643 | 3,771 | release.rst |
| top-eco-6 | qra_top | a2ba291, clean checkout | ECO with driver sizing on extracted wires | +12.9 | 0 | +5.5 | | 0 router markers | 28,649 | 3,773 | release.rst |
| top-vt-7 | qra_top | a2ba291, clean checkout | Vt swap (6 cells), reports, GDS | +17.0 (`make top-report`) | 0 | +6.5 (`make top-report`) | | 0 router markers | 28,649 | 3,773 | release.rst |
| top-signoff-10 | qra_top | a2ba291 (database of top-vt-7) | full `signoff --record`: PASS, 29 checks | +17.0 `signoff` | 0 | +6.5 `signoff` | | 0 | 28,649 | 3,773 | release.rst |
| top-signoff-11 | qra_top | a2ba291 (database of top-vt-7) | `signoff --release`: PASS, 30 checks | +17.0 `signoff` | 0 | +6.5 `signoff` | | 0 | 28,649 | 3,773 | release.rst |
| bench-1 | qra_top | 55ab6d4's testbench on the RTL of a2ba291 | `signoff --only lock,design,bench,coverage,mutants`: 11 runs pass, coverage 99.7% / 99.2%, mutants 28 of 30 and 18 of 20 | | | | | | | | (commit message of 55ab6d4) |
| mutant-proofs-1 | qra_tile, qra_sequencer | RTL of a2ba291 | `make -j 2 mutant-proofs`: 9 of 9 proved; demonstration 3 of 4 miters rise, free-28 undecided | | | | | | | | mutant_proofs.rst |
| top-place-8 | qra_top | a2ba291's flow, the release build's floorplan and tile views | placement, 7 runs: 3 as the build of 23e2cf0 and 4 as the release build (`row_occupancy[5]`) | -10.3 | -528 | | | | | | top_rebuild.rst |
| top-place-9 | qra_top | a9695f6 with the mirroring in a fixed order | placement, 3 runs equal to the release build's; scan and tree stages equal to its too | -10.3 | -528 | | | | | | top_rebuild.rst |
| top-vt-8 | qra_top | a9695f6 with the constraints read after the SPEF (the release build's ECO database) | Vt swap (no cell), GDS | +8.6 | 0 | +6.6 | | | 28,649 | 3,773 | top_rebuild.rst |
| handoff-sdc-1 | both | uncommitted scripts on a9695f6, databases and hand-off views of a2ba291 | per-corner hand-off SDCs, `make -j 2 handoff-sdc-check`: PASS, 8 of 8 within 0.002 ps of the project's SDCs | | | | | | | | handoff_sdc.rst |
| mutant-proofs-demonstration-2 | qra_tile | RTL and script of 97c90dd | `tools/mutant_proofs.py --demonstrate caught-25 free-94 free-104`: all three rise | | | | | | | | mutant_proofs.rst |
| tile-signoff-12 | qra_tile | release 1.0 tile with the views and constraints of bd35bcf (`scan_en` free in `shift`) | full `signoff`: 27 checks pass, `record` fails as it must (timed endpoints 26,694 against 22,470 recorded, exceptions 0 against 1) | +17.6 `signoff` | 0 | +6.1 `signoff` | 0 | 0 | 28,647 | 4,307 | tile_pins.rst |
| top-place-10 | qra_top | 1f9536f's scripts on the release 1.0 tile with new views | placement, every tie within 5 um of its tile pin | -64.6 | -4771 | | | | | | tile_pins.rst |
| top-cts-11 | qra_top | bd35bcf's scripts | clock tree | +9.3 | 0 | +15.0 | | | 28,232 | 3,737 | tile_pins.rst |
| top-route-7 | qra_top | bd35bcf's scripts | detailed route, extracted (global route: -57.0, -147, hold -0.2) | +2.2 | 0 | -14.1 | 0 | 19 pins over their slew limit | 28,985 | 3,806 | tile_pins.rst |
| top-eco-7 | qra_top | 97c90dd's ECO script | ECO, stopped on 261 router markers | | | | | 261 router markers | | | tile_pins.rst |
| top-eco-8 | qra_top | 97c90dd's ECO script with two more rounds of six router passes | ECO, stopped: 261 router markers from the fifth pass on, unchanged by the first repair round | | | | | 261 router markers | | | tile_pins.rst |
| top-place-11 | qra_top | 5fa539b with the north strip from the core margin (the floorplan committed after it) | placement, every tie within 5 um of its tile pin, macros where release 1.0 had them | -6.3 | -6.3 | | | | | | tile_pins.rst |
| top-cts-12 | qra_top | north strip from the core margin (as top-place-11) | clock tree | +20.4 | 0 | +14.8 | | | 28,303 | | tile_pins.rst |
| top-groute-1 | qra_top | north strip from the core margin (as top-place-11) | global route | -78.1 | -5158 | -5.6 | 0 | | 28,934 | 3,799 | tile_pins.rst |
| top-route-8 | qra_top | north strip from the core margin (as top-place-11), 7a69273's flow | detailed route, extracted: 20 router markers left in the north strip (M5 straps beside the north tiles' pins) | -39.8 | -3131 | +1.0 | 0 | 20 router markers | 28,934 | 3,799 | tile_pins.rst |
| tile-signoff-13 | qra_tile | 24b1c5c, clean checkout, built by `make -k signoff` | `signoff --record`: PASS, 26 checks (`lock` not applicable: the locked limits were not yet in place) | +17.6 `signoff` | 0 | +6.1 `signoff` | 0 | 0 | 28,647 | 4,307 | release_1_1.rst |
| tile-signoff-14 | qra_tile | 24b1c5c (database of tile-signoff-13) | `signoff --release`: PASS, 28 checks | +17.6 `signoff` | 0 | +6.1 `signoff` | 0 | 0 | 28,647 | 4,307 | release_1_1.rst |
| top-place-12 | qra_top | 24b1c5c, clean checkout | placement, every tie within 5 um of its tile pin | -6.3 | -6.3 | | | | | | release_1_1.rst |
| top-cts-13 | qra_top | 24b1c5c, clean checkout | clock tree | +20.4 | 0 | +14.8 | | | 28,303 | 3,741 | release_1_1.rst |
| top-groute-2 | qra_top | 24b1c5c, clean checkout | global route | -78.1 | -5158 | -5.6 | 0 | | 28,934 | 3,799 | release_1_1.rst |
| top-route-9 | qra_top | 24b1c5c, clean checkout | detailed route, extracted | -39.8 | -3128 | +1.1 | | 0 router markers | 28,934 | 3,799 | release_1_1.rst |
| top-eco-9 | qra_top | 24b1c5c, clean checkout | ECO: 45 pins of `net9919` over their slew limit after its route | -19.9 | -595 | +5.8 | | 0 router markers | 28,937 | 3,800 | release_1_1.rst |
| top-vt-9 | qra_top | 24b1c5c, clean checkout | Vt swap (192 cells), reports, GDS | +1.8 (`make top-report`) | 0 | +7.4 (`make top-report`) | | | 28,937 | 3,800 | release_1_1.rst |
| top-signoff-12 | qra_top | 24b1c5c (database of top-vt-9) | full `signoff --record`: FAIL, 27 passed; `crossings` (shift) and `electrical` (slew, 45 pins) failed | +1.8 `signoff` | 0 | +7.4 `signoff` | | 0 | 28,937 | 3,800 | release_1_1.rst |
| own-checks-12 | both | 24b1c5c (databases of tile-signoff-13 and top-signoff-12) | the own checks of `make -k signoff`: flat timing func SS FAIL (-10.5 ps), straight crossings FAIL (east turn 350 of 556), the rest PASS | -10.5 (flat) | | +6.3 (flat, FF) | | | | | release_1_1.rst |
| top-crossings-1 | qra_top | 377cfdd on top-vt-9's database | `signoff --only crossings`: 8 of 8 | | | | | | | | release_1_1.rst |
| top-eco-10 | qra_top | 0700426's ECO on top-route-9's database | ECO with wide-net cells given their masters back and the electrical stop | -4.5 | -32 | +5.8 | | 0 router markers, no electrical miss | 28,937 | 3,800 | release_1_1.rst |
| top-vt-10 | qra_top | 0700426's Vt stage on top-eco-10's database | Vt swap (414 cells) at a 20.5 ps margin, reports, GDS; flat func SS +5.4 ps on the flow's SPEF | +16.9 (`make top-report`) | 0 | +8.1 (`make top-report`) | | no electrical miss | 28,937 | 3,800 | release_1_1.rst |
| top-signoff-13 | qra_top | 0700426 (database of top-vt-10) | `signoff --only electrical,slack,crossings`: PARTIAL, 3 of 3 pass; worst slew 303.0 ps SS, 313.0 ps FF | +16.9 `signoff` | 0 | +8.1 `signoff` | | | 28,937 | 3,800 | release_1_1.rst |
| crossings-straight-3 | qra_top | 4ac05b7's check on the final databases of top-vt-9 and top-vt-10 | `make crossings-straight`: PASS on both, 7,784 hops, 904 bank crossings, 556 of 556 turn connections (206 through buffers) | | | | | | | | release_1_1.rst |
| crossings-bad-1 | qra_top | 4ac05b7 on top-vt-10's database | `make crossings-straight-demonstration`: the check fails on an inverter in place of `place10664` and on a second load on `link_row_data\[4196\]`, one FAIL line each | | | | | | | | release_1_1.rst |
| mutant-proofs-demonstration-3 | qra_tile | RTL of a2ba291, script of d5fa7f5 | `make mutant-proofs-demonstration`: DEMONSTRATION PASS; caught-25, free-94 and free-104 rise under `dprove`, free-28 rises in cycle 69 by replay, control-28 stays low in 80 cycles; 7 min 16 s, 515 MB | | | | | | | | mutant_proofs.rst |
| tile-signoff-15 | qra_tile | 4ac05b7, clean checkout, built by `make -k signoff` | `signoff --record`: PASS, 27 checks, `lock` 2 of 2 | +17.6 `signoff` | 0 | +6.1 `signoff` | 0 | 0 | 28,647 | 4,307 | release_1_1_build.rst |
| tile-signoff-16 | qra_tile | 4ac05b7 (database of tile-signoff-15) | `signoff --release`: PASS, 28 checks | +17.6 `signoff` | 0 | +6.1 `signoff` | 0 | 0 | 28,647 | 4,307 | release_1_1_build.rst |
| top-place-13 | qra_top | 4ac05b7, clean checkout | placement, DEF identical to top-place-12's | -6.3 | -6.3 | | | | | | release_1_1_build.rst |
| top-cts-14 | qra_top | 4ac05b7, clean checkout | clock tree | +20.4 | 0 | +14.8 | | | 28,303 | 3,741 | release_1_1_build.rst |
| top-groute-3 | qra_top | 4ac05b7, clean checkout | global route | -78.1 | -5158 | -5.6 | 0 | | 28,934 | 3,799 | release_1_1_build.rst |
| top-route-10 | qra_top | 4ac05b7, clean checkout | detailed route, extracted; database identical to top-route-9's | -39.8 | -3128 | +1.1 | | 0 router markers | 28,934 | 3,799 | release_1_1_build.rst |
| top-eco-11 | qra_top | 4ac05b7, clean checkout | ECO; database identical to top-eco-10's | -4.5 | -32 | +5.8 | | 0 router markers, no electrical miss | 28,937 | 3,800 | release_1_1_build.rst |
| top-vt-11 | qra_top | 4ac05b7, clean checkout | Vt swap (414 cells), reports, GDS; final DEF, netlist and GDS identical to top-vt-10's | +16.9 (`make top-report`) | 0 | +8.1 (`make top-report`) | | no electrical miss | 28,937 | 3,800 | release_1_1_build.rst |
| top-signoff-14 | qra_top | 4ac05b7 (database of top-vt-11) | full `signoff --record`: PASS, 29 checks, `lock` 2 of 2 | +16.9 `signoff` | 0 | +8.1 `signoff` | | 0 | 28,937 | 3,800 | release_1_1_build.rst |
| own-checks-13 | both | 4ac05b7 (databases of tile-signoff-15 and top-signoff-14) | the own checks of `make -k signoff`: every check PASS, flat func SS +5.4 ps | +5.4 (flat) | | +6.9 (flat, FF) | | | | | release_1_1_build.rst |
| crossings-bad-2 | qra_top | 4ac05b7 on top-vt-11's database | `make crossings-straight-demonstration` in own-checks-13: fails on the inverter and on the second load | | | | | | | | release_1_1_build.rst |
| handoff-2 | both | d132660 (4ac05b7 with the renewed `runs/signoff.csv`), databases of tile-signoff-15 and top-signoff-14 | `make handoff`: views, SPEF, netlists, GDS and 12 corner SDCs, manifest naming d132660; 10.9 minutes on one job | | | | | | | | release_1_1_build.rst |
| view-check-2 | both | 4ac05b7, views of handoff-2 | `make view-check`: PASS at SS and FF; views less flat -22.4 / -24.7 ps setup, -3.2 / -2.8 ps hold, east-turn hold -29.4 / -19.7 ps | | | | | | | | release_1_1_build.rst |
| top-signoff-15 | qra_top | 4ac05b7 with `runs/signoff.csv` of d132660 (database of top-signoff-14) | `signoff --release`: PASS, 30 checks, `record` 19 of 19 | +16.9 `signoff` | 0 | +8.1 `signoff` | | 0 | 28,937 | 3,800 | release_1_1_build.rst |
| handoff-sdc-2 | both | 4ac05b7, hand-off of handoff-2 | `make -j 2 handoff-sdc-check`: PASS, 8 of 8 within 0.002 ps, 28.5 minutes; demonstration fails on the ingress buses with a 50 ps wrong budget; early views beside late: top hold at FF 4.917 ps | +16.9 (top func SS) | | +8.1 (top func FF) | | | | | release_1_1_build.rst |
| mutant-proofs-demonstration-4 | qra_tile | RTL of a2ba291, script of a269dee on a clone of a20a963 | `make mutant-proofs-demonstration` with Yosys on one thread (241 samples): DEMONSTRATION PASS, as mutant-proofs-demonstration-3; 5 min 18 s, 519 MB | | | | | | | | mutant_proofs.rst |
| mutant-proofs-2 | qra_tile, qra_sequencer | RTL of a2ba291, script of a269dee on a clone of a20a963 | `make -j 2 mutant-proofs` with Yosys on one thread: 9 of 9 proved; 10 min 45 s, 517 MB | | | | | | | | mutant_proofs.rst |
| top-place-14 | qra_top | 4ac05b7, second clean checkout, run alone | placement; DEF and database identical to top-place-13's | -6.3 | -6.3 | | | | | | release_1_1_build.rst |
| top-cts-15 | qra_top | 4ac05b7, second clean checkout, run alone | clock tree; database identical to top-cts-14's | +20.4 | 0 | +14.8 | | | 28,303 | 3,741 | release_1_1_build.rst |
| top-groute-4 | qra_top | 4ac05b7, second clean checkout, run alone | global route; database identical to top-groute-3's | -78.1 | -5158 | -5.6 | 0 | | 28,934 | 3,799 | release_1_1_build.rst |
| top-route-11 | qra_top | 4ac05b7, second clean checkout, run alone | detailed route, extracted; database identical to top-route-10's, SPEF but for its date | -39.8 | -3128 | +1.1 | | 0 router markers | 28,934 | 3,799 | release_1_1_build.rst |
| top-eco-12 | qra_top | 4ac05b7, second clean checkout, run alone | ECO; database identical to top-eco-11's | -4.5 | -32 | +5.8 | | 0 router markers, no electrical miss | 28,937 | 3,800 | release_1_1_build.rst |
| top-vt-12 | qra_top | 4ac05b7, second clean checkout, run alone | Vt swap (414 cells), reports, GDS; `make top-checksums` equal to top-vt-11's, 78 of 83 files byte for byte the same, 5 differing only in dates | +17.6 (Vt stage's log) | 0 | +8.1 (Vt stage's log) | | no electrical miss | 28,937 | 3,800 | release_1_1_build.rst |
| tile-signoff-17 | qra_tile | bee2529 on the second build's tile (GDS written again without dates) | `signoff --only drc,lvs`: PARTIAL, 2 of 2 pass (`lvs` 7 of 7, `drc` 3 of 3) | | | | | 0 | | | release_1_1_build.rst |
| bench-2 | qra_top | ed2c417 (RTL of 9483558, gated bank clocks) | `signoff --only lock,design,bench,coverage,mutants`: 11 runs pass, coverage 99.7% / 99.2%, mutants 28 of 30 and 18 of 20, survivors 2, 29, 94 and 104 (29 is release 1.1's 28), bank mutants 11 and 15 caught; 21 minutes | | | | | | | | gated_bank_function.rst |
| four-state-1 | qra_top | RTL of ed2c417, script of 199aeae | `make four-state`: PASS, 984 samples; the release 1.1 script fails to compile `ICGx4_ASAP7_75t_SL`, and scratch copies fail with the cell left out of the list and with a latch as its model | | | | | | | | gated_bank_function.rst |
| mutant-proofs-3 | qra_tile, qra_sequencer, qra_bank | RTL of ed2c417, script of 81893a4 | `make -j 2 mutant-proofs`: 14 of 14 proved, among them the five bank proofs of clocks kept running; 18 min 30 s, 516 MB | | | | | | | | gated_bank_function.rst |
| mutant-proofs-demonstration-5 | qra_tile, qra_bank | RTL of ed2c417, script of 81893a4 | `make mutant-proofs-demonstration`: DEMONSTRATION PASS; the four tile miters as before, control-28 low, the five bank miters high in cycle 1; 7 min 31 s, 515 MB | | | | | | | | gated_bank_function.rst |
| bench-3 | qra_top | ed2c417 | `signoff --only lock,design,bench`: PARTIAL, `lock` 3 of 3, `design` 14 of 14, `bench` 15 of 15 in 321 s, 10.29 cycles per row | | | | | | | | word_rule_demonstration.rst |
| word-rule-demonstration-1 | qra_top | ed2c417 with the script before 4c51513, both designs verilated side by side | `tools/word_rule_demonstration.py`: PASS, as word-rule-demonstration-2; 546 s, 6.1 GB for the whole check | | | | | | | | word_rule_demonstration.rst |
| word-rule-demonstration-2 | qra_top | script of 4c51513 on ed2c417 | `make word-rule-demonstration`: PASS; without the word rule, RTL and netlist stop at 311 ns on bank 7, word 3; armed at the read clock edge the model stays silent through 138 same-word reads and the bench passes; 751 s, Verilator 3.2 GB | | | | | | | | word_rule_demonstration.rst |
| word-rule-bad-1 | qra_top | script of 4c51513 with 83c8e13's bank model (`--model`) | FAIL, as it must: neither RTL nor netlist stops, 2 of 4 runs not as expected; 757 s | | | | | | | | word_rule_demonstration.rst |
| bank-model-arming-1 | qra_top | script of 4c51513 on ed2c417 | `make bank-model-arming`: PASS, 21 of 21 runs (every bench test, and the workload from zeros, ones and 8 random starts); all 16 banks armed, at 0 ps from sign-off's start, none reporting; 493 s | | | | | | | | word_rule_demonstration.rst |
| tile-signoff-18 | qra_tile | e2abf0a on the tile of the third build of 4ac05b7 (release 1.1's tile), power taken at tile 15 | full `signoff`: FAIL on `record` alone (power 13.917 mW against 2.3303 recorded for tile 0); every other check passes, IR drop 0.327% | +17.6 `signoff` | 0 | +6.1 `signoff` | | 0 | 28,647 | 4,307 | release_1_2_first_build.rst |
| tile-signoff-19 | qra_tile | as tile-signoff-18, `--record` in the trial checkout | full `signoff`: PASS, 27 checks, power 13.917 mW at tile 15 | +17.6 `signoff` | 0 | +6.1 `signoff` | | 0 | 28,647 | 4,307 | release_1_2_first_build.rst |
| top-route-12 | qra_top | 4ac05b7, third build (release 1.1 baseline for power) | detailed route, killed by the kernel's out-of-memory killer at 21:52 beside Verilator builds | | | | | | | | release_1_2_first_build.rst |
| top-place-15 | qra_top | e2abf0a (gated bank clocks, row-load enable trees), tile of the third build of 4ac05b7 | placement: 32 bank gates beside their pins, 9 row-load enable nets cut into groups of at most 24 | -19.6 | -28 | | | | | | release_1_2_first_build.rst |
| top-cts-16 | qra_top | e2abf0a | clock tree: bank pairs 4 delay buffers each, insertion 570.2 ps at SS in the stage's report | +7.8 | 0 | +6.6 | | | 28,290 | 3,767 | release_1_2_first_build.rst |
| top-groute-5 | qra_top | e2abf0a | global route | -76.6 | -1394 | +12.3 | 0 | | 28,963 | | release_1_2_first_build.rst |
| top-route-13 | qra_top | e2abf0a | detailed route, extracted, 54 min beside the baseline's route | +6.7 | 0 | +7.7 | | 0 router markers | 28,963 | 3,839 | release_1_2_first_build.rst |
| top-eco-13 | qra_top | e2abf0a | ECO with the balanced clock nets routed before the repairs: +9.4 / +4.2 ps in the repairs, +9.3 / +5.9 ps after the final route; 79 min, 24.9 GB | +9.3 | 0 | +5.9 | | 0 router markers | 28,970 | 3,842 | release_1_2_first_build.rst |
| top-vt-13 | qra_top | e2abf0a | Vt swap (113 cells, 1 undone), reports, GDS | +24.1 (Vt stage's log) | 0 | +4.1 (Vt stage's log) | | | 28,970 | | release_1_2_first_build.rst |
| top-signoff-16 | qra_top | e2abf0a, first build with gated bank clocks, `--record` in the trial checkout | full `signoff`: FAIL, 26 passed; `routing` and `lvs` fail on one short (clock_root_out to link_direction[390]) and `clocks` on one register's clock slew (106.73 ps at TT, blocks_waiting[4]); power 306.62 mW, banks' Liberty power 23.81 mW, IR 1.52% | +24.1 `signoff` | 0 | +4.9 `signoff` | | 0 (drc) | | 3,842 | release_1_2_first_build.rst |
| top-cts-17 | qra_top | 0a5d328's tree stage on top-place-15's scan database | clock tree with a middle-trunk group: blocks_waiting[4] alone in middle_0, insertion 561.5 ps, skew 44.2 / 44.7 ps at SS / FF | +9.4 | 0 | +14.4 | | | | | release_1_2_first_build.rst |
| bench-status-1 | qra_top | 53cc3d5 with the locked testbench's `status` test in the bench list | `signoff --only lock,design,bench`: FAIL, `status` with 8 errors (4 reads of 0x00000100, 4 of 0x00000001), the other 15 pass | | | | | | | | status_and_shift_hold.rst |
| bench-4 | qra_top | 2fc1341 (waiting count taken straight from the slot bits) | `signoff --only lock,design,bench`: PARTIAL, `bench` 16 of 16 in 391 s, 10.29 cycles per row | | | | | | | | status_and_shift_hold.rst |
| bench-5 | qra_top | 2fc1341 | `signoff --only lock,design,bench,coverage,mutants`: PARTIAL, 5 passed; bench 16 of 16, coverage 99.7% / 99.2%, mutants 28 of 30 and 18 of 20, survivors 2, 29, 94 and 104 as in bench-2; 44 minutes at 4 threads | | | | | | | | status_and_shift_hold.rst |
| tile-signoff-20 | qra_tile | 53cc3d5 (tile RTL, scripts and constraints of 58106dc), rebuilt with each view in a session of its own, `--record` | full `signoff`: PASS, 27 checks; power 13.904 mW at tile 15, IR 0.334% | +24.0 `signoff` | 0 | +7.0 `signoff` | | 0 | 25,237 at synthesis | 4,308 | status_and_shift_hold.rst |
| top-place-16 | qra_top | 442b777 on tile-signoff-20's tile | placement | -34.4 | -193 | | | | | | status_and_shift_hold.rst |
| top-cts-18 | qra_top | 442b777 | clock tree: stopped on a bracket in the hclk root test | | | | | | | | status_and_shift_hold.rst |
| top-cts-19 | qra_top | 442b777 with the bracket mended | clock tree: hclk chain of 28 LVT buffers, hclk registers +35.6 / -60.4 ps from the tiles' mean at SS / FF; crossing hold +17.0 ps (hclk to clk) and +16.1 ps (clk to hclk, SS) | +11.7 | 0 | +14.5 | | | 28,466 | 3,768 | status_and_shift_hold.rst |
| top-cts-20 | qra_top | a63d8b9 | clock tree: hclk chain of 34 SLVT buffers, +39.5 / -33.5 ps; crossing hold +15.6 / +42.8 ps at FF, +167.5 / +18.2 ps at SS; 1,965 hold buffers | +11.5 | 0 | +14.5 | | | 28,456 | 3,767 | status_and_shift_hold.rst |
| top-groute-6 | qra_top | a63d8b9 | global route, two rounds of repair: 2,571 hold buffers (4.89%), worst setup endpoint g_tile[8].u_tile/rst_n; 28.5 min | -66.1 | -538 | +5.0 | 0 | | 29,159 | 3,838 | status_and_shift_hold.rst |
| mutant-proofs-4 | qra_top | 81ccdef (RTL of 2fc1341) | `make -j 2 mutant-proofs`: 14 of 14 proved, survivors 2, 28 (the bench's 29), 94 and 104 and the five bank clock-keeping mutants | | | | | | | | mutant_proofs.rst |
| own-checks-14 | qra_tile | tile of tile-signoff-20 | `make scan-shift-tile scan-paths-tile scan-paths-selftest`: PASS, 8 of 8 chains shift (4,173 flops), scan paths PASS, self-test 10 of 10 mutants fail | | | | | | | | status_and_shift_hold.rst |
| top-route-14 | qra_top | a63d8b9 | detailed route, extracted: 0 violations after the router's passes, hold -19.9 ps at SS; 45.5 min, 20.1 GB | +5.9 | 0 | -3.9 | | 0 router markers | 29,159 | 3,838 | status_and_shift_hold.rst |
| top-eco-14 | qra_top | a63d8b9 | ECO: repairs +8.1 ps setup, 8 hold buffers (worst `ahb_hrdata[27]`), then stopped after two rounds of clearing the hops' tracks, with `clock_root_out` still on the track of `link_direction[390]`; 164 min, 26.1 GB, no database written | +8.1 (repairs) | 0 | -2.2 (repairs, on estimates) | | | 29,174 | 3,843 | status_and_shift_hold.rst |
| top-eco-15 | qra_top | 47bede6's repair stage before its straight-wire test was mended, on top-route-14's database | ECO repairs: balance route with 17 hops held, no net left on their tracks; then every hop read as bent, stopped | | | | | | | | status_and_shift_hold.rst |
| top-eco-route-1 to -3 | qra_top | ECO route in a new session on top-eco-15's repairs, extracted wires kept | stopped: 306,380 violations in the first tenth of the first pass, then signal 11 | | | | | | | | status_and_shift_hold.rst |
| top-eco-route-4 | qra_top | 47bede6's ECO route on top-eco-15's repairs | detailed route from the guides; no result, the machine was shut down | | | | | | | | status_and_shift_hold.rst |
| ci-1 | both | 47bede6, clean clone, empty HOME | `.ci/run`: pass, 20.8 minutes beside the top's global route | | | | | | | | (this table) |
| tile-build-21 | qra_tile | 47bede6, new machine, empty build | synthesis to views: timing equal to tile-signoff-20's, 34.7 minutes of stage time before the views (route 27.4) | +21.2 (fill stage) | 0 | +7.0 (fill stage) | | | 25,237 at synthesis | 4,308 | status_and_shift_hold.rst |
| tile-signoff-21 | qra_tile | 47bede6 (database of tile-build-21), `--record` | full `signoff`: PASS, 27 checks; power 13.904 mW at tile 15; `runs/signoff.csv` unchanged | +24.0 `signoff` | 0 | +7.0 `signoff` | | 0 | 25,237 at synthesis | 4,308 | status_and_shift_hold.rst |
| top-place-17 | qra_top | 47bede6, new machine, empty build | placement, as top-place-16 | -34.4 | -193 | | | | | | status_and_shift_hold.rst |
| top-cts-21 | qra_top | 47bede6 | clock tree, as top-cts-20 | +11.5 | 0 | +14.5 | | | | | status_and_shift_hold.rst |
| top-groute-7 | qra_top | 47bede6 | global route, as top-groute-6; 33.3 min | -66.1 | -538 | +5.0 | 0 | | 29,159 | 3,838 | status_and_shift_hold.rst |
| top-route-15 | qra_top | 47bede6 | detailed route, extracted, as top-route-14; 67.8 min, 19.9 GB | +5.9 | 0 | -3.9 | | 0 router markers | 29,159 | 3,838 | status_and_shift_hold.rst |
| top-eco-16 | qra_top | 47bede6 | ECO repairs: 17 hops held, `clock_root_out` routed round them; 28 cells changed, 62 nets unrouted; report on estimates; 53.6 min, 24.1 GB | +8.1 | 0 | -2.2 (-4.4 in all; +5.3 at SS) | | | 29,174 | 3,843 | status_and_shift_hold.rst |
| top-eco-route-5 | qra_top | 47bede6 | ECO route from the repairs' guides: stopped after the sixth pass on 3 M3 spacing markers to VSS; 55.9 min, 19.8 GB | | | | | 3 router markers | | | status_and_shift_hold.rst |
| top-eco-route-6 | qra_top | 2878ef3's marker step, run by a trial script on top-eco-route-5's stopped database | the 3 marked nets routed again: 64, 60, 60, 2, 2 and 0 violations in the router's passes, 17 hops straight, fill, scan chains as listed, no pin over its slew or capacitance limit; 51.2 min, 20.5 GB; not the flow's own run | +11.7 | 0 | +8.0 (+3.3 at SS) | | 0 router markers | 29,174 | 3,843 | status_and_shift_hold.rst |
| top-eco-route-7 | qra_top | 2878ef3 | the flow's ECO route with the marker step, from top-eco-16's repairs; ended with the machine, no result | | | | | | | | status_and_shift_hold.rst |
| top-eco-route-8 | qra_top | 2878ef3 (build of 47bede6 kept) | the flow's ECO route again: the same passes and 3 markers as top-eco-route-5, then a marker round in the same session that ended on the same 3 markers after 40 minutes; stopped in its second round | | | | | 3 router markers | | | status_and_shift_hold.rst |
| top-eco-finish-1 | qra_top | 7cdb4da's finishing stage on top-eco-route-5's routed database | the 3 marked nets routed again in a new session: 64, 61, 60, 2, 2 and 0 violations, 17 hops straight, fill, no pin over its limits; 45.0 min, 20.5 GB | +11.7 | 0 | +8.0 (+3.3 at SS) | | 0 router markers | 29,174 | 3,843 | status_and_shift_hold.rst |
| top-vt-14 | qra_top | 7cdb4da (database of top-eco-finish-1) | Vt swap (9 cells), reports, GDS; one failing endpoint, -2.9 ps of hold in `shift` at SS on `scan_in[0]` | +21.8 | 0 | +7.3 | | | 29,174 | 3,843 | status_and_shift_hold.rst |
| top-signoff-17 | qra_top | 7cdb4da (database of top-vt-14) | `signoff --record`, stopped after 7 minutes when the reports showed the miss; no result | | | | | | | | status_and_shift_hold.rst |
| ci-2 | both | 7cdb4da, clean clone, empty HOME | `.ci/run`: stopped for 0567a0b, no result | | | | | | | | (this table) |
| top-report-1 | qra_top | 0567a0b (database of top-vt-14) | `make top-report`, six modes and corners: every endpoint met; `shift` hold +3.3 ps at SS | +21.8 | 0 | +7.3 | | | | | status_and_shift_hold.rst |
| ci-3 | both | 0567a0b, clean clone, empty HOME | `.ci/run`: pass, 26 minutes beside the top's sign-off | | | | | | | | (this table) |
| top-signoff-18 | qra_top | 0567a0b (database of top-vt-14), `--record` | full `signoff`: PASS, 29 checks; 306.3 mW; IR 1.51%; `runs/signoff.csv` renewed (b53016c) | +21.8 `signoff` | 0 | +7.3 `signoff` (+3.3 in `shift` at SS) | | 0 | 29,174 | 3,842 | status_and_shift_hold.rst |
| own-checks-15 | both | 0567a0b (databases of tile-signoff-21 and top-signoff-18) | scan shift and paths of the top, straight crossings and their demonstration, level cells, flat timing, clock tree: every check PASS | +18.7 (flat) | | +7.9 (flat, FF) | | | | | status_and_shift_hold.rst |
| handoff-3 | both | 3f480dd, databases of tile-signoff-21 and top-signoff-18 | `make handoff`: views, SPEF, netlists, GDS and 12 corner SDCs, manifest naming 3f480dd | | | | | | | | status_and_shift_hold.rst |
| ci-4 | both | b148838, clean clone, empty HOME | `.ci/run`: pass, about 16 minutes | | | | | | | | (this table) |
| view-check-3 | both | 3f480dd's hand-off views (handoff-3) against flat timing | `make -k view-check`: PASS at SS and FF; no hop reads better through the views, worst hold -2.5 / -2.1 ps against flat | | | | | | | | status_and_shift_hold.rst |
| handoff-sdc-3 | both | hand-off of handoff-3 | `make -j 2 handoff-sdc-check`: PASS, 8 of 8 within 0.002 ps of the project's SDCs; top hold at FF 1.724 ps with the tile's early views | | | | | | | | status_and_shift_hold.rst |
