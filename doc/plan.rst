Waterbuck-MCP plan
==================

Waterbuck-MCP is the scaled-reference inter predictor and compound blender of an AV1
decoder pipe. It takes one command per 16x16 sub-block, filters two reference windows with
the AV1 8-tap filters at any step from 1/16 to 2 samples, blends the two predictions and
streams 256 samples to the reconstruction adder as 64 beats of four. It is hardened as one
flat ASAP7 macro at 1.125 GHz (888 ps) with six SRAM macros. The ports, commands and
registers are specified in the interface specification (Waterbuck-MCP interface
specification). This note is the specification of the inside: pipeline, schedule, clocks,
floorplan and the sizes and margins derived from them.

Product sizing
--------------

An 8K television decoder carries four pipes. At 8K and 60 frames per second in 4:2:0,
one pipe must deliver ``7680 * 4320 * 1.5 * 60 / 256 / 4`` = 2.92 million sub-blocks a
second, or one every 386 core cycles. This counts one Cb and one Cr sub-block for every
two luma sub-blocks, which holds for compound blocks of 32x32 luma samples and larger. A
compound 16x16 block has 8x8 chroma blocks, each predicted as a whole sub-block, and needs
three sub-blocks for its 256 luma samples, so a frame made only of such blocks would need
193 cycles per sub-block. The decoder's rate therefore assumes that most compound content is
in blocks of 32x32 and up. The limit for a sub-block with both references at unit vertical
step is 380 cycles, and 620 at the 2x vertical step, which only a resolution switch uses.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - work
   * - input stages
     - ``ref_inbuf``, ``mask_inbuf``, each on a ``fifo``
     - small FIFOs on the west and north edges, on the free-running clock
   * - command queue
     - ``cmd_queue`` on a ``fifo``
     - four commands with their bit depth, field checks
   * - control
     - ``pipe_ctrl``
     - period sequencer, half and mask ownership, stage tokens, stall and clock enables
   * - position and phase
     - ``position``
     - column and row accumulators, tap offsets and phases
   * - reference buffers
     - ``ref_buffer`` with four ``sram_256x128``
     - read and write ports of both references, segment registers
   * - horizontal lanes
     - ``hfilter_lane`` (``LANES`` copies), each with a ``tap_sum``
     - tap select, 8 products, ``InterRound0``
   * - vertical window
     - ``vwindow``
     - 8 rows x 16 columns x 16 bits per reference in flops, vertical tap select
   * - vertical lanes
     - ``vfilter_lane`` (``LANES`` copies), each with a ``tap_sum``
     - 8 products, ``InterRound1``
   * - blend
     - ``blend``, ``mask_buffer`` with two ``sram_256x32``, ``chroma_mask``
     - compound modes, mask weights, rounding and clipping
   * - output
     - ``pred_out``
     - beat packing, two-entry output buffer, registered ready, stall flop
   * - registers
     - ``ahb_regs``, ``settings_cdc``, ``status_cdc``
     - AHB-Lite slave and the two crossings
   * - wrappers
     - ``sram_256x128``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - kit macros and cells
   * - shared modules
     - ``fifo``, ``tap_sum``
     - four-entry register queue with a registered ready; the Booth rows, carry-save tree,
       carry-save registers and final add of the eight products of a lane

``LANES`` is 2. The review of the plan showed that 3 lanes only pay with horizontal lanes
that take a second segment in one cycle and vertical lanes with their own phase, and the
first synthesis put the block near its planned size at 2 (see Sizes below).

Schedule
--------

The work of a sub-block is cut into periods of 16 cycles. In a period the horizontal lanes
produce at most one window row of each reference, and the vertical lanes at most one output
row of both references. Cycle s of a period (0 to 15) serves reference ``s % 2``, column
group ``g = s / 8`` and column pair ``m = (s / 2) % 4``, and lane k takes column
``c = 8*g + 2*m + k``. The horizontal and the vertical work of a period take the columns in
the same order, the vertical five cycles later.

For reference x let ``h_x`` be the next window row to filter and, for the next output row
r, ``lo_x = (frac_y_x + r*step_y_x) >> 10`` its first window row. At the start of each
period the sequencer decides:

- the horizontal lane of reference x filters a new row ``h_x`` when ``h_x <= lo_x + 7``,
- the vertical lanes run, on output row r, when for every reference that the command reads
  ``lo_x + 7`` is the newest row in the window after this period's writes,
- when the vertical lanes run and reference x has no new row, its horizontal lane filters
  the newest row ``lo_x + 7`` again and writes the same values back. Every output row is
  then computed in the period in which the last row that it needs is read, which the depth
  limit below counts from.

The window row that a new row overwrites (``h_x - 8``) is then never needed by the output
row of the same period or a later one, and every row that an output row needs is in the
window when its taps are read. A window column written in cycle 4 of a slot is read by the
vertical lanes in cycle 5 of the same slot, and the next write to it comes 16 cycles later.
The sub-block ends with the period that runs output row 15, so a reference filters
``lo_x(15) + 8`` rows, which is at most the window's ``H`` rows. At unit step this gives 7
periods of horizontal work alone and 16 with both, 23 periods or 368 cycles; at the 2x step
it gives 38 periods, 608 cycles. An independent simulation of these rules gave at most 23
periods for every step up to 1024 at every fraction, and at most 38 for any pair of steps.
The first period of the next sub-block follows the last period of the one before. A
single-reference sub-block keeps the same cycle slots, and those of reference 1 stay idle.

A sub-block needs its command, each window that it reads, and in wedge mode its mask,
complete before its first period. Its halves are released after its last period.

