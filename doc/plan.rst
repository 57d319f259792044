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
     - ``ref_inbuf``, ``mask_inbuf``
     - small FIFOs on the west and north edges, on the free-running clock
   * - command queue
     - ``cmd_queue``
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
     - ``hfilter_lane`` (``LANES`` copies)
     - tap select, 8 products, ``InterRound0``
   * - vertical window
     - ``vwindow``
     - 8 rows x 16 columns x 16 bits per reference in flops, vertical tap select
   * - vertical lanes
     - ``vfilter_lane`` (``LANES`` copies)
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

Stage tokens
~~~~~~~~~~~~

``pipe_ctrl`` sends a token down the pipeline with each cycle slot: valid, reference, group,
pair, the window slot to write, the vertical row's window base and phase, the output row,
and the command's mode, weights, sign, plane, quadrant and bit depth. Datapath modules hold
no control state of their own beyond the registers of their stages.

Datapath module contracts
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - inputs
     - output and latency
   * - ``hfilter_lane``
     - 240-bit segment, offset 0 to 16, phase, filter
     - signed 16-bit intermediate sample, three registers (H1, H2, H3)
   * - ``vfilter_lane``
     - eight signed 16-bit taps, phase, filter, compound flag
     - signed prediction: ``Round2(sum, 7)`` in compound modes, ``Round2(sum, 11)``
       otherwise; two registers (V2, V3), taps registered by ``vwindow`` (V1)
   * - ``blend``
     - two predictions of reference 0 and two of reference 1, mode, weights, sign, bit
       depth, two mask weights
     - two clipped samples and, for a luma difference-weighted pair, the two computed
       weights; registers B1 and B2

Clocks, resets and gating
-------------------------

``clk`` (888 ps) and ``hclk`` (2.5 ns) are asynchronous. Every crossing is a two-flop
synchronizer or held data qualified by one, bounded by a maximum delay of one core period.
Every control register has a synchronous reset, because the ASAP7 scan flip-flops have no
reset pin. Datapath storage (window, segment, lane stages, chroma mask) has none. ``rst_n``
enters a two-flop synchronizer. ``hresetn`` is used directly in the ``hclk`` domain and
reaches the core through a synchronizer.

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
     - ps
   * - period
     - 888
   * - setup uncertainty
     - -27
   * - clock at the gate ahead of the stall flop (estimate)
     - -150
   * - gate enable setup
     - -40
   * - left for the flop, wire across half the core and the enable logic
     - 671

Modes
-----

``func`` holds ``scan_mode`` and ``scan_en`` at 0 by case analysis. ``shift`` holds
``scan_mode`` at 1 and leaves ``scan_en`` free, with both clocks in phase at 5 ns.
Every flip-flop is a scan flip-flop in one of 16 chains whose lengths differ by at most
one. A chain that passes from one clock to the other has a lockup latch, and no chain ends
on the first stage of a synchronizer. Clock gates take ``scan_en`` as their test enable.
