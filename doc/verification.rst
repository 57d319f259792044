Waterbuck-MCP verification plan
===============================

The block is checked against the Python reference model (``model/``), which is bit-exact
with the AV1 specification's filters and compound modes and also writes the test vectors.
The self-checking testbench (``tb/``) drives the ports as the interface specification
(Waterbuck-MCP interface specification) describes, and compares every beat with the
model's. It runs in Verilator, and all runs together take under 40 seconds.

Vector files
------------

Each case is a folder ``tests/cases/NAME/``, written by ``model/gen_cases.py``. Every file is
read with ``$readmemh``, one value a line.

.. list-table::
   :header-rows: 1

   * - file
     - width
     - content
   * - ``case.hex``
     - 32
     - line 0 the number of commands, 1 of west words, 2 of mask words, 3 of expected
       beats, 4 the ``DEPTH10`` setting (0 or 1) of the first command, 5 the expected
       ``ERROR`` bits after the case, 6 the number of commands at the end that never start
   * - ``cmd.hex``
     - 128
     - the commands in order
   * - ``ref.hex``
     - 272
     - west words in sending order: bits 255:0 ``ref_data``, 263:256 ``ref_addr``,
       264 ``ref_last``, 265 ``ref_sel``, the rest 0
   * - ``mask.hex``
     - 28
     - mask words in order
   * - ``pred.hex``
     - 44
     - expected beats in order: bits 39:0 ``pred_data``, bit 40 ``pred_last``, the rest 0
   * - ``depth.hex``
     - 1
     - the ``DEPTH10`` setting of each command
   * - ``error.hex``
     - 8
     - the ``ERROR`` bits that each command raises

The west words of every case but ``order`` keep the ordering rule: every window of a
sub-block comes before any window of the next. Cases are small enough to be committed, and ``make cases`` writes them
again. Every file begins with a ``//`` comment line.

Where ``depth.hex`` changes between two commands, the testbench writes ``CTRL`` with the new
``DEPTH10`` once the earlier command has been accepted, and offers the later one when
``STATUS`` shows ``CORE_READY`` with the new ``CORE_DEPTH10``. Only ``chroma`` changes the depth. ``ERROR_POS`` after a case
holds the position of the first command whose ``error.hex`` line is not 0. A ``MASK`` error
belongs to the wedge sub-block that reads the weight.

The ``order`` case breaks the ordering rule on purpose. Its last three commands deadlock the
west buffer, because the reference 1 window of the first of them is sent after the
reference 0 windows of the other two, and line 6 of ``case.hex`` is 3. The testbench checks
the beats of the commands before them, waits until ``ERROR`` shows ``ORDER`` (which
``error.hex`` lists on the first of the three), and gives up the west words that are never
taken. No other case has such commands.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - case
     - what it shows
   * - ``workload``
     - ``workload``
     - sustained compound, horizontally scaled sub-blocks at unit vertical step, ready held
       high; prints ``FIGURE lanes``, ``FIGURE cycles_per_subblock``; its activity gives the
       sustained power
   * - ``vstep2``
     - ``vstep2``, then ``vsteps``
     - 2x vertical step on both references; prints ``FIGURE cycles_per_subblock_vstep2``;
       compound sub-blocks at unequal vertical steps
   * - ``modes8``
     - ``modes8``
     - every mode and filter pair at 8 bits, random fractions and steps
   * - ``modes10``
     - ``modes10``
     - the same at 10 bits, with ``COUNT`` read at every ``hclk`` edge and each change
       checked against both bounds after the last beat of its sub-block
   * - ``block64``
     - ``block64``
     - a 64x64 scaled block with ``xScale`` not a multiple of 16, split into 16 sub-blocks
   * - ``chroma``
     - ``chroma``
     - luma difference-weighted quadrants followed by their Cb and Cr sub-blocks, and a
       ``DEPTH10`` change while commands are queued
   * - ``stalls``
     - ``modes10``, then ``workload`` three times
     - random valid and ready on every handshake, ready held low until ``pred_valid``,
       ready toggling every cycle, a stall that starts in the cycle after each accepted
       input; then each ready pattern with its throughput figure
   * - ``masks``
     - ``masks``
     - wedge sub-blocks with mask words paused at every word position and a long pause
       inside the mask that follows the one in use
   * - ``limits``
     - ``limits``, then ``order`` after a core reset
     - steps 64 and 2048 in both directions, every illegal field and its error bit, and the
       ``ORDER`` deadlock
   * - ``resets``
     - ``modes8``
     - each reset alone in mid-traffic, both together, at the minimum length, in each cycle
       of a settings transfer, with the output buffer full and ready low, and a transfer in
       the first cycle after each reset; then ``fabric_reset``: ``hresetn`` for four cycles
       after a clear of ``ERROR.MODE`` and a new ``MODE`` error, with the settings request
       at 1, at every 10 ps of the ``clk`` phase, after which ``ERROR`` and ``ERROR_POS``
       must still show the error
   * - ``ahb``
     - none
     - every register, sizes, W1C, unmapped addresses, an access in the first cycle after
       ``hresetn``; then ``enable_clear``: single-reference sub-blocks offered back to back
       while ``CTRL`` goes from 3 to 0, and from 1 to 2, at 66 offsets of the offer against
       the write, with every beat checked at the depth of the stream and no command taken
       between the ``clk`` edges at which the core takes ``ENABLE`` 0 and ``ENABLE`` 1
   * - ``idle``
     - none
     - no commands with both clocks running, for the idle power

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and has a watchdog.

