Waterbuck-MCP design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and reported the
faults that they could show. A second reading of the plan added cases 12 to 16, and the
later changes to the plan (the period schedule, the shared mask buffers, the chroma mask and
the crossings) were reviewed the same way, which gave rows 17 to 27. Every row names the test or run
that covers it. Runs are those of the verification plan (Waterbuck-MCP verification plan,
Runs).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The stall came from the raw registered ``pred_ready``. A receiver that raises ready
       only after it sees ``pred_valid`` held ready low after reset, every root gate stayed
       shut, and no beat was ever produced.
     - high
     - The stall flop is set only when a beat is held (see row 13 for the final rule).
     - ``stalls`` (ready held low until valid)
   * - 2
     - ``ref_ready`` was still 1 in the cycle after a stall started, so a west word was
       accepted into a register whose clock was stopped, and was lost. The same held for
       commands and masks.
     - high
     - West and north inputs have small buffers on the free clock, with ready from their
       own room.
     - ``stalls`` (a stall in the cycle after each accepted input)
   * - 3
     - The start fraction was defined at the sub-block's own position. AV1 scales once per
       prediction block, so column 48 of a 64x64 block with xScale 17976 (xStep 1124) sits
       at fraction 786 (phase 12), where scaling at the sub-block gives 762 (phase 11).
     - high
     - The command carries the fraction of ``startX + 16*k*xStep`` of the prediction block.
     - ``block64``; the model's own test
   * - 4
     - The mask buffers could swap in the middle of a mask, leaving it split between the
       two macros.
     - high
     - Masks are counted complete only after their 64th word, and a wedge sub-block waits
       for its own mask (see row 14).
     - ``masks`` (a pause at every word position)
   * - 5
     - The 16-cycle depth held only for a row's first beat when a segment was read once a
       group: columns 6 and 7 arrived 17 cycles after their read.
     - medium
     - A reference is read in every cycle that serves it.
     - RTL assertion on every beat, in every run
   * - 6
     - A synchronous reset never reached registers behind a closed root gate, so stale
       beats left ahead of the next sub-block.
     - high
     - While a domain's reset is asserted, its root gates are held open.
     - ``resets`` (reset with ready low and the output buffer full); gate-level runs from
       random starts
   * - 7
     - A synchronizer on ``hresetn`` kept the slave in reset for two edges after the AHB
       release, so an address phase in the first cycle was dropped.
     - high
     - ``hresetn`` is used directly and timed as an AHB input.
     - ``ahb`` and ``resets`` (an access in the first cycle after ``hresetn``)
   * - 8
     - A reset of one domain during a settings transfer could leave a mix of old and new
       settings.
     - medium
     - The core takes the held word whole. After either reset the settings are sent again,
       and no command is accepted until that transfer ends.
     - ``resets`` (each reset alone in each cycle of the transfer)
   * - 9
     - At ``LANES`` = 3 the vertical lanes share one row's phase and take 12 cycles per
       output row, about 265 cycles per sub-block against 253.
     - high
     - ``LANES`` stays at 2.
     - ``workload`` and ``vstep2`` figures
   * - 10
     - The throughput goals were fixed at 380 and 620 cycles and would have passed
       265 cycles at 3 lanes.
     - medium
     - The goals take each figure back to 2 lanes with the printed lane count.
     - sign-off goals
   * - 11
     - The cell bar of 100,000 allows 150,000 synthesized cells, three times the plan.
     - medium
     - No change: the bar catches a runaway synthesis. The planned 50,000 placed cells are
       tracked against the placed netlist.
     - cell count in the run table at each synthesis
   * - 12
     - Difference-weighted chroma took a mask computed from the chroma predictions, where
       AV1 uses the 2x2 average of the luma mask. With equal luma predictions (weight 38)
       and chroma predictions 200 and 40 at 8 bits, AV1 gives 135 and the plan gave 160.
     - high
     - The command has a plane and a quadrant field. Luma difference-weighted sub-blocks
       write their averaged weights into a 16x16 chroma mask, which the chroma sub-blocks
       use, and the luma sub-blocks of a 32x32 area come before their chroma.
     - ``chroma``; the model's whole-block test
   * - 13
     - With the stall rule of row 1, a ready that toggles or waits for valid still cost one
       or two cycles per beat, 432 or 496 cycles per sub-block against 380.
     - high
     - The stall flop is set only when the registered ready is 0 and both output buffer
       entries are full. Beats are at least four cycles apart, so a third never arrives.
     - ``stalls`` (toggling and valid-first ready) and the RTL assertion on the buffer
   * - 14
     - A wedge sub-block could reach the blend before its mask buffer was swapped in, when
       the mask after it was partly written and the mode-info stage paused.
     - high
     - The swap is gone. The two mask buffers hold eight slots that the writer and the
       blend take in turn, a blend read takes a buffer's port for its cycle while a write
       waits, and a sub-block needs only its own mask complete.
     - ``masks`` (a long pause inside the following mask)
   * - 15
     - The west buffer could deadlock when one reference was fetched ahead of the other:
       words for a third window of reference 0 blocked reference 1's window of the oldest
       sub-block.
     - medium
     - The interface requires every window of a sub-block before any of the next, and the
       block sets ``ERROR.ORDER`` when it detects the deadlock.
     - ``limits``
   * - 16
     - A fabric reset or a register write changed the bit depth in the middle of a
       sub-block and of commands already queued.
     - medium
     - The core stores ``DEPTH10`` with each command when it accepts it. ``ENABLE`` only
       gates new commands.
     - ``chroma`` (a depth change while commands are queued); ``resets``
   * - 17
     - The root gates opened only for a valid token, and the SRAMs sit behind them. After
       reset the first window could never be written, so no sub-block could start and the
       west buffer filled for good. Masks locked up the same way.
     - high
     - The gates of the reference and mask buffers are also enabled by a writable word in
       their input buffer.
     - every run that sends a window
   * - 18
     - Output rows whose window rows were all read in an earlier period (both steps 512:
       31 cycles; step 64: 255 cycles; steps 1024 and 2048 mixed: 31 cycles) broke the
       16-cycle limit.
     - medium
     - When the vertical lanes run and a reference has no new row, its newest row is read
       and filtered again, so every output row is computed in the period of its last read.
     - RTL depth assertion in ``limits`` and ``modes8`` (steps 64 to 2048)
   * - 19
     - The plan counted 11 cycles plus 1 from the read to the port, but a beat waits in the
       packing stage for its second column pair: 15 cycles from the first pair's read.
     - low
     - The plan gives 15 cycles and the one cycle of margin.
     - RTL depth assertion
   * - 20
     - The horizontal rule never produced row ``H - 1`` when the last output row needs
       fewer rows (step 512, step 1536), and a sub-block that waited for every row hung at
       step 100.
     - medium
     - A sub-block ends with the period of output row 15, and a reference filters only the
       rows that the output needs.
     - ``limits`` and the model's period count
   * - 21
     - The stall flop took the already registered ready, so the pipe stopped one edge late
       and stalled for a cycle after the buffer had drained.
     - medium
     - The stall flop is the register of ``pred_ready`` itself, with the occupancy after
       the edge.
     - ``stalls``; RTL assertion on the output buffer
   * - 22
     - Ready registers took the synchronous reset one edge after the core counted as in
       reset, so a command accepted at that edge was lost while the port read as open.
     - medium
     - The reset window at the ports is defined from the edge at which the registers take
       the reset, and earlier transfers count as in flight.
     - ``resets``
   * - 23
     - A reset of the sender during a transfer cleared the held word while the receiver
       could still be taking it, so the core could take a value never written (ENABLE 1
       with 8 bits), and ``COUNT`` could read a mix of bits.
     - medium
     - The held words of both crossings have no reset. Only the toggles reset, and a sender
       loads a new word only when its last request has been acknowledged.
     - ``resets`` (each reset in each cycle of a transfer)
   * - 24
     - ``CORE_READY`` could read 1 for the whole of a minimum-length core reset, and 1
       right after a ``CTRL`` write while the core still held the old value.
     - low
     - ``CORE_READY`` is 1 when no settings transfer is waiting or in flight and the status
       copies show the core out of reset, holding settings that it took since the last
       reset of either domain and that equal ``CTRL``.
     - ``resets`` and ``ahb``
   * - 25
     - Two W1C writes to ``ERROR`` in a row, with a ``CTRL`` write after them, lost the first
       clear because only the last value was sent. A set and a clear in one cycle had no
       stated outcome.
     - low
     - Clears accumulate until they are sent, and a set in the same cycle as its clear wins.
     - ``ahb``
   * - 26
     - The plan had no outline, pin plan or grid, so the 268 west pins and the stall wire
       could not be checked against an edge.
     - medium
     - The Floorplan and Power grid sections are derived from the first synthesis.
     - the floorplan check in CI
   * - 27
     - The 386-cycle rate counts 1.5 sub-blocks per 256 luma samples, which holds only for
       compound blocks of 32x32 and up. Compound 16x16 blocks need three sub-blocks each,
       193 cycles per sub-block.
     - medium
     - No design change. The plan states the block-size assumption. Packing small chroma
       blocks into one sub-block is not part of this block.
     - none; stated in the plan