The sequencer registers each slot's SRAM address one cycle before R0, so it decides a
period at the end of cycle 14 of the period before. While no sub-block runs it decides in
every cycle, and a sub-block whose inputs are complete starts in the next one. The first
period of a sub-block filters row 0 of each reference that it reads and runs no output row.
The sub-block takes its halves and its mask slot when it starts. Its halves are released at
the decision that ends its last period, when its last read has been issued, so a west word
for such a half can be written from the next cycle on.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - R0
     - 0
     - SRAM read, address and ``ce_in`` from registers
   * - R1
     - 1
     - segment register of the served reference, beside the macro pins
   * - H1
     - 2
     - tap select (one of 17 offsets) and coefficient select
   * - H2
     - 3
     - 8 products, reduced to carry-save form
   * - H3
     - 4
     - final add and ``InterRound0``, written into the window
   * - V1
     - 5
     - vertical tap select from the window: 8 rows of the lane's column
   * - V2
     - 6
     - 8 products in carry-save form
   * - V3
     - 7
     - final add and ``InterRound1``
   * - B1
     - 8
     - both predictions of a column pair (reference 0's held one cycle), mask weight,
       products
   * - B2
     - 9
     - rounding and clipping
   * - O1
     - 10
     - beat packing
   * - O2
     - 11
     - output buffer entry, shown on ``pred_data`` from the next cycle

Each lane cycle reads its own segment, so every sample is filtered from a read of its own
period. A beat leaves the packing stage when its second column pair arrives, so the first
pair of a beat, read in slot s, is shown on ``pred_data`` in cycle s + 15 with
``pred_ready`` high, and the last pair, read in slot s + 3, in cycle s + 15 too. The limit
is 16 cycles without stall, so one cycle is left, and no stage can be added. An assertion in
the RTL checks the depth for every beat, and another that the output buffer never holds
three beats. We add no stage to buy timing in any case, because the segment and the vertical
taps fan out to every lane from one register.

The other reads of a pair are timed from its reference 1 slot:

- The wedge weights of pairs m = 0 and 2 are read from the mask buffer with the address
  registered in V1, read in V2 and registered in V3. The word holds four weights, and B1
  takes two of them, the second two in the next pair's B1. The read takes the macro's port
  in V2, and a mask write to that macro waits one cycle. A slot is free again once its
  word 63 has been read.
- The chroma mask is read in V3 and written in B2.
- O1 keeps the samples of pair m = 0 or 2 and completes the beat with pair m = 1 or 3. The
  beat register of O2 enters the output buffer at the end of O2 unless the pipeline is
  stalled.

The depth assertion counts unstalled cycles from the first read of each pair in its period
(reference 0) to the beat's entry into the output buffer. It allows 15, and the design
takes 14. The assertions start once a clock edge has seen the core reset, so a simulation
from a random start state checks nothing before its first reset.

Stage tokens
~~~~~~~~~~~~

``pipe_ctrl`` sends a token down the pipeline with each cycle slot: valid, reference, group,
pair, the window slot to write, the vertical row's window base and phase, the output row,
and the command's mode, weights, sign, plane, quadrant and bit depth. Datapath modules hold
no control state of their own beyond the registers of their stages.

The token registers R0 to O2 belong to ``pipe_ctrl`` and run on the free clock. They move
on every cycle without a stall and hold during one, as the sequencer does, and a token's
fields are loaded only while it or the one before it is valid. Each token has three work
bits for its slot: ``h`` (SRAM read, horizontal lanes, window write), ``v`` (window read,
vertical lanes) and ``b`` (blend of the pair, on the reference 1 slot). The datapath takes
its enables and control inputs from the token of its stage. Each root gate is enabled by the
stages below, and by any cycle while the core is in reset:

.. list-table::
   :header-rows: 1

   * - gate
     - units
     - enabled for
   * - ``u_gate_ref``
     - ``ref_buffer`` (pin registers, SRAMs, segment registers)
     - a read issued for R0, a west word that can be written, an operation in the pin
       registers, ``h`` in R1
   * - ``u_gate_hlane``
     - ``position``, ``hfilter_lane``
     - a sequencer decision that starts a sub-block or advances its rows, ``h`` in R1, H1
       or H2
   * - ``u_gate_window``
     - ``vwindow``
     - ``h`` in H3, ``v`` in V1
   * - ``u_gate_vlane``
     - ``vfilter_lane``
     - ``v`` in V1, V2 or V3
   * - ``u_gate_blend``
     - ``blend``, ``chroma_mask``, ``mask_buffer`` macros and pin registers, the
       reference 0 hold
     - a mask write or read, an operation in the mask pin registers, the mask word and
       chroma mask reads of V3, ``v`` or ``b`` in B1, ``b`` in B2
   * - ``u_gate_output``
     - beat packing in ``pred_out``
     - ``b`` in O1

Datapath module contracts
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles below count from the SRAM read of the slot (R0 = 0), as in the pipeline table. For
``blend`` and ``chroma_mask`` they count from the read of the pair's reference 1 slot. Every
input comes from a register (the segment register, a token register of the control or a
register of another datapath module) and is used in the cycle given. Every register of these
modules has an enable, driven from the valid bit of the token in its stage, and holds while
it is 0, so idle slots do not toggle the lanes. None has a reset, and none has a stall input,
because a stall stops ``clk`` at the unit's root gate.

The filter code is that of ``filter_x`` and ``filter_y``, and 3 is taken as regular. Every
AV1 coefficient is even, so the lanes multiply by half of each coefficient in radix-4 Booth
rows and round by one bit less.

.. list-table:: ``hfilter_lane`` (one per lane)
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``h1_valid``
     - in
     - 1
     - 2 (H1)
     - loads the tap and coefficient registers
   * - ``segment``
     - in
     - 240
     - 2
     - segment register of the served reference, sample j in bits 10j+9:10j
   * - ``offset``
     - in
     - 5
     - 2
     - segment sample of tap 0, 0 to 16 (an assertion checks the range)
   * - ``phase``, ``filter``
     - in
     - 4, 2
     - 2
     - horizontal phase of the lane's column, ``filter_x``
   * - ``h2_valid``
     - in
     - 1
     - 3 (H2)
     - loads the carry-save registers
   * - ``sample``
     - out
     - 16, signed
     - 4 (H3)
     - ``Round2(sum, 3)``, combinational from the H2 registers

The H3 register of the horizontal lanes is the window itself. ``sample`` is written into
``vwindow`` at the end of cycle 4, so the vertical read of the same slot in cycle 5 sees it.

.. list-table:: ``vwindow``
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``wr_en``, ``wr_ref``, ``wr_slot``, ``wr_pair``
     - in
     - 1, 1, 3, 3
     - 4 (H3)
     - writes lane k's sample into column ``2*wr_pair + k`` of row slot ``wr_slot``
       (window row modulo 8) of reference ``wr_ref``, and no other flop
   * - ``wr_data[LANES]``
     - in
     - 16, signed
     - 4
     - the lanes' ``sample`` outputs
   * - ``rd_en``, ``rd_ref``, ``rd_base``, ``rd_pair``
     - in
     - 1, 1, 3, 3
     - 5 (V1)
     - tap t of lane k is slot ``(rd_base + t) % 8``, column ``2*rd_pair + k``
   * - ``taps[LANES][8]``
     - out
     - 16, signed
     - 6 (V2)
     - registered at the end of cycle 5, held while ``rd_en`` is 0

A read of a flop that is written in the same cycle returns the old value.

.. list-table:: ``vfilter_lane`` (one per lane)
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``v1_valid``
     - in
     - 1
     - 5 (V1)
     - loads the coefficient and compound registers
   * - ``phase``, ``filter``, ``compound``
     - in
     - 4, 2, 1
     - 5
     - vertical phase of the slot's reference, ``filter_y``, 1 when ``mode`` is not 0
   * - ``taps[8]``
     - in
     - 16, signed
     - 6 (V2)
     - the lane's taps from ``vwindow``
   * - ``v2_valid``
     - in
     - 1
     - 6
     - loads the carry-save registers
   * - ``v3_valid``
     - in
     - 1
     - 7 (V3)
     - loads ``pred``
   * - ``pred``
     - out
     - 17, signed
     - 8 (B1)
     - ``Round2(sum, 7)`` when ``compound`` is 1, else ``Round2(sum, 11)``

The vertical phase and filter are taken in V1, a cycle ahead of the taps, so that the
coefficient table is registered and not in series with the V2 product tree.

The blend runs once for each column pair, in B1 of the pair's reference 1 slot, also in a
single-reference sub-block. Reference 0's predictions of the pair leave the vertical lanes a
cycle earlier. The top holds them in a register of ``LANES`` x 17 bits, loaded from the
lanes' ``pred`` in B1 of the reference 0 slot, and drives it to ``p0``. ``p1`` is the lanes'
``pred`` itself. In mode 0 ``p1`` is not read.

.. list-table:: ``blend``
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``b1_valid``
     - in
     - 1
     - 8 (B1)
     - loads the weight and operand registers
   * - ``p0[LANES]``, ``p1[LANES]``
     - in
     - 17, signed
     - 8
     - predictions of columns c and c+1 from reference 0 and reference 1
   * - ``mode``
     - in
     - 3
     - 8
     - 0 single, 1 average, 2 distance, 3 wedge, 4 difference-weighted; 5 to 7 are
       taken as average
   * - ``weight0``, ``weight1``, ``mask_sign``, ``depth10``, ``chroma``
     - in
     - 4, 4, 1, 1, 1
     - 8
     - command fields and bit depth; ``chroma`` is 1 when ``plane`` is not 0
   * - ``mask_w[LANES]``
     - in
     - 7
     - 8
     - wedge weights from the mask buffer, or in a chroma difference-weighted sub-block the
       weights from ``chroma_mask``, 0 to 64
   * - ``b2_valid``
     - in
     - 1
     - 9 (B2)
     - loads ``out``
   * - ``dw_m[LANES]``
     - out
     - 7
     - 9
     - weight of ``p0`` in modes 3 and 4, after ``mask_sign``; in a luma
       difference-weighted sub-block it is written into ``chroma_mask``
   * - ``out[LANES]``
     - out
     - 10
     - 10 (O1)
     - clipped samples, below 256 at 8 bits

On an even luma row ``chroma_mask`` keeps the pair sum ``m0 + m1`` as the partial sum of
pair ``wr_pair``. On an odd row R it writes ``Round2(partial + m0 + m1, 2)`` into row
``8*quadrant[1] + R/2`` and column ``8*quadrant[0] + wr_pair`` of the 16x16 chroma mask.
A read of an entry that is written in the same cycle returns the old value.

.. list-table:: ``chroma_mask``
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``wr_en``
     - in
     - 1
     - 9 (B2)
     - a pair of a luma difference-weighted sub-block
   * - ``quadrant``, ``wr_row``, ``wr_pair``
     - in
     - 2, 4, 3
     - 9
     - the command's ``quadrant``, output row, pair ``4g + m`` (luma columns
       ``2*wr_pair`` and ``2*wr_pair + 1``)
   * - ``wr_m[2]``
     - in
     - 7
     - 9
     - ``blend``'s ``dw_m``
   * - ``rd_en``, ``rd_row``, ``rd_pair``
     - in
     - 1, 4, 3
     - 7 (V3)
     - chroma output row and pair ``4g + m``
   * - ``rd_m[2]``
     - out
     - 7
     - 8 (B1)
     - weights of columns ``2*rd_pair`` and ``2*rd_pair + 1``, held while ``rd_en`` is 0

We size every word for any input, not only for natural pictures. With 10-bit samples the
sharp filter of phase 8 gives horizontal sums from -57,288 to 188,232, so the intermediate
samples lie from -7,161 to 23,529 and fit 16 bits. The vertical lanes are sized for any
16-bit taps. Their half-coefficient sum stays within 3,932,132 in magnitude (23 bits), so a
prediction stays within 61,440 after ``InterRound1`` = 7 and within 3,840 after 11, and 17
bits hold it. From the window's real range the compound predictions lie from -20,588 to
36,956. The blend forms ``a*x + b*y`` with ``a + b`` at most 120 and ``|x|, |y|`` below
2^16, which 24 bits hold.

Three-lane schedule
-------------------

The three-lane derivative (``waterbuck_mcp_l3``, ``LANES`` = 3) keeps the sequencer of
Schedule. Its decisions for a period are now called a row slot, and both references take them
in lock-step, exactly as at 2 lanes: in each slot a reference filters one new window row,
filters its newest row again when the output row runs, or idles. A sub-block therefore has the
same S slots as it has periods at 2 lanes (at most 23 at vertical steps up to 1024 and 38 for
any pair). Only the mapping of a slot's 16 columns onto cycles changes.

