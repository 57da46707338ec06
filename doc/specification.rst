==========================
Camaqua-QRA specification
==========================

The design
==========

Camaqua-QRA is the QR factorization array of the SLAM processor. The
smoother factors its measurement Jacobian supernode by supernode, and each
supernode gives a small dense frontal matrix whose rows must be reduced to an
upper-triangular R block. The array does that with Givens rotations. A rotation works
on two rows at a time, so rows can stream in one by one as the Jacobian
builder produces them, and a CORDIC rotator computes it with shifts and adds
only.

The array is a chain of ``TILES`` rotation tiles under a top level. Tile ``j``
owns column ``j`` of the frontal. A row enters at the west end and is
eliminated one column at a time. In pass ``p``, tile ``p`` finds the rotation
that zeroes the row's element ``p`` against ``R[p][p]``, and the tiles east of
it apply the same rotation to their pairs ``(R[p][k], row[k])``. The rotated
row element stays in its tile for the next pass, and the rotated R entry goes
back to the R bank of that column. With all tiles rotating, the peak is
``TILES`` rotations per cycle.

The top level contains the AHB-Lite slave and its registers (fabric clock),
the row ingress, the supernode sequencer, the R egress and ``TILES`` R banks.
Bank ``j`` holds column ``j`` of the R blocks in flight and of the finished
blocks waiting for the egress. The sequencer decides, cycle by cycle, which
pass of which row enters the chain, and keeps up to eight frontals in flight.
A per-frontal block exponent arrives with the first row and leaves, unchanged,
with each beat of the R block.

What is seen at the ports and registers is specified in the interface
specification. The hand-off to chip integration is described in the
integration notes.

Sizing parameter
----------------

``TILES`` is 16 throughout this document. The first synthesis was to set it
to an even number from 12 to 16, so that ``TILES`` tiles plus the top come
nearest 434,000 cells, which is the specification's size. With the RTL of
ea6b26b a tile gave 25,394 cells and the top without its tiles and banks
22,127, so 16 tiles come nearest (16 x 25,394 + 22,127 = 428,431). The frontal width,
the number of banks, the floorplan columns and the throughput target all follow
``TILES`` and are recomputed when it changes. The value stands in the package
``qra_pkg``, because a hardened tile takes no parameter override.

.. list-table:: Constants of ``qra_pkg``
   :header-rows: 1
   :widths: 20 15 65

   * - Name
     - Value
     - Meaning
   * - ``TILES``
     - 16
     - tiles, frontal columns and R banks
   * - ``ENTRY_BITS``
     - 32
     - Q3.28 entry
   * - ``WORD_BITS``
     - 36
     - internal word, Q5.30
   * - ``STAGES``
     - 26
     - CORDIC micro-rotations
   * - ``GAIN``
     - 1304065748
     - gain compensation constant, Q1.31
   * - ``SLOTS``
     - 16
     - block slots in the banks
   * - ``FRONTALS``
     - 8
     - frontals in flight
   * - ``ROWS``
     - 48
     - row table entries
   * - ``ENTRIES``
     - 16
     - residual buffer entries per tile
   * - ``READ_TO_WRITE``
     - 33
     - cycles from a tile's bank read to its bank write for one wave
   * - ``LOOP_CYCLES``
     - 34
     - cycles from a wave's launch to the launch cycle that its residual owns

Number format
=============

Entries are 32-bit two's complement Q3.28 numbers. An entry ``e`` has the value
``e / 2^28``, so the range is -8 up to 8 minus one LSB. The block exponent is
an 8-bit signed number that the array does not use.

Inside the rotator the words are 36 bits wide, in Q5.30. An entry becomes a word by
sign extension and a left shift by two (``w = e * 4``). The two extra fraction
bits are guard bits for the truncating shifts of the micro-rotations, and the
two extra integer bits are headroom for the CORDIC growth.

The headroom follows from the pair length. Two entries form a pair of length
below ``8 * sqrt(2) = 11.31``. A CORDIC rotation keeps the angle and scales the
length by ``K26 = 1.6468``, and each micro-rotation only lengthens the pair, so
no intermediate value exceeds ``11.31 * 1.6468 = 18.63``. That is below 32, the
limit of a Q5.30 word, so the additions do not wrap. The guard bits keep the
error of the 26 floor shifts to a few LSBs of the 32-bit result.

After gain compensation a result can still exceed the entry range (a pair of
6.0 and 6.0 rotates to 8.49) and is then saturated. Rotations keep column
norms, so all R entries and residuals stay below the norm of their column of
the frontal. Sources that keep all column norms a little below 8 do not see
saturation.

The rotator
===========

Micro-rotations
---------------

The rotator runs 26 micro-rotations, ``i = 0`` to 25, each with a direction bit
``d_i``. The shift ``>>>`` is the arithmetic (floor) shift of the 36-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - ``d_i``
     - ``x'``
     - ``y'``
   * - 0
     - ``x + (y >>> i)``
     - ``y - (x >>> i)``
   * - 1
     - ``x - (y >>> i)``
     - ``y + (x >>> i)``

The vectoring tile takes ``d_i`` from the sign bit of its ``y_i``, so
``d_i`` is 1 when ``y_i`` is negative and 0 when it is zero or positive. The
rotating tiles receive the 26 bits on the direction chain and apply them to
their pairs. The angles ``atan(2^-i)`` add up to 99.88 degrees, which
covers all pairs with ``x >= 0``. The vectoring tile does not see a negative
``x`` (see the first-touch move below), so no quadrant pre-rotation is built.

Gain compensation
-----------------

The micro-rotations scale each pair by

``K26 = prod(i = 0..25) sqrt(1 + 2^(-2i)) = 1.64676025812``

and three pipeline stages multiply by its reciprocal in Q1.31:

``GAIN = round(2^31 / K26) = round(1304065748.13) = 1304065748`` (hex
``4DBA76D4``).

