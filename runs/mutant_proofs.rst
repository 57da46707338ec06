Proofs of the top's surviving mutants
=====================================

The mutant check of top-signoff-8 (``signoff`` 1.6d, seed 0) leaves four survivors in ``qra_top``. Its
own equivalence proof of each one runs on the whole top and stops at its 20-second limit with no verdict,
and no bench run can see them because the bench may not reach inside the design. We settle them with a
project check, ``make -j 2 mutant-proofs`` (``tools/mutant_proofs.py``), which proves at the ports of one
tile that each mutant changes nothing that the top reads. Every proof below was proved. The rest of this
record says what each mutant does, why it cannot show, how the proofs are built, and what they rest on.

The mutants
-----------

=======  =========  ======================================================================================
Mutant   Tile       Change
=======  =========  ======================================================================================
2        8          ``final_enable = gain3_kind != KIND_IDLE`` with bit 2 of ``gain3_kind`` inverted
28       15         ``gain2_vectoring`` stuck at 0
94       1          ``g_stage[19].stage_enable`` stuck at 1
104      3          ``g_loop[0].source_valid`` stuck at 1
=======  =========  ======================================================================================

**2.** Only ROTATE, MOVE and PASS waves enter the rotator, so ``gain3_kind`` never has bit 2 set and the
mutant's enable is always high. The final stage then reloads in idle cycles from the third gain stage,
which still holds the last wave unless a reset dropped a wave between the second and third gain stages.
Its readers (the bank write registers and the first loop stage) load only when ``result_kind`` is not
IDLE, and in that cycle both designs hold the same wave. This one needs no rule from the rest of the top.

**28.** ``gain3_vectoring`` stays low, so the residual of a vectoring wave comes out as the rounded y
instead of exact zero. The residual only enters the loop, and a loop operand is read only by the next
wave of the same row, which the sequencer launches ``LOOP_CYCLES`` (34) cycles later with the next pass
(after ROTATE or MOVE) or the same pass (after PASS). A row that vectored at tile j comes back with pass
j+1, which tile j does not take. In tile 15 the vectoring pass is the last one, so the row leaves.

**94.** Stage 19's gate is always open, so the stage 20 registers and ``direction[20]`` load every cycle.
Inside tile 1 the stage 20 registers are read only when stage 20 holds a wave, which loaded them in both
designs. ``direction[20]`` is also the tile's port ``chain_out_direction[20]``, so this mutant does show
at the tile's ports. Tile 2 reads that bit only into its own ``direction[20]``, and uses it only for a
ROTATE wave that it does not vector. Such a wave passed tile 1 a cycle earlier and loaded the bit there
in both designs. Other waves leave a different bit in tile 2's ``direction[20]``, which goes on east in
the same way and ends unread at tile 15.

**104.** The first loop stage loads ``result_y`` every cycle, and with ``loop_valid[0]`` then high after
reset, the second stage does too. ``loop_data`` is read only by a wave with source LOOP, and the rule of
28 puts the same row's residual in the second stage exactly then, in both designs.

So 2 holds for any tile inputs, while 28, 94 and 104 hold only for the inputs that the top gives. The
proofs state those inputs as two rules at the tile's chain ports.

* Loop rule. A valid wave with source LOOP and kind ROTATE, MOVE, PASS or PARK at ``chain_in`` in cycle t
  has a valid ROTATE, MOVE or PASS wave at ``chain_in`` in cycle t-34, whose pass is at most the later
  pass and, for a ROTATE wave, less than it, and ``rst_n`` is high from cycle t-35 to t-2.
* Direction rule. Bit 20 of ``chain_in_direction`` is read in cycle c only if ``chain_in`` carried a
  valid ROTATE wave with pass below ``tile_index`` in cycle c-22, with ``rst_n`` high from c-23 to c-2.
  The guarantee on ``chain_out_direction[20]`` is the same with ``chain_out`` and pass at most
  ``tile_index``.

Method
------

Each proof reads the tile (or the sequencer) with Yosys (``read_slang -D SYNTHESIS``, ``proc``,
``flatten``), once from ``rtl/`` and once from a scratch copy under ``build/mutant_proofs/NAME/mutant``
in which the mutant's one line is edited. The mutations are the command's, written as RTL:

=======  ==============================================================================================
Mutant   Edit
=======  ==============================================================================================
2        line 471 of ``qra_rotator.sv``: ``(gain3_kind ^ 3'b100) != KIND_IDLE``
28       line 449: ``gain3_vectoring <= 1'b0;``, the only reader of ``gain2_vectoring``
94       line 196: ``(i == 19) || (stage_kind[i] != KIND_IDLE)``
104      line 311 of ``qra_tile.sv``: ``source_valid = 1'b1``, in ``g_first`` (``g_loop[0]`` only)
=======  ==============================================================================================

A script then folds each clock gate into the flops it clocks. The RTL has two gate cells,
``ICGx1_ASAP7_75t_R`` in the tiles (``qra_clock_gate``) and ``ICGx4_ASAP7_75t_SL`` on the bank clocks
(``qra_bank_clock_gate``), and the kit's Liberty gives both the same function. Each is a latch that
passes ``ENA | SE`` while ``CLK`` is low, so its flops load exactly when that is high at the edge. The
script reads both cells as black boxes and folds them alike, and any other gate cell on a flop's clock
stops it. ``scan_en`` is held at 0, as ``[[inserted]]`` holds it for the command's simulations. The bank
gates tie ``SE`` low in the RTL, so nothing is held there. Every flop then takes a start
value in the first cycle. An ungated flop that three cycles of ``rst_n`` low leave known, from any
state and with unknown inputs, starts at that value (a Yosys ``sim`` run finds them). Every other flop
starts at a free value that both copies share. That includes the residual buffer, every gated flop
(the simulation cannot tell whether an unknown enable opens its gate) and the tile's own reset register.
So each proof starts from the state after reset, with the same unknown contents in both designs, and
``rst_n`` stays a free input from the first cycle, which covers a reset in mid-traffic.

A small Verilog harness under ``tools/mutant_proofs`` compares the two copies, and ABC proves that
the miter output never rises. The two-copy tile miters go to ``dprove``, whose signal correspondence
merges the copies' datapaths, the small single-copy miters to ``pdr``, and the sequencer to a bounded
check of 41 cycles with a 40-step induction (``bmc3``, ``ind``). All inputs are free, except that
``tile_index`` is free in the first cycle and held after it, as the top ties it, so every tile proof
covers every tile.
A rule on the inputs is applied by dropping the wave that breaks it, so the copies see every input
sequence that keeps the rule and no other.

The rules look back 22 and 34 cycles, which the equivalence engines handle poorly on a full tile. Each
rule is therefore turned into a condition on the unmutated tile's own registers, and a single-copy
proof shows that the port rule gives that condition:

* Loop read. When a loop wave that the tile takes is at ``chain_in``, ``loop_valid[0]`` is set and the
  residual in the first loop stage came from a wave that did not vector (``gain3_vectoring`` two cycles
  earlier).
* Direction read. Stage 19 holding a ROTATE wave that the tile does not vector implies the direction
  rule at the west port, and the guarantee at the east port implies that stage 20 holds a ROTATE wave.

=================  ===========================================================================================
Proof              Statement
=================  ===========================================================================================
mutant-2           Mutant 2 equals the tile at every output, for any inputs
mutant-94          Mutant 94 equals the tile at every output except ``chain_out_direction[20]``, which is
                   equal whenever stage 20 holds a ROTATE wave
direction-chain    Two copies of the tile whose ``chain_in_direction[20]`` differ only where stage 19 does not
                   read it agree at every output except ``chain_out_direction[20]``, as above
direction-read     The direction rule and its guarantee at the ports match the stage 19 and stage 20 conditions
mutant-104         Mutant 104 equals the tile at every output, under the loop read condition
mutant-28          Mutant 28 equals the tile at every output, under the loop read condition
loop-read          The loop rule at ``chain_in`` gives the loop read condition
loop-chain         The loop rule at ``chain_in`` gives the loop rule at ``chain_out``
loop-launch        The sequencer's launch register keeps the loop rule, for any sequencer inputs
=================  ===========================================================================================

The step from these proofs to the top's ports is an argument on ``qra_top.sv``, not a proof. Tile 0's
chain inputs are the launch register, tile j+1's are tile j's chain outputs, every tile and the sequencer
take ``core_rst_n``, and tile 15's east outputs are unread. By loop-launch and loop-chain the loop rule
holds at every tile's ``chain_in``, whatever the mutated tile does, because the sequencer's proof leaves
its inputs free. By loop-read and mutant-104 or mutant-28, the mutated tile then drives the same outputs
as the tile it replaces. For 94, direction-read turns each tile's stage conditions into the direction
rule at its ports. By mutant-94, tile 1's ``chain_out_direction[20]`` differs only outside its guarantee,
which is tile 2's direction rule. By direction-chain, tile 2 then differs from the original only in its
own ``chain_out_direction[20]``, again outside its guarantee, and so on to tile 15, whose
``chain_out_direction`` goes nowhere. Every tile output is a register or a feedthrough wire that no
mutant touches, so equal outputs up to one cycle give equal inputs up to the next, and the top's other
blocks see the same values in both designs.

Results
-------

``make -j 2 mutant-proofs`` on the RTL of a2ba291 (frozen at bc0cd3c), Yosys 0.69 and its ABC, two proofs
at a time, took 16 minutes from 10:59 to 11:15 UTC. Times are wall-clock per step from ``/usr/bin/time -v``,
summed over the proof, and memory is the largest resident size of any step (the miter build).

=================  =========  ===============  =========  ===========
Proof              Verdict    Engine           Time (s)   Peak (MB)
=================  =========  ===============  =========  ===========
mutant-2           proved     dprove           85         587
mutant-94          proved     dprove           84         596
direction-chain    proved     dprove           269        592
direction-read     proved     pdr              8          275
mutant-104         proved     dprove           230        603
mutant-28          proved     dprove           611        610
loop-read          proved     pdr              14         275
loop-chain         proved     pdr              8          275
loop-launch        proved     bmc3 and ind     127        364
=================  =========  ===============  =========  ===========

ABC's last lines for the slowest proof and for the sequencer::

    mutant-28:    K-step (K= 4,I= 27):  Latches =     0. Nodes =      0. Time =   264.32 sec
                  Networks are equivalent.  Time =   602.62 sec
    loop-launch:  No output asserted in 41 frames. Resource limit reached (conf limit 0). Time =     0.50 sec
                  Networks are equivalent.  Time =   103.43 sec

The sequencer's rule is not 1-inductive, because its launch record is a 33-stage shift register. The
induction closes at depth 36 and the bounded check covers the first 41 cycles, so together they prove it.

The first models did not decide. Starting from a free state with ``rst_n`` forced low in the first cycle
left mutant 2 undecided after 592 s of ``dprove``, since every kind register is unknown for two cycles
and signal correspondence then finds almost nothing to merge. PDR on the same miter was still at frame 9
with 28,000 clauses after 16 minutes. Starting after reset fixed it. The rules written only at the ports
left mutant-104 and direction-chain undecided after 10 minutes each, and loop-chain's ``dprove`` after
12 minutes on a miter of 586 flops, which PDR proves in half a second. Reading the rules from the
tile's registers, with the separate read proofs, fixed the rest.

=============================  =================================  ==================
Proof                          First model                        Final model
=============================  =================================  ==================
mutant-2                       undecided at 592 s                 proved, 74 s
mutant-104                     undecided at 10 min (stopped)      proved, 234 s
direction-chain                undecided at 14 min (stopped)      proved, 232 s
loop-chain                     undecided at 12 min (stopped)      proved, 8 s
=============================  =================================  ==================

Failing demonstration
---------------------

``make mutant-proofs-demonstration`` runs the same flow on miters that must rise, and passes only if every
one of them is shown rising on its own ``miter.aig``. Mutant 25 of the same mutant check (``gain2_negate``
stuck at 0 in tile 9, line 450 edited to ``gain3_negate <= 1'b0;``) is caught by the bench in
``test=corner_values``. With every input free, ``dprove`` rejects it. Its counterexample is one MOVE wave
that the tile takes, in cycle 0, with ``chain_in_direction[0]`` high when the wave reaches the rotator's
input, so the tile must negate the entry. The mutant writes it unchanged, and ``bank_write_data`` differs
34 cycles later.

Without the top's rules, mutants 94, 104 and 28 show at the tile's ports:

=========  ============  ======================================================================================
Miter      Output high   Input sequence
=========  ============  ======================================================================================
free-94    cycle 1       none needed: stage 19 is idle, so only the mutant copies ``chain_in_direction[20]``
                         into ``chain_out_direction[20]``
free-104   cycle 4       in cycle 1, a MOVE wave with source LOOP and pass 0 at tile index 0, with no residual in
                         the loop. The operand's sign becomes the move's negate bit, which leaves on
                         ``chain_out_direction[0]``.
free-28    cycle 69      a vectoring wave in tile 15 and a LOOP relaunch of its residual, given below
=========  ============  ======================================================================================

The top never gives these sequences. The sequencer sends a LOOP wave only 34 cycles after the same row's
previous wave, and after a ROTATE wave only with a higher pass (loop-launch), so the row that vectored in
tile 15 never comes back to it. Tile j+1 reads direction bit 20 only for a wave that tile j rotated a cycle
earlier (direction-read). So these sequences are not bench tasks, and they are why the rules are needed.

Mutant 28 by replay
~~~~~~~~~~~~~~~~~~~

No engine reached mutant 28's difference, because it needs a vectoring wave and a read of its residual 34
cycles later. On the free-28 miter ``dprove`` stopped at the CPU limit after 706 s, and ``bmc3 -F 100``,
run by hand, reached only 17 frames in 1,500 s. The tile's own bench does catch the change (a scratch
``gain2_vectoring`` stuck at 0 fails 15 times in the driven-tile run), so we wrote the input sequence by
hand from the wave timing in the specification and replay it on the miter instead of searching for it.

The script sets the inputs of ``miter.aig`` cycle by cycle through ``miter.map``, with every input not
listed at 0. ABC reads the same ``miter.aig`` that ``dprove`` reads. ``&sim -I`` gives the miter output in
every cycle, and the sequence up to the first high cycle is then read back with ``read_cex``, ABC's own
counterexample check. The miter counts as risen only when both agree.

=======  =======================================================================================================
Cycle    Inputs (``rst_n`` high in every cycle, all others 0)
=======  =======================================================================================================
0        ``tile_index_start`` 15. With ``initial_state`` at 0 the tile's own reset register holds it in reset.
1        ROTATE wave, source BUS, pass 15, slot 0, with row element 15 at ``32'h10000000`` (1.0)
3        ``bank_read_data[63:32]`` at ``32'h30000000`` (3.0), the half that pass 15 reads
35       MOVE wave, source LOOP, pass 15
=======  =======================================================================================================

Tile 15 vectors (3.0, 1.0) and both designs write R as ``32'h3298B076`` in cycle 35. The residual rounds to
7 LSB, which the tile writes into the loop as exact zero and the mutant keeps. The MOVE wave reads it from
the loop and writes it to the bank, so in cycle 69 ``bank_write_data`` is ``32'h00000000`` in the tile and
``32'h00000007`` in the mutant. These values come from a Yosys ``sim`` replay of ``witness-28.aiw`` on the
miter netlist just before ``write_aiger``. That replay also shows ``bank_read_enable``,
``bank_read_address`` and ``bank_write_enable`` unknown for the whole run. Nothing inside the tile reads
these three registers, and they take the same inputs and start value in both copies, so the miter script's
first ``opt -fast`` merges each pair, their comparison bits become constant 0, and ``opt_clean`` removes the
registers. The port names are left on wires that nothing drives, which ``sim`` shows as unknown, and
``miter.aig`` compares these outputs nowhere, which is sound since both copies compute them alike.
Replayed on the netlist just after ``check -assert``, before any ``opt``, the same witness gives all three
known in every cycle: ``bank_read_enable`` high in cycle 2, ``bank_write_enable`` in cycles 35 and 69, and
``bank_read_address`` 7 in cycles 2 and 36, with the miter output as ``&sim`` gives it in cycles 0 to 69.
The tile clears both enables through its reset register and loads the address from ``chain_in_slot`` and
``chain_in_pass`` in every cycle, so the unknowns come from the point of the replay and not from the tile. In a scratch run of the script with the cycle 35 wave taken out,
the free-28 miter stayed low in all 80 cycles, so the rise needs the residual read.

The sequence must also leave a miter without the mutation low. ``control-28`` builds the tile against
itself in the same way and replays the same 80 cycles. Its output must stay low in every cycle, and
``read_cex`` must reject the whole sequence. The demonstration counts free-28 only when control-28 stays
low, so a run of free-28 alone fails.

Demonstration run
~~~~~~~~~~~~~~~~~

``make mutant-proofs-demonstration`` (mutant-proofs-demonstration-3) on the script of d5fa7f5 (RTL unchanged
since a2ba291), Yosys 0.69 and its ABC, took 7 min 16 s from 11:13 to 11:20 UTC on two cores (``taskset -c 13,14`` and
``YOSYS_MAX_THREADS=1``). ``/usr/bin/time -v`` around make gave a largest resident size of 515 MB, and the
largest logged step was control-28's miter build at 503 MB. With Yosys on one thread the miter builds take
about 490 MB, where the proofs table above has about 590 MB. Caught-25, free-94 and free-104 rise in the
same cycles as in their first runs, which came before the last change to the start state, and as in
mutant-proofs-demonstration-2 (the script of 97c90dd, those three alone).

::

    caught-25   25   FAILED, miter output high in cycle 34   ... miter 33 s 484 MB, dprove 196 s 403 MB
    free-94     94   FAILED, miter output high in cycle 1    ... miter 34 s 502 MB, dprove 0 s 56 MB
    free-104    104  FAILED, miter output high in cycle 4    ... miter 35 s 485 MB, dprove 1 s 57 MB
    free-28     28   FAILED, miter output high in cycle 69   ... miter 33 s 486 MB, simulation 0 s 48 MB, cex check 0 s 48 MB
    control-28  -    LOW in all 80 cycles                    ... miter 35 s 503 MB, simulation 0 s 48 MB, cex check 0 s 48 MB
    DEMONSTRATION PASS: every miter rises and every control stays low

ABC's lines::

    caught-25:   Networks are NOT EQUIVALENT.  Time =   194.00 sec
                 Output 0 of miter "miter" was asserted in frame 34.
    free-28:     miter  :  i/o = 5020/    1  lat = 7899  and = 127113  lev = 30
                 Counter-example verification succeeded.
    control-28:  miter  :  i/o = 5020/    1  lat = 7903  and = 127135  lev = 30
                 Counter-example verification has failed.

The output of ``&sim`` by cycle, 0 to 79::

    free-28:     00000000000000000000000000000000000000000000000000000000000000000000011111111111
    control-28:  00000000000000000000000000000000000000000000000000000000000000000000000000000000

=============  ==========================================  ==========================================
Miter          Before                                      After
=============  ==========================================  ==========================================
free-28        undecided, CPU limit after 706 s            high in cycle 69, replay under 1 s
control-28     not run                                     low in all 80 cycles
Verdict        DEMONSTRATION FAIL, 1 of 4 not shown        DEMONSTRATION PASS
=============  ==========================================  ==========================================

The replay shows one sequence on one tile index. It says nothing about the engines, which still do not
decide the free-28 miter, and the sequence must be written again if the rotator's latency changes.

One thread a proof
~~~~~~~~~~~~~~~~~~

The proofs and the demonstration are meant to run on one thread each, two at a time. Up to a20a963 the
script left that to the caller: sampled every 2 s, the Yosys step that reads the RTL ran 16 threads, which
are ``read_slang``'s parsing workers, and ``YOSYS_MAX_THREADS=1`` in the environment did not stop them. The
script of a269dee passes ``--threads 1`` to ``read_slang`` and runs every step with ``YOSYS_MAX_THREADS=1``. On a
clean clone of a20a963 with that script (RTL unchanged since a2ba291), each command under ``taskset -c 13,14``
with no thread setting of its own and a top build on eight threads beside it, every one of 241
samples of the Yosys process's thread count read 1, and the verdicts are those above:

==============================  ===========================================================  ===========  =========
Run                             Result                                                       Wall clock   Peak (MB)
==============================  ===========================================================  ===========  =========
mutant-proofs-demonstration-4   ``make mutant-proofs-demonstration``: DEMONSTRATION PASS;    5 min 18 s   519
                                caught-25, free-94, free-104 and free-28 rise in cycles 34,
                                1, 4 and 69, control-28 stays low
mutant-proofs-2                 ``make -j 2 mutant-proofs``: 9 of 9 proved, each by the      10 min 45 s  517
                                engine named above
==============================  ===========================================================  ===========  =========

Bank clock gates
----------------

The same script holds five proofs at the ports of one ``qra_bank`` (bank-read-open, bank-write-open,
bank-test-open, bank-read-bypass and bank-write-bypass), with the macro replaced by a record of the
operations it performs at its clock edges. They prove that a bank clock kept running changes no read or
write of the macro. Their mutants were not in the command's sample, and the record *Function checks of
the gated bank clocks* describes them with their demonstration.

Limits
------

* The proofs start after reset with equal unknown contents. A mutant could make a design's registers
  drift apart before its first reset, which is not covered. The command's own proof starts from zeros.
* ``scan_en`` is held at 0. With ``scan_en`` free, mutant 2 shows at ``bank_write_data``: after an idle
  cycle in which only the mutant's final stage reloads, ``scan_en`` opens the write register's gate. In
  the netlist these flops are scan flops in a chain during shift, so the RTL's shift behaviour is not
  what the chip does.
* The composition at the top is the argument above. No proof runs on the whole top.
* The surviving mutants stay survivors in the command's report, which these proofs do not change.