Column stream
~~~~~~~~~~~~~

Column c of slot s is position ``p = 16*s + c`` of the sub-block. The sub-block runs in cycle
pairs n = 0 to ``P - 1`` with ``P = ceil(16*S/3)``. Cycle 2n serves reference 0 and cycle
2n + 1 reference 1, and lane k takes position ``3n + k`` in both. The lanes do not stop at a
group or slot end, so one cycle can take column 15 of one slot and columns 0 and 1 of the
next. A position at or beyond ``16*S`` is idle, so the last pair of a sub-block may leave
lanes idle, and a pair never mixes two sub-blocks. The next sub-block's first pair follows at
once, and a sub-block takes ``2*P`` cycles: 246 at S = 23 and 406 at S = 38.

Each lane takes its work bits from the slot of its own position:

- ``h`` (read, horizontal filter, window write) when the slot filters a row of the cycle's
  reference, a new row or the newest row again,
- ``v`` (window read, vertical filter) when the slot runs an output row and the command reads
  the cycle's reference,
- ``b`` (blend) in the reference 1 cycle when the slot runs an output row, also in a
  single-reference sub-block.

Reads and segment registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle that serves reference x and has a lane with ``h``, the port reads the word that
holds the cycle's last filtered column: word ``2*h_row + c/8`` of the sub-block's half, from
the last such lane's slot and column. Each reference has two segment registers. On every read
the current segment moves into the second register. Three columns cross at most one word
boundary, so a lane whose column lies in another word than the one read belongs to the earlier
group or slot, and its word is the one read in the previous cycle that served the same
reference. It takes its taps from the second register. No lane needs an older word.

Column groups end on beat boundaries, so the first column of a beat is always filtered from the
word read in its own cycle. The tap select of a lane reaches into both segments, but each
column's 8 taps lie inside its own 24-sample word, at offsets 0 to 14.

Window and vertical lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

At H3 each lane with ``h`` writes its sample into column c, row slot ``h_row`` modulo 8 of the
cycle's reference. At V1 each lane with ``v`` reads rows ``base`` to ``base + 7`` (modulo 8) of
its own column and filters them with the phase of its slot. A cycle can cross an output row,
so every vertical lane carries its own output row, phase and row base in the token. Lane k
takes column ``(3n + k) % 16``, so every lane writes every column and reads every column of
both references, a 32-way select in V1 in place of 16-way. A window row that a slot
overwrites is read only by earlier slots, so the write to a column comes at least 16
positions, five cycle pairs, after the last read of the old row.

Blend and masks
~~~~~~~~~~~~~~~

Column c of both references falls into the same lane in the two cycles of one pair, so the two
predictions of a sample meet in B1 of the reference 1 cycle with reference 0's result held for
one cycle, as at 2 lanes.

- The wedge weights of a pair come from mask words ``4*r + c/4``. Three columns of one or two
  rows touch at most two words, and the earlier one is always the newest word of the pair
  before. The mask buffer therefore reads at most one new word per pair and keeps the previous
  one.
- In a chroma difference-weighted sub-block the chroma mask is read for up to three columns of
  up to two rows in a pair.
- In a luma difference-weighted sub-block a column pair (2j, 2j + 1) can be split between two
  cycle pairs, so the chroma mask write cannot form its 2x2 sums one lane pair at a time.

Output
~~~~~~

Samples of an output row reach ``pred_out`` in column order, three in a pair. A beat (columns
4b to 4b + 3 of one row) is complete in O1 of the pair that holds its fourth column and enters
the output buffer at the end of O2. Within a row, beats complete 2, 2 and 4 cycles apart, in an
order that depends on how the row lines up with the pairs. A beat never mixes sub-blocks, and
``pred_last`` marks the 64th.

A beat's first column and its fourth lie in consecutive pairs, so every beat enters the output
buffer 14 cycles after the read of its first column and is shown on ``pred_data`` one cycle
later. The depth is 15 cycles, as at 2 lanes, and the RTL assertion keeps its form (15 allowed
to the buffer entry).

Control and position
~~~~~~~~~~~~~~~~~~~~

``pipe_ctrl`` keeps the period decision of Schedule and its registers. At 3 lanes it decides
each row slot one slot ahead into the plan register and keeps the slot that lane 0's column
lies in beside it, with lane 0's column and the cycle's reference. Lane k's column is lane 0's
plus k, and a lane whose column passes 15 takes the next slot's plan. A slot is decided in the
cycle after the one before it leaves the plan register, which is at least four pairs before a
lane needs it (an assertion checks that it is there). The first slot of a sub-block is decided
only in the reference 1 cycle of the last pair of the sub-block before, where that sub-block's
halves are released, so the command fields of the running sub-block never change under its
last pair and the next sub-block's first pair follows at once. While no sub-block runs the
sequencer decides in every cycle, as at 2 lanes.

Each cycle sends one stage token and one lane token per lane down the pipeline. The stage token
keeps its 2-lane form: its ``h``, ``v`` and ``b`` are set when any lane has the bit, ``slot[0]``
is the cycle's reference, and it carries the command's fields. The gate enables and the status
are formed from it as at 2 lanes, so every table of Stage tokens holds. The lane tokens move
with it and carry the lane's own work and fields:

.. list-table:: Lane token (``lane_work_t``)
   :header-rows: 1

   * - field
     - width
     - meaning
     - read in
   * - ``h``, ``v``, ``b``
     - 1, 1, 1
     - work bits of the lane's slot, ``b`` in the reference 1 cycle only
     - R1 to O2
   * - ``take_previous``
     - 1
     - ``h`` and the column lies in another column group than the cycle's last filtered
       column, so the taps come from the second segment register (never on lane 2)
     - H1
   * - ``column``
     - 4
     - c, the lane's column in its slot
     - R1 to O2
   * - ``write_slot``
     - 3
     - ``h_row`` modulo 8 of the cycle's reference in the lane's slot
     - H3
   * - ``base``, ``vphase``
     - 3, 4
     - window row slot of tap 0 and vertical phase of the cycle's reference in the lane's slot
     - V1
   * - ``row``
     - 4
     - output row of the lane's slot
     - V1 to O2

The read address of a cycle is ``{half, h_row, c/8}`` of its last lane with ``h``. A pair reads a
new mask word when one of its lanes with ``b`` has ``c % 4 = 0``, at word ``4*row + c/4`` of
that lane.

