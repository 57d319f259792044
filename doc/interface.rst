Waterbuck-MCP interface specification
=====================================

Waterbuck-MCP predicts one 16x16 sub-block of samples for each command. It reads two
reference windows that the reference fetch unit has written over the west port, filters
them with the AV1 8-tap filters at the command's steps, blends the two predictions and
sends 256 samples to the reconstruction adder over the east port as 64 beats of four.
This document gives everything that is seen at the ports and registers. The pipeline and
the floorplan are in the plan (Waterbuck-MCP plan, Pipeline).

All core ports are synchronous to ``clk`` and the AHB-Lite port to ``hclk``. The two
clocks are asynchronous. A transfer on a valid/ready port takes place on a rising edge of
``clk`` at which both valid and ready are 1. A sender must hold valid and its data stable
until the transfer, as in AXI4-Stream.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - meaning
   * - south
     - ``clk``
     - in
     - 1
     - core clock, 888 ps (800 ps for the 1.25 GHz grade of the three-lane macro)
   * - south
     - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - west
     - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - reference word handshake
   * - west
     - ``ref_sel``
     - in
     - 1
     - reference (0 or 1) of the word
   * - west
     - ``ref_addr``
     - in
     - 8
     - bit 7 the half, bits 6:0 the word within the window
   * - west
     - ``ref_last``
     - in
     - 1
     - last word of a window
   * - west
     - ``ref_data``
     - in
     - 256
     - 24 samples of 10 bits, sample j in bits 10j+9:10j; bits 255:240 are ignored
   * - north
     - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command handshake
   * - north
     - ``cmd_data``
     - in
     - 128
     - one command (see Commands)
   * - north
     - ``mask_valid``, ``mask_ready``
     - in, out
     - 1, 1
     - mask word handshake
   * - north
     - ``mask_data``
     - in
     - 28
     - four 7-bit weights, weight i in bits 7i+6:7i
   * - east
     - ``pred_valid``, ``pred_ready``
     - out, in
     - 1, 1
     - prediction beat handshake
   * - east
     - ``pred_last``
     - out
     - 1
     - last (64th) beat of a sub-block
   * - east
     - ``pred_data``
     - out
     - 40
     - four samples, sample i in bits 10i+9:10i, zero-extended at 8 bits
   * - south
     - ``hclk``, ``hresetn``
     - in
     - 1, 1
     - fabric clock (400 MHz) and AHB reset, active low, synchronous to ``hclk``
   * - south
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - south
     - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - AHB-Lite slave outputs
   * - south
     - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - the 16 scan chains; ``scan_out`` is 0 while ``scan_mode`` is 0

Every core input is registered at its edge. Every output comes straight from a
register, apart from ``scan_out``, which is gated by ``scan_mode``.

Commands
--------

A command describes one 16x16 sub-block. The AV1 motion vector scaling process is run
once for the whole prediction block upstream, and the sub-block in column k and row j of
that block starts at ``startX + 16*k*xStep`` and ``startY + 16*j*yStep`` (positions in
1/1024 sample). The command carries the fraction (low 10 bits) of these start positions.
Their integer parts only select the window, which the reference fetch unit builds.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``pos_x``
     - sub-block column in the frame, in units of 16 samples (reports only)
   * - 19:10
     - ``pos_y``
     - sub-block row in the frame, in units of 16 samples (reports only)
   * - 29:20
     - ``frac_x0``
     - reference 0, fraction of the first sample's horizontal position
   * - 39:30
     - ``frac_y0``
     - reference 0, fraction of the first row's vertical position
   * - 51:40
     - ``step_x0``
     - reference 0, horizontal step in 1/1024 sample, 64 to 2048
   * - 63:52
     - ``step_y0``
     - reference 0, vertical step, 64 to 2048
   * - 73:64
     - ``frac_x1``
     - reference 1, as ``frac_x0``
   * - 83:74
     - ``frac_y1``
     - reference 1, as ``frac_y0``
   * - 95:84
     - ``step_x1``
     - reference 1, as ``step_x0``
   * - 107:96
     - ``step_y1``
     - reference 1, as ``step_y0``
   * - 109:108
     - ``filter_x``
     - horizontal filter: 0 regular, 1 smooth, 2 sharp
   * - 111:110
     - ``filter_y``
     - vertical filter, coded as ``filter_x``
   * - 114:112
     - ``mode``
     - 0 single reference, 1 average, 2 distance weights, 3 wedge mask,
       4 difference-weighted mask
   * - 118:115
     - ``weight0``
     - distance weight of reference 0 (FwdWeight)
   * - 122:119
     - ``weight1``
     - distance weight of reference 1 (BckWeight)
   * - 123
     - ``mask_sign``
     - use 64 minus the mask weight (wedge and difference-weighted modes)
   * - 125:124
     - ``plane``
     - 0 luma, 1 Cb, 2 Cr
   * - 127:126
     - ``quadrant``
     - luma difference-weighted sub-block: bit 0 its column and bit 1 its row within the
       32x32 luma area of the chroma sub-block