The rounded constant is smaller than ``1/K26`` by 1.0e-10 of its value, about
0.3 LSB at full scale. The product ``p = w * GAIN`` is a 68-bit
signed number with the value ``p / 2^61``.

Rounding and saturation
-----------------------

The product is rounded half to even to an entry. With ``q = p >>> 33`` and
``r = p[32:0]``, ``q`` is incremented when ``r > 2^32``, or when ``r = 2^32``
and ``q`` is odd. The result is then saturated to ``[-2^31, 2^31 - 1]``.

Ties are not rare, so the testbench must see them. ``GAIN / 8`` has a fraction
of one half, so each odd multiple of ``2^30`` meets a tie. For ``w = 2^30``
(1.0) the exact result is 163008218.5 LSB, which rounds to 163008218. For
``w = 3 * 2^30`` (3.0) it is 489024655.5, which rounds to 489024656.

Results by wave
---------------

The vectoring tile writes the row's element ``p`` as an exact zero rather
than the small remainder ``y_26``. A pass-through or move does not rotate,
and it skips the gain, so its values are exact.

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - Wave
     - Tile
     - Bank write
     - Residual
   * - ROTATE
     - ``k = p``
     - ``round(gain(x_26))``
     - 0
   * - ROTATE
     - ``k > p``
     - ``round(gain(x_26))``
     - ``round(gain(y_26))``
   * - MOVE
     - ``k >= p``
     - ``e_k``, or ``sat(-e_k)`` when ``e_p < 0``
     - none, the row leaves
   * - PASS
     - ``k >= p``
     - none
     - ``e_k`` unchanged

``sat(-e)`` of ``-2^31`` is ``2^31 - 1``.

Eliminating a row
=================

A row is sent with its leading column ``c``, which is normally its first
nonzero column. Entry ``c`` may be zero, and a row that is zero from ``c`` on
is processed by the same rules. The row needs passes ``c`` to ``TILES-1``, in
that order. Entries left of ``c`` are ignored. An R block starts empty, with
all its rows untouched.

In pass ``p`` the row meets R row ``p``:

* If no earlier row of the frontal has touched R row ``p``, the row is
  *moved* there. Its elements ``k >= p`` become ``R[p][k]``, all negated (with
  saturation) when element ``p`` is negative. R row ``p`` is now touched and
  the row leaves the array.
* Otherwise the row is *rotated*. Tile ``p`` vectors ``(R[p][p], row[p])``,
  tiles ``k > p`` rotate ``(R[p][k], row[k])``, the R entries go back to
  the bank and the row continues with pass ``p+1``. After pass ``TILES-1`` the
  row leaves.

The move is the exact result of a Givens rotation against an empty R row. The
rotation that vectors ``(0, y)`` turns by 90 degrees, so it copies the row into
R with the sign of its pivot and leaves nothing behind. A move costs one pass
and ends the row, where a rotation would cost all the remaining passes.

The move is also why the diagonal of R stays non-negative. A move writes
``|e_p|`` (or ``2^31 - 1``) into ``R[p][p]``. In a vectoring rotation the
direction is chosen so that each micro-rotation adds a non-negative amount to
``x``, so ``x`` does not decrease from its start ``R[p][p] >= 0``, and gain
and rounding keep it non-negative. By induction all diagonal entries are non-negative.

Arrival order and bit exactness
===============================

The reference model factors a frontal sequentially, each row through all its
passes, rows in arrival order. The array interleaves passes of many rows and
frontals, and still gives the model's result bit for bit, because of one rule.
Within a frontal, each pass applies the rows in their arrival order.

To see why, let ``R_p(i)`` be R row ``p`` (with its touched bit) after row
``i`` of the frontal has had pass ``p``, and ``r_i(p)`` the residual of row
``i`` entering pass ``p``. A pass is a fixed function

``(R_p(i), r_i(p+1)) = f(R_p(i-1), r_i(p))``

and the move decision is part of ``f``. The sequencer issues a row's passes in
order, so ``r_i(p)`` is the one the row brought from its pass ``p-1``. The
ordering rule makes all earlier rows that need pass ``p`` issue it first,
and the writeback rule makes their bank writes land before the next read, so the
bank holds ``R_p(i-1)`` when row ``i`` reads it. Each application of ``f``
thus sees the same inputs as in the model. Frontals use separate block slots
and share no state.

Any row order is correct, but some are slow. Rows should arrive with
non-increasing leading columns. For example, if a row leading at column 5 is
followed by one leading at column 3, the second row spends two passes on
columns 3 and 4 while the first moves ahead, and neither waits. In the other
order the row leading at column 5 waits at the ingress until the first row has
issued pass 4, one trip round the loop later, and its own pass 5 follows the
first row's pass 5.

Waves
=====

One pass of one row through the chain is a *wave*. The sequencer launches at
most one wave per cycle. A wave launched in cycle ``t`` is in tile ``k``'s
chain register in cycle ``t + 1 + k``, in vectoring and rotating tiles alike.
All tiles work on a wave at the same offsets from that cycle, so waves
launched in different cycles cannot claim a tile resource in the same cycle.

Besides rotations and moves, the sequencer launches waves that keep rows alive
between passes and waves that read finished blocks.

.. list-table:: Wave kinds (``kind[2:0]``)
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - Kind
     - Action
   * - 0
     - IDLE
     - nothing
   * - 1
     - ROTATE
     - one pass, tiles ``k >= p`` read and write R row ``p``
   * - 2
     - MOVE
     - a first touch, tiles ``k >= p`` write R row ``p``
   * - 3
     - PASS
     - the row goes round the rotator unchanged
   * - 4
     - PARK
     - tiles ``k >= p`` write the row's elements into residual entry ``entry``
   * - 5
     - EGRESS
     - all tiles read bank word ``{slot, pass[3:1]}`` for the egress