The ``enable_clear`` sub-blocks filter windows of 0 and 255 with the sharp filter at the
half-sample phase, so that about a fifth of their samples exceed 255 at 10 bits and a
sub-block run at the wrong depth shows. The bench computes their beats itself. It places
the core's take of each settings word at the third ``clk`` edge after the transfer starts, as
the interface specification (Settings transfer) gives, and also checks that ``STATUS`` shows
the core's settings whole and no earlier than the copies' bounds allow.

In ``fabric_reset`` the reset register and the settings request cross into ``clk`` through
separate synchronizers, which zero-delay simulation always runs in step. The bench moves
the ``clk`` edges against the reset by lengthening one half period of ``clk``, and each
point checks that the first ``clk`` edge of the reset came at the intended phase. The
sign-off runs leave the bench at the ports, so there both paths stay in step. ``make
reset-path`` runs ``resets`` again on the RTL with ``tb/reset_path_delay.sv`` as a second top,
which forces the input of the reset's synchronizer from a copy of ``hresetn`` delayed by 0,
30, 60 and 120 ps, and passes only when all four delays were applied and the run passed.
It is one of the own checks, and CI runs it.

Assertions in the RTL check that every beat enters the output buffer within 16 unstalled
cycles of its last reference read, and that the output buffer never holds more than two
beats. They start once a clock edge has seen the core reset. ``make random-start`` runs
every run in the simulator from a random two-state start of the design, at seeds 1 and 2,
and each must end with ``BENCH PASS`` and no failed assertion.

Three lanes
~~~~~~~~~~~

The same testbench checks ``waterbuck_mcp_l3``. Built with the define ``WATERBUCK_L3``, it
instantiates that top as ``dut`` and sets its own ``LANES`` to 3. Without the define it checks
``waterbuck_mcp`` at 2 lanes as before. The runs, their cases and their checks are the same at
both settings, and so are the case files, because the beats do not depend on the lanes.

The bench derives each command's row slots from the sequencer's rule (Waterbuck-MCP plan,
Schedule), and with them the slot ``s_r`` that runs output row r. With S slots and L lanes
a sub-block takes ``2*ceil(16*S/L)`` cycles, and beat b of row r completes in cycle
``2*floor((16*s_r + 4*(b%4) + 3)/L) + 1`` of its sub-block, the reference 1 cycle of the
pair that holds its fourth column. At 2 lanes these are ``16*S`` and ``16*s_r + 4*(b%4) + 3``.
Two checks follow from them:

- The last beats of two sub-blocks are the schedule's cycles apart, wherever the receiver
  costs nothing and the later sub-block's last input was taken 32 cycles or more before the
  earlier one's last beat. That beat leaves about 13 cycles after the earlier sub-block's
  last read, and the input buffers add a few cycles. At 3 lanes the feeder completes the
  next windows only about 80 cycles ahead, so a longer lead would leave few sub-blocks timed.
- In every sub-block that is received with ``pred_ready`` high, and high for 16 cycles before
  its first beat, each beat is first shown on ``pred_data`` a fixed number of cycles after the
  cycle that completes it. Within a row the beats are then 4 cycles apart at 2 lanes, and 2,
  2 and 4 cycles apart at 3 lanes, in an order set by how the row lines up with the cycle
  pairs. Every plain run must check all of its sub-blocks this way.

.. list-table::
   :header-rows: 1

   * - figure
     - 2 lanes
     - 3 lanes
   * - ``lanes``
     - 2
     - 3
   * - ``cycles_per_subblock``
     - 368
     - 246
   * - ``cycles_per_subblock_vstep2``
     - 608
     - 406