A single-reference command (mode 0) uses reference 0 only, and its reference 1 fields are
not read. The bit depth is not a command field: the core copies the ``DEPTH10`` setting
into each command when it accepts the command, and that copy is used until the command's
last beat. A later change of the setting, or a fabric reset, does not change accepted
commands.

Illegal fields
~~~~~~~~~~~~~~

A field out of range sets a sticky bit in ``ERROR``, records the sub-block's position in
``ERROR_POS`` if no error was recorded since the last clear, and the sub-block still gives
its 64 beats, computed with the replacement below. The model applies the same
replacements. A sub-block's errors, ``MASK`` included, are set when it starts, so the first
error is the first in command order.

.. list-table::
   :header-rows: 1

   * - case
     - error bit
     - replacement
   * - a step (of a reference that is read) below 64 or above 2048
     - ``STEP``
     - clamped to 64 or 2048
   * - ``filter_x`` or ``filter_y`` equal to 3
     - ``FILTER``
     - regular
   * - ``mode`` 5 to 7
     - ``MODE``
     - average
   * - mode 2 with ``weight0 + weight1`` other than 16
     - ``WEIGHT``
     - the weights as given; the sum is rounded and clipped as usual
   * - ``plane`` equal to 3
     - ``PLANE``
     - luma
   * - a mask weight above 64
     - ``MASK``
     - 64

Prediction
----------

For each reference the window holds ``H = ((15*step_y + 1023) >> 10) + 8`` rows, and
the vertical filter gives 16 rows, exactly as the AV1 specification's block inter
prediction process (section 7.11.3.4) does for a 16x16 block with ``x`` and ``y`` set to
the command's fractions. The block filters horizontally only the rows that the 16 output
rows need, ``((frac_y + 15*step_y) >> 10) + 8`` of them, which never exceeds ``H``. ``InterRound0`` is 3, and
``InterRound1`` is 11 for mode 0 and 7 otherwise. The filters are the AV1
``Subpel_Filters`` rows 0 (regular), 1 (smooth) and 2 (sharp), indexed by position bits
9:6. The predictions are then combined as the AV1 specification's sections 7.11.3.14 and
7.11.3.15 give, with ``InterPostRound`` equal to 4 and ``Clip1`` to ``2^depth - 1``:

.. list-table::
   :header-rows: 1

   * - mode
     - output sample
   * - 0 single
     - ``Clip1(p0)``
   * - 1 average
     - ``Clip1(Round2(p0 + p1, 5))``
   * - 2 distance
     - ``Clip1(Round2(weight0*p0 + weight1*p1, 8))``
   * - 3 wedge, 4 difference-weighted
     - ``Clip1(Round2(m*p0 + (64 - m)*p1, 10))``

In wedge mode ``m`` is the mask weight of the sample, or 64 minus it when ``mask_sign`` is
1. In difference-weighted mode on a luma sub-block, ``m`` is computed in place as in the
AV1 specification's section 7.11.3.12:
``d = Round2(|p0 - p1|, depth - 8 + 4)``, ``m = Clip3(0, 64, 38 + d/16)``, and
``64 - m`` when ``mask_sign`` is 1.

