======================
Camaqua-QRA interface
======================

Seen from outside, Camaqua-QRA takes rows of frontal matrices on one
AXI4-Stream and returns R blocks on another, both on the core clock ``clk``. A
small AHB-Lite slave on the fabric clock ``hclk`` holds identification,
control and status registers. Scan ports serve the top's chains and those of
each tile. Widths are given for ``TILES = 16``. The arithmetic and the order
of operations are those of the specification, and each R block is bit-exact
with the reference model.

Ports of ``qra_top``
====================

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.0667 GHz
   * - ``rst_n``
     - 1
     - in
     - none
     - core reset, active low, asynchronous
   * - ``hclk``
     - 1
     - in
     -
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - 32
     - in
     - ``hclk``
     - address, bits 11:0 decoded
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - write when high
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - transfer size, word only
   * - ``ahb_hburst``
     - 3
     - in
     - ``hclk``
     - ignored
   * - ``ahb_hprot``
     - 4
     - in
     - ``hclk``
     - ignored
   * - ``ahb_hmastlock``
     - 1
     - in
     - ``hclk``
     - ignored
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - previous transfer complete on the bus
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - write data
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - transfer done, low for wait states
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - 1 for ERROR
   * - ``s_axis_row_tdata``
     - 256
     - in
     - ``clk``
     - row beat, eight entries
   * - ``s_axis_row_tvalid``
     - 1
     - in
     - ``clk``
     - beat valid
   * - ``s_axis_row_tready``
     - 1
     - out
     - ``clk``
     - beat accepted
   * - ``s_axis_row_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a frontal
   * - ``s_axis_row_tuser``
     - 16
     - in
     - ``clk``
     - leading column, start of frontal, exponent
   * - ``m_axis_r_tdata``
     - 256
     - out
     - ``clk``
     - R beat, eight entries
   * - ``m_axis_r_tvalid``
     - 1
     - out
     - ``clk``
     - beat valid
   * - ``m_axis_r_tready``
     - 1
     - in
     - ``clk``
     - beat accepted
   * - ``m_axis_r_tlast``
     - 1
     - out
     - ``clk``
     - last beat of a block
   * - ``m_axis_r_tuser``
     - 16
     - out
     - ``clk``
     - start of block, exponent
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan enable, low in functional mode
   * - ``scan_in``
     - 6
     - in
     - shift
     - top chains
   * - ``scan_out``
     - 6
     - out
     - shift
     - top chains
   * - ``scan_tile_in``
     - 128
     - in
     - shift
     - tile chains, tile ``j`` on bits ``8j+7`` to ``8j``
   * - ``scan_tile_out``
     - 128
     - out
     - shift
     - tile chains, as ``scan_tile_in``

Port timing
-----------

The following are the specification's targets. Delays count from the mean
clock arrival at the block's port registers. Each port is taken as driven by
a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Mode
     - Budget
   * - ``s_axis_row_*`` inputs
     - func
     - 420 ps input delay
   * - ``s_axis_row_tready``
     - func
     - 420 ps output delay
   * - ``m_axis_r_*`` outputs
     - func
     - 375 ps output delay
   * - ``m_axis_r_tready``
     - func
     - 375 ps input delay
   * - ``ahb_*``
     - func
     - 1.0 ns input and output delay, on ``hclk``
   * - all
     - shift
     - 2.0 ns input and output delay
   * - ``hresetn``
     - func
     - 1.0 ns input delay, on ``hclk``
   * - ``scan_in``, ``scan_tile_in``, ``scan_out``, ``scan_tile_out``
     - func
     - 469 ps input and output delay, two core periods

The last two rows are the project's own, because the specification gives no
functional-mode budget for these ports. While ``scan_en`` is low the scan
inputs are ignored and the scan outputs carry no defined value, so the
surrounding chip must not use them in that mode. Their paths then get two core
periods, which the wire from the west edge to the far tiles needs.

Row ingress
===========