``position`` keeps one column accumulator per lane and reference. A lane's first column in a
slot (c below 3) restarts at ``frac_x + c*step_x``, the step into column group 1 (from c = 5, 6
or 7) also takes off ``1024*base_1``, and every other step adds ``3*step_x``. The accumulator
moves only in the lane's cycles with ``h``. It gives the lane's tap offset within its own word
(0 to 16, the horizontal lane's assertion) and its phase in H1.

``ref_buffer`` keeps a second segment register per reference, loaded from the segment register
on every R1 capture of that reference. Both go to the lanes through the select of the served
reference:

.. list-table:: ``ref_buffer`` outputs to the horizontal lanes
   :header-rows: 1

   * - port
     - width
     - cycle
     - meaning
   * - ``lanes_segment``
     - 240
     - 2 (H1)
     - the word read in this serving cycle
   * - ``lanes_previous``
     - 240
     - 2
     - the word read in the previous cycle that served the same reference

For the depth assertion the control keeps, for each beat of the last two output rows and each
of the two pairs that hold its columns, the unstalled cycle of the earliest read that feeds
those columns: the pair's reference 0 read, or where a lane takes the second segment register,
the read of the pair before (reference 0 three cycles, reference 1 two cycles before the
pair's reference 1 read). ``pred_out`` checks both at the beat's entry into the output buffer
against 15, as at 2 lanes. The design takes 14, and a stamp moved two cycles earlier makes the
assertion fail in the workload run.

Datapath units at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At three lanes the lanes take the column stream, so every per-lane control input comes from the
lane's own field of the stage token (``h``, ``v``, ``b``, column ``c``, window slot, base, phase,
row). ``vfilter_lane`` is unchanged and gets its lane's phase. ``pair_align`` and ``blend`` are
used once per lane with ``LANES`` = 1, so that each lane's registers load only with its own
``v`` or ``b``.

.. list-table:: ``hfilter_stream_lane`` (one per lane, wraps ``hfilter_lane``)
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``h1_valid``, ``h2_valid``
     - in
     - 1, 1
     - 2 (H1), 3 (H2)
     - the lane's ``h``
   * - ``segment``, ``previous``
     - in
     - 240, 240
     - 2
     - the served reference's segment register (word read in this serving cycle) and its
       second register (word of the reference's previous serving cycle)
   * - ``take_previous``
     - in
     - 1
     - 2
     - the lane's column lies in another word than the read one; tied to 0 for lane 2
   * - ``offset``, ``phase``, ``filter``
     - in
     - 5, 4, 2
     - 2
     - tap 0 within the chosen word (0 to 16), phase, ``filter_x``
   * - ``sample``
     - out
     - 16, signed
     - 4 (H3)
     - ``Round2(sum, 3)``, combinational from the H2 registers

A column's eight taps always lie inside its own word, so the lane chooses the word first and
then one of 17 offsets.

.. list-table:: ``vwindow_stream``
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``wr_ref``, ``wr_en[k]``, ``wr_slot[k]``, ``wr_column[k]``
     - in
     - 1, 1, 3, 4
     - 4 (H3)
     - lane k writes its sample into column ``wr_column[k]``, row slot ``wr_slot[k]`` of
       reference ``wr_ref``, and no other flop
   * - ``wr_data[k]``
     - in
     - 16, signed
     - 4
     - the lanes' ``sample`` outputs
   * - ``rd_ref``, ``rd_en[k]``, ``rd_base[k]``, ``rd_column[k]``
     - in
     - 1, 1, 3, 4
     - 5 (V1)
     - tap t of lane k is slot ``(rd_base[k] + t) % 8`` of column ``rd_column[k]``
   * - ``taps[k][8]``
     - out
     - 16, signed
     - 6 (V2)
     - registered at the end of cycle 5, lane k held while ``rd_en[k]`` is 0

The three lanes of a cycle hold three different columns, so a column is written by at most one
lane. A read of a flop that is written in the same cycle returns the old value.

.. list-table:: ``mask_stream``
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``capture``
     - in
     - 1
     - 7 (V3)
     - the mask buffer captures a new word; the word before it moves to the previous-word
       register
   * - ``word``
     - in
     - 4 x 7
     - 8 (B1)
     - the mask buffer's captured word
   * - ``lane_b[k]``, ``lane_column[k]``
     - in
     - 1, 4
     - 8
     - the lane's ``b`` and column
   * - ``weights[k]``
     - out
     - 7
     - 8
     - wedge weight of lane k, from the previous word when its column group differs from
       that of the pair's last lane with ``b``

The mask buffer reads a word in the pair that holds its first column (a lane with ``b`` and
``c % 4 = 0``, word ``4*row + c/4``), at most one a pair.

.. list-table:: ``chroma_mask_stream``
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``wr_en[k]``, ``quadrant``, ``wr_row[k]``, ``wr_column[k]``
     - in
     - 1, 2, 4, 4
     - 9 (B2)
     - lane k of a luma difference-weighted sub-block, its luma row and column
   * - ``wr_m[k]``
     - in
     - 7
     - 9
     - the lane's ``dw_m``
   * - ``rd_en[k]``, ``rd_row[k]``, ``rd_column[k]``
     - in
     - 1, 4, 4
     - 7 (V3)
     - chroma output row and column of lane k
   * - ``rd_m[k]``
     - out
     - 7
     - 8 (B1)
     - weight of lane k, held while ``rd_en[k]`` is 0

The two luma columns of a pair can arrive in different cycle pairs, so the unit keeps a running
sum for each luma column pair j. Column 2j of an even row starts it, and column 2j+1 of the odd
row R writes ``Round2(sum, 2)`` into row ``8*quadrant[1] + R/2`` and column
``8*quadrant[0] + j``. A pair reads at most two rows (those of lane 0 and lane 2).

.. list-table:: ``pred_out`` at ``LANES`` = 3 (beat packing in ``beat_pack``)
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``stream_valid[k]``, ``stream_column[k]``, ``stream_row[k]``
     - in
     - 1, 4, 4
     - 10 (O1)
     - the lane's ``b``, column and output row
   * - ``stream_samples[k]``
     - in
     - 10
     - 10
     - the lane's clipped sample from ``blend``
   * - ``o2_beat``
     - in
     - 1
     - 11 (O2)
     - some lane of the O2 token has ``b`` and ``c % 4 = 3``

A beat is complete in O1 of the pair that holds its column 4b+3. Lanes before that lane complete
it, and lanes after it start the next beat, which waits in three column registers. A beat never
mixes rows, and ``pred_last`` marks the beat of row 15, column 15. The output buffer, the stall
flop and both assertions are those of two lanes. Beats are at least two unstalled cycles apart,
which the stall flop's one-cycle delay needs.

Simulation of the schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/schedule_sim.py`` simulates these rules on its own, without the model's schedule code,
and compares every cycle, lane, read and beat with the model's ``lane_schedule``. The first
window rows of a sub-block change only where ``frac_y + r*step_y`` crosses a multiple of 1024,
so 835 classes stand for every vertical step from 64 to 2048 at every fraction. The run counts
the slots of all 697,225 pairs of classes and simulates 5,510 sub-blocks back to back (every
class alone, with itself, and with the unit and the 2x step in either reference, and 500
random pairs), tracking the segment registers, the window slots and the mask words. The taps
are checked for every horizontal step at every fraction. ``python3 model/schedule_sim.py``
gave:

.. list-table::
   :header-rows: 1

   * - item
     - 3 lanes
     - 2 lanes
     - limit at 3 lanes
   * - cycles per sub-block, both references at the unit vertical step
     - 246
     - 368
     - 253
   * - largest, any pair of steps up to 1024
     - 246
     - 368
     - 253
   * - cycles per sub-block, both references at the 2x step
     - 406
     - 608
     - 413
   * - largest, any pair of steps
     - 406
     - 608
     - 413
   * - depth of every beat, first read to ``pred_data``
     - 15
     - 15
     - 16
   * - tap offsets in a segment
     - 0 to 14
     - 0 to 14
     - 0 to 16
   * - cycles between beats
     - 2, 4, 12, 14
     - 4, 20
     -

No lane needed a word older than the previous serving cycle's, no window slot was rewritten
before its last read, and no pair needed more than one new mask word. The run fails when a
wrong rule is planted (``--fault read-first``, ``no-second`` or ``no-refilter``), and the
model's tests run it with and without the faults.

Clocks, resets and gating
-------------------------

``clk`` (888 ps) and ``hclk`` (2.5 ns) are asynchronous. Every crossing is a two-flop
synchronizer or held data qualified by one, bounded by a maximum delay of one core period.
Every control register has a synchronous reset, because the ASAP7 scan flip-flops have no
reset pin. Datapath storage (window, segment, lane stages, chroma mask) has none. ``rst_n``
enters a two-flop synchronizer. ``hresetn`` is used directly in the ``hclk`` domain and
reaches the core through a synchronizer. The held words of both crossings (the settings
word and the status snapshot) have no reset: each changes only when its sender starts a
transfer, so a reset of either domain never changes a word that the other side may be
taking.

Each unit has a root clock gate, enabled when the unit has a valid token in or entering its
stages and the pipeline is not stalled, or while the core is in reset. The gates of the
reference buffers and the mask buffers are also enabled when their input buffer holds a word
that can be written and the pipeline is not stalled, because the windows and masks must be
written before any token exists. The input stages, the command queue, the output buffer, the
stall flop, the reset synchronizers and the crossings run on the free clock. The stall flop
is the register of ``pred_ready`` at the east edge: at each edge it takes
``!pred_ready`` and the output buffer's occupancy after that edge, and is 1 when ready is 0
and the buffer then holds two beats. Its output feeds every root gate's enable in the same
cycle, so the next edge is stopped. The root gates stand together at the centre of the core, near the clock root,
where their clock arrives before that of the registers below them, so the path from the
stall flop to the gates' enables is budgeted in the floorplan:

.. list-table::
   :header-rows: 1

   * - item
     - estimate (ps)
     - measured, ``be-3`` (ps)
   * - period
     - 888
     - 888
   * - setup uncertainty
     - -27
     - -27
   * - clock at the gate ahead of the stall flop
     - -150
     - -211
   * - gate enable setup
     - -40
     - -54
   * - left for the flop, wire across half the core and the enable logic
     - 671
     - 596
   * - used by the flop (86), the enable logic (281) and the wire (16)
     -
     - 384
   * - slack
     -
     - +212

The measured column is the worst of the six root gates (``u_gate_blend``) on the final
layout of run ``be-3`` at SS in ``func``, from ``make paths`` with the flow's extracted
parasitics. Its clock arrives 222 ps ahead of the stall flop's, of which 11 ps come back as
the common path's pessimism. The estimate took too little for the early clock at the gates
and for their enable setup, and the enable logic and wire fit in what was left with 212 ps
to spare. The other five gates have from 227 to 372 ps of slack.

Modes
-----

``func`` holds ``scan_mode`` and ``scan_en`` at 0 by case analysis. ``shift`` holds
``scan_mode`` at 1 and leaves ``scan_en`` free, with both clocks in phase at 5 ns.
Every flip-flop is a scan flip-flop in one of 16 chains whose lengths differ by at most
one. A chain that passes from one clock to the other has a lockup latch, and no chain ends
on the first stage of a synchronizer. Clock gates take ``scan_en`` as their test enable.

Sizes
-----

We planned the block at about 50,000 placed cells. The final layout of run ``be-3`` holds
36,388 standard cells at ``LANES`` = 2 (taps and end cells aside), of which 27,516 came from
synthesis. Synthesis flattens the design and only registers keep their module's name, so
every other cell of the final netlist is given to what its output cone reaches: the
registers whose inputs or clocks it drives, the macros and the ports. A cell is scaled when
everything it reaches belongs to a lane, fixed when nothing does, and shared otherwise. The
registers that belong to a lane are those of ``hfilter_lane`` and ``vfilter_lane``, the tap
registers of ``vwindow``, the per-lane accumulators of ``position``, the operands, weights
and outputs of ``blend``, and the reference 0 hold. The window rows, the segment registers,
the chroma mask and the control do not depend on ``LANES``. ``make lane-size`` makes the
count from a build folder.

.. list-table:: Cells of ``be-3`` by part
   :header-rows: 1

   * - part
     - logic and registers
     - layout buffers
     - all
   * - fixed, F
     - 15,892
     - 5,788
     - 21,680
   * - shared, S
     - 208
     - 186
     - 394
   * - scaled, per lane, P
     - 6,698
     - 458
     - 7,157

Layout buffers are the hold, repair, port and scan buffers and the clock tree. The placed
count at L lanes is then estimated as ``N(L) = F + S + L * P``, which gives back 36,388 at 2
lanes and 43,545 at 3. On ``be-2``, whose flow put 10,769 hold buffers and a BUFx16f at the
root of every gated clock net, the same count gave 45,119 and 52,498, so F follows the
layout flow, and every term must be counted again from the final netlist of the run that a
figure is quoted for.

Release 1.0's RTL at 3 lanes would miss the lane-scaled throughput (Waterbuck-MCP design review,
row 9) and is not a candidate. A 3-lane design that meets 253 cycles per sub-block needs the
following changes, whose sizes we estimate from the parts that they extend:

- A second segment register for each reference, holding the next group's word, so that a
  lane cycle whose columns cross into the next group can start it in the same cycle. The
  present segment registers and their load logic are 480 registers and 177 cells, and the
  second set is taken at the same size.
- A tap select in each horizontal lane that reaches into both segments. The select in front
  of a lane's tap registers is about 900 cells today, and a source twice as wide about
  doubles it, which adds about 2,700 cells for three lanes.
- Vertical lanes with their own reference and phase. Each lane's read of the window already
  spans both references, so only its select, its row base and its phase become per lane in
  the tokens from V1 on. We take 100 cells per lane.
- A reference 0 hold of a whole output row (16 columns of 17 bits) in place of one of
  ``LANES`` columns, because the two predictions of a column no longer leave the lanes one
  cycle apart. It adds 221 registers and a 16-way select for each lane, about 1,000 cells.
- Beat packing from three samples a cycle into beats of four, about twice the present 240
  cells.

These additions come to about 4,900 cells of logic and registers, and with the lanes'
present share of layout buffers (7%) to about A = 5,300 placed cells, about 49,000 in all at
3 lanes. The derivative's design review added the window select that the column stream
forces and put the estimate at about 52,000. The release 1.0 block stays at ``LANES`` = 2
and 36,388 placed cells. The three-lane derivative ``waterbuck_mcp_l3`` was then built as
a second macro, and its count follows. No cell is added to reach a size.

The derivative's count
~~~~~~~~~~~~~~~~~~~~~~

The first routed layout of ``waterbuck_mcp_l3``, run ``l3-1``, holds 52,048 standard cells
(taps and end cells aside). We counted it by part as above, with every instance name taken
below the level's prefix ``u_core.``. At 3 lanes the registers that belong to a lane are
those of the column stream's lanes in the ``g_stream`` blocks (``hfilter_stream_lane``, and
each lane's ``vfilter_lane``, reference 0 hold and ``blend``), the tap registers of
``vwindow_stream`` and the per-lane accumulators of ``position``. The second segment
registers, ``mask_stream``, ``chroma_mask_stream``, the beat packing and the lane tokens sit
in no lane and count as fixed, as the window rows and the chroma mask did on ``be-3``.

.. list-table:: Cells of ``l3-1`` by part
   :header-rows: 1

   * - part
     - logic and registers
     - layout buffers
     - all
     - ``be-3``, all
   * - fixed, F
     - 20,760
     - 5,639
     - 26,399
     - 21,680
   * - shared, S
     - 743
     - 229
     - 972
     - 394
   * - scaled, per lane, P
     - 7,402
     - 824
     - 8,226
     - 7,157
   * - ``F + S + 3 * P``
     - 43,709
     - 8,339
     - 52,048
     - 43,545

The derivative places 8,503 cells more than release 1.0's ``N(3)``. F grew by 4,719, S by
578 and ``3 * P`` by 3,206. A lane holds nearly the same registers as before (498 against
497), while its logic grew by 704 cells and its layout buffers by 366. Most of the latter
are repair buffers (682 a lane against 348), placed in front of the window select and the
adder trees of both filters. The window select takes the largest share, since every window
column served in V1 now feeds all three lanes, where at 2 lanes each column fed one lane.

The register groups below show where the growth sits. Each figure counts the group's
registers and the cells that feed only them. For a group that belongs to the lanes the
release's figure is also taken to 3 lanes. ``make lane-size`` lists these groups at 3 lanes,
and the script's ``--all-groups`` option lists them on ``be-3`` too.

.. list-table:: Register groups of ``l3-1`` against ``be-3``
   :header-rows: 1

   * - group
     - ``be-3``
     - ``be-3`` at 3 lanes
     - ``l3-1``
     - change
     - estimated
   * - second segments
     - none
     - none
     - 641
     - +641
     - +657
   * - segment registers
     - 657
     - 657
     - 638
     - -19
     -
   * - hfilter tap select
     - 1,949
     - 2,924
     - 3,357
     - +433
     - +2,700
   * - window taps
     - 3,600
     - 5,400
     - 7,612
     - +2,212
     - +4,300
   * - window rows
     - 6,476
     - 6,476
     - 7,373
     - +897
     - +360
   * - chroma mask read
     - 967
     - 967
     - 2,338
     - +1,371
     - +1,500
   * - chroma mask write
     - 3,143
     - 3,143
     - 3,881
     - +738
     -
   * - beat packing
     - 147
     - 147
     - 297
     - +150
     - +240
   * - vfilter coefficients
     - 324
     - 486
     - 752
     - +266
     -
   * - mask stream
     - none
     - none
     - 67
     - +67
     -
   * - stage tokens and lane tokens
     - 951
     - 951
     - 1,688
     - +737
     -

The estimate was release 1.0's ``N(3)`` plus the six additions that the derivative's
architecture names (Waterbuck-MCP architecture, Three-lane derivative), 43,545 + 9,757 =
53,302 cells, which the review takes as about 52,000 (Waterbuck-MCP design review, row 31).
The figures for the second segments, the tap select and the beat packing come from the
list above, the others from the review. The count lands within 3% of both totals, but its
parts differ from the estimate:

- The two selects that were expected to grow most grew far less, by 433 cells against 2,700
  and by 2,212 against 4,300. A horizontal lane picks its whole word from the two segment
  registers first and then runs the 17-offset select of one segment, so its select is not
  twice as wide, and lane 2 never takes the second register. The window read chooses the
  reference once for all three lanes, because a cycle serves one reference, and each lane
  then picks one of 16 columns.
- The window write costs 897 cells against 360. Each column compares the three lanes'
  columns and takes its sample and row slot from the lane that writes it.
- The chroma mask read is close to its estimate. Its write, which the estimate left as it
  was, grew by 738 cells, because each of the 8 column pairs keeps its own running sum and
  takes its columns from any lane.
- Three groups were not among the six additions. They are the lane tokens (525 registers,
  while the stage token shrank from 376 to 240), the coefficient select for each vertical
  lane's own phase, which the list above put at 100 cells a lane, and ``mask_stream``. The
  remaining 1,010 cells lie outside these groups, in other lane logic and in buffers whose
  loads span groups.

The six named additions came to 5,704 cells against 9,757, and the unnamed ones to 2,799,
so the total agrees while its parts do not. At 52,048 placed cells the derivative is 4%
above the planned size of about 50,000 and is the design at that size, while release 1.0
places 36,388. We neither pad nor cut function to move either count.

Floorplan
---------

The block is a rectangle whose long edges face west and east, because the reference
write port (268 pins) and the prediction port sit on those edges. The four reference
buffers form a 2x2 array at the west edge and the mask buffers stand in the north-east
corner, below the mask port. The logic fills the rest, and the datapath runs from the
reference array eastwards to the prediction port.

Core size
~~~~~~~~~

The core is sized for 54% utilization, counting standard cells and macros over the core
area. The cell area is that of the scan-inserted netlist: every plain flop counts at the
area of the scan flop that replaces it. The height is at least what two reference rows
need, ``2 * 84 + 2 * 1.08 + 14`` = 184.16 um (two macros, their halos, and a band of rows
at least 14 um high between them).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, scan flops counted (first synthesis)
     - 6,211 um2
   * - macros, ``4 * 16.72 * 84 + 2 * 8.36 * 42``
     - 6,320 um2
   * - core area at 54%
     - 23,205 um2
   * - core, height over width 1.5, on the row and site grid
     - 124.42 x 186.57 um (691 rows of 2,304 sites)
   * - die, with a 2.16 um margin on each side
     - 128.74 x 190.89 um

The flow recomputes the core from the netlist it reads, so the figures follow the RTL
until the outline is frozen, and ``CORE_WIDTH`` and ``CORE_HEIGHT`` in the flow settings
then hold it. Taps take about 0.4% of the core on top of the 54%, and the first placement
with its repairs came to 55.2%.

Macro placement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
     - pins face
   * - reference 0, low and high half
     - south row, west and east column, on the core's south edge
     - MY (west column), R0 (east column)
     - the channel between the columns
   * - reference 1, low and high half
     - north row, west and east column, on the core's north edge
     - MY (west column), R0 (east column)
     - the channel between the columns
   * - mask buffers 0 and 1
     - stacked on the core's east edge, buffer 0 in the north-east corner
     - R0
     - west, into the core

All SRAM pins are on one edge on M4. The west column is mirrored so that all four macros
turn their pins to one channel of 16.5 um between the columns. The channel has rows, so
that the registers beside the macro pins and the hold buffers that the SRAM inputs need
can stand there.

Keep-outs and taps
~~~~~~~~~~~~~~~~~~

- Every macro has a halo of 1.08 um (four rows). It has no rows, and a placement blockage
  covers it, so the global placement also stays out.
- A row piece narrower than 14 um is dropped, because taps are not placed in it and no
  cell there would meet the tap rule. The channel keeps 14.3 um of rows between its
  halos, and the band between the reference rows keeps about 16 um.
- Tap cells are placed at a distance of 25 um, and each row ends in a tap cell on both
  sides. The early sign-off run found every cell within the kit's 30 um of a tap.

Root clock gates
~~~~~~~~~~~~~~~~

The units' root clock gates (``u_gate_*``) are held in a region of 10.8 x 10.8 um at the
centre of the core, near the clock root, for the stall budget of Clocks, resets and
gating. The stall flop sits at the east edge, about half the core width (62 um) away.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - place
   * - west
     - ``ref_*``
     - M4 and M6, alternating
     - evenly along the whole edge
   * - north
     - ``cmd_*``
     - M5, M7
     - above the control, from 35% of the width to the mask buffers
   * - north
     - ``mask_*``
     - M5, M7
     - above the mask buffers
   * - east
     - ``pred_*``
     - M4, M6
     - a 40 um span at mid-height
   * - south
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, AHB-Lite, ``scan_*``
     - M5, M7
     - ``clk`` at the middle, the others where the placer finds them shortest

Routing layers
~~~~~~~~~~~~~~

Signals are routed on M2 to M7 (M1 holds the cell pins), and M8 and M9 carry only the
power grid.

Scan chains
~~~~~~~~~~~

Flops are swapped for their scan twins after the floorplan (``DFFHQNx*`` to
``SDFHx*``, which keep ``QN``), and the chains are stitched by location after a first
global placement. The flops of ``clk`` and then those of ``hclk`` are taken in a snake
over bands of 10.8 um, and cut into 16 chains whose lengths differ by at most one. A chain
whose tail would be the first stage of a synchronizer swaps it with the nearest flop
before it. Where a chain passes from ``clk`` to ``hclk`` a lockup latch (``DLLx1``)
clocked by the launching clock is inserted. ``scan_in[i]`` feeds the head of chain i, and
its tail reaches ``scan_out[i]`` through an AND gate with ``scan_mode``. Each flop passes
``QN`` on, so a chain inverts its data once per flop. ``scan_en`` and ``scan_mode`` get
buffer trees. The chain definition is written with the database as ``scan_chains.txt``.
The first synthesis gave 10,512 flops, 657 a chain, and one lockup latch. Clock gates that
synthesis inferred come with their test enable tied low, and the scan step joins it to
``scan_en``.

Three-lane derivative
~~~~~~~~~~~~~~~~~~~~~

``waterbuck_mcp_l3`` is laid out by the same scripts with the same arrangement as release
1.0: the reference buffers 2x2 at the west edge with their pins facing the 16.5 um channel,
the mask buffers in the north-east corner, the pins on the same edges and layers with
``pred_*`` over 40 um at mid-height of the east edge, and the root gates in the 10.8 um
region at the centre. The scripts place only the macros, the pins and the root gates. The
lanes, the window, the blend and the control go where the timing-driven placement takes
them from the pins and macros. In release 1.0 this put the horizontal lanes between
the two references' segment registers, the window and vertical lanes in the middle, the
blend and output at the middle of the east edge, the control along the north edge and the
registers and scan logic along the south edge.

The core was computed at the floorplan for 54% from the scan-inserted 3-lane netlist of the
RTL freeze (commit ``3a84240``), with height over width 1.5, as in Core size, and is frozen
in the derivative's flow settings:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, scan flops counted
     - 8,464 um2
   * - macros
     - 6,320 um2
   * - core, height over width 1.5, on the row and site grid
     - 135.11 x 202.77 um (751 rows of 2,502 sites)
   * - die, with a 2.16 um margin on each side
     - 139.43 x 207.09 um, 28,874 um2

Later RTL changes of the derivative need a reason from a report, a review or a failing
test, and keep this outline.

The height is well above the 184.16 um that the two reference rows need, so the band
between the rows grows from about 16 um to about 35 um. The stall flop at the east edge sits
about 68 um from the root gates in place of 62 um, which adds about 2 ps to the 16 ps of
wire measured on ``be-3``. The budget is measured again on the derivative's final layout:
on run ``l3-1`` the worst gate, the blend's, has +250.5 ps, with 112 um and 13.3 ps of wire
from the stall flop (Waterbuck-MCP runs, Three-lane derivative).

Every instance of the derivative lies below ``u_core``, so its settings give the patterns of
the reference and mask buffers, the root gates and the synchronizers' first stages with that
prefix. The floorplan stops when a macro pattern matches other than exactly one macro, or no
root gate matches, and the floorplan check holds the placed design to the level's own
settings, including its frozen outline once there is one.

Release 2.1 layout of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 lays out the same RTL, constraints and outline again, with five changes that the
derivative's flow settings switch on, and writes its timing models as the sign-off timer
reads the flat netlist. Release 1.0's settings leave every one of them off, so its layout
and views are built as before.

- Hold at the input ports. The stored bits of ``ref_*``, ``cmd_*`` and ``mask_*`` each fan
  out to every entry of their FIFO. After the tree is built and setup repaired, each port
  bit whose paths miss hold by less than 6 ps gets one delay cell (``HB3xp67``, about 50 ps
  at SS) between its port buffer and the fan-out, so that all entries behind it gain the
  delay together. A port bit whose setup paths have less than 100 ps at SS gets none.
  The hold repair then takes only what is left, and pads no end that already meets its
  margin of 5 ps.
- Threshold recovery. After routing, each data-path cell moves to the slowest threshold
  flavour of its footprint at which every path through it keeps 30 ps of setup slack at SS
  in both modes, and hold stays met at SS and FF. The repair before it aims 25 ps past the
  constraints for that reason. SLVT leaks about six times as much as LVT, and LVT about six
  times as much as RVT, so the stage first takes SLVT cells to LVT and then cells to RVT,
  each in rounds of falling slack and then one cell at a time. A round that leaves a path
  under the margin, or breaks a slew, capacitance or fanout limit, is mended by taking back
  the swaps on that path, on its side inputs and on its loads. The constraints are read
  again once the route's parasitics are loaded, so that the port budgets count from the
  extracted clock arrival, as at sign-off. Clock buffers, clock gates, the buffers in front
  of the SRAM clock pins and the registers on the leaves of the port registers keep their
  cells, so that the port registers' clock arrival, their skew and the timing models' clock
  arcs do not move. Only masters of the same footprint are swapped, so no cell or wire
  moves, and the stage stops if any instance moved, a limit was broken, hold failed or setup
  fell under the margin.
- Spare cells, described below.
- North pins. ``cmd_*`` and ``mask_*`` are placed at a regular pitch over their stretches,
  alternating M5 and M7, as the west and east ports are, and the floorplan check holds each
  group's gaps between half and one and a half times their mean.
- Clock tree without skew on purpose. Release 2.0's tree was bounded to 30 ps of skew, within
  which the tree builder gave registers skew for their data paths. On release 2.1's
  placement that split the clock gates below the root gates into small leaves and took 321
  ``BUFx12f``, which put the clock network 0.9 mW above release 2.0's at sign-off. The
  derivative's tree is balanced as a whole, with no skew on purpose (``CTS_MAX_SKEW = 0``):
  190 ``BUFx12f`` on the same placement. The port registers keep their spread within the
  sign-off limit, and the setup repair no longer borrows from the clock.
- Timing models. The router's timer reads the inputs of a gate that carry one signal as
  switching together, and the sign-off timer reads them one by one. The views session of
  the derivative reads them one by one (``VIEW_INPUTS_ONE_BY_ONE = 1``), so that a top
  reads the block's ports as flat timing would; the layout stages keep the router's
  reading, which errs on the safe side.

Spare cells
~~~~~~~~~~~

Clusters of spare cells stand on an 8 x 8 grid over the core. Points within 4 um of a macro
are dropped, which leaves 42 clusters of 12 cells, 504 cells in all and about 1% of the
placed cells. A cluster fills two neighbouring rows from its grid point eastwards:

- a tie cell (``TIELOx1``), two ``NAND2x1``, two ``NOR2x1``, ``INVx1`` and ``INVx2`` in the
  lower row;
- ``BUFx2``, ``BUFx4``, ``AOI22x1`` and two scan flops (``SDFHx1``) in the row above.

Every input, the flops' ``CLK``, ``SE`` and ``SI`` included, is tied low through the
cluster's tie cell, and every output is left open. The cells are named
``spare_ROW_COLUMN_CELL_INDEX``, placed before the second global placement, fixed and marked
dont_touch, so that placement and every repair leave them alone. They are all RVT. Their
clock pins are tied, so they are not on the clock tree and draw no clock power. The list of
clusters with their places is in the integration notes.

A metal-only fix that takes a spare flop must keep full scan and the balance of the chains:

- The flop's ``CLK`` goes to the leaf net of the clock gate whose registers it joins, its
  ``SE`` to the nearest net of the ``scan_en`` tree, and its ``D`` to its new function.
- It is spliced into the chain whose hop passes nearest the cluster, between two flops on
  the same clock, since a spare behind a lockup latch would need a latch of its own. The
  chain definition gains the flop, with the inversion of its ``QN``.
- The chains are consecutive pieces of one snake order, so the tail of chain i and the
  head of chain i + 1 stand side by side. Where the splice makes chain i longer than the
  others by more than one, its tail flop moves to the head of chain i + 1 (two local
  rewires of ``SI``, and the ``scan_out`` gate moves to the flop before), and so on along
  the snake until a chain that was one short takes it. Chains 0 to 7 hold 750 flops and 8
  to 15 hold 749, so the first fixes end within a few moves.
- The floorplan check and the scan shift simulation then run on the patched layout with the
  new chain definition.

Release 2.2 clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 rebuilds the derivative's clock tree and everything after it, from release
2.1's placement, with the RTL, constraints, outline, pins, spare cells and bench of release
2.1. The plan was to close the ``clk`` spread of release 2.1 (105.9 ps at SS and 61.5 ps at
FF over every clock pin) to 50 and 30 ps, and with it the hold cells that the spread costs.
Its decisions, with the review's rows R21 to R25 (Waterbuck-MCP design review, Release 2.2
clock tree):