.. list-table:: Operand sources (``source[1:0]``)
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - Source
     - The row element comes from
   * - 0
     - LOOP
     - the residual returning from this tile's rotator
   * - 1
     - ENTRY
     - residual buffer entry ``entry``
   * - 2
     - BUS
     - the row bus, for a new row from the ingress
   * - 3
     - ZERO
     - nothing, the element is zero

A wave carries ``valid``, ``kind``, ``source``, ``pass``, ``slot``, ``entry``
and the 26 direction bits on the chain, and the row's elements on the row bus
when its source is BUS. Tile 0's row bus is the ingress's held row itself.
The sequencer takes the row in the cycle before its launch, and the ingress
accepts no beat while it holds a row, so the row is unchanged through the
launch cycle and tile 0 loads it at the end of that cycle.

Wave timing in a tile
=====================

Let ``tau = t + 1 + k`` be the cycle in which tile ``k``'s chain register
holds a wave launched in cycle ``t``. The tile drives its east outputs straight
from these registers, and tile ``k+1`` loads them at the end of ``tau``. A
tile takes part in a wave of pass ``p`` when ``k >= p``, and in all EGRESS
waves.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - In tile ``k``
   * - ``tau``
     - The chain register is decoded. ROTATE and EGRESS read the bank at
       ``{slot, pass[3:1]}``, an ENTRY source reads its residual entry, and
       row element ``k`` is in the row register.
   * - ``tau+1``
     - Bank read data are valid. The selected operands are loaded into stage
       register S0 at the end of the cycle, and D0 at the same edge. PARK
       writes the element into its entry at the end of the cycle.
   * - ``tau+2+i``
     - S\ :sub:`i` and D\ :sub:`i` are valid (``i = 0..25``).
   * - ``tau+28``
     - S26 is valid.
   * - ``tau+29`` to ``tau+31``
     - Gain stages G1, G2 and G3 are valid.
   * - ``tau+32``
     - The rounding register holds the x result and the residual.
   * - ``tau+33``
     - The bank write register drives ``bank_write_*``, and the bank captures
       at the end of the cycle.
   * - ``tau+35``
     - The LOOP operand of the relaunch (launched at ``t + 34``) is valid.

D0 is loaded from the sign of the ``y`` being loaded in the vectoring tile,
from the sign of element ``p`` in tile ``p`` of a MOVE, and from
``chain_in_direction[0]`` otherwise. The vectoring tile loads each later
D\ :sub:`i+1` from the sign of its new ``y`` at the edge that loads
S\ :sub:`i+1`. A rotating tile loads D\ :sub:`i` from
``chain_in_direction[i]`` at the end of its cycle ``tau+1+i``, one cycle after
its west neighbour's D\ :sub:`i` became valid. All tiles thus keep the same
offset, and the multiplexer that chooses between the chain bit and the local
sign is the only logic between a west input and its register.

A PASS or MOVE wave forces the shifted operands to zero in all stages and
skips the gain. A MOVE negates at the rounding stage.

In one cycle a tile has at most one claim on each of its rotator input stage,
bank read port, bank write port and residual write port. The tile holds an
assertion that no claim is made twice.

The egress takes bank ``k``'s data for an EGRESS wave launched in ``t`` from
the bank output in cycle ``t + k + 2``.

Sequencing
==========

State
-----

The sequencer holds a row table of 48 rows, a frontal table of 8 frontals, 16
block slots (each with an exponent and a touched bit per R row), the free list
of the 16 residual entries, and the launch history of the last 34 cycles. A
residual entry has the same index in all tiles, and a parked row takes that
entry in all tiles at once.

A row table entry contains the row's frontal, slot, next pass and place (in
the loop, or parked in entry ``e``), and the index of its predecessor, which is
the next older active row of the same frontal. It also keeps a copy of the
predecessor's next pass.

Issue order
-----------

At most one wave is launched per cycle, chosen in this order:

#. The launch cycle of a returning row. When the wave launched 34 cycles
   earlier was a ROTATE of a pass below ``TILES-1`` or a PASS, this launch
   cycle belongs to that row. The row relaunches its next pass if the pass may
   issue (ROTATE, or MOVE when the R row is untouched). Otherwise it parks in
   the lowest free residual entry, and if no entry is free it takes a PASS wave
   and comes round again. This cycle is never given to anything else.
#. Otherwise an EGRESS read, when one is pending.
#. Otherwise a parked row whose next pass may issue, lowest entry first. A row
   may leave its entry no earlier than two cycles after its PARK launch,
   because the PARK writes the entry at the end of ``tau+1`` and an ENTRY wave
   reads it in ``tau``.
#. Otherwise the row held at the ingress. It starts its first pass if that may
   issue, is parked from the bus if an entry is free, and otherwise waits.

Because no residual is dropped and a row in the rotator holds no entry,
the row table can be larger than the residual buffer.

Issue rules
-----------

A ROTATE or MOVE of slot ``s`` and pass ``p`` may issue only when all three
rules hold:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Rule
     - Condition
   * - Ordering
     - The row has no predecessor, or the predecessor's next pass is above
       ``p``. All older rows of the frontal have then issued pass ``p`` or
       left.
   * - Writeback
     - No ROTATE or MOVE of ``(s, p)`` was launched in the last 33 cycles.
   * - Word
     - The ROTATE or MOVE launched exactly 33 cycles ago was not of slot
       ``s`` and a pass ``p'`` with ``p' >> 1 = p >> 1``.

The writeback rule follows from the timing. A wave launched in ``t`` reads
tile ``k``'s bank in ``t + 1 + k`` and writes it in ``t + 34 + k``, 33 cycles
later and inside the architecture's limit of 40. The next
wave of the same ``(s, p)`` launched in ``t + 34`` reads one cycle after the
write. Passes ``2m`` and ``2m+1`` share a bank word, and a wave writes in
the same cycle in which a wave launched 33 cycles after it reads, so the
word rule forbids that pairing. The sequencer therefore does not read and
write one bank word in the same cycle. EGRESS reads need neither rule, since
a block is read only after its last write has landed.