Chroma sub-blocks (``plane`` 1 or 2) in difference-weighted mode take their weights from
the luma mask, as AV1 does for 4:2:0. Each luma difference-weighted sub-block writes the
2x2 average ``Round2(m[2i][2j] + m[2i][2j+1] + m[2i+1][2j] + m[2i+1][2j+1], 2)`` of its
weights, for i and j from 0 to 7, into quadrant ``quadrant`` of a 16x16 chroma mask.
A chroma difference-weighted sub-block uses that chroma mask as it stands, without
``mask_sign``. The four luma sub-blocks of a 32x32 luma area must therefore be sent before
their Cb and Cr sub-blocks, and no other luma difference-weighted sub-block may come
between them. The chroma mask is not reset, so a chroma sub-block that comes before any
luma one gives undefined samples. A chroma block smaller than 16x16 is predicted as a
16x16 sub-block whose extra samples the receiver discards.

Beats leave in command order. Beat b of a sub-block holds row ``b/4``, columns
``4*(b%4)`` to ``4*(b%4)+3``, and ``pred_last`` is 1 on beat 63.

Reference windows (west port)
-----------------------------

Each reference has 256 words in two halves of 128. One half holds one window. The window
of reference x for a sub-block has ``2*H`` words, ``H`` from that reference's
``step_y``: word ``2*r + g`` holds row r of the window and column group g (columns
``8g`` to ``8g+7`` of the sub-block). With ``X0`` and ``Y0`` the integer parts of the
sub-block's start position and ``b_g = (frac_x + 8*g*step_x) >> 10``, sample j (0 to 23)
of that word is the reference sample at column ``X0 + b_g + j - 3`` and row
``Y0 + r - 3``, with the AV1 clamping to the frame edges already applied by the reference
fetch unit. At the 2x horizontal step a group needs 22 of the 24 samples. At 8 bits the
samples must be below 256.

A word is written at ``ref_addr`` of reference ``ref_sel``. ``ref_last`` marks the last
word of a window and makes the half complete. Rules and outcomes:

- Windows of one reference use the halves in turn, half 0 first after a core reset. The
  n-th sub-block that reads reference x reads half ``n % 2`` of it.
- A half is released after the last read of the sub-block that uses it. A word for a half
  that is complete and not yet released waits in the west input buffer, and so do all the
  words behind it. ``ref_ready`` falls when that buffer (four words) is full.
- All windows of one sub-block must be sent before any window of the next sub-block. The
  two windows of a compound sub-block may be interleaved word by word. If the buffer's
  head waits for a half of one reference while the next sub-block waits for a window of
  the other, the block cannot go on: ``ERROR.ORDER`` is set, and only a core reset clears
  the state. ``ERROR_POS`` records the sub-block that waits for its window, and a clear of
  ``ORDER`` while the deadlock lasts sets it again.
- A window may be completed before or after its command arrives. A sub-block starts only
  when its command, all its windows and, in wedge mode, its mask are complete. A command
  whose window never completes holds the queue, and the sub-blocks behind it wait.
- Words 76 to 127 of a half are written but never read. The block does not count the
  words of a window. The ones it reads and that were not written in this window hold
  older data.
- Writes into the reference buffers also wait while the east port is stalled.

Masks (north port)
------------------

A wedge sub-block takes the next complete mask in arrival order. A mask is 64 words in
order: word w holds the weights of row ``w/4``, columns ``4*(w%4)`` to ``4*(w%4)+3``.
The port has no address and no last flag, so every 64 accepted words make one mask. Two
mask buffers of four masks each hold eight masks in turn. The mode-info stage writes the
masks in order while the blend reads them in order, so a buffer is normally written while
the other is read. A mask may be written while the blend reads another mask of the same
buffer: the blend's read of a word takes the buffer's port in that cycle, and the write
waits one cycle. A mask slot is free again once the blend has read its last word.
``mask_ready`` falls when the north input buffer's four words are full, which happens when
eight masks are held or while the east port is stalled. A mask may be complete before or
after its command. Only a complete mask counts: a wedge sub-block whose mask is partly
written waits.

Commands (north port)
---------------------

Four commands are queued. A command leaves the queue when its sub-block starts, so four
commands can wait behind the one that runs. ``cmd_ready`` is 1 while the queue has room,
the core is out of reset, the core holds settings sent since the last reset of either
domain, and the core's copy of ``ENABLE`` is 1. Clearing ``ENABLE`` stops new commands
only. Accepted ones finish.

Prediction output (east port)
-----------------------------

``pred_ready`` is registered at the east edge together with the occupancy of the
two-entry output buffer: the register is set at an edge where ``pred_ready`` is 0 and the
buffer holds two beats after that edge. It stops every pipeline register and the SRAMs on
the next edge, and no beat is lost.
A receiver that raises ``pred_ready`` only after it sees ``pred_valid``, or a ready that
toggles, costs no throughput while the beats are at least four cycles apart, which they
always are. The output buffer never holds more than two beats.