- The spread's cause is found first, from the arrivals by group: free-clock registers, the
  registers below each root gate by the number of gates above them, the SRAM clock pins,
  the port registers and the stall flop (``make clock-groups``). The fix follows from that
  report, not from the tree builder's settings tried in turn.
- Where gating levels cause it, early groups get their delay where their branch leaves the
  trunk, and late groups a shorter path along the data flow.
- The root gates keep their place and their early clock, and the stall path from the stall
  flop to the worst root gate's enable keeps at least 100 ps of setup at SS.
- Each SRAM clock pin stays on its root gate's own net (``u_gate_ref`` or ``u_gate_blend``),
  above every gate that synthesis added (R21), with delay on its branch so that it matches
  its registers less an offset sized from the hold check at FF; the write setup at SS is
  confirmed on the same typical view, and both are estimates (R24).
- The hold repair's margin at FF is 5 ps plus the measured gap between the flow and sign-off
  (R22); the port-bit delays stay.
- The port registers' arrival is reported before and after, the views are written again and
  their port arcs compared with release 2.1's, and the integration notes give the new
  insertion delay (R23). Clock power is bound by the sustained power budget (R25).

What the report showed, and so what was built (Waterbuck-MCP runs, Release 2.2):

- The gating levels are balanced already: every group lies within 11 ps of the mean at SS
  and is 6 to 9 buffers deep. The spread lies between the 1,937 synthesis gates' subtrees
  within each group (the tree builder's own 28 ps, about 43 ps once routed), and in each
  pin's early and late arrival, which the ±5% derate and the slower late edges put about
  45 ps apart at SS and 27 ps at FF. A tree with no spread at all would read about that on
  the clock report, so the 50 and 30 ps budgets leave the tree itself about 5 and 3 ps. Three
  attempts at the spread did not close it, and the tree builder's settings stay release 2.1's.
- SRAM clock branches. Each SRAM's clock pin is fed through a branch of ``BUFx12f`` cells
  that leaves the buffer tree below its root gate, or the root gate's own net, at the
  latest level at which hold at FF into the macro keeps 18 ps on the placement's wires (the
  repair's 7 ps and about 10 ps that routing took in a trial), with as many buffers along
  the way as give the most hold, up to one every 20 um. A root gate that feeds a branch
  from its own net becomes an ``ICGx4`` of the same function, since the branch loads it.
- Port budgets on routed wires. The routed repair reads the constraints again once the
  route is extracted, so that the port budgets count from the extracted mean arrival, as
  at sign-off. On release 2.1 it counted them from the placement, and sign-off read hold at
  FF 3.0 ps below its figure. The hold margin is 7 ps: 5 ps and the 1.3 ps gap measured
  afterwards, rounded up.
- Stall path margin. The repairing stages time the root gates' enables with a setup
  uncertainty of 102 ps in place of 27, so that the repair's 25 ps there stand for 100 ps at
  sign-off. The finish and sign-off time the constraints as written.
- Delay cells in hold repair were tried and left out. Allowed to take ``HB1xp67`` to
  ``HB4xp67`` as well as buffers, the hold repairs used 61 fewer cells, but sustained power
  rose by 0.24 mW, over the budget, since the delay cells sit on paths that switch in the
  workload. The option stays in the flow, unset.

Release 2.3 metal-only change of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2's ``ID`` reads 0x5742_0100, release 1.0's value, so software cannot tell the
three-lane macro from the two-lane one, though their cycles per sub-block and beat spacing
differ. The interface specification now divides ``ID`` into an identifier, the lane count
less one and a metal revision (Waterbuck-MCP interface specification, Registers), in which
0x5742_0100 reads as two lanes and metal revision 0. Release 2.3 gives the derivative
0x5742_0201, three lanes and metal revision 1, as a change in metal only on release 2.2's
routed layout, made with the spare cells that release 2.1 placed. Its decisions, with the
review's rows R26 to R29 (Waterbuck-MCP design review, Release 2.3 metal-only change):

- Release 2.2 stays frozen (R26). ``waterbuck_mcp_l3``'s RTL, bench, flow, settings,
  constraints, views and configuration are unchanged, so release 2.2's and release 1.0's
  databases rebuild byte for byte. The change is the level ``waterbuck_mcp_l3_eco``: the
  RTL change and the bench's ID check are patches in ``eco/``, which make applies to a copy
  (``make eco-source``), and the synthesis of that copy is the reference netlist of the
  equivalence check. The level has its own sign-off configuration with the locked limits of
  its name (no cell added, removed, moved or resized) and a ``[frozen]`` table against
  release 2.2's final DEF.
- The changed cone is found by equivalence of release 2.2's synthesized netlist with the
  patched copy's (``make eco-cone``), then mapped by hand onto spare gates of the cluster
  nearest the read-data registers, in ``eco/id_change.tcl``, which names each spare and each
  connection. No flop is taken, so the scan chains stay release 2.2's.
- The patch step (``eco/patch.tcl``) stops on a cell that is not a free spare, on a spare
  flop and on a spare pin already used (``make eco-patch-check`` shows each). It clears
  dont_touch on each spare that it uses and each tie net that it cuts, makes the edits and
  sets it again, and checks that the dont_touch set is unchanged (R27). Each used input is
  cut from its tie net before it is connected.
- Only the patched nets are routed (R28). A scratch session read from the patched DEF
  turns the wiring of every other net, the clock nets included, into special wiring in
  place, routes the patched nets on M2 and M3, the layers that the wiring they replace
  used, and ``eco/splice.py`` puts their wiring into the patched DEF. The splice stops
  unless every other net, the cells, pins, special nets and vias equal release 2.2's.
- Setup at SS, TT and FF, hold at SS and FF in both modes, the stall path and the insertion
  delay of both clocks are given before and after, with the patched ``hclk`` paths.
- DRC seeds are drawn until every window that a patched net crosses has been checked (R29).

What was built (Waterbuck-MCP runs, Release 2.3): the changed cone is the next state of
``hrdata[0]``, ``[8]`` and ``[9]``, and the existing net that selects an ``ID`` read in
release 2.2's netlist serves as the select term. Five gates of cluster ``spare_0_3`` (two
``NAND2x1``, a ``NOR2x1``, ``INVx1`` and ``INVx2``) map it, ten nets are routed again on M2
and M3 and two nets that lost their load are removed, so the revision's masks are M1, V1,
M2, V2 and M3. Setup at SS moved by 0.01 ps, hold, the stall path, the insertion delays,
power and drop not measurably, and the patched ``hclk`` paths keep over 600 ps of setup at
SS and 20 ps of hold at FF.