The loop of 34 cycles equals the read-to-read spacing of the writeback rule.
A row that follows another row of its frontal through the passes therefore
comes back just when its next pass is free again, and does not wait.

Admission and retirement
------------------------

A new row leading at column ``c`` joins frontal ``f`` when a row table entry is
free and ``c`` is not above the next pass of ``f``'s youngest active row (or
``f`` has no active row). A row that starts a frontal also needs a free frontal
entry and a free slot, and takes the lowest free slot. The row is admitted in
the cycle of its first launch, which is a ROTATE or MOVE from the bus or a PARK
from the bus. The admission rule keeps the next passes of a frontal's rows
non-increasing in arrival order, so checking the immediate predecessor is
enough for the ordering rule. A row that does not meet it waits at the
ingress.

A row leaves the table when its MOVE, or its ROTATE of pass ``TILES-1``, is
launched, and its successor inherits its predecessor. A frontal is complete
when its last row (the one with TLAST) has been admitted, none of its rows is
active, and ``2 * TILES + 33`` cycles have passed since its last ROTATE or
MOVE. The last write lands at most ``34 + TILES - 1`` cycles after that launch,
so the margin is ample. The slot then joins the egress queue, which keeps the
arrival order of the frontals' first rows. The slot is freed when the egress
has sent the block.

The tiles have no stall. Backpressure from the egress, the row table, the
residual entries or the slots stops only the admission of new rows and
frontals and the egress reads.
An admitted row always finishes, because its owned launch cycles cannot be
taken from it.

Egress reads
------------

The egress sends a block from R row ``TILES-1`` down to row 0. For each row
``r`` it requests one EGRESS wave, which reads word ``{slot, r >> 1}`` in all
banks, and it captures only half ``r & 1`` of each bank's read data, so the
capture registers hold one R row (32 bits a bank). It sends the row as two
beats and then requests the next row. It writes zero for ``R[r][k]`` with
``k < r`` and for rows that no row reached, because such a bank word may hold
an older block's data or not have been written yet. At best a row leaves every
``TILES + 5`` cycles (21 at 16 tiles), so a block takes 336 cycles at 16 tiles
against the 576 cycles in which a frontal of the bench workload arrives at the
target.

Throughput
==========

All waves reach the last tile, so the array completes at most one pass per
cycle, and the mean number of cycles per row can be no lower than the mean
number of waves per row. Dense rows, which lead at column 0 and meet touched R
rows, need ``TILES`` passes and so run at ``TILES`` cycles per row at best.

The bench workload is a stream of frontals. Each frontal is made of two
children's contribution blocks and ``TILES`` measurement rows. A contribution
block is an upper-triangular block of ``TILES`` rows, in which row ``i`` leads
at column ``i``. The measurement rows lead at columns drawn uniformly from 0 to
``TILES/2 - 1``. All rows of a frontal are sent with non-increasing leading
columns, and at equal leading columns the first child's row comes first, then
the second child's, then the measurement rows. The waves per row follow, with
``T = TILES``:

* The first child's row leading at ``c`` finds R row ``c`` untouched, since
  only rows with higher leading columns came before it. It is a move, so the
  first child costs ``T`` waves.
* The second child's row leading at ``c`` finds R rows ``c`` to ``T-1`` all
  touched by the first child and runs ``T - c`` passes, ``T(T+1)/2`` waves in
  all.
* A measurement row also runs ``T - c`` passes, on average
  ``T - (T/2 - 1)/2`` passes.

That gives ``(5T^2 + 8T)/4`` waves per frontal and ``(5T + 8)/12`` waves per
row over its ``3T`` rows.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ``TILES``
     - First child
     - Second child
     - Measurement
     - Waves per row
     - Target, cycles per row
   * - 16
     - 16
     - 136
     - 200
     - 352 / 48 = 7.3
     - 12
   * - 12
     - 12
     - 78
     - 114
     - 204 / 36 = 5.7
     - 9

The egress adds ``T`` reads per frontal, which is 1/3 of a wave per row.
The specification's target is one row every ``0.75 * TILES`` cycles or fewer on
this workload (12 cycles at 16 tiles). The workload run of the testbench
prints ``FIGURE row_cycles``, the mean cycles per row over its measured window,
and ``FIGURE tiles``. At the target, rotations and moves take about 61% of the
launch cycles at 16 tiles and 63% at 12.

