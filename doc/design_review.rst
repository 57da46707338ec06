==========================
Camaqua-QRA design review
==========================

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through the plan and recomputed its budgets, and
reported only faults that it could show with a failing case. Findings 1 to 12
are those of the design review of the plan. Findings 13 to 15 come from a
second review of the plan, all found by reading, with nothing run. Findings 16
to 19 come from a review of two later changes (the ingress row register as
tile 0's row bus, and one egress wave per R row), by reading and with a copy
of the schedule model and a 12-tile build. Findings 20 to 23 were found on the
release 1.0 databases, by runs of the flow's and the hand-off's own timing.
Finding 24 was found on the first build with the release 1.1 changes.
Findings 25 to 27 were found in the power figures and the bank wrapper of
release 1.1 before the bank clocks were gated. Findings 28 to 34 come from a
review of the gated bank clocks, which saw only the requirements, the
specification and the change, and worked its cases with the kit's tables and
small timer runs of its own. Findings 35 to 38 are the release 1.2 work of
power recovery itself, one for each part of it, and finding 39 was found on
the first build with gated bank clocks. Findings 40 and 41 were found on the
top of release 1.2 with gated bank clocks, by a sweep of STATUS reads and by
reading the shift mode's constraints. The fixes below are part of the
specification.

A finding closes when the test or run in its last column exists and passes.
The status column says which findings have reached that point, and reads
"open" until the covering test has been seen to pass.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The vectoring tile started its rotator one cycle early to catch up with
       its registered direction bit. A pass 3 wave launched in cycle 100 and a
       pass 5 wave launched in cycle 101 then both claimed tile 5's input
       stage and bank ports in one cycle. This happens whenever the pass rises
       from one launch to the next, about one launch in five on the bench
       workload.
     - serious
     - The vectoring tile loads each direction bit from the sign of the new
       ``y`` at the edge that loads ``y``, so all tiles run on the same
       offset. The diagonal of R is not negative, so the quadrant bit is dropped
       and the chain carries 26 bits.
     - The tile's assertion against double claims, held in all bench runs.
       Bench run workload has rising-pass launches.
     - closed: passes in every bench run of top-signoff-10 (15 of 15, a2ba291)
   * - 2
     - Rows of a staircase ran one after another. A child's row leading at
       column ``t`` waited about 67 cycles for row ``t-1``'s pass ``t`` and
       its writeback, and only two rows could wait at the ingress. A small
       model of the issue rules gave 47 to 52 cycles per row against the
       target of 12.
     - serious
     - A first touch of an R row is a move. Rows arrive with non-increasing
       leading columns, and the egress sends R rows last first. Rows that
       cannot start park in residual entries. The bench workload is two
       children's blocks and ``TILES`` measurement rows per frontal, and a
       schedule model sizes the row table before the sequencer RTL.
     - The schedule model run on the bench workload, then bench run workload
       (``row_cycles`` against the target).
     - closed: 10.05 cycles per row in the model, 10.29 in bench run
       workload (top-signoff-10, a2ba291)
   * - 3
     - Backpressure that stopped all issue could lose a residual or deadlock.
       A row whose next pass was booked came out of the rotator after egress
       TREADY fell, with no wave to carry it and no entry to hold it. With a
       full row table and a new row at the ingress, no row could finish.
     - serious
     - The launch cycle in which a residual returns belongs to its row, which
       relaunches, parks or takes a pass-through wave. Backpressure stops only
       the admission of new rows and frontals and the egress reads.
     - Bench run stalls, with the tile's assertion that no occupied residual
       entry is written.
     - closed: passes in bench run stalls (top-signoff-10, a2ba291)
   * - 4
     - The row table and the residual buffer were too small. At 12 cycles per
       row a model had 37 active rows on average and 19 to 22 waiting at
       peak, against 32 rows and 16 entries.
     - serious
     - Rows in the rotator hold no entry. The row table holds 48 rows, 32 in
       the loop and 16 parked. The residual loop equals the R read-to-read
       gap, so a row that follows another does not wait.
     - The schedule model's occupancy figures, and bench run workload.
     - closed: peak 39 rows and 16 parked in the model, bench run workload
       (top-signoff-10, a2ba291)
   * - 5
     - The top's chains could not hold its flops. With one chain kept to the
       fabric domain (at most 350 flops), 3,750 core flops were left for five
       chains of 700.
     - serious
     - One top chain holds the fabric flops and then core flops behind a
       lockup latch. Deep storage moved into the tiles, and the top's flops
       are budgeted at 3,850 of 4,200.
     - The scan shift simulation through each chain, and the scan stage,
       which stops when the flops do not fit six chains of 700.
     - closed: ``make scan-shift-top`` passes all six chains, at most 647
       flops (top-vt-7, a2ba291). CI checks only the tile's chains.
   * - 6
     - A core reset alone in mid-frontal broke the stream framing. Rows 0 to
       9 were taken, the reset pulsed, and row 10 was taken as a first row
       with no exponent. A block cut after 12 of its 32 beats ran into the
       next block before TLAST.
     - serious
     - The ingress TUSER has a start-of-frontal bit and the egress TUSER a
       start-of-block bit. After a core reset the ingress drops beats until a
       start of frontal and counts them, and the interface specification says
       what is lost.
     - Bench run core_reset, with an access in the first cycle after the
       reset ends.
     - closed: passes in bench run core_reset (top-signoff-10, a2ba291)
   * - 7
     - The egress sent bank halves that no pass had written as the
       lower triangle. ``R[8][5]`` and ``R[9][5]`` lie in a word of bank 5
       that no pass writes.
     - minor
     - The egress writes zero for ``R[p][k]`` with ``k < p`` and for R rows
       that no row reached.
     - Bench run short_frontal, which compares whole blocks with fewer rows
       than columns.
     - closed: passes in bench run short_frontal (top-signoff-10, a2ba291)
   * - 8
     - Passes ``2m`` and ``2m+1`` share a bank word, and the issue rules let
       one wave read it in the cycle another wrote the other half.
     - minor
     - The word rule of the sequencer forbids it, and the bank model flags it.
     - The bank model's check, in all bench runs.
     - closed: passes in every bench run of top-signoff-10 (15 of 15, a2ba291)
   * - 9
     - A short fabric reset could leave a stale acknowledge in a register
       handshake, so a write in the first cycle after the reset ended OKAY
       and did not reach the core.
     - minor
     - Either reset clears both sides of each handshake, and the slave holds
       HREADYOUT low on a core-side access until the handshake is idle.
     - Bench run fabric_reset, with a fabric reset during a write and a write
       in the first cycle after it.
     - closed: passes in bench run fabric_reset (top-signoff-10, a2ba291)
   * - 10
     - The top outline was 2.9:1, not about 2.7:1.
     - minor
     - The outline is set to about 2.7:1, with a 70 um south strip.
     - The top's floorplan check, ``make check-top``, which CI does not run
       because CI places only the tile.
     - closed: passes on top-place-3 (3f2e5ec), 750.16 by 277.29 um,
       2.705:1
   * - 11
     - All the bank's pins are on its ``x = 0`` edge in M4, so an upright
       bank cannot face its tile.
     - minor
     - Banks stand in pairs, one MY and one R0, with their pin edges facing a
       shared gap.
     - The orientation and bank-pair rules of ``make check-top``.
     - closed: passes on top-place-3 (3f2e5ec), 8 bank pairs facing their
       gap
   * - 12
     - A 0.144 um pin pitch is not on the M6 track grid.
     - minor
     - Pins are at 0.144 um on M4 and 0.192 um on M6.
     - The pin placement and the straight-crossing script.
     - closed: ``make crossings-straight`` passes on top-vt-7 (a2ba291),
       with 7,784 of 7,784 hops and 904 of 904 bank crossings straight.
   * - 13
     - A core reset between the two beats of a row left the ingress pairing
       each later beat 1 with the next row's beat 0, so all later rows were
       misaligned.
     - serious
     - The start bit is set only on beat 0 of a frontal's first row. After a
       reset the ingress discards beats until a beat with that bit and pairs
       from it.
     - Bench run core_reset
     - closed: passes in bench run core_reset (top-signoff-10, a2ba291)
   * - 14
     - An AHB access in the first ``hclk`` cycle after ``hresetn`` rose was
       lost, because the slave's reset passed a synchroniser and still held
       the slave.
     - minor
     - ``hresetn`` must be released synchronously to ``hclk`` and resets the
       slave directly. The core sees it through a synchroniser.
     - Bench run fabric_reset
     - closed: passes in bench run fabric_reset (top-signoff-10, a2ba291)
   * - 15
     - A core reset of two ``clk`` cycles, shorter than one ``hclk`` period,
       cleared only the core half of a handshake, so a waiting write could be
       performed again after the reset.
     - minor
     - Each reset sets a flag in its domain that holds both halves
       cleared until the other domain has acknowledged it, and a waiting
       access ends with ERROR.
     - Bench run fabric_reset
     - closed: passes in bench run fabric_reset (top-signoff-10, a2ba291)
   * - 16
     - After the egress moved to one wave per R row, the specification still
       described one wave per bank word, so a bench written from it would
       expect 8 EGRESS launches per block at 16 tiles and see 16.
     - minor
     - The egress passage and the throughput figures now describe one wave
       per R row and the costs that follow.
     - Bench run workload, which counts the EGRESS reads of every block at
       the egress port against ``TILES``
     - closed: passes in bench run workload (bench-1, 55ab6d4)
   * - 17
     - With the ingress taking a row every four cycles, the model gives 8.59
       to 8.72 cycles per row at 12 tiles and the RTL 8.31 to 8.92 over four
       seeds, against the target of 9.
     - minor
     - ``TILES`` is 16, where the model gives 10.5 and the bench 10.29 against
       12. A 12-tile build would start the ingress check a cycle earlier.
     - Bench run workload
     - closed at 16 tiles (top-signoff-10, a2ba291). No committed run
       builds 12 tiles, so that margin is not tested.
   * - 18
     - A core reset between beat 0 and beat 1 of a row, with the start bit set
       on beat 1, made the ingress take beat 1 as a start beat and splice
       every later row from two rows.
     - serious
     - The start bit must be 0 on beat 1, and only the other beat-1 TUSER bits
       are ignored.
     - Bench run core_reset (reset between the beats)
     - closed: passes in bench run core_reset (top-signoff-10, a2ba291), whose
       cases keep bit 4 low on beat 1
   * - 19
     - STATUS busy read 0 while the ingress held beat 0 of a row and nothing
       else was in flight, against the interface's wording.
     - minor
     - The interface now says that a row waiting at the ingress does not set
       busy.
     - Bench run registers, which reads STATUS with beat 0 of a row taken
       and beat 1 held back, first by the source and then by a pause
     - closed: passes in bench run registers (bench-1, 55ab6d4)

   * - 20
     - The hand-off SDCs sourced a procedure of the sign-off command for the
       mean register arrival, so a chip-level timing run without that
       command could not read them.
     - serious
     - ``make handoff`` writes SDCs of each level, mode and corner in which
       every port budget is a number against a named clock, with the
       corner's arrival folded in. The project's own SDCs keep their form.
     - ``make handoff-sdc-check``, and its demonstration with a wrong budget
     - closed: on the release 1.1 build of 4ac05b7, 8 of 8 within
       0.002 ps, and the demonstration fails on the ingress buses
       (handoff-sdc-2); on the release 1.0 databases likewise
       (handoff-sdc-1)
   * - 21
     - The tile's views gave no pin a slew or capacitance limit, and sign-off
       times the top through them, so no run judged a top net at a tile pin.
       On release 1.0 the flow read 1,664 ps at the north tiles'
       ``scan_en`` pins, 605 ps at ``scan_in`` pins and 510 ps at the tied
       ``ft_n_*`` inputs, whose tie cells stood 100 um away.
     - serious
     - Every view pin carries the tile's own limit, a north strip of four
       rows takes the tie cells beside their pins, and the ECO sizes drivers
       for tile pins too.
     - Sign-off's electrical check on the top, through the new views
     - closed: on the release build of 4ac05b7 the top's electrical check
       passed 13 of 13 through the new views, worst slew 313.0 ps at FF
       (top-signoff-14); on the build of 24b1c5c it had failed on 45 pins
       of one wide net that the ECO had routed anew (top-signoff-12)
   * - 22
     - ``scan_en`` was held constant in both modes, so no run timed its tree
       or judged its slew. With it free, the release 1.0 layout read 1,676 ps
       at tile 8's ``scan_en`` buffer and missed hold by 5.3 ps at a top SE
       pin at FF.
     - serious
     - The shift mode leaves ``scan_en`` free at both levels, with 2.0 ns
       at the top's port and 2.5 ns at the tile's, and the flow repairs its
       hold. Flat timing in ``shift`` reports the tree by pin group.
     - Sign-off's ``shift`` mode at both levels and ``make flat-timing`` in
       ``shift``
     - closed: on the release build of 4ac05b7 both levels' sign-off
       passed with ``scan_en`` free in ``shift`` (tile-signoff-15,
       top-signoff-14), and flat across both levels every SE pin and
       clock-gate test pin settled with at least 5,641.3 ps of setup slack
       and at most 262.0 ps of slew at SS and FF (own-checks-13)
   * - 23
     - Two builds of one commit placed ``row_occupancy[5]`` R0 and MY, and
       every later stage differed, because ``optimize_mirroring`` took nets of
       equal length in the order of their addresses.
     - minor
     - The placement stage makes the same pass with ties taken by net id.
     - Three placements that rebuilt the release placement, chains and tree
       bit for bit (runs/top_rebuild.rst), and two full builds compared by
       ``make top-checksums``
     - closed: two builds of 4ac05b7 from clean checkouts, the second run
       alone, gave the same ``make top-checksums`` file (placement DEF,
       chains, final DEF, netlist and GDS), and 78 of the 83 databases,
       netlists, views and reports that both wrote are byte for byte the
       same, the rest differing only in dates (top-vt-11, top-vt-12,
       runs/release_1_1_build.rst)
   * - 24
     - With tile 8's input slew limit in its view, placement put a buffer on
       206 of the 556 east-turn connections, and the straight-crossing check,
       which took the turn as one net, failed them on the build of 24b1c5c.
       The specification allows wire and buffers between two tiles.
     - minor
     - The check lets a turn connection pass through non-inverting buffers,
       each with one input and one output, on nets of one driver and one
       load routed to both pins. The channel hops keep the one-net rule.
     - ``make crossings-straight`` and ``make
       crossings-straight-demonstration``
     - closed: passes on the release build of 4ac05b7, 556 of 556 turn
       connections with 206 through buffers, and the demonstration fails on
       an inverter and on a second load (own-checks-13, crossings-bad-2)

   * - 25
     - The bank model armed its read-during-write check at a read clock edge
       with both enables low. With ``rclk`` gated by the read enable no such
       edge comes, so the check would stay off in every run, and a broken
       word rule would pass the bench (the masked write keeps the other half)
       while the macro returns unknown data.
     - serious
     - The model arms on the level of both enables known low, which happens
       in reset.
     - ``make word-rule-demonstration``: a scratch design with the
       sequencer's word rule disabled must stop on the model's error on RTL
       and on a netlist, and the old arming must stay silent there
     - closed: without the word rule RTL and netlist stop on the model's
       error at 311 ns, the read-clock arming stays silent through 138
       same-word reads, and the release 1.1 model fails the check
       (word-rule-demonstration-2, word-rule-bad-1)
   * - 26
     - The existing clock gate wrapper fixes ``ICGx1_ASAP7_75t_R``. Into the
       macro's 25 fF clock pin it gives 184 ps of delay and 357 ps of slew at
       SS, over the macro's own 227 ps and the design's 320 ps limits, and
       clock gates are kept from every repair step.
     - serious
     - The bank gate has a wrapper of its own, ``qra_bank_clock_gate``, with
       ``ICGx4_ASAP7_75t_SL`` (48 ps and 68 ps at SS), placed beside its pin.
     - sign-off's slew and clock checks and ``make clock-tree`` on the first
       build with gated bank clocks
     - open
   * - 27
     - The tile's sign-off run named ``dut.g_tile[0].u_tile`` for its power,
       and the top takes every tile copy at that run's power. Tile 0 takes
       part only in pass-0 waves and egress reads, so release 1.1's 2.33 mW a
       tile, its 192 mW at the top and the tile's IR drop rested on the
       idlest copy.
     - serious
     - The tile's run names tile 15, which takes part in every wave, and a
       flat power run of the project reads all 16 copies with their own
       activity, so a bound and the array's own figure stand side by side.
     - the power baseline on release 1.1's databases (runs/power_baseline.rst)
     - open
   * - 28
     - The enable of a north bank comes from a tile register through the
       south tile's feedthrough. The tile's output budgets (265 ps and 95 ps
       after the tile) were set for the macro's pins, while the gate sees the
       edge about 48 ps earlier and needs about 45 ps of setup, so the budget
       left the enable about -40 ps at the gate.
     - minor
     - The enables get budgets of their own, 305 ps and 135 ps. The release
       1.1 tile meets them with at least 32.1 ps at SS.
     - the tile's own sign-off on the new constraints, and flat timing at the
       gates' ``ENA`` pins
     - open
   * - 29
     - With the gate's delay in the bank's clock path, the macro pins would
       come up to 48 ps late at SS unless the pair's head runs earlier, which
       costs the bank inputs hold at FF and the read data setup in the tiles.
     - minor
     - The bank pair heads drive the gates, and the tree stage aims the macro
       pins behind them at the tiles' earliest registers, as before.
     - the tree stage's report of the bank groups on the first build with
       gated bank clocks
     - closed: each bank pair kept four delay buffers, the head's lighter
       load taking back most of the gate's delay, and the macro pins came
       within +3.4 to +16.1 ps at SS and -4.0 to -12.3 ps at FF of the
       tiles' earliest registers after the ECO (top-cts-16, top-eco-13)
   * - 30
     - In a two-state simulator the level-armed check arms at time zero when
       both random enables come up low, and can then judge the few cycles
       before reset reaches the tiles. The edge-armed check had the same
       exposure.
     - minor
     - None in the design. Sign-off's bench starts every variable at zero,
       so all 16 banks arm at 0 ps there. From random starts 3 to 6 banks
       arm at time zero and none reported in 8 seeds. The weakness is
       listed.
     - ``make bank-model-arming`` (every bench test and the workload from
       zeros, ones and 8 random starts)
     - open, listed as a weakness; bank-model-arming-1 passes 21 of 21 runs
   * - 31
     - A timing violation at a gate makes its latch unknown, and the model
       took the resulting clock edge from or to X as a clean edge.
     - minor
     - The model treats such an edge as an unknown enable and corrupts the
       read data or the memory.
     - none yet beyond the bench and four-state runs, which pass
     - open
   * - 32
     - The gates' test enable is tied low, against the wrapper of the tiles'
       gates, which takes ``scan_en``. The gate and its enable are seen only
       through the black-box macro, so their faults are not testable by scan.
     - note
     - The macro is on no scan chain, so shift needs no bank clock, and the
       enables decide its edges in shift as in function. The reason is given
       in the specification, section Gated bank clocks.
     - the specification
     - closed
   * - 33
     - A mutant that only keeps a bank clock running (enable stuck at 1, test
       enable at 1, gate bypassed) changes no output, so the bench cannot see
       it.
     - minor
     - Proofs at the bank's ports show that each such mutant leaves the
       macro's reads and writes unchanged.
     - ``make -j 2 mutant-proofs`` (five bank proofs) and ``make
       mutant-proofs-demonstration`` (five bank miters that must fail)
     - closed: 14 of 14 proved, the five bank miters fail in cycle 1
       (mutant-proofs-3, mutant-proofs-demonstration-5)
   * - 34
     - The gates' clock pins sit between the tree and the macro pins. The
       clock check counts the sinks in both netlists and must not count 32
       more.
     - note
     - The macro pins behind the gates are the sinks, as before.
     - ``make clock-tree`` on the first build with gated bank clocks
     - open
   * - 35
     - Where the power goes in release 1.1, on a representative tile.
     - note
     - Sign-off's power with tile 15 and the project's flat power of all 16
       copies, re-measured on release 1.1's databases.
     - runs/power_baseline.rst
     - open
   * - 36
     - Gated bank clocks: the banks' Liberty power is at most 40% of release
       1.1's and the top's at least 20% below it.
     - note
     - Section Gated bank clocks.
     - the top's sign-off of the first build with gated bank clocks
     - open: banks' Liberty power 23.81 mW, 25% of release 1.1's 94.4 mW;
       top 306.62 mW, 18.8% below 377.4 mW, short of 20% (top-signoff-16)
   * - 37
     - Recovery beyond the banks, judged on the busiest tile and the flat
       figure.
     - note
     - Not started.
     - none yet
     - open
   * - 38
     - Closure of the new build: every target of release 1.1 met again, the
       row-load enable with a planned buffer tree, the ECO's setup repair on
       routed clock nets.
     - note
     - The placement builds the row-load enable's tree, and the ECO routes
       the balanced clock nets before its repairs.
     - ``make -k signoff`` of the release build
     - open: the build of 0567a0b passes sign-off, with the short of
       finding 39 and the register's clock slew gone, and meets every
       target of release 1.1 (top-signoff-18, own-checks-15); the release
       build has not run

   * - 39
     - On the first build with gated bank clocks the ECO's routes left the
       clock root net with an M4 jog on the track of the hop
       ``link_direction[390]``. The ECO then laid that hop straight over the
       jog, because laying a hop straight replaces its wire without looking
       at other nets on the track, and sign-off's LVS found the short.
     - serious
     - After laying hops straight, the ECO finds every other net with a
       shape on their tracks, takes its wire away and routes it again, and
       stops if one remains. The Vt stage stops on any such net. On the
       first build's database the search names exactly ``clock_root_out``.
     - sign-off's ``lvs`` and ``routing`` on the next build
     - closed: the ECO holds the bent hops straight as special nets while
       the router runs (47bede6), and ``clock_root_out`` was routed round
       the held hop (top-eco-16). The route's leftover markers are cleared
       in a session of its own (7cdb4da, top-eco-finish-1). Sign-off's
       ``lvs`` and ``routing`` pass on the build of 0567a0b
       (top-signoff-18)
   * - 40
     - One frontal of one row, its block held until R row 0's two beats are
       ready, and a STATUS read swept round the last beat: a read sampled
       two cycles after the edge that takes beat 31 returns ``0x00000100``,
       busy clear with one block waiting. A read swept round the frontal's
       completion returns ``0x00000001``, busy with the frontal counted
       nowhere. The waiting count was a register loaded from the queued and
       complete bits, so it moved a cycle after busy and the frontal count.
     - serious
     - The waiting count is taken straight from the queued and complete
       bits, so every field moves at the same edge.
     - bench test ``status`` (48 reads round each moment)
     - closed: fails on the old RTL (bench-status-1), passes (bench-4)
   * - 41
     - In ``shift`` the capture cycle runs with ``scan_en`` low, so the
       ``clk`` flops that load from ``hclk`` flops (the host core's
       synchroniser first stages, ``control_q`` and ``read_data_q``) capture
       on the same tester edge as their drivers. The shift constraints took
       the hold checks off every crossing D pin, and ``hclk``'s short tree
       left those paths 250 to 350 ps short of hold at FF, so a pattern that
       observes them fails on good parts.
     - serious
     - The exceptions are gone from the shift constraints and the hand-off
       SDC. ``hclk``'s root gets a delay chain that brings its registers to
       the core registers' mean arrival, and the flow repairs hold across
       the two clocks with the functional paths. With that chain,
       ``scan_in[0]``, which feeds the first flop of top chain 0 on
       ``hclk``, is timed on ``hclk`` in the shift constraints too, as in
       the functional ones (0567a0b).
     - sign-off's ``slack`` in ``shift`` at SS and FF
     - closed: +3.3 ps of hold in ``shift`` at SS and +7.3 ps at FF
       (top-signoff-18)

The design review of the plan also checked and found sound the pass counts and
the order argument for bit exactness, the bank addressing of 16 slots by 8
words, writeback at 33 to 35 cycles against the limit of 40, the Q3.28 range in
36-bit words, the CORDIC range with non-negative ``x``, tile area and scan,
tile edge pins, hop timing at SS and hold at FF, the bank read path through
the feedthrough, an insertion delay of about 480 ps, the IR-drop split and the
SLVT share.

Later changes to the architecture are reviewed the same way, and their
findings are added to this table.