A row takes two beats. Beat 0 carries entries 0 to 7 and beat 1 entries 8 to
``TILES-1``, with entry ``j`` of a beat in bits ``32j+31`` to ``32j`` as a
Q3.28 number. At 12 tiles bits 255:128 of beat 1 are ignored. Entries left of
the row's leading column are ignored too.

.. list-table:: ``s_axis_row_tuser`` on beat 0
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 3:0
     - leading column of the row, 0 to ``TILES-1``
   * - 4
     - start of frontal, set on the first row of a frontal only
   * - 7:5
     - zero
   * - 15:8
     - block exponent, signed, read on the first row of a frontal only

TUSER of beat 1 is ignored, except that its start bit (bit 4) must be 0. The
ingress looks for that bit to find a row boundary after a core reset, so a
beat 1 with bit 4 set, arriving first after a reset, would be taken as a beat
0 and every later row would be spliced from two rows. TLAST is set on beat 1 of the last row of a
frontal and on no other beat. A frontal may have any number of rows, and a
frontal of one row carries the start bit and TLAST on its single row. A start
bit inside an open frontal, TLAST on beat 0 and a leading column of ``TILES``
or more are not allowed, and the outcome is not specified.

For example, a frontal of three rows with exponent -3, whose rows lead at
columns 5, 2 and 0, is sent as six beats with these sideband values:

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 32

   * - Row
     - Beat
     - TUSER
     - TLAST
     - Note
   * - 0
     - 0
     - ``0xFD15``
     - 0
     - start, exponent ``0xFD``, column 5
   * - 0
     - 1
     - ignored
     - 0
     -
   * - 1
     - 0
     - ``0x0002``
     - 0
     - column 2
   * - 1
     - 1
     - ignored
     - 0
     -
   * - 2
     - 0
     - ``0x0000``
     - 0
     - column 0
   * - 2
     - 1
     - ignored
     - 1
     - end of frontal

Any row order gives the same ``R^T R`` up to rounding, and the same R block up
to rounding where no touched row has a zero diagonal entry. Each order is
bit-exact with the reference model fed the rows in arrival order. For full rate
the rows of a frontal should arrive with non-increasing leading columns. A row
whose leading column is above the next pass of the frontal's youngest row in
flight waits at the ingress until that row's next pass has reached it or the
row has left.

The ingress holds one row. Beat 0 is stored with its TUSER fields when it is
accepted, and the row is complete when beat 1 is accepted.
``s_axis_row_tready`` is low while the core is in reset, while admission is
paused, and while a complete row waits to be taken for its first launch. It
falls in the cycle after beat 1 is accepted and rises in the cycle after the
row is taken. The sequencer takes a row two cycles after its beat 1 at the
earliest, so a row's beat 0 follows the previous row's beat 0 by four cycles
or more, and the ingress alone limits the rate to one row per four cycles. For
example, with TVALID always high and rows taken at once, the beats of three
rows are accepted in cycles 0, 1, 4, 5, 8 and 9. Frontals may follow each
other without a gap, and up to eight can be in flight.

R egress
========

A block is ``2 * TILES`` beats. The rows are sent from R row ``TILES-1`` down
to row 0, two beats per row, with the entries placed as on the ingress. Entries
left of the diagonal and rows that no row of the frontal reached are zero.
Sent last row first, a block can come back unchanged as a child's contribution
block with non-increasing leading columns.

.. list-table:: ``m_axis_r_tuser``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 0
     - start of block, on the first beat of a block only
   * - 7:1
     - zero
   * - 15:8
     - the frontal's block exponent, on all beats of the block

TLAST is set on the last beat of a block, which is beat 1 of R row 0. Blocks
leave in the arrival order of their frontals' first rows, even when a later
frontal finishes first.

For example, a frontal made of one row leading at column 3 is a single move.
Its block has R row 3 equal to the row from column 3 on, negated if entry 3 is
negative, and all other rows zero. With exponent 0 and 16 tiles the block's
first beat carries TUSER ``0x0001`` and its 32nd beat carries TLAST.