The depth of a beat counts from an SRAM read, which the ports do not show. The beat times
above fix every beat against the others of its sub-block, so all beats have the depth that
the schedule gives them, up to one constant per sub-block. That constant is held to the
limit by the RTL's depth assertion on every beat.

After its ``modes10`` phases, the ``stalls`` run plays the ``workload`` case three times
(48 sub-blocks) with the inputs offered without gaps, and gives each ready pattern 7
sub-blocks in a row. The receiver sets ``pred_ready`` at each falling edge from what it saw
in the cycle before, and c is the bench's cycle count. A sub-block is timed between the
cycles in which its last beat and the one of the sub-block before were first shown, when
both met the same pattern. The run prints ``FIGURE cycles_per_subblock_ready_NAME`` for each
pattern, the mean of these times.

.. list-table::
   :header-rows: 1

   * - pattern
     - ``pred_ready`` in cycle c
   * - ``high``
     - 1
   * - ``after_valid``
     - ``pred_valid`` and not ``pred_ready`` in cycle c - 1
   * - ``toggle``
     - not ``pred_ready`` in cycle c - 1
   * - ``low_1_of_3``
     - ``c % 3 >= 1``
   * - ``low_2_of_4``
     - ``c % 4 >= 2``
   * - ``low_3_of_4``
     - ``c % 4 >= 3``
   * - ``random``
     - high in 60% of the cycles, with a 2% chance of a low run of 20 to 149 cycles

At 2 lanes every pattern but ``random`` costs nothing, because each has a ready cycle in
every 4 and the beats are 4 cycles apart. At 3 lanes the costs are those of the interface
specification (Prediction output, Beat spacing at 3 lanes), where only ``low_3_of_4`` costs
(328 in place of 246 cycles). ``random`` has no bound.

A pattern that costs nothing must give every timed sub-block exactly the schedule's
cycles. A pattern with a cost must not exceed it by more than one cycle on the mean, because
where the pattern stands against the beats moves a sub-block by a cycle or two. No timed
sub-block may take fewer cycles than the schedule. Whatever the pattern, every
beat is compared in order, and a beat that is shown and not taken must stay on the port
unchanged, so a beat lost or repeated when ``pred_ready`` falls is seen. The patterns of
period 3 and 4 make ``pred_ready`` fall at every phase of the beat spacing.

The ``vstep2`` run plays the ``vsteps`` case after ``vstep2``, behind a reset of both
domains. Its compound sub-blocks have vertical steps 1024 and 2048 on the two references in
either order, and other unequal pairs, some at the 2x horizontal step.

Not checked at the ports: the absolute depth of a beat (left to the RTL assertion), and any
bound on the cost of the random receiver, which is only held to the schedule as a minimum.

Surviving mutants at three lanes
--------------------------------

The sign-off command's mutants pass at 3 lanes, with two survivors in control logic. We
answer a survivor with a better test and never change the design to remove one. With each
applied by hand, all twelve runs still pass at 3 lanes, and the first also passes at 2
lanes, where the draw has not picked it. The sign-off command's proof does not decide
either, so ``make mutant-proof`` proves them on the whole three-lane design.

It applies each mutant as a patch from ``tests/cases/mutants`` to a copy of the RTL and
compares that copy's three-lane top with the RTL's. The claim is that both designs, started
in one state after a reset, agree at every output port and every SRAM pin in every later
cycle, for every input sequence, later resets of either domain included, with ``scan_en``
and ``scan_mode`` at 0. The equivalence checker leaves both undecided within 900 s, because
a register of the mutant differs from its partner in states that no port shows. The open
tools then prove the reason in the table below as a lemma about the RTL from reset, show
that runs from reset reach the lemma's premises, and prove by induction over cycles that,
under the lemma, the mutant's outputs, SRAM pins and next state equal the RTL's. Without the
lemma the induction step fails for both. A patch that drops the AHB wait state fails the
target with a difference at ``hreadyout``.

.. list-table::
   :header-rows: 1

   * - mutant
     - lemma
     - result
   * - ``h1_valid`` of horizontal lane 2 stuck at 1
     - Every lane-clock edge that loads the H2 registers of lane 2 follows an edge that
       loaded its H1 registers.
     - equal (lemma 3 s, premise reached in 34 cycles, induction 177 s)
   * - ``!stall_q`` stuck at 1 in ``push`` of ``pred_out``
     - No beat reaches O2 while the stall flop is set.
     - equal (lemma 4 s, premises reached in 117 and 123 cycles, induction 156 s)