Every output row is computed in the period in which the last window row that it needs is
read (a row that is already in the window is read and filtered again). From that read to
the cycle in which the sample's beat is first shown on ``pred_data``, 15 cycles pass with
``pred_ready`` high, against the limit of 16.

Beat spacing at 3 lanes
~~~~~~~~~~~~~~~~~~~~~~~

In the three-lane macro (``waterbuck_mcp_l3``) the lanes deliver three samples of an output
row in each cycle pair, so the beats of a row are complete 2, 2 and 4 cycles apart, in one of
the three rotations of that pattern. Consecutive rows follow 2 or 4 cycles apart, or 12 or 14
when the sequencer spends a slot without an output row between them. Beats are thus at least 2
cycles apart, and the depth stays 15 cycles.

The two-entry buffer still holds every beat in flight. After an edge with ``pred_ready`` at 1
the buffer can be full only if that edge both took a beat out and put one in. The next beat
comes at least two unstalled cycles later, so at the edge in between either ``pred_ready`` is
1 and a beat leaves, or it is 0 and the stall flop is set, which stops the pipeline before the
next beat can enter.

What a receiver costs depends on its ready pattern. The figures below come from a simulation
of the port (stall flop, two-entry buffer) behind identical compound sub-blocks. "Waits for
valid" raises ready for one cycle in the cycle after it sees ``pred_valid`` with ready low,
"toggles" inverts ready every cycle, and "low k every m" holds ready at 0 for the first k
cycles of every m. Figures are cycles per sub-block, averaged over 30 sub-blocks. The
time between two single sub-blocks can differ from the average by one cycle.

.. list-table::
   :header-rows: 1

   * - ``pred_ready``
     - unit vertical step
     - 2x vertical step
   * - always 1
     - 246
     - 406
   * - waits for valid
     - 246
     - 406
   * - toggles
     - 246
     - 406
   * - low 1 every 3, low 1 every 4, low 2 every 4
     - 246
     - 406
   * - low 3 every 4
     - 328
     - 448
   * - low 4 every 8
     - 248
     - 408
   * - low 8 every 16
     - 328
     - 448
   * - low 16 every 32
     - 352
     - 576

A receiver that takes a beat at least every other cycle therefore costs nothing. Longer low
windows catch the 2-cycle bursts with a full buffer and stall the pipeline.

Throughput
----------

With both references at unit vertical step a sub-block takes 23 periods of 16 cycles,
368 cycles, and a sub-block follows the one before without a lost cycle when its command
and windows are ready. At the 2x vertical step it takes 38 periods, 608 cycles. No step up
to 1024 takes more than 23 periods, and no pair of steps more than 38.

The three-lane macro takes 246 cycles per sub-block at unit step and 406 at the 2x vertical
step in the bench (at most 253 and 413). Its 1.25 GHz grade takes the same cycles at 800
ps: 324.8 ns at the 2x vertical step, within the 337.4 ns of 380 cycles at 888 ps. The
grade changes nothing else at the ports: the same pins, the same port delays in
picoseconds, and the same ``hclk``.

Registers (AHB-Lite, ``hclk``)
------------------------------