Release 3.0 speed grade of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four pipes cover 8K at 60 frames per second when a sub-block takes at most 380 cycles of
888 ps, 337.4 ns. At the 2x vertical step the three-lane derivative takes 406 cycles, 360.5
ns at 888 ps, so the pipe runs slower through a resolution switch that also scales
vertically. At 800 ps (1.25 GHz) the same 406 cycles take 324.8 ns. Release 3.0 implements
the derivative again at 800 ps as a drop-in replacement for release 2.2's macro: the level
``waterbuck_mcp_l3_1g25``, top module ``waterbuck_mcp_l3``. Its decisions, with the review's
rows R30 to R35 (Waterbuck-MCP design review, Release 3.0 speed grade):

- Targets. ``clk`` at 800 ps at SS with the derivative's uncertainties (27 ps setup, 8 ps
  hold) and derates (5%, SRAMs 10%); crossings and asynchronous inputs bounded by 800 ps;
  ``hclk``, its port budgets and the shift mode unchanged. The interface budgets stay the
  requirements' 445, 355 and 400 ps from the registers' mean clock arrival (R32), so the
  block keeps 355, 445 and 400 ps of the 800 ps inside. IR analysis takes the SRAMs at
  2.78 and 0.89 mW (the requirements' figures x 888/800). The sub-block time at the 2x
  vertical step is a goal of at most 337.4 ns. Every other target holds as for the
  derivative.
- Function and the frozen releases (R35). The grade is a new mask set of the derivative's
  function with release 2.3's ``ID`` change in its RTL. The ``ID``'s low byte splits into a
  base revision (bits 7:4) and a metal revision (bits 3:0), and the grade reads 0x5742_0210.
  Its changed RTL stands in ``rtl_l3_1g25/``, whose files its design file lists in place of
  the derivative's; the Makefile checks that the list is otherwise the derivative's. Its
  bench, ``tb_l3_1g25/``, is the derivative's with the ID-field check at the grade's value.
  Since release 4.0 the top sets the ``ID`` fields by parameter, so the grade's one file
  there is its top.
- Drop-in footprint. The outline, macro places, power grid with its M9 straps, spare grid
  and chain count are release 2.2's settings. The pin placer puts the south edge's ports by
  the netlist, so after it the floorplan sets every signal pin to its shape in the
  three-lane macro's committed abstract (``PIN_SHAPES_LEF``, at every level since release
  4.0). The sign-off configuration's ``[frozen]`` table keeps ports, pins, pin order and
  outline against the three-lane macro's final DEF, and the grade's abstract must equal
  its, supply pins included.