One frontal alone cannot reach the target. A ``(slot, pass)`` pair takes one
wave per 34 cycles, and pass ``TILES-1`` of a frontal takes ``2T + 1`` waves
(one move and the second child's and the measurement rows). At 16 tiles that is
33 waves and at least 1,122 cycles, while a frontal of 48 rows takes 576
cycles to arrive at the target. About two frontals must therefore be in
flight in steady state, and ``FRONTALS = 8`` leaves room for fill and egress.

A cycle-level schedule model of these rules, run on the bench workload, gave
10.05 cycles per row at 16 tiles and 8.11 at 12 with an ingress that offers a
row two cycles after the previous one was taken, and set the row table and the
residual buffer (see the schedule model's run record). The ingress now takes a
row at most every four cycles and the egress reads one R row per wave, and the
model then gives 10.50 to 10.54 cycles per row at 16 tiles and 8.59 to 8.72
at 12. The gap to the bound is mostly PARK waves, 1.7 to 1.9 per row, for rows
whose predecessor is itself parked. The testbench's workload run measures
10.29 cycles per row at 16 tiles (top-signoff-5). At 12 tiles the margin to
the target of 9 is small (8.31 to 8.92 over four workload seeds on the RTL),
so a 12-tile build would need the ingress check moved a cycle earlier.

Memories
========

Each R bank is one ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits, bit
mask) behind the wrapper ``qra_bank``. Bank ``k`` holds column ``k``. The word
address is ``{slot[3:0], pass[3:1]}``, 16 slots of 8 words, and ``pass[0]``
selects the half.

.. list-table:: Bank word ``{s, m}`` of bank ``k``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 31:0
     - ``R[2m][k]`` of the block in slot ``s``
   * - 63:32
     - ``R[2m+1][k]`` of the block in slot ``s``

At 12 tiles words 6 and 7 of each slot are unused. The wrapper writes the
32-bit result into both halves and masks off the other half. Reads are
synchronous, and the data are valid in the cycle after the address. The kit's
Verilog model of the macro has other ports, so the project has a behavioural
model of the macro, which flags a read of a word in the cycle it is written.
The model arms that check once both enables have been known low together,
which happens in reset. It is armed on the enables' level and not at a clock
edge, because with gated bank clocks no read clock edge comes while both
enables are low.

Gated bank clocks
-----------------

The macro's Liberty view charges about 1.35 pJ of internal power on every
rising and falling edge of ``rclk`` and of ``wclk``, whether or not the port
is enabled. Four edges a cycle at 1.0667 GHz give about 5.7 mW a bank, while
the bench workload reads and writes each bank in under a third of its cycles
on average. The wrapper therefore gates ``rclk`` with the read enable and
``wclk`` with the write enable, each through its own integrated clock gate
(``qra_bank_clock_gate``). The gate's latch takes the enable while ``clk`` is
low and passes the next rising edge, which is the edge at which the macro
takes the address, so a read or write happens in exactly the cycle it did
with a free-running clock. The macro's own enables stay connected, and they
still decide whether the port acts.

The gate is sized for the macro's clock pin, which presents about 25 fF at
the end of a short wire. Clock gates are kept from every repair step of the
flow, so the cell is fixed in the wrapper. From the kit's tables, with a
40 ps input edge and 25 fF of load:

.. list-table:: Clock gates into one macro clock pin
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell
     - Delay SS (ps)
     - Slew SS (ps)
     - Delay FF (ps)
     - Slew FF (ps)
   * - ``ICGx1_ASAP7_75t_R``
     - 183.6
     - 356.6
     - 78.5
     - 149.5
   * - ``ICGx4_ASAP7_75t_R``
     - 76.0
     - 95.1
     - 37.9
     - 41.2
   * - ``ICGx4_ASAP7_75t_L``
     - 58.5
     - 77.8
     - 30.8
     - 36.9
   * - ``ICGx4_ASAP7_75t_SL``
     - 47.9
     - 67.6
     - 26.7
     - 34.3

ICGx1 would break the macro's own 227 ps pin limit and the design's 320 ps
limit at SS. We use ``ICGx4_ASAP7_75t_SL``. It is the fastest of the ICGx4
class, its delay moves from SS to FF in about the same ratio as the SLVT
buffers of the clock tree, so the bank pins follow the tiles from corner to
corner, and its clock pin loads the bank head with about 2 fF. Each gate is
placed beside its macro clock pin in the bank pair's gap, on the pair's
clock head.

The gate's test enable is tied low in both modes. The macro is on no scan
chain, so shift never needs its clock, and in shift mode the bank's enables,
which come from tile registers, decide its edges just as they decide its
reads and writes. The bank contents are not kept across a shift, as before.

The enable must reach its gate before the rising edge at which the macro
takes the address. The gate's clock pin sees that edge earlier than the macro
by the gate's delay (about 48 ps at SS), and the gate needs about 45 ps of
setup against the macro's 55 ps with its derate, so an enable must arrive
about 40 ps before an address. For a north bank the enable comes from a tile
register through the south tile's feedthrough, which is the longest request
path at the top. The tile's budgets for the enables are therefore 40 ps
tighter than for the other bank outputs (see Budgets).

A tile issues a wave's bank reads and writes from the tag it carries, and the
top adds only the egress read steering and the write mask. The kit gives the
macro a typical Liberty view only (218 ps clock to output, 50 ps setup). Bank
paths are timed with a 10% derate, and their figures are estimates.

Each tile also contains a residual buffer of 16 entries of 32 bits in flops,
with a clock gate on each entry's write enable.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 10 26 26 38

   * - Clock
     - Period
     - Uncertainty, setup / hold
     - Domain
   * - ``clk``
     - 0.9375 ns (func), 10 ns (shift)
     - 28 / 10 ps
     - tiles, banks, streams, sequencer
   * - ``hclk``
     - 2.0 ns (func), 10 ns (shift)
     - 60 / 10 ps
     - AHB-Lite slave and its registers

The core clock is the LPDDR5X-8533 clock divided by eight, so that the streams
cross no FIFO. Setup is closed at SS, 0.63 V, 100 C, and hold at SS and FF.
The two clocks are asynchronous. Each crossing goes through a two-flop
synchroniser (``qra_sync``) with its data held stable while the request or
acknowledge is synchronised, and each is bounded by one core period.

``rst_n`` is asynchronous. It passes through a ``qra_sync`` and a register in
the top, and drives the core logic and the tiles. Each tile samples it once
more at its south edge. ``hresetn`` must be released synchronously to ``hclk``
and resets the slave directly, so an access in the first ``hclk`` cycle after
the reset is taken. The core sees ``hresetn`` only through a synchroniser. Each
reset sets a flag in its domain that holds both halves of each handshake
cleared until the other domain has acknowledged the reset. Control registers
reset synchronously and data registers have no reset, because the kit's scan
flops have no asynchronous reset. What a reset of one domain does at the ports
is given in the interface specification, section Resets.

The modes are ``func`` and ``shift``. In shift mode both clocks run at 100 MHz
and ``scan_en`` is high. Clock gates (``qra_clock_gate`` around
``ICGx1_ASAP7_75t_R``, with ``scan_en`` as test enable) sit on each rotator
stage's data registers, enabled when the stage before holds a wave that uses
the rotator, and on the write enables of the residual entries. At the top,
each bank's ``rclk`` and ``wclk`` have a gate of their own (``ICGx4``, test
enable tied low, see Gated bank clocks).