The slave decodes ``haddr[11:0]``. It answers every access with no wait state. Only word
accesses (``hsize`` 2) are legal: any other size gets a two-cycle ERROR response and
changes nothing. Reads of unmapped addresses return 0, and writes to them are ignored.
Bits outside the fields read 0, and writes to them are ignored.
IDLE and BUSY transfers get an OKAY response and do nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``, bit 1 ``DEPTH10`` (0: 8-bit, 1: 10-bit)
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``SEND_BUSY`` (a settings transfer is waiting or in flight),
       bit 1 ``CORE_READY`` (the core holds the settings that ``CTRL`` shows),
       bit 2 ``CORE_BUSY`` (the core holds an accepted sub-block or an unsent beat),
       bit 3 ``CORE_ENABLE``, bit 4 ``CORE_DEPTH10`` (the core's copies)
   * - 0x008
     - ``ERROR``
     - RO, W1C
     - 0
     - sticky: bit 0 ``STEP``, 1 ``FILTER``, 2 ``MODE``, 3 ``WEIGHT``, 4 ``PLANE``,
       5 ``MASK``, 6 ``ORDER``
   * - 0x00C
     - ``ERROR_POS``
     - RO
     - 0
     - bits 9:0 ``pos_x`` and bits 25:16 ``pos_y`` of the first sub-block with an error
       since the last clear. After a clear it keeps its value until the first error after
       the clear
   * - 0x010
     - ``COUNT``
     - RO
     - 0
     - sub-blocks whose last beat has left since the core reset, modulo 2^32
   * - 0x014
     - ``ID``
     - RO
     - see below
     - bits 3:0 ``METAL_REVISION``, bits 7:4 ``BASE_REVISION``, bits 15:8
       ``LANES_MINUS_ONE``, bits 31:16 ``IDENTIFIER`` (0x5742)

``ID`` tells the macros apart. ``IDENTIFIER`` names the block, ``LANES_MINUS_ONE`` gives the
number of filter lanes less one, ``BASE_REVISION`` counts the new mask sets of a macro of
the same name and function (a speed grade, say), starting from 0, and ``METAL_REVISION``
counts the metal-only changes made to a base revision's layout, starting from 0. The lane
count sets the cycles per sub-block and the beat spacing at the east port (see Throughput
and Beat spacing at 3 lanes).

Release 2.3 defined bits 7:0 as one metal revision. Every ``ID`` shipped before the split
has a metal revision below 16 and base revision 0, so each reads the same in the split
fields. A metal-only change of release 4.0's 1.25 GHz grade reads 0x5742_0231, which no
layout of another base revision can read.

.. list-table::
   :header-rows: 1

   * - macro
     - ``ID``
     - lanes
     - base revision
     - metal revision
   * - ``waterbuck_mcp`` (release 1.0)
     - 0x5742_0100
     - 2
     - 0
     - 0
   * - ``waterbuck_mcp_l3`` (release 2.2)
     - 0x5742_0100
     - 2 as read, 3 built
     - 0
     - 0
   * - ``waterbuck_mcp_l3`` with metal revision 1 (release 2.3)
     - 0x5742_0201
     - 3
     - 0
     - 1
   * - ``waterbuck_mcp_l3`` at 1.25 GHz, base revision 1 (release 3.0)
     - 0x5742_0210
     - 3
     - 1
     - 0
   * - ``waterbuck_mcp`` (release 4.0)
     - 0x5742_0110
     - 2
     - 1
     - 0
   * - ``waterbuck_mcp_l3`` (release 4.0)
     - 0x5742_0220
     - 3
     - 2
     - 0
   * - ``waterbuck_mcp_l3`` at 1.25 GHz (release 4.0)
     - 0x5742_0230
     - 3
     - 3
     - 0

Release 2.2 of the three-lane macro predates these fields and reads as release 1.0's block,
so software that must tell the two apart needs release 2.3 or later. Releases 1.0 to 3.0
carry two faults of the settings transfer that release 4.0 mends (Waterbuck-MCP
integration notes, Settings transfer in releases 1.0 to 3.0).

``STATUS`` bits 1 to 4, ``ERROR``, ``ERROR_POS`` and ``COUNT`` are copies of core state.
The core sends them to the fabric side over and over by a request and acknowledge
handshake. The core takes a snapshot of its state at a ``clk`` edge and toggles the
request. The fabric side copies the snapshot at the third ``hclk`` edge after that, once the
request has passed two flip-flops, and the core takes the next snapshot at the third
``clk`` edge after the copy, once the acknowledge has passed two flip-flops back. A read
returns the copy as it stood before the ``hclk`` edge of its address phase. A change that
the core makes at ``clk`` edge t is therefore seen by reads within these bounds, whatever
the phase of the two clocks:

- a read whose address phase is at or before the third ``hclk`` edge after ``clk`` edge
  t + 1 shows the state before the change,
- a read whose address phase is at or after the fourth ``hclk`` edge after ``clk`` edge u
  shows the change, where u is the third ``clk`` edge after the third ``hclk`` edge after t.

An edge of one clock counts as after an edge of the other when it comes later. A read
thus shows a state less than 7 ``hclk`` and 3 ``clk`` cycles old (20.2 ns). In silicon,
edges of the two clocks that lie within a synchronizer flip-flop's setup and hold window
of each other can count either way, so a toggle can be taken one edge early or late. In the
worst case this adds two ``hclk`` cycles and one ``clk`` cycle to the age (26.1 ns).
``COUNT`` changes at the ``clk`` edge after the one that takes the last beat of a
sub-block.

Settings transfer
~~~~~~~~~~~~~~~~~

A write to ``CTRL`` updates the register at once and starts a settings transfer of
``ENABLE`` and ``DEPTH10``. A write of 1 to an ``ERROR`` bit also starts one, which
carries the clear to the core. The transfer holds its data in a register while a toggled
request crosses to ``clk`` through two flip-flops, and the core takes the whole word at
once and returns a toggled acknowledge. A write that comes while a transfer is in flight
is sent when it ends, so back-to-back writes leave the core with the last ``CTRL`` value,
and the ``ERROR`` clears of all the writes since the last transfer are sent together. The
core never holds a mix of old and new settings. When an error sets a bit in the same cycle
as its clear arrives, the bit stays set. A read whose address phase is the data phase of a
``CTRL`` write returns the written value.

A transfer starts at the ``hclk`` edge after the one that ends the write's data phase, or
after the one at which the transfer in flight ends. The core takes the word at the third
``clk`` edge after the start, and the transfer ends at the second ``hclk`` edge after the
take. As for the copies, each synchronizer can take a toggle one edge early or late.

``STATUS.CORE_READY`` is 1 when no settings transfer is waiting or in flight and the copies
show the core out of reset, holding settings that it took since the last reset of either
domain and that equal ``CTRL``. It rises once the transfer has ended and the first copy of a
snapshot that the core took after taking the word has arrived, so for up to the copies' age
a read can show ``SEND_BUSY`` and ``CORE_READY`` both 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles, whichever is longer
     - every core register: queue, sequencer, pipeline, buffers, output, error bits,
       counter and the core's settings
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the AHB slave and the fabric side of both crossings

``rst_n`` is synchronized into ``clk`` by two flip-flops. The core's registers take the
reset at every ``clk`` edge from the third after ``rst_n`` falls to the second after it
rises, and the core is in reset between the first and the last of these edges. A transfer
that takes place at an edge before the first is treated like data in flight and lost.
While the core is in reset, ``ref_ready``, ``cmd_ready``, ``mask_ready`` and
``pred_valid`` are 0, and the clock gates are held open so that the synchronous reset
reaches every register. A word offered in the first cycle after the reset ends waits until ready rises.
Beats in flight are lost, and the receiver sees no partial sub-block after the reset.
The AHB side keeps working during a core reset: ``STATUS.CORE_READY`` reads 0, and a
``CTRL`` write is sent once the core is out of reset.

``hresetn`` is used directly as the reset of the ``hclk`` domain, because an AHB slave
cannot refuse an address phase in the first cycle after reset. ``hreadyout`` is 1 during
the reset. A fabric reset alone does not stop the core: accepted commands finish with
their settings. The core sees the reset through a register on ``hclk`` and a synchronizer,
so ``cmd_ready`` is 0 at the latest 8 ``clk`` cycles after ``hresetn`` falls, and the core
waits for the settings that the fabric side sends again after the reset.

After the reset of either domain the fabric side sends its ``CTRL`` value to the core
once, and ``cmd_ready`` stays 0 until the core takes that transfer's word. Since
``ENABLE`` resets to 0, software writes ``CTRL`` to start the block. An access in the first ``hclk`` cycle
after ``hresetn`` rises is served normally. The copies of core state (``STATUS`` bits 1 to
4, ``ERROR``, ``ERROR_POS`` and ``COUNT``) read 0 in that cycle, and show the core's state
from the next status transfer on. That first copy can hold a snapshot that the core took
before the reset ended, so the copies' age bounds hold from the second copy after a fabric
reset. Clears of ``ERROR`` that are still waiting to be sent are dropped by a fabric reset.

Test
----

In functional mode ``scan_mode`` and ``scan_en`` are 0. In shift mode ``scan_mode`` is
1, both clocks run in phase at 5 ns, and ``scan_en`` shifts the 16 chains from
``scan_in`` to ``scan_out``. Every flip-flop is on a chain, and the clock gates let the
clock through while ``scan_en`` is 1. The chain definition is delivered with the netlist.