- Path classes first (R30). The grade's first synthesis at 800 ps and its global placement
  with the synthesis flavours, scan flops, clock gates, derates and uncertainty give the
  failing endpoints at SS by class (``scripts/path_classes.py``): port paths by edge, SRAM
  read data, the tap selects and product trees of H and V, the window and mask selects,
  the blend, control, clock-gate enables and the stall path. Each class is fixed at its
  cause: placement and the data flow first, then flavour and size (SLVT to the product
  trees first, within 28% of cells), then RTL, each RTL change with the report line that
  calls for it, and at most one stage added, to the filter with the larger deficit. The
  RTL freezes once placed setup at SS reaches about -15 ps, and detailed routing starts
  with no overflow and about +20 ps at global route.
- Area (R33). The floorplan utilization of the grade is budgeted at most 56%, about 9,020
  um2 of scan-inserted cells against the derivative's 8,464 um2; the die does not change.
- Stall path (R31). The stall flop keeps its clock, the root gates' enables keep the
  repair's setup uncertainty of 102 ps, and the grade's recovery stage
  (``flow_l3_1g25/recover.tcl``) leaves the cells between the stall flop and the root gates'
  enables out of its candidates. The slack stays at least +100 ps at SS.
- Clock, hold and power as for release 2.2: the same tree method and settings, the late
  spread at SS and FF no wider than release 2.2's 49.1 and 32.2 ps, hold at FF at least +5
  ps in both modes with the repair's margin of 7 ps, the recovery last at 800 ps with its
  30 ps margin, sustained standard-cell power at TT at most 33.4 mW (release 2.2's energy
  per cycle plus 5%) and the idle ratio within 15%.

