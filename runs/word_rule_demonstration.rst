Read-during-write check of the bank model (word-rule-demonstration-2)
=====================================================================

The macro gives unknown data when a word is read in the cycle it is written, and the sequencer's word rule
keeps every wave from doing that. Our behavioural model of the macro, ``sim/fakeregfile_128x64.sv``, is what
would tell us if the rule ever failed. It judges a read only after it has been armed, so that the random
state before reset is not judged. Until 9483558 it armed at an ``rclk`` edge with both enables low. That
commit gates ``rclk`` with the read enable, so an ``rclk`` edge now comes only in a cycle whose read enable
the gate latched high, and the old arming could never fire. A broken word rule would then pass the
testbench: the model's masked write keeps the other half and the read returns the old word, while the macro
returns unknown data. The same commit arms the check on the level of both enables instead (an
``always_latch``). The runs below, with the script of 4c51513 on ed2c417, show that the check still fires
and that the old arming stays silent.

Method
------

``make word-rule-demonstration`` (``tools/word_rule_demonstration.py``) works on a copy of ``rtl/`` under
``build/word_rule_demonstration``. In the copy the word rule is opened in its three places (the returning
row, the row at the ingress and the parked rows), and the sequencer's own assertion of the rule is removed,
because it would stop an RTL run at the launch, one cycle before the bank read that the model must catch.
The script then builds the locked testbench with Verilator twice, with sign-off's bench options
(``--x-initial unique --x-assign unique``, ``-O1``), and runs the workload test as sign-off does
(``+verilator+seed+1 +test=workload +period_ns=0.9375``):

* on the RTL copy;
* on a netlist of the top synthesized from the copy by ``flow/synth_top.tcl``, with the tiles as RTL. The
  top's netlist holds the sequencer and all 16 banks, and sign-off's own gate-level bench also simulates the
  tiles from RTL, since ``qra_tile`` has no model. The netlist's kit cells are written by Yosys from their
  Liberty functions at SS, and both clock gates have a small latch model in the script.

Each build carries two copies of the bank model: the committed file, with only its module name changed,
and the same file with the arming at ``posedge rclk`` as in 83c8e13. The plusarg ``+edge_arming`` chooses
the copy, and the other one sees both enables low. This keeps the check to two Verilator builds. A passive
monitor beside the copies prints when the chosen copy arms and counts the reads of a word in its write
cycle.

Results
-------

==========  =================  ==========================================================================
Design      Arming             Workload run
==========  =================  ==========================================================================
RTL         level (committed)  stopped at 311 ns: bank 7, word 3
RTL         read clock edge    BENCH PASS, no report, 0 of 16 banks armed, 138 same-word reads passed
Netlist     level (committed)  stopped at 311 ns: bank 7, word 3
Netlist     read clock edge    BENCH PASS, no report, 0 of 16 banks armed, 138 same-word reads passed
==========  =================  ==========================================================================

.. code-block:: none

    bank model qra_tb.dut.g_bank[7].u_bank.u_macro: armed at 0 ps
    [311000] %Error: bank_models.sv:47: Assertion failed in qra_tb.dut.g_bank[7].u_bank.u_macro.u_level:
      qra_tb.dut.g_bank[7].u_bank.u_macro.u_level: word 3 read in the cycle it is written
    %Error: .../models/bank_models.sv:47: Verilog $stop

    netlist, edge arming: BENCH PASS, no report, 16 of 16 banks never armed, 138 reads of a word in its write cycle
    word_rule_demonstration: PASS, the model stops both designs on a same-word read; armed at the read clock
      edge it stays silent

With the old arming the workload without the word rule passes with 256 egress beats checked and no
mismatch, at 10.57 cycles per row. The 138 same-word reads fall in banks 3 to 15, and none of them is
reported. That is the finding 9483558 fixed.

The test was chosen on a first build of the RTL copy with the committed model included directly, as
sign-off includes it. Six tests reach a same-word read, and the workload reaches it first:

==============  ==========================  =====================================
Test            First report                Report
==============  ==========================  =====================================
workload        311 ns                      bank 7, word 3
core_reset      311 ns                      bank 7, word 3
fabric_reset    311 ns                      bank 7, word 3
corner_values   402 ns                      bank 3, word 17
stalls          642 ns                      bank 3, word 1
random_stress   7,824 ns                    bank 3, word 9
==============  ==========================  =====================================

``short_frontal``, ``registers``, ``random_order``, ``long_carry`` and ``tile_ports`` pass without the rule.
The netlist of that first build stopped on the same line at 311 ns.

Failing input
-------------

The check must fail when the model cannot catch the collision. Given 83c8e13's model with
``--model``, it fails on both designs (word-rule-bad-1):

.. code-block:: none

    rtl, level arming: no stop on the model's report, see build/word_rule_demonstration/logs/rtl...log
    netlist, level arming: no stop on the model's report, see build/word_rule_demonstration/logs/netlist...log
    word_rule_demonstration: FAIL, 2 of 4 runs not as expected

Committed design
----------------

Sign-off's own bench run on ed2c417 (bench-3, ``signoff run signoff/qra_top.toml --only lock,design,bench``)
passed 15 of 15 items in 321 s, with 10.29 cycles per row, so the committed model is silent in every test.
Silence alone does not show that the check was armed, which is why ``make bank-model-arming`` runs the
same script on the committed RTL with the committed model (RTL only).
It passed all 21 runs (bank-model-arming-1): the 11 tests as sign-off runs them, and the workload from an
all-zeros, an all-ones and eight random starts (``+verilator+rand+reset+2``, seeds 2 to 9). In every run all
16 banks armed, no report was printed and the bench passed.

Verilator starts every variable at zero unless ``+verilator+rand+reset`` says otherwise, and sign-off's
bench run does not say, so both enables are known low at time zero. The ``always_latch`` is evaluated once
before the first clock edge, and all 16 banks arm at 0 ps in all 11 tests. From random starts 3 to 6 banks
arm at time zero and the rest by 2.345 ns, the third clock edge. Reset is held for at least 20 cycles, so
every bank is armed long before its first launch. From the all-ones start the banks arm at the first edge,
0.469 ns, when the enables fall. At that edge both enables are still high and the two addresses are equal
in every bank (16 same-word reads in all), but the model judges that read with the check not yet armed,
as intended for a start before reset. No random start gave a same-word read.

Run time
--------

``taskset -c 5-6 make word-rule-demonstration`` took 751 s beside place-and-route runs on the same machine:
the RTL is verilated (271 s) while the top is synthesized (62 s), the netlist is verilated (301 s) while
the RTL's C++ is compiled on the other core, and the netlist's C++ takes about 170 s on both cores. The
largest process was Verilator at 3.2 GB. An earlier run of the same arrangement took 717 s and at most
4.7 GB for the whole check. A first version verilated both designs side by side and finished in 546 s
(word-rule-demonstration-1), but reached 6.1 GB, so the two Verilator runs now take turns. The check is
therefore about two minutes over the ten we aimed at. ``make bank-model-arming`` took 493 s, and the
failing run 757 s.

Not checked
-----------

* Four-state simulation. Icarus 13 cannot compile the locked testbench (``tb/qra_tb.sv:808: error:
  Malformed statement``, an assignment pattern with member names), so the workload was not run in a
  four-state simulator. ``make four-state`` also fails at ed2c417, before it simulates: the kit's Verilog
  models hold RVT cells only, and ``tools/four_state.py`` extracts only ``ICGx1_ASAP7_75t_R``, so
  ``ICGx4_ASAP7_75t_SL`` in ``qra_bank_clock_gate`` is an unknown module.
* Sign-off's own gate-level bench (``gatesim``) was not run. The netlist here is a synthesis of the RTL copy
  in zero delay, not the flow's placed or final netlist.
* The edge arming was not run with the ungated clocks of 83c8e13, where it armed in reset.
* Runs from random starts used only the workload test.