Scan
----

The chains are stitched by the flow after placement. Each tile has 8 chains
and the top 6, with at most 700 flops in any chain.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 22 24

   * - Level
     - Flops, estimate
     - Chains
     - Capacity
     - Ports
   * - ``qra_tile``
     - 3,900
     - 8
     - 5,600
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - ``qra_top``
     - 3,850
     - 6
     - 4,200
     - ``scan_in[5:0]``, ``scan_out[5:0]``

A chain kept to the fabric domain would hold only its 89 flops and leave five
chains, 3,500 flops, for the 3,791 core flops of the top (top-cts-3). Chain 0
of the top therefore holds the fabric flops first and then core flops, behind
a lockup latch. Deep storage (the residual buffers) sits in the tiles for the same
reason. The tiles' chains come out to the top's ports ``scan_tile_in`` and
``scan_tile_out``, with tile ``j``'s chains on bits ``8j+7`` to ``8j``. The
measured flop counts are given in the README's table.

Floorplan
=========

Tile
----

A tile is ``W`` wide and ``1.25 W`` tall at 54% utilisation, both the
specification's targets. With ``A`` the tile's cell area and a core margin
``m`` of 1.08 um (four rows) on every side, the outline follows from
``(W - 2m)(1.25 W - 2m) = A / 0.54``. The estimate of about 27,000 cells and
3,900 um² gives ``W = sqrt(A / (0.54 * 1.25)) = 76 um`` without the margin and
about 78 by 97 um with it. The pin counts below were worked out on the round
76 by 95 um. The synthesised area gave the final outline of 77.88 by 97.47 um.
The tile routes on M1 to M6 and brings its supply out on M6.

.. list-table:: Tile pins at 16 tiles
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Pins
     - Count
     - Layers
   * - West
     - ``row_in_data``, ``chain_in_*``
     - 556
     - M4 at 0.144 um, M6 at 0.192 um
   * - East
     - ``row_out_data``, ``chain_out_*``
     - 556
     - as west, each at the y of its west pin
   * - South
     - ``bank_*``, ``ft_s_*``, clock, reset, scan, ``tile_index``
     - 249
     - M5 at 0.144 um
   * - North
     - ``ft_n_*``
     - 113
     - M5 at 0.144 um

The pitches are one track in three (M4 at 0.048 um, M5 at 0.048 um, M6 at
0.064 um). A 95 um side edge then has 659 slots on M4 and 494 on M6, about
1,150, of which the 556 chain and row pins use half. At 12 tiles they are 428.
A 76 um top or bottom edge has 527 slots on M5.

A signal's west and east pins share one y, so each hop crosses its channel
straight. The clock pin is at the centre of the south edge. North tiles are
placed mirrored east-west, so each ``ft_n_*`` pin sits at ``x = W - x_b``,
where ``x_b`` is the x of the matching ``bank_*`` pin on the south edge. The
north tile's bank pins then face the south tile's feedthrough pins across the
middle channel.

Top
---

The top is a rectangle of 750.156 by 277.290 um, 2.71:1 with the long side
east-west, as the specification asks. Its sizes add up as follows, with the
same 1.08 um core margin on the west, south and east edges. Each size sits on
the 0.054 um site and 0.27 um row grid.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Direction
     - Size
     - Made of
   * - East-west
     - 750.156 um
     - margins 2.16, west strip 40.014, eight tile columns of 77.88, seven
       channels of 9.99, east strip 15.012
   * - North-south
     - 277.290 um
     - south margin 1.08, bank strip 70.2, south tiles 97.47, middle channel
       9.99, north tiles 97.47, north strip 1.08 (rows up to the north edge)

The tiles sit in two rows of ``TILES/2``. The south row holds tiles 0 to 7 from
west to east, and the north row holds tiles 8 to 15 from east to west, each
mirrored east-west (MY), so the chain runs east along the south row and turns
at the east end. Tile ``j`` of the north row stands in column ``TILES-1-j``.
The vertical channels and the middle channel are at most 10 um wide, the
specification's target. The east turn, from tile 7's east edge to tile 8's
physical east edge, is the only hop routed in top-level metal, in the east
strip of about 15 um. Where tile 8's input slew limit needs it, placement puts
buffers on the turn, in the east strip or at the east end of the middle
channel. A turn connection may hold buffers and nothing else.

The south strip holds the banks, two per column (banks ``c`` and
``TILES-1-c`` under column ``c``). A bank is 8.36 by 33.6 um with all its pins
on M4 at its ``x = 0`` edge. Each pair therefore stands upright, one bank MY
and one R0, with the pin edges facing a shared gap that takes their wiring and
the hold buffers on their inputs. The strip is about twice the bank height, so
that a band above the banks takes the egress capture registers and the bank
buses into the tiles. The north tiles' bank buses pass through the feedthrough
of the south tile below them.

Nothing lies north of the north tiles, so the top ties their feedthrough
request inputs (``ft_n_read_*`` and ``ft_n_write_*``) to zero. A strip of four
rows above the north row holds those tie cells, each beside its pin. The
strip takes the place of the core margin on that edge, so the core reaches the
die's north edge there and nothing else moves. Without it the nearest rows were
in the middle channel, 100 um away, and a tie reached its pin through 100 um of
wire with up to 510 ps of slew.

The west strip holds the AHB-Lite slave, the synchronisers, the ingress and
the sequencer. Tile 0's west edge is driven by the sequencer's launch
registers and, for the row bus, by the ingress's held row. AHB-Lite,
clocks, resets and scan pins are on the west edge. Both streams are on the
south edge, the ingress at its west end.

