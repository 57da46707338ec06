===============================================
STATUS in step, and hold in the capture cycle
===============================================

STATUS
======

The bench's ``status`` test sends one frontal of one row at a time and sweeps
STATUS reads over the cycle in which the frontal completes and the cycle in
which its block's last beat leaves, 48 times each. On the RTL of 53cc3d5 it
fails with eight reads out of step (bench-status-1, the locked testbench with
``+test=status`` in the bench list, in a scratch checkout)::

    ERROR at 1264.500 ns (core cycle 1348): STATUS reads 00000100 as the last beat was let go 2 cycles after the read: a field is not zero with busy clear
    ERROR at 4152.500 ns (core cycle 4427): STATUS reads 00000001 60 cycles after the row: the frontal is counted 0 times in flight or waiting, expected once
    status: 20902 core cycles, egress beats checked 1536, mismatches 0, errors 8
    BENCH FAIL

The waiting count was a register in ``qra_egress`` loaded from the queued and
complete bits, so it moved one cycle after busy and the frontal count, which
follow their registers directly. We now take the count straight from those
bits (2fc1341). With that, every bench test passes (bench-4)::

    PASS  bench        16 of 16 items passed, 391 s
    figures: bench_row_cycles=10.29 bench_tiles=16

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``status`` test
     - Other bench tests
   * - bench-status-1
     - 53cc3d5
     - FAIL, 4 reads of ``0x00000100`` and 4 of ``0x00000001``
     - 15 of 15 pass
   * - bench-4
     - 2fc1341
     - PASS
     - 15 of 15 pass

Hold in the capture cycle
=========================

The shift constraints used to take the hold check off every crossing D pin
between ``clk`` and ``hclk``. With ``scan_en`` low in the capture cycle those
pins capture on the same tester edge as their drivers, so the exceptions are
gone (442b777). The flow takes the functional SDC's hold false paths between
the clocks back off, so that its repairs treat these paths like the rest, and
the tree stage gives ``hclk``'s root a delay chain aimed at the tiles' mean
register arrival, which every top register group is balanced to.

The tile was built again from 53cc3d5 (its RTL, scripts and constraints are
those of 58106dc), each view in a session of its own, and the top placed on it
(top-place-16, -34.4 ps before the tree, against -19.6 ps in top-place-15).
The first tree run stopped on a bracket in the new root test (top-cts-18).
The chain first took the LVT delay buffers of the register groups
(top-cts-19). LVT slows far more from FF to SS than the SLVT trunks, so no
count fitted both corners. A chain of ``BUFx2_ASAP7_75t_SL`` (a63d8b9,
top-cts-20) fits them better:

.. list-table:: ``hclk`` registers' mean arrival against the tiles' mean, and crossing hold after repair, in ps
   :header-rows: 1

   * - Run
     - Chain
     - SS
     - FF
     - Hold hclk to clk, FF / SS
     - Hold clk to hclk, FF / SS
   * - top-cts-19
     - 28 LVT
     - +35.6
     - -60.4
     - +17.0 / +213.7
     - +68.8 / +16.1
   * - top-cts-20
     - 34 SLVT
     - +39.5
     - -33.5
     - +15.6 / +167.5
     - +42.8 / +18.2

The worst hold path from ``hclk`` at FF now ends on ``pause_admission``, fed
from ``u_host.request_data[0]``. The stage ends with setup at +11.5 ps, hold
at +14.5 ps and 1,965 hold buffers (3.80% of the area).

Route and ECO
=============

Global route has no overflow and reads -66.1 ps of setup after its two
rounds of repair (top-groute-6). The detailed route ends with no router
marker, at +5.9 ps of setup and -3.9 ps of hold at FF (top-route-14). Its
hold at SS reads -19.9 ps on the crossing into ``ahb_hrdata`` from the core,
because ``hclk``'s registers sit about 40 ps after the tiles' mean there. The
ECO's balanced clock nets take that to +8.1 ps of setup, +3.8 ps of hold at
FF and -3.5 ps at SS. The hold repair then adds 8 buffers, the worst endpoint
being ``ahb_hrdata[27]``. The stage's report after the repairs, with the
edited nets on estimates and before the final route, reads +8.1 ps of setup,
-2.2 ps of hold at FF (two endpoints, -4.4 ps in all) and +5.5 ps at SS.

The ECO then stopped (top-eco-14, 164 minutes, 26.1 GB)::

    straight crossings: 17 laid straight link_direction\[390\] link_row_data\[5019\] ...
    straight crossings: 1 nets on the tracks of hops laid straight, routed again: clock_root_out
    ...
    Error: eco_top.tcl, 661 nets still on the tracks of hops laid straight: clock_root_out

This is the trial build's short of design review finding 39, met this time
before sign-off. Each round of the track clearing takes ``clock_root_out``'s
wire away and routes the design again. The router then bends the same 17
hops once more, and ``clock_root_out`` goes back onto the track of
``link_direction[390]``, where the next straight wire meets it. The clearing
does not converge. The track must stay closed to other nets while
``clock_root_out`` is routed again, for example by an obstruction over the
straight hop's track that is taken away before the hop is laid. That change
has not been made. Each of the three detailed routes after the repairs took
about 30 minutes, so the stage ran 164 minutes against 79 in the trial build.

What did not run: the Vt stage, the top's reports, its GDS, the top's
sign-off and the checks across both levels (clock tree, flat timing, view
check, hand-off SDC check, scan shift of the top). The stage writes no
database when it stops this way, so the next run starts again from the
route stage's database.