Three-lane derivative
---------------------

The plan of the three-lane macro ``waterbuck_mcp_l3`` (Waterbuck-MCP plan, Three-lane
schedule) was reviewed in the same way, against the requirements and release 1.0's plan. It
gave rows 28 to 31.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - Reading a word once and holding it, with one read ahead, put samples 17 to 21 cycles
       after their read. In the workload, beat 1 of output row 1 (columns 4 to 7) was filtered
       from a word read two serving cycles earlier and reached the port 21 cycles after that
       read. Where a row ended on a cycle boundary the rule also needed two reads in one
       cycle.
     - high
     - Every serving cycle reads the word that holds its last column, and the second segment
       register keeps the previous serving cycle's word. Every beat is then 15 cycles from
       its first read.
     - RTL depth assertion on every beat at 3 lanes; the schedule simulation, which gives the
       depth of every beat for every step and fraction
   * - 29
     - With each reference streaming its own rows and reference 0's results held for a whole
       row, a compound sub-block at vertical steps 1024 and 2048 put reference 0's column 0
       one serving cycle early (17 cycles), and about 36 cycles at larger leads.
     - high
     - Both references keep release 1.0's row slots in lock-step, so column c of both is in
       the same lane one cycle apart, and the hold is one cycle. The slot count stays at 23
       and 38.
     - the ``vsteps`` case (steps 1024 and 2048 both ways and other unequal pairs) at 3
       lanes with the depth assertion; the schedule simulation's hold check
   * - 30
     - Beats complete 2, 2 and 4 cycles apart within a row, while the interface specification
       said that a toggling ready costs nothing because beats are 4 cycles apart.
     - medium
     - The interface specification gives the new spacing, the cost of each ready pattern and
       why the two-beat skid still holds every beat in flight.
     - ``stalls`` at 3 lanes with every ready pattern and a throughput figure for each; the
       RTL skid assertion
   * - 31
     - The size estimate left out the window select that the column stream forces. Every
       lane reads all 16 columns of both references (32-way in place of 16-way, about 4,300
       cells), any lane writes any column (360), and the chroma mask is read from two rows
       (1,500). The estimate is about 52,000 to 54,000 placed cells, not 49,000, and V1
       becomes a path at risk.
     - medium
     - The estimate is about 52,000 placed cells, and V1's 32-way select is named beside H1
       as a path at risk. Three lanes still come nearest the planned size.
     - the first synthesis's count by part against the estimate; V1 and H1 paths at SS at
       placement

