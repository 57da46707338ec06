Function checks of the gated bank clocks
========================================

Commit 9483558 gates the two clocks of every R bank. ``qra_bank`` now drives the macro's ``rclk``
through ``qra_bank_clock_gate``, an ``ICGx4_ASAP7_75t_SL`` with ``ENA`` on ``read_enable`` and ``SE``
tied low, and ``wclk`` through a second gate on ``write_enable``. The macro's own enables stay
connected, so the function must not change. This record covers the function side of the change on
ed2c417, whose RTL is that of 9483558: the testbench with coverage and mutants, the four-state run, and
the mutant proofs. No layout, netlist or timing was run here.

Bench, coverage and mutants
---------------------------

``taskset -c 7-10 make function THREADS=4`` (bench-2) ran ``signoff`` 1.6d with ``--only
lock,design,bench,coverage,mutants`` and passed in 21 minutes, beside other jobs on the machine::

    PASS  bench        15 of 15 items passed, 411 s
    PASS  coverage     3 of 3 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 1218 s
    SIGNOFF PARTIAL qra_top (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The release figures are those of the README's targets table, which gives coverage to one decimal, so we
compare at that precision.

==========================  ================================  =====================================
Figure                      Release 1.1 (top-signoff-14)      Gated banks (bench-2)
==========================  ================================  =====================================
Bench runs                  11 pass                           11 pass
Line coverage (bar 90%)     99.7%                             99.7% (858 of 861)
Branch coverage (bar 90%)   99.2%                             99.2% (352 of 355)
Mutants caught (bar 26)     28 of 30                          28 of 30
Control mutants (bar 14)    18 of 20                          18 of 20
Survivors                   2, 28, 94, 104                    2, 29, 94, 104
==========================  ================================  =====================================

The lines not reached are ``qra_rotator.sv`` 117 to 119, and the branches not taken are in
``qra_egress.sv`` (117) and ``qra_rotator.sv`` (109 and 117). None of them is in the bank.

The draw now takes two bank mutants, and the bench catches both in ``test=corner_values``:

=======  ========================================================================================
Mutant   Change
=======  ========================================================================================
11       ``write_half`` stuck at 0 in bank 10, so the mask always selects the low half
15       ``bank_write_enable`` of tile 14 inverted at pin ``ENA`` of bank 14's write gate
=======  ========================================================================================

The command also proved mutant 10 (a constant bit in a reset branch of ``qra_egress``) equivalent and
drew another in its place. The four survivors are the four mutations of release 1.1. Survivor 29,
``gain2_vectoring`` stuck at 0 in tile 15, is the mutation that the release draw numbered 28, and the
proof ``mutant-28`` still covers it under its old number. No mutant in ``qra_bank`` or
``qra_bank_clock_gate`` survives.

Bank mutants that the bench cannot see
--------------------------------------

A gate enable stuck at 1, a test enable stuck at 1 or a gate taken out of the clock path keeps a bank
clock running. The macro then sees rising edges in cycles when its enable is low, and such an edge does
nothing, so no output of the top changes and the bench cannot catch the mutant. None of these was in the
sample, but another seed or a later edit can draw one, so we prove them with ``make -j 2
mutant-proofs``, which now holds five bank proofs beside the tile and sequencer proofs:

=================  ===============================================================================
Proof              Mutation of the RTL
=================  ===============================================================================
bank-read-open     ``qra_bank.sv`` line 24, the read gate's ``enable`` tied to ``1'b1``
bank-write-open    ``qra_bank.sv`` line 30, the write gate's ``enable`` tied to ``1'b1``
bank-test-open     ``qra_bank_clock_gate.sv`` line 19, ``SE`` tied to ``1'b1`` (both gates)
bank-read-bypass   ``qra_bank.sv`` line 38, ``rclk`` taken from ``clk``
bank-write-bypass  ``qra_bank.sv`` line 42, ``wclk`` taken from ``clk``
=================  ===============================================================================

Each proof reads ``qra_bank`` and its two gates with Yosys, once from ``rtl/`` and once with the edit,
and replaces the macro with a model of what it does at its clock edges
(``tools/mutant_proofs/bank_macro.sv``). At each rising edge of ``rclk`` the model records ``ren_in``
and ``raddr_in``, at each rising edge of ``wclk`` it records ``wen_in``, ``waddr_in``, ``wdata_in`` and
``wmask_in``, and each port toggles an edge register. The gates are folded into the flops they clock as
in the proofs of the top's survivors (see *Proofs of the top's surviving mutants*, Method), so a gated
record loads when ``ENA | SE`` is high at the edge.

The harness (``bank_pair``) sees an edge as a change of the edge register one cycle later. A copy's
macro reads in a cycle when ``rclk`` has an edge with ``ren_in`` high, and writes when ``wclk`` has an
edge with ``wen_in`` high. The miter rises when one copy reads or writes and the other does not, or when
both do with a different address, data or mask. Every bank input is free in every cycle, and every
record starts at a value that both copies share, so each proof covers every input sequence. The bank
has no reset of its own. The read data is not compared. The model drives it at 0, because the words
stored and the words read follow from the sequence of operations alone.