The top routes signals on M1 to M7. M8 and M9 carry the power mesh, tied to
the tiles' M6 supply pins through M7 stubs. The supply is modelled as
flip-chip bumps at a 50 um pitch for each rail, VSS offset from VDD by half a
pitch, which gives 90 VDD and 70 VSS sites over the outline. They are given to
sign-off as sources on the M9 straps under each bump.

Below the mesh, M5 straps at a 5.4 um pitch feed the cell rails, and M6 and M7
straps join them to M8. Four places get a different grid.

* The channels between the tiles of a row carry only the hops. They hold no
  cell rows, so no rail and no via stack from M5 stands in them, and the hops
  run straight on M4 and M6 from pin to pin. An M5 strap there would put its
  M3 and M4 via pads on the hops' M4 tracks, and in the first routed top
  (top-route-1) a sixth of the hops stepped down to M3 around them.
* In the middle channel, the bank buses of the north tiles cross on M5 from
  the south tiles' ``ft_n_*`` pins to the north tiles' ``bank_*`` pins, at a
  0.288 um pitch. No M5 strap stands over that 33 um span of each column,
  because a strap on those tracks shorted to the crossing wires. The straps on
  either side feed the channel's few cells.
* In the north strip, no M5 strap stands over the same 33 um span of the
  north tiles' north-edge ``ft_n_*`` pins. The router leaves each of these M5
  pins upwards and turns onto the first free M4 track above the tile, and a
  strap piece on or beside the pin's track, ending at the strip's first rail
  0.16 um above the tile, took the turn's via as a short (20 markers that
  detailed routing did not clear, top-route-8). The strip's tie cells and taps
  take their supply through the rails from the straps between the spans.
* Sign-off takes each bank at 8.9 mW, its Liberty power of 5.9 mW with the
  specification's 3 mW added, and that current enters through the M4 strips
  of the bank's supply pins. A bank
  gets its own grid, with M5 straps at a 1.08 um pitch and M6 and M7 straps at
  2.7 um, down to the M8 mesh. With only the core's two M5 straps over each
  bank, the static drop there was 2.5% (top-signoff-2).

Clock tree
----------

The core clock enters at the west edge. Two trunks run east, one along the
south strip (south tiles, banks and top registers) and one in the middle
channel (north tiles). They are balanced at the tile clock pins.

The root buffer stands in the west strip, halfway between the two trunks, and
feeds each trunk along a straight run of equal repeaters to the middle of its
row. From there a binary tree along the row ends in one tap under each tile's
clock pin. The top's own registers hang on these taps in groups, so that their
latency is built from the same wire and buffers as the tiles' and follows it
from corner to corner. Registers east of the west strip join the column whose
tile pin is nearest, and the west strip is split at the root's height into a
southern group on column 0's south tap and a northern group on the first north
tile's tap. Each group has a head buffer beside its tap, with delay buffers in
front of it that bring its mean arrival to the tiles' mean register arrival.
Each bank pair has a head of its own in the pair's gap, which drives the
pair's four bank clock gates. The macro clock pins behind the gates are aimed
at the tiles' earliest registers, because every bank input comes straight
from a tile register and the bank needs 50 ps of hold. The head therefore
runs earlier than before by the gate's delay.

Budgets
=======

Hops between tiles
------------------

Each tile-to-tile hop goes from a register in one tile to a register in the
next in one cycle, with only wire and buffers between. Port budgets count from
the mean clock arrival at the tile's registers. After the 28 ps setup
uncertainty, 909.5 ps remain for a hop. Each tile keeps 349.5 ps for its own
side (clock to output and buffers to the east pin, or west pin through the
insertion multiplexer to the register), and the channel gets 210.5 ps. That is
enough for the east turn, about 200 um in top-level metal, and the 30 ps of
skew allowed between tile clock pins. The budget outside the tile is then
``937.5 - 28 - 349.5 = 560 ps`` at both edges. The ordinary hop needs about
250 ps in all, so the budgets leave room.

For hold at FF, each west input must meet hold by itself (minimum delay 0 ps),
and each east output must hold 30 ps past the edge (minimum delay -30 ps) to
cover the skew between tile clock pins.

With the 10% derate, the bank's 218 ps clock to output becomes 240 ps (196 ps
early), and its 50 ps setup becomes 55 ps. The budget allows 40 ps for the wire
between a bank pair and the tile's south edge, 150 ps for a feedthrough and
20 ps for the middle channel. A north tile reaches its bank through the
feedthrough of the tile below, and the budgets cover that case. Read data
arrive ``240 + 40 + 150 + 20 = 450 ps`` after the edge, and bank requests need
``20 + 150 + 40 + 55 = 265 ps`` after the tile for the channel, the
feedthrough, the strip wiring and the bank's setup. The read and write
enables also drive the bank's clock gates, which see the edge about 48 ps
before the macro and need about 45 ps of setup, so they need
``20 + 150 + 40 + 95 = 305 ps``. The bank's own hold is met by buffers beside
the bank, outside the tile.

.. list-table:: Tile port budgets, from the tile's mean clock arrival
   :header-rows: 1
   :widths: 34 22 14 30

   * - Ports
     - Delay, max
     - min
     - Basis
   * - ``row_in_data``, ``chain_in_*``
     - input 560 ps
     - 0 ps
     - hop
   * - ``row_out_data``, ``chain_out_*``
     - output 560 ps
     - -30 ps
     - hop
   * - ``bank_read_data``
     - input 450 ps
     - 196 ps
     - bank through a feedthrough
   * - ``bank_*`` outputs but the enables
     - output 265 ps
     - 0 ps
     - bank through a feedthrough
   * - ``bank_read_enable``, ``bank_write_enable``
     - output 305 ps
     - 0 ps
     - bank clock gate through a feedthrough
   * - ``ft_s_read_data`` in, ``ft_n_read_data`` out
     - input 280 ps, output 479.5 ps
     - 196 ps, 0 ps
     - 150 ps through the tile
   * - ``ft_n_*`` requests in, ``ft_s_*`` requests out
     - input 664.5 ps, output 95 ps (enables 135 ps)
     - 0 ps
     - 150 ps through the tile
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 500 ps
     - 0 ps
     - registers in the top, up to 700 um away
   * - ``tile_index``
     - input 50 ps
     - 0 ps
     - tie cells beside the pins