Release 2.1 layout
------------------

The plan of release 2.1 (Waterbuck-MCP plan, Release 2.1 layout of the derivative) was
reviewed in the same way, against the requirements and release 2.0's layout. It gave rows
32 to 36. Runs ``l3-2`` to ``l3-5`` and ``rel-4`` are those of the run record; ``l3-5`` is
the layout of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - The threshold swap held paths to the flow's setup margin, which is 0. Every path
       with slack would be slowed to about 0 ps on the flow's timing, the worst path and
       the stall path included, and sign-off would land near +7 ps against the +25 ps
       budget.
     - high
     - The stage has its own margin of 30 ps, and its result is judged on the sign-off
       figure. The repair before it aims 25 ps past the constraints.
     - sign-off setup slack at SS on ``l3-4`` and ``l3-5``; the stage's slack histogram
       before and after
   * - 33
     - Taking the input FIFOs' clock from an earlier branch cannot remove their hold need,
       which comes from the derate on their own latency (about 27 ps at SS and 16 ps at
       FF, plus 8 ps and the hold time), and it adds misses on the scan hops and on the
       paths out of the entries. The plan's own figures also gave 1,019 hold buffers
       against a budget of 1,000.
     - high
     - One delay cell per stored port bit, ahead of the fan-out, and no clock-branch
       option. The hold repair pads only the ends that miss.
     - hold cells by kind on release 2.0, ``l3-4`` and ``l3-5``; hold at SS and FF in both
       modes
   * - 34
     - Spare flops without scan would leave a working flop outside the 16 chains after a
       metal-only fix, breaking full scan, and only a base-layer change could mend it.
     - high
     - The spare flops are scan flops, and the plan says how a fix that takes one keeps
       full scan and balanced chains.
     - the spare list in the integration notes; the floorplan check's spare and chain
       items and the scan shift simulation on ``l3-4`` and ``l3-5``
   * - 35
     - Power was to be compared across a change of method. Giving the SRAM read data its
       activity adds about 0.4 mW to the macros and some input power to the standard
       cells, as much as the saving expected from the hold buffers.
     - medium
     - The corrected power script is run on release 2.0's layout as well, and the
       read-data power is given apart.
     - the power table of release 2.0, ``l3-4`` and ``l3-5`` by the same method
   * - 36
     - The swap included the clock tree. A leaf buffer over registers with large slack
       would move to RVT (roughly 20% slower), spreading the port registers' arrival,
       moving the mean arrival that the port budgets count from and the timing models'
       clock arcs, and eating into the hold at FF.
     - high
     - Clock buffers, clock gates and the buffers ahead of the SRAM clocks keep their
       cells, and so do the registers on the leaves of the port registers.
     - the clock report before and after the stage on ``l3-4``; the stage's own check of
       the port registers' arrival on ``l3-4`` and ``l3-5``; the view check on ``l3-5``