The proof has limits. Outputs during a reset are not compared, and registers that no reset
sets start equal on both sides. From two equal power-up states, mutant 109 could load a
different value into ``head_data_q`` before the reset reaches ``pred_out``, so ``pred_data``
could differ while ``pred_valid`` is 0. That case was not checked. Every x of the RTL is
read as 0 on both sides. The equivalence checker shows that no x of the unmutated RTL reaches
a port from reset, but the mutants with free x were not proved. The SRAMs are cut out, with
read data shared by both designs and their input pins compared, which is sound for
equality. The whole run takes about 33 minutes, and it is not part of CI.

The reasoning behind each lemma:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``!stall_q`` stuck at 1 in ``push`` of ``pred_out``
     - The stall flop is set when ``pred_ready`` is low at an edge that fills the second
       entry, and held while both entries stay full and ``pred_ready`` low, so a full
       buffer is always stalled. A stall therefore begins right after a push, and O2 then
       holds the token that follows a completed beat. Beats are at least two unstalled
       cycles apart, so that token never completes a beat, and ``o2_beat`` is 0 whenever
       the stall flop is set. The term would matter only if two beats came in consecutive
       unstalled cycles.
   * - ``h1_valid`` of horizontal lane 2 stuck at 1
     - The lane's H1 registers then load at every edge of the lane clock, also for
       columns that the lane does not filter. The H2 registers load only with the lane's
       own ``h`` in H2, and the edge before that one is always the edge that loaded the
       same column in H1, because the gated lane clock has no edge while the pipeline is
       stalled. The extra loads are overwritten before they are read, so every register
       after H1 keeps the values that it has without the mutant.

Vectors for integration tests
-----------------------------

Chip-level testbenches can take their vectors from the model in the same way as ours. A
case describes whole prediction blocks as the mode-info stage sees them, and
``model/gen_cases.py`` turns them into commands, west words, mask words and the expected
beats. The model's core plays the stream with the half and mask ownership rules of the
block, so the files also give the error bits and the commands that never start.

To add a case we write a function in ``model/gen_cases.py`` that returns a ``Case``, and
list it in ``all_cases()``:

- ``Frame`` builds synthetic luma and chroma planes at 8 or 10 bits. Each case seeds its
  own random generator, so ``make cases`` writes every folder again bit for bit.
- ``make_block`` takes the plane, the block's position and size in samples of that plane,
  the mode, the filter pair, each reference's scale factors (``xScale`` and ``yScale``,
  16384 for no scaling) and motion vector (in 1/8 sample), and the weights, mask sign and
  wedge mask where the mode reads them. It runs the AV1 motion vector scaling once for the
  whole block.
- ``Case.add_block`` cuts the block into 16x16 sub-blocks in raster order. Its ``order``
  sends the two windows of a sub-block one after the other (``sequential``), reference 1
  first (``swapped``) or word by word (``interleaved``), and a block can carry its own
  ``DEPTH10``.
- ``Case.add_difference_group`` takes a luma difference-weighted block with its Cb and Cr
  blocks, and sends each 32x32 luma area before the chroma sub-blocks that read its mask.

``make cases`` writes ``tests/cases/NAME/`` and prints the counts and periods of each case.
Before it writes a case, it compares the blocks with the model's whole-block prediction
and checks the number of commands that never start against ``Case.tail``. The command
``python3 model/waterbuck_model.py tests/cases/NAME`` replays a folder through the model and
reports the first difference. It serves as well for vectors that come from elsewhere,
which are kept in ``tests/fixtures/``.

The testbench finds a case by its run name, so a new case also needs:

- a run in the testbench's list, normally ``run_plain_case``, which plays the case with
  ``pred_ready`` held high and checks every beat, the ``ERROR`` bits and ``ERROR_POS`` at
  the end, and the time of each sub-block against the schedule,
- a ``+test=`` entry in the bench's plusargs in ``design.json``, so that sign-off runs it,
- its name in ``CASE_NAMES`` of ``model/test_model.py``, which replays every committed case.

A case must fit the testbench's memories, and its run must not take the bench past the
total time given at the top of this document, because the netlist and mutant checks repeat
every run many times:

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - commands in a case
     - 256
   * - west words in a case
     - 40,960
   * - mask words in a case
     - 16,384
   * - all committed case files
     - 3 MB

A chip-level testbench drives the files as ours does. It writes ``CTRL`` with ``ENABLE``
and the ``DEPTH10`` of line 4 of ``case.hex``, waits until ``STATUS`` shows ``CORE_READY``,
and then offers ``cmd.hex``, ``ref.hex`` and ``mask.hex`` each on its own port, in file
order and independently of the other two. Beats are compared with ``pred.hex`` in order.
Depth changes and the end of a case follow the rules of Vector files above.
