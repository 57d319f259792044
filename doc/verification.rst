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
     - ``vstep2``
     - 2x vertical step on both references; prints ``FIGURE cycles_per_subblock_vstep2``
   * - ``modes8``
     - ``modes8``
     - every mode and filter pair at 8 bits, random fractions and steps
   * - ``modes10``
     - ``modes10``
     - the same at 10 bits
   * - ``block64``
     - ``block64``
     - a 64x64 scaled block with ``xScale`` not a multiple of 16, split into 16 sub-blocks
   * - ``chroma``
     - ``chroma``
     - luma difference-weighted quadrants followed by their Cb and Cr sub-blocks, and a
       ``DEPTH10`` change while commands are queued
   * - ``stalls``
     - ``modes10``
     - random valid and ready on every handshake, ready held low until ``pred_valid``,
       ready toggling every cycle, a stall that starts in the cycle after each accepted
       input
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
       the first cycle after each reset
   * - ``ahb``
     - none
     - every register, sizes, W1C, unmapped addresses, an access in the first cycle after
       ``hresetn``
   * - ``idle``
     - none
     - no commands with both clocks running, for the idle power

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and has a watchdog.

Assertions in the RTL check that every beat enters the output buffer within 16 unstalled
cycles of its last reference read, and that the output buffer never holds more than two
beats.