``m_axis_r_tvalid`` is low while the core is in reset and while no finished
block is waiting. The egress reads a block from the banks in launch cycles
that the rotations leave free, so gaps between beats are normal under load.

AHB-Lite slave
==============

Transfers
---------

The slave takes an address phase when ``ahb_hsel`` and ``ahb_hready`` are high
and ``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get an OKAY with
no wait state. SEQ is handled as NONSEQ, so bursts of words work as single
transfers. The slave decodes ``ahb_haddr[11:0]``, a 4 KB window, and ignores
the upper bits.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - Fabric-side register
     - OKAY, no wait state
   * - Core-side register
     - OKAY after wait states while the request crosses to the core and back
   * - Size other than word, or ``ahb_haddr[1:0]`` not zero
     - ERROR
   * - Unmapped offset
     - ERROR
   * - Write to a read-only register
     - As a read of that register, and the write is ignored
   * - Core-side register while the core is in reset or acknowledging it
     - ERROR
   * - Core-side register while the fabric reset is being acknowledged
     - wait states until the handshake is idle, then as above

A transfer that ends with ERROR for its size, alignment or offset has no
effect. A write to a core-side register completes only after the core has taken
it, so the next row or beat that the core handles sees the new value. A read of
a core-side register returns the value sampled in the core when the request
arrived there. Unused bits read as zero, and writes to them are ignored.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 13 9 9 16 44

   * - Offset
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - fabric
     - RO
     - ``0x51524101``
     - identification
   * - 0x04
     - SCRATCH
     - fabric
     - RW
     - ``0x00000000``
     - 31:0 free for software
   * - 0x08
     - CONFIG
     - fabric
     - RO
     - ``0x00301010``
     - 7:0 ``TILES``, 15:8 ``SLOTS``, 23:16 ``ROWS``
   * - 0x10
     - CONTROL
     - core
     - RW
     - ``0x00000000``
     - 0 pause admission, 1 pause egress
   * - 0x14
     - STATUS
     - core
     - RO
     - ``0x00000000``
     - 0 busy, 7:4 frontals in flight, 12:8 finished blocks not yet sent
       completely, including the one being sent, 31:16 row table occupancy
   * - 0x18
     - DROPPED
     - core
     - RO
     - ``0x00000000``
     - beats dropped since the last core reset
   * - 0x1C
     - ROWS_IN
     - core
     - RO
     - ``0x00000000``
     - rows admitted, wrapping
   * - 0x20
     - BLOCKS_OUT
     - core
     - RO
     - ``0x00000000``
     - blocks sent, wrapping

CONFIG shows the values of ``qra_pkg``, so its reset value follows ``TILES``
(``0x0030100C`` at 12 tiles). STATUS busy is set while a row is in the row
table, a frontal is in flight, or a block has not been sent completely. A row
that waits at the ingress and has not been admitted does not set it.
ROWS_IN counts a row when it is admitted, which is at its first launch, and
BLOCKS_OUT counts a block when its last beat has been accepted.

Pause
-----

CONTROL bit 0 pauses admission. From the cycle after the core has taken the
write, ``s_axis_row_tready`` stays low, so no beat is accepted. A row whose
beat 0 was already accepted waits for its beat 1 until the pause is cleared. A
row already complete at the ingress is admitted as usual. Rows already taken
are processed as usual and their frontals finish. CONTROL bit 1 pauses the
egress in the same way. No new beat is presented, and a beat already presented
stays valid until it is accepted. A block can thus be paused between any two of
its beats, and it resumes where it stopped. Once the write has completed, at
most the beat already presented is transferred, and neither pause withdraws a
beat. While the egress is paused, finished blocks keep their slots, and once
the slots are full a new frontal's first row waits at the ingress.

Resets
======

Core reset
----------

``rst_n`` must stay low for at least two ``clk`` cycles. It passes a
synchroniser, so the core enters reset within three ``clk`` cycles after
``rst_n`` falls and leaves it within four after ``rst_n`` rises. While the
core is in reset:

* ``s_axis_row_tready`` and ``m_axis_r_tvalid`` are low.
* Frontals in flight, finished blocks waiting for the egress, rows held at the
  ingress and the rest of a block being sent are lost. A block cut this way
  ends without TLAST.
* CONTROL, STATUS, DROPPED, ROWS_IN and BLOCKS_OUT return to zero, so both
  pause bits are cleared.
* An AHB access to a core-side register that starts during the reset ends
  with ERROR. One that was waiting when the reset began ends with ERROR, or
  with OKAY when the core had already taken it before the reset. A waiting
  write is performed at most once and never after the reset. This holds for a
  core reset of two ``clk`` cycles, which is shorter than one ``hclk`` period.
* The fabric-side registers keep their values and answer normally.

After the reset the ingress accepts beats with TREADY high but discards them
until a beat 0 with the start-of-frontal bit, and pairs beats from that one
on. DROPPED counts the discarded beats. A beat offered in the first cycle
after ``rst_n`` rises is held by the source until TREADY rises, and is then
taken (or discarded if it carries no start bit). The first beat the egress
sends after a reset is the first beat of a block. A core-side register access
that starts 12 or more ``hclk`` cycles after ``rst_n`` rises is served
normally, and one that starts earlier may end with ERROR.

Fabric reset
------------

``hresetn`` must stay low for at least one ``hclk`` cycle and be released
synchronously to ``hclk``. While the fabric is in reset, ``ahb_hreadyout`` is
high with OKAY, and SCRATCH returns to zero. The core keeps the last CONTROL
value it received, and the streams, frontals in flight and counters go on
undisturbed. A core-side access that was waiting when ``hresetn`` fell is
abandoned. If the core had already taken a write, it stays done, and it is
not performed twice.

The slave leaves reset at the first ``hclk`` edge with ``hresetn`` high, so an
access in the first ``hclk`` cycle after the reset is taken. A fabric-side
register answers at once. A core-side access waits with ``ahb_hreadyout`` low
until the core has acknowledged the fabric reset, and then completes
normally.

Both resets together reset everything. Once both are released, the rules
above apply, and no access is left pending.

Requests on one resource
========================

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - One bank word read and written in one cycle
     - Does not happen. The issue rules forbid it, and the bank model flags it
       as an error.
   * - Egress reads and rotation waves
     - Egress reads take launch cycles that no returning row owns, ahead of
       parked and new rows. The interleaving is free and not visible in the
       results.
   * - Two frontals finishing in the same cycle, or out of order
     - Their blocks leave in the arrival order of their first rows.
   * - First row of a frontal while all 16 slots or all 8 frontal entries are
       taken
     - The row waits at the ingress, and TREADY falls as described under Row
       ingress. Nothing is lost.
   * - Row whose leading column is above its predecessor's next pass
     - The row waits at the ingress. The result is unchanged.
   * - Pause set in mid-row or mid-block
     - The pause takes effect between beats. A beat already presented on the
       egress is sent, and the rest of the row or block follows once the
       pause is cleared.
   * - Write to CONTROL in the cycle a row arrives
     - The order is free. The beat is either accepted or held off by the
       pause.
   * - Read of a counter or STATUS while it changes
     - The order is free. The value before or after the change is returned.
   * - AHB access to a core-side register during a core reset
     - ERROR
   * - AHB access while the fabric reset is being acknowledged
     - Wait states, then a normal response
   * - Core reset while a core-side write is waiting
     - ERROR, or OKAY if the core took the write before the reset. The write
       is performed at most once and never after the reset
   * - Ingress beat in a cycle near a core reset
     - Accepted only while TREADY is high. A beat accepted before the reset
       takes effect is lost with its frontal.

Ports of ``qra_tile``
=====================

The tile is handed over as a hardened view. The edges below are those of the
unmirrored tile. North-row tiles are placed mirrored east-west, so their west
ports lie on the physical east side. Widths are for 16 tiles.