``tile_index`` is tied to a different constant in each copy, so a case
analysis cannot stand for it. It is timed as an input that arrives 50 ps after
the clock edge, because its tie cells sit beside the pins.

Clock
-----

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Item
     - Budget
     - Basis
   * - Insertion delay
     - 595 ps at most, at SS
     - specification's target, with about 300 ps in the top trunk and
       180 ps in the tile tree
   * - Bank clock gate
     - about 50 ps at SS, 27 ps at FF
     - in the bank pair's branch, which ends at the tiles' earliest
       registers, so it adds nothing to insertion delay or skew
   * - Skew across the hierarchy
     - 100 ps at most, at SS, TT and FF
     - specification's target
   * - Skew between tile clock pins
     - 30 ps at all corners
     - hold on the hops at FF

Insertion delay and skew are measured on ``clk`` with the tiles' netlists
linked flat under the top and both levels' extracted parasitics. The sinks are
the clock pins of every register on ``clk`` in the top and in each tile copy,
and the ``rclk`` and ``wclk`` pins of every bank, behind their gates. The check counts the clock
sinks in both netlists and fails when the timer reaches a different number on
``clk`` and ``hclk`` together. Skew is the latest rising-edge arrival at a
sink minus the earliest, at one corner. Insertion delay is the latest
rising-edge arrival, counted from the ``clk`` port at SS, where it is longest.

The arrivals are taken without the 5% derates of the constraints. The derates
stand for variation between the launch and capture clock paths of a timing
check, and sign-off applies them there with the pessimism of the common path
removed. Applied to each sink on its own, they would also count the root and
trunk buffers that every sink shares, which at SS adds about 50 ps to the
spread. Each arrival is the timer's late (max) arrival. The Liberty gives pin
capacitance as a range, so the early analysis runs a few percent faster even
without derates, and mixing the two analyses would bring part of that
pessimism back. Only the rising edge is measured, because every register and
bank in the design is triggered on it, and pulse width is a sign-off check of
its own.

Power and cells
---------------

The specification's limit on static IR drop is 3% per rail, taking 3 mW for
each bank. The drops of the two levels add, so the limit is shared out as
1.0% inside a tile and 2.0% in the top. At the nominal 0.7 V that is 7 mV and
14 mV.

Hold buffers must stay under 8% of the cell area, and SLVT cells at most 28%
of the cells, at each level. Both are the specification's targets. LVT is not
restricted.

Power target of release 1.2
---------------------------

Sign-off takes every tile copy at the power of the tile's own run, and up to
release 1.1 that run took its activity from tile 0, the idlest copy. From
release 1.2 it takes tile 15, which takes part in every wave, so the top's
figure is a bound. On release 1.1's tile the two copies draw 2.33 mW and
13.92 mW on the bench workload at TT. Release 1.1's top, 191.98 mW with
tile 0, is therefore ``191.98 + 16 x (13.92 - 2.33) = 377.4 mW`` with tile 15.
The project's flat power run, which reads all 16 copies with their own
activity, gives the array's own figure beside that bound.

No absolute limit is set, because the figure it would rest on was wrong. The
target is relative to release 1.1 measured the same way:

* the top's ``power_mw`` on the bench workload at TT, with the tile at tile
  15, at least 20% below release 1.1's, so at most about 302 mW;
* the 16 banks' own Liberty power together at most 40% of release 1.1's.

The banks' part follows from the macro's Liberty view, which charges about
1.345 pJ of internal power on every edge of ``rclk`` and ``wclk``, whether or
not the port is enabled. Four edges a cycle at 1.0667 GHz give
``4 x 1.345 pJ x 1.0667 GHz = 5.74 mW`` a bank, 91.8 mW for the 16 banks,
against 94.4 mW of Liberty power for them in release 1.1's report (the rest is
the pins' switching and leakage). With gated clocks a bank's clock runs only
in the cycles that read or write it. The schedule model's bench workload reads
a bank in about 29% of its cycles and writes it in about 29%, from 2% at bank
0 to 69% at bank 15, because a wave of pass ``p`` touches banks ``p`` to 15.
That leaves ``2 x 1.345 pJ x 1.0667 GHz x (0.29 + 0.29) = 1.66 mW`` a bank,
26.6 mW in all. That saves about 65 mW and leaves the banks at about 29% of
their former power, within the 40% target. These bank figures are estimates: the kit gives the
register file a typical-only model, and a compiled memory would charge a
disabled cycle less than this model does.

The banks alone give about 17% of 377 mW. The rest must come from the tiles,
because each change in a tile counts 16 times: about 0.7 mW in the busiest
copy. The row register of 512 flops loads every cycle in release 1.1 and
draws 0.67 mW in tile 15, besides its share of the tree's leaf buffers,
while the tile reads it only for a wave that takes its operand from the row
bus, about one wave in ten.

Sign-off levels
===============

The levels are ``qra_tile``, hardened once and placed ``TILES`` times, and
``qra_top``. The sign-off command judges everything it measures. Scripts of the
project cover utilisation, channel widths and straight crossings, flat
timing across the hierarchy, insertion delay and skew across both levels as
defined under Clock above, hold-buffer area and SLVT share, a scan shift
simulation through each chain, and a four-state simulation in which no control
output is unknown after reset. Flat timing holds setup and hold, in both modes
at SS and FF, on every hop and on every register-to-register path inside each
tile copy, with the clock through both levels' trees. A path inside a tile is
also met in the tile's own sign-off, where the clock port is driven as the
tile's constraints assume, and the flat run checks it again with the slew that
the top's tree delivers. The measured figures are given in the README's table.