Release 2.2 clock tree
----------------------

The plan of release 2.2 (Waterbuck-MCP plan, Release 2.2 clock tree of the derivative) was
reviewed against the requirements and release 2.1's layout. That review numbers its rows
R21 to R25. Runs ``l3-6`` and ``l3-8`` to ``l3-12`` are those of the run record; ``l3-11`` is the
layout of release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - Feeding an SRAM's clock buffer from the branch of its pin registers would put it
       below a gate that synthesis added. The segment registers and the write registers of
       a reference macro sit under different gates that are never open in the same cycle,
       so a macro clocked from the segment registers' branch would miss every write edge,
       and one clocked from the write registers' branch every read edge.
     - high
     - Each SRAM clock pin stays on its root gate's own net, above every synthesis gate,
       and its latency is set by the branch's level and buffers.
     - the clock report's SRAM rows on ``l3-11`` (each SRAM below ``u_gate_ref`` or
       ``u_gate_blend`` with no synthesis gate above it); equivalence of ``l3-11``'s final
       netlist with the RTL; the bench on the final netlist in the sign-off run
   * - R22
     - A hold repair margin of 5 ps cannot give +5 ps at FF: release 2.1 repaired to 5 ps
       and signed off at +2.2 ps, because sign-off reads about 3 ps below the flow. The
       about 400 port-bit delays stay whatever the tree does, since their need comes from
       the derate on the port registers' own latency, and would land near +2 ps again.
     - medium
     - The 3 ps came from the routed repair counting the port budgets from the placement's
       wires; it now reads them on the extracted wires. The margin is 5 ps plus the gap
       measured after that (1.3 ps on ``l3-8``), 7 ps. The port-bit delays stay (373).
     - sign-off hold at FF in both modes on ``l3-6``, ``l3-8``, ``l3-9``, ``l3-11`` and ``l3-12``; hold cells by kind
       before and after
   * - R23
     - The port registers hang on the trunk and are likely the early group. Closing the
       spread to 50 ps moves them later by up to about 56 ps at SS and 33 ps at FF, and
       with them every input and output arc and the insertion delay of both Liberty views,
       while the plan called the interfaces unchanged.
     - medium
     - The port registers' arrival is reported before and after, the views are written
       again and their port arcs compared with release 2.1's, and the integration notes
       give the new insertion delay. The spread was not closed, so the port registers
       moved by a few ps only.
     - the view check; the port registers' rows of the clock report; the views compared
       with release 2.1's; the integration notes
   * - R24
     - The SRAMs have one typical view, used at SS and FF, while the tree scales by about
       0.58 from SS to FF. An SRAM pin offset sized at SS to cover the view's hold arc keeps
       only 58% of it at FF (20 ps becomes about 12 ps), so hold cells would come back on
       ``wd_in``.
     - medium
     - Each branch is sized from the hold check at FF on the placement's wires (18 ps),
       and the write setup at SS is reported on the same view; both are estimates.
     - hold at FF on the SRAM pins and hold cells on SRAM pins on ``l3-6`` and ``l3-8`` to ``l3-12``
       (12 remain on ``ref[1].east``'s ``wd_in``, against 114 on release 2.1)
   * - R25
     - The plan allowed clock power to rise by 0.76 mW (to 8.36 mW) but sustained
       standard-cell power only by 0.57 mW (to 28.83 mW), and the clock is part of it.
       Delay buffers added to the free-clock branches also run at idle, which the idle
       ratio counts.
     - low
     - Clock power is bound by the sustained budget, clock included, and the idle ratio is
       reported against release 2.1's.
     - ``make power`` idle and workload on ``l3-8``, ``l3-11`` and ``l3-12``; the sign-off command's power figure


Release 2.3 metal-only change
-----------------------------

The plan of release 2.3 (Waterbuck-MCP plan, Release 2.3 metal-only change of the
derivative) was reviewed against the requirements and the project at release 2.2, with
cases worked across the whole design. That review numbers its rows R26 to R29. Run
``eco-1`` is the ECO's layout, and ``eco-drc`` its further DRC draws (Waterbuck-MCP runs,
Release 2.3).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - The first plan changed the derivative's own RTL, bench and sign-off configuration and
       built release 2.2 from a flow parameter. CI's equivalence step builds its reference
       from the committed RTL with no parameter, so every landing would fail it, or prove the
       placed netlist against RTL that is not the committed one. An ID parameter would also
       edit release 1.0's sources and the bench, and the derivative's configuration would
       stop judging release 2.2.
     - high
     - Release 2.2 stays frozen. The RTL and bench changes are patches in ``eco/`` applied to
       a copy, the ECO is a script on release 2.2's final database, and
       ``waterbuck_mcp_l3_eco`` has its own configuration, with the locked limits of its name
       and a ``[frozen]`` table against release 2.2's final DEF.
     - CI on the landing; the byte-for-byte rebuild of releases 1.0 and 2.2 in ``rel-7``; the
       ECO's ``lock``, ``frozen`` and ``equiv`` checks in ``eco-1``
   * - R27
     - Every spare cell and every spare tie net is dont_touch, so the patch's first edit,
       cutting a spare input from its tie net, stops with a dont_touch error before any change.
     - high
     - The patch step clears dont_touch on each spare that it uses and each tie net that it
       cuts, makes the edits and sets it again. The other spares keep it, and the step checks
       that the set of dont_touch cells and nets is the same before and after.
     - the patch step's log in ``eco-1``; ``make eco-patch-check``; the spare list before and
       after
   * - R28
     - An incremental route of a routed database moves neighbouring nets and clock trunks
       whatever their wire type. ``[frozen] clock_tree`` judges the tree's cells and sinks,
       not its wires, so it would pass while clock wires moved, with hold at FF only 1.3 ps
       above its 5 ps floor and the stall path 9.4 ps above its 100 ps.
     - high
     - Every other net, the clock nets included, is held as special wiring in a scratch
       session while only the patched nets are routed, and their wiring is spliced into the
       patched DEF, whose other nets must equal release 2.2's. The untouched layers are listed
       under ``[frozen] layers``, and setup, hold at FF, the stall path and the insertion
       delay are given before and after.
     - the splice's check and the ``frozen`` check in ``eco-1``; sign-off slack and the clock
       report before and after
   * - R29
     - The DRC deck runs on a draw of the die's windows (59 of 294), so a run can pass without
       reading the few windows where the new metal lies.
     - medium
     - Further seeds are run until every window that a patched net's wiring crosses has been
       drawn, and those windows and seeds are recorded with the result.
     - ``eco-drc``, with ``scripts/drc_windows.py --nets`` on the patched nets