.. list-table::
   :header-rows: 1
   :widths: 9 28 8 7 48

   * - Edge
     - Port
     - Width
     - Dir
     - Meaning
   * - West
     - ``row_in_data``
     - 512
     - in
     - row bus, element ``k`` in bits ``32k+31`` to ``32k``
   * - West
     - ``chain_in_valid``
     - 1
     - in
     - a wave is present
   * - West
     - ``chain_in_kind``
     - 3
     - in
     - wave kind, 0 IDLE, 1 ROTATE, 2 MOVE, 3 PASS, 4 PARK, 5 EGRESS
   * - West
     - ``chain_in_source``
     - 2
     - in
     - operand source, 0 LOOP, 1 ENTRY, 2 BUS, 3 ZERO
   * - West
     - ``chain_in_pass``
     - 4
     - in
     - pass, equal to the vectoring tile's index
   * - West
     - ``chain_in_slot``
     - 4
     - in
     - block slot
   * - West
     - ``chain_in_entry``
     - 4
     - in
     - residual entry
   * - West
     - ``chain_in_direction``
     - 26
     - in
     - direction bits, bit ``i`` for micro-rotation ``i``
   * - East
     - ``row_out_data``, ``chain_out_*``
     - as west
     - out
     - the same fields, straight from registers, one cycle later
   * - South
     - ``clk``
     - 1
     - in
     - core clock, pin at the centre of the edge
   * - South
     - ``rst_n``
     - 1
     - in
     - synchronised core reset from the top, active low
   * - South
     - ``scan_en``
     - 1
     - in
     - scan enable and clock-gate test enable
   * - South
     - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan chains
   * - South
     - ``tile_index``
     - 4
     - in
     - tied to the tile's position ``j`` at the top
   * - South
     - ``bank_read_enable``
     - 1
     - out
     - bank read, valid in ``tau``
   * - South
     - ``bank_read_address``
     - 7
     - out
     - ``{slot, pass[3:1]}``
   * - South
     - ``bank_read_data``
     - 64
     - in
     - bank word, valid in ``tau+1``
   * - South
     - ``bank_write_enable``
     - 1
     - out
     - bank write, valid in ``tau+33``
   * - South
     - ``bank_write_address``
     - 7
     - out
     - ``{slot, pass[3:1]}``
   * - South
     - ``bank_write_data``
     - 32
     - out
     - R entry
   * - South
     - ``bank_write_half``
     - 1
     - out
     - ``pass[0]``, 0 for bits 31:0 and 1 for bits 63:32
   * - South
     - ``ft_s_*``
     - as ``bank_*``
     - as ``bank_*``
     - feedthrough of the north tile's bank port
   * - North
     - ``ft_n_*``
     - as ``bank_*``
     - opposite
     - feedthrough, from the north tile's ``bank_*``

The feedthrough is wiring with buffers. ``ft_s_*`` outputs follow the
``ft_n_*`` inputs, and ``ft_n_read_data`` follows ``ft_s_read_data``. In the
south row, tile ``j``'s ``ft_n_*`` connect to the ``bank_*`` of tile
``TILES-1-j`` above it, and its ``ft_s_*`` go to that tile's bank. The
north-row tiles' ``ft_n_*`` inputs are tied low.

``tau`` is the cycle in which the tile's chain register holds the wave, as
defined in the specification, section Wave timing in a tile. All ``bank_*``
outputs come from registers. Only the control registers are reset, and
``scan_out`` is driven by the chains that the flow stitches.

While ``chain_in_valid`` is low no wave is present, and the other
``chain_in_*`` inputs may carry any value. The tile neither reads nor writes
its bank for them. Bit ``i`` of ``chain_out_direction`` is a register of
rotator stage ``i``. It is loaded only at the end of cycle ``tau+1+i`` of a
ROTATE, MOVE or PASS wave that the tile takes part in, and holds in every
other cycle, whatever ``chain_in_direction`` carries.
