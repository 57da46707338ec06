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