Release 3.0 speed grade
-----------------------

The plan of release 3.0 (Waterbuck-MCP plan, Release 3.0 speed grade of the derivative)
was reviewed against the requirements and the project at release 2.3, with cases worked
across the whole design. That review numbers its rows R30 to R35. Runs ``g-1`` and ``g-2``
are the grade's layouts, ``g-drc`` their further DRC draws, and ``rel-8`` the release run
(Waterbuck-MCP runs, Release 3.0).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R30
     - The plan read release 2.2's worst paths, which its recovery had parked at its 30 ps
       margin, and froze the RTL at placed setup within 5% of the period (-40 ps). On the
       derivative's first layout (``l3-1``, no recovery, 14% SLVT) the V2 and H2 product
       trees and ``ref_valid`` into the input FIFO's ready would read -61, -55 and -54 ps at
       800 ps, and setup gained only about 40 ps from placement to sign-off, so RTL frozen
       at -40 ps lands near +1 ps against +25.
     - high
     - The path classes come from the grade's own 800 ps synthesis and placement with the
       synthesis flavours and no recovery. The RTL freezes at about -15 ps placed (the budget
       less the measured gain), detailed routing starts at about +20 ps at global route, and
       the one allowed stage goes to the filter with the larger deficit, recorded with its
       report line.
     - ``scripts/path_classes.py`` on ``g-1``'s global placement; the global-route and
       sign-off timing of ``g-1`` and ``g-2``
   * - R31
     - The plan took the stall path's +109.4 ps as a property of the tree and halved its
       budget to +50 ps, with the stall flop's clock moved earlier. That figure is where the
       repair stopped (the root gates' enables carry 102 ps of setup uncertainty in the
       flow); ``l3-1`` had +250.5 ps before recovery. An earlier stall flop, which is the
       ``pred_ready`` port register, widens the late spread to about 60 ps and pulls it out
       of the port registers' window.
     - medium
     - The stall flop keeps its clock, the root gates' enables keep the 102 ps uncertainty,
       the stall cone stays out of the threshold recovery, and the budget stays at least
       +100 ps.
     - ``make clock-groups`` stall path line before the recovery and on the final layout of
       ``g-1`` and ``g-2``; the clock report's port registers and late spread
   * - R32
     - Port budgets by share of the period (400, 320, 360 ps) gave the block 45, 35 and 40 ps
       more inside than the requirements' absolute delays, on a reason that no document
       states, and a grade that passes its own sign-off could fail at the SoC beside
       neighbours that keep their budgets.
     - medium
     - The grade keeps the requirements' 445, 355 and 400 ps, and the integration notes give
       the neighbours' share at 1.25 GHz. Port logic moves behind the port registers where a
       report needs it.
     - the locked limits and ``constraints/func_l3_1g25.sdc``; the port classes of
       ``scripts/path_classes.py``; sign-off slack
   * - R33
     - The same die at 54% (the floorplan check's band of 1.5%) leaves about 420 um2 of cell
       area above the derivative's 8,464 um2, while an 800 ps synthesis upsizes and the plan
       allows duplicated segment registers (about 350 um2) and a stage. The plan had
       silently traded "54% at RTL freeze" for "the derivative's die".
     - medium
     - The outline stays the derivative's, sized at 54% at its freeze; the grade's
       floorplan utilization is budgeted at most 56% (about 9,020 um2 of scan-inserted
       cells), every change pays from it, and a grade that needs more lists the miss.
     - the floorplan log's cell area and ``make floorplan-check``; ``scripts/cell_breakdown.py``
       on the final layout
   * - R34
     - A fourth full level adds its bench, mutants and early flow to a CI that already takes
       18 minutes, to about 30.
     - low
     - The grade's bench, coverage and mutants run in CI; the frozen levels' mutants move to
       ``make signoff``, with CI checking their sources unchanged (``make released-check``),
       and the README says so.
     - CI's run time on the landing
   * - R35
     - A setting at the grade's top cannot keep earlier releases byte for byte: the top
       module is release 2.2's frozen file and the ID is a constant of a file shared with
       release 1.0. A later metal fix of a grade at 0x5742_0200 would read 0x5742_0201, the
       value of release 2.3, under the same macro name. The M9 supply straps were promised
       for the drop-in but the grid was allowed to change.
     - low
     - The grade's changed RTL is a folder of its own (``rtl_l3_1g25/``). The ID's low byte
       splits into a base revision (bits 7:4) and a metal revision (bits 3:0), so the grade
       reads 0x5742_0210 and every shipped ID reads the same. The grid stays release 2.2's,
       and the grade's abstract, supply pins included, must equal release 2.2's.
     - byte-for-byte rebuilds of 1.0, 2.2 and 2.3 in ``rel-8``; the bench's ID check; the
       abstract compared with ``views_l3/``

Release 4.0 settings crossing
-----------------------------

The plan of release 4.0 (Waterbuck-MCP plan, Release 4.0 settings crossing) was reviewed
against the requirements, the plan and the interface specification alone, with each case
worked edge by edge at both clock periods and with each synchronizer resolving one edge
early or late. R36 to R39 are the plan's own decisions, on which the review found no
fault; R40 to R45 are the review's findings. Runs ``r4-1`` to ``r4-3`` are the new layouts
(Waterbuck-MCP runs, Release 4.0).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R36
     - With ``CTRL`` = 3 and commands offered back to back, a write of ``CTRL`` = 0 lets the
       queue take one command in the cycle after the edge at which the core's ``ENABLE``
       falls, and stores it with the new ``DEPTH10``: its samples are clipped to 255.
     - high
     - ``cmd_ready`` is registered from the next state of the core's ``settings_valid``
       and ``ENABLE``. The review worked takes that clear, set or keep ``ENABLE``, commands
       at the take edge and after it, and the fabric reset at a take, and found no fault.
     - bench test ``enable_stop``
   * - R37
     - A fabric reset with the settings request at 1 pulls the request to 0 at the edge at
       which ``hresetn_q`` changes. Where the core sees the request first, it takes the
       held word again and repeats its ``ERROR`` clear, so an error recorded after the last
       clear is lost and ``ERROR_POS`` is re-armed.
     - medium
     - The request is pulled to 0 at the reset's third edge. The review recomputed the
       margins: the take is masked at least 3.2 ns (888 ps) and 3.4 ns (800 ps) before the
       change can act, and the change has acted at least 3.2 and 3.4 ns before the mask
       can end, at the minimum reset of four ``hclk`` cycles.
     - bench test ``fabric_reset_clear`` (reset path delayed by 0 to 120 ps, ``clk`` phase
       swept)
   * - R38
     - Other crossings whose signals change at one edge: the status request and the core
       reset, and the settings acknowledge and the core reset.
     - low
     - No change. The fabric side may copy the held snapshot once more, or start a
       transfer that the core reset cancels, and neither changes what a read shows. Both
       rest on the held words having no reset (R40).
     - ``resets`` (each reset in each cycle of a transfer)
   * - R39
     - Each new mask set must tell itself apart from the released ones.
     - low
     - Base revisions 1, 2 and 3: 0x5742_0110, 0x5742_0220 and 0x5742_0230, set by a
       parameter of the top. The review found the values missing from the specification's
       table, which now has them.
     - the bench's ID-field check at each level
   * - R40
     - If a fabric reset cleared the held settings word, or a core reset the status
       snapshot, a take or copy in flight could catch a mix of old and new bits, and the
       registered ``cmd_ready`` and the ``ENABLE`` register could take different values of
       one bit. The plan did not say which registers have no reset.
     - medium (none in the RTL)
     - Neither word has a reset, as the RTL already built them. The plan now says so.
     - ``resets``; the four-state check
   * - R41
     - Release 2.3's level rebuilds release 2.2's database, whose RTL release 4.0 changes,
       so ``make signoff`` at release 4.0 could not sign it off.
     - medium
     - The level is superseded by release 4.0's three-lane macro, which carries the ``ID``
       fields in its RTL. Its files stay in the tree as they ran at ``1ed670c`` and no longer
       build; ``make released-check`` compares them with that commit.
     - ``make released-check`` in CI
   * - R42
     - After a long fabric reset the first status copy can hold a snapshot from before the
       reset ended, older than the specification's age bounds of the copies.
     - low
     - The specification now says that the bounds hold from the second copy after a fabric
       reset. No RTL change.
     - reasoning only; no test reads a copy's age after a reset
   * - R43
     - ``cmd_ready`` rises when the core takes the settings word after a reset, up to two
       ``hclk`` cycles before the transfer ends, where the specification said it stayed 0
       until the end.
     - low
     - The specification now says that it stays 0 until the core takes the word.
     - ``resets``
   * - R44
     - ``CORE_READY`` can rise only with the second copy after a transfer ends, where the
       first copy holds a snapshot from before the take.
     - low
     - The specification now says that it rises with the first copy of a snapshot taken
       after the take.
     - ``ahb``
   * - R45
     - At a core reset the fabric side pulls the settings request to 0 only once it sees
       the reset through its synchronizer, and the change then crosses back. If the change
       reached the core after a reset of the minimum length had ended, the core would take
       the held word once more with settings from before the reset.
     - none
     - No fault, no change. A first stage that resolves late takes a change no later than
       one that just missed the edge, so the round trip is at most three ``hclk`` and five
       ``clk`` periods (about 12.0 ns at 888 ps and 11.6 ns at 800 ps), within the minimum
       reset of 14.2 and 12.8 ns.
     - reasoning only