What was built (Waterbuck-MCP runs, Release 3.0): the first synthesis at 800 ps gave
44,509 cells and 12.5% SLVT, and its global placement had no endpoint below 0 ps at SS
(worst +4.1 ps, the H2 product tree), so no class needed a fix beyond what synthesis for
the shorter period did, no RTL changed but the ``ID``, and no stage was added. The RTL was
frozen there; the floorplan holds 8,512.7 um2 of scan-inserted cells (54.1%). The first
full layout (``g-1``) signed off, and showed the recovery taking the stall path from
+222.1 to +121.6 ps; ``g-2`` keeps the stall cone out of the recovery and is the grade's
layout.

Release 4.0 settings crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults lay in the settings path that every level shares, so every layout of releases
1.0 to 3.0 carries them. Release 4.0 mends the RTL and lays out the three macros again
(``waterbuck_mcp``, ``waterbuck_mcp_l3`` at 888 ps and its 1.25 GHz grade), each a new
mask set in its released footprint. Its decisions, with the review's rows R36 to R39
(Waterbuck-MCP design review, Release 4.0 settings crossing):

- ``cmd_ready`` from the settings' next state (R36). The command queue registered its
  ready from the core's settings registers as they stood before the edge that loads them,
  so a command could be taken in the cycle after the edge that cleared ``ENABLE``, and
  stored with the new ``DEPTH10``. The settings crossing now gives the queue the next state
  of ``settings_valid`` and ``ENABLE`` (the taken word's bit, and the fabric reset as the
  core sees it), and ``cmd_ready`` stays a register output. The path from the held word
  into the queue's ready register is qualified by the take, as the word's path into the
  settings registers is.
- Fabric reset before the request's change (R37). At a fabric reset the request was pulled
  to 0 at the reset's first ``hclk`` edge, the edge at which ``hresetn_q`` also changes. The
  two cross in separate synchronizers, so the core could see the request change first,
  take the held word again and repeat its ``ERROR`` clear. The request is now pulled to 0
  at the reset's third edge, 5 ns after the first. The reset reaches the core's take logic
  within four core periods of the first edge (a path within one period, a first stage that
  resolves one edge late, the second stage), 3.6 ns at 888 ps and 3.2 ns at 800 ps, so the
  take is masked and the acknowledge cleared before the change can arrive. The change
  itself arrives within four core periods of the third edge, 8.6 ns after the first. The
  mask ends no earlier than two core periods after the first edge with ``hresetn`` high,
  which comes at least four ``hclk`` cycles (10 ns) after the first edge of the reset. Both
  margins rest on the specification's 400 MHz ``hclk`` and its minimum reset.
- Other crossings that change together (R38). The status crossing's request and the
  core's reset change at one ``clk`` edge and cross separately, and so do the settings
  acknowledge and the core's reset. In the first, the fabric side may copy the held
  snapshot once more before it sees the reset, which gives the values that it already
  holds. In the second, it may start a transfer that the core reset then cancels, whose
  clear the core reset makes void. Neither needs a change.
- ``ID`` (R39). Each new mask set counts up its base revision: the two-lane macro reads
  0x5742_0110, the three-lane macro 0x5742_0220 and its 1.25 GHz grade 0x5742_0230. The
  top sets the fields by parameter, and the grade's top (``rtl_l3_1g25/``) sets its base
  revision.
- Footprints. Every level's floorplan sets each signal pin to its shape in the macro's
  committed abstract (``PIN_SHAPES_LEF``), and the view check compares the new abstract
  with the committed one, so the pins, pin order and outline stay those of releases 1.0
  and 2.2. The grade's ``[frozen]`` table keeps its ports, pins, pin order and outline
  against the three-lane macro's final DEF.
- Release 2.3's metal-only change of release 2.2 is not needed by the new layouts, which
  carry the ``ID`` fields in the RTL. Its patches, scripts and configuration stay in the
  tree as they ran at its commit, ``1ed670c``, and no longer build.
- Every other target, setting and margin stays as for the released layouts.

Power grid
----------

The grid is one mesh for ``VDD`` and ``VSS``. Its straps thin out towards M7, and a wide
mesh on M8 and M9 spreads the current. The M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.27 (every row edge)
   * - M5
     - vertical straps
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 10.8
   * - M7
     - vertical straps
     - 0.544
     - 21.6
   * - M8
     - horizontal mesh
     - 1.6
     - 21.6
   * - M9
     - vertical mesh, supply pins
     - 1.6
     - 21.6

- The SRAMs' supply pins are M4 bars across each macro. A macro grid adds M5 straps at a
  pitch of 2.16 um over every macro, so the narrow mask buffers are reached too, and joins
  them to the M4 bars and to the core's M6 straps.
- The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, and those between M8 and
  M9 one of 0.114 um, because the default via arrays break the via spacing rules there.
- The platform gives M8 and M9 no resistance. A step that analyses the drop sets them to
  the extraction rules' values (8.4e-3 and 8.9e-3 per um).

We estimated the static drop on a first placement with the router's analysis, fed at the
M9 straps, at the slow corner with a uniform switching activity of 0.2 and the macros'
Liberty power (45.0 mW in all). Away from the root clock gates the worst drop was 4.2%, at
the mask buffers' supply pins. Their Liberty view draws 3.2 mW each there, four times the
specification's 0.8 mW for the analysis. The root gates read 9.9%, because before the clock tree each of them drives all
the clock pins of its unit. These figures are estimates: the drop is judged at sign-off on
the routed layout with the workload's activity, against the specification's 3% per rail.