=================  =========  ======  ========
Proof              Verdict    Engine  Time (s)
=================  =========  ======  ========
bank-read-open     proved     pdr     0.13
bank-write-open    proved     pdr     0.19
bank-test-open     proved     pdr     0.28
bank-read-bypass   proved     pdr     0.14
bank-write-bypass  proved     pdr     0.26
=================  =========  ======  ========

Times are ABC's for the proof alone, and each bank proof takes about a second with its reads and miter
build. The read-side miter has 196 inputs and 297 flops, and ABC ends it with::

    Property proved.  Time =     0.13 sec

Failing demonstration
~~~~~~~~~~~~~~~~~~~~~

``make mutant-proofs-demonstration`` now also builds five bank miters that must rise, one for each
field that the harness compares. Each rises in cycle 1, where the harness sees the operation of cycle 0:

=========================  ===================================================  ====================
Miter                      Mutation                                             Field that differs
=========================  ===================================================  ====================
bank-read-shut             read gate's ``enable`` tied to ``1'b0``              read lost
bank-write-shut            write gate's ``enable`` tied to ``1'b0``             write lost
bank-half-inverted         ``!write_half`` selects the mask                     mask
bank-low-data-inverted     ``{write_data, ~write_data}`` into ``wdata_in``      data
bank-read-address-flipped  ``read_address ^ 7'd1`` into ``raddr_in``            read address
=========================  ===================================================  ====================

ABC's line for the first::

    Output 0 of miter "miter" was asserted in frame 1.  Time =     0.01 sec

Runs
~~~~

Both targets ran on the script of 81893a4 with Yosys 0.69 and its ABC, side by side (``taskset -c 7,8``
and ``taskset -c 9``), with the machine's load average near 14. ``/usr/bin/time -v`` around make gave:

==============================  =============================================================  ===========  =========
Run                             Result                                                         Wall clock   Peak (MB)
==============================  =============================================================  ===========  =========
mutant-proofs-3                 ``make -j 2 mutant-proofs``: 14 of 14 proved, the nine tile    18 min 30 s  516
                                and sequencer proofs by the same engines as in
                                mutant-proofs-2
mutant-proofs-demonstration-5   ``make mutant-proofs-demonstration``: DEMONSTRATION PASS,      7 min 31 s   515
                                caught-25, free-94, free-104 and free-28 rising in cycles 34,
                                1, 4 and 69 as before, control-28 low, the five bank miters
                                rising in cycle 1
==============================  =============================================================  ===========  =========

The tile proofs took longer than the 10 min 45 s of mutant-proofs-2, which ran on a quieter machine.
The longest was again mutant-28, at 697 s with 648 s of ``dprove``.

Four-state run
--------------

The four-state script compiled one clock-gate model, ``ICGx1_ASAP7_75t_R`` from the kit's Verilog
models, and stopped on the new RTL::

    rtl/qra_bank_clock_gate.sv:16: error: Unknown module type: ICGx4_ASAP7_75t_SL
    four_state: FAIL, Icarus cannot compile the RTL

The kit has Verilog models for its RVT cells only. The script now keeps a list of the gate cells that the
RTL may use, each with the kit model it takes, and gives ``ICGx4_ASAP7_75t_SL`` the model of
``ICGx4_ASAP7_75t_R`` after it has found both cells' ``statetable`` and ``GCLK`` function equal in the
kit's TT Liberty. A gate cell in the RTL that the list does not name fails by name. To see the script
fail on a bad list, we ran two scratch copies of it with the list edited (four-state-1):

====================================================  ===========================================================
Input                                                 Result
====================================================  ===========================================================
release 1.1 script, RTL of ed2c417                    FAIL, Icarus cannot compile the RTL
``ICGx4_ASAP7_75t_SL`` left out of the list           FAIL, no model listed for ICGx4_ASAP7_75t_SL
``ICGx4_ASAP7_75t_SL`` given ``DHLx1_ASAP7_75t_R``    FAIL, no statetable or GCLK function for DHLx1_ASAP7_75t_R
the list of 199aeae                                   PASS, 984 samples with every control output known
====================================================  ===========================================================

Release 1.1 had the same 984 samples. The run checks control outputs only, and the banks drive data.

What was not checked
--------------------

* The gate-level simulations (``gatesim``) and every layout, timing and power check were not run, since
  no netlist was built from this RTL here.
* The bank proofs rest on the macro doing nothing at a clock edge with its enable low. That is what the
  project's model of the macro does and what the specification assumes for it (Gated bank clocks). No
  proof reaches inside the macro.
* The proofs are at one bank's ports. The command mutates one pin of one instance, which is the edit of
  one line of ``qra_bank.sv`` in one bank, and every bank is the same module on free inputs. The test
  enable edit of ``qra_bank_clock_gate.sv`` opens both gates of every bank at once. ``SE`` tied high on
  one gate alone acts as that gate's enable tied high, which bank-read-open and bank-write-open cover.
* These proofs change nothing in the command's count, and none of their mutants was in its sample.
* A running bank clock costs power. The proofs say nothing about that.
