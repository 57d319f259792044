Waterbuck-MCP runs
==================

Every run that decided something, in order. Setup slack is at SS in ``func`` (core clock
group where the note says so), hold at FF, in ps; area is the standard-cell area in um2.
The runs were made on 4 threads. Each record below gives the report lines, the cause and
what followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - ``syn-1`` trial synthesis
     - before ``abf9d00``
     - synthesis, ideal clocks
     - -57
     - n/a
     - n/a
     - n/a
     - n/a
     - 40,435
     - 11,886 (macros in)
   * - ``syn-2`` flow synthesis
     - ``2e80839``
     - synthesis, estimate
     - +0.3
     - 0
     - n/a
     - n/a
     - n/a
     - 28,692
     - 11,636 (macros in)
   * - ``pl-1`` first placement
     - ``7945363``
     - detailed placement
     - -406 (clk group +21.3)
     - -406
     - n/a
     - 0 (estimate)
     - n/a
     - n/a
     - 12,884
   * - ``be-1`` first back end
     - ``a3d05d7`` with the back-end stages
     - GDS, full sign-off
     - -518.7 (clk group +52.9)
     - -518.7
     - +5.8 func, -209.4 shift
     - 0
     - 0
     - 37,770
     - 13,775
   * - ``be-2`` after the ``hresetn`` register
     - ``80160fd``, sign-off at ``03bff19``
     - GDS, full sign-off
     - +13.9
     - 0
     - +10.4
     - 0
     - 0
     - 45,119
     - 7,938
   * - ``lo-1`` pins and root buffers
     - ``39c6ff4`` in part, on ``be-2``'s synthesis
     - GDS, sign-off timing groups
     - +16.8 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 42,578
     - 7,406
   * - ``lo-2`` chains kept inside a clock net
     - ``39c6ff4`` in part, on ``be-2``'s synthesis
     - GDS, sign-off timing groups
     - +31.1
     - 0
     - +11.2
     - 0
     - 0
     - 37,359
     - 6,997
   * - ``lo-3`` hold margin 3 ps
     - ``39c6ff4``, on ``be-2``'s synthesis
     - GDS, sign-off timing and layout groups
     - +30.7
     - 0
     - +5.9
     - 0
     - 0
     - 36,397
     - 6,922
   * - ``be-3`` closure run
     - ``6bfe165``
     - GDS, full sign-off
     - +33.6
     - 0
     - +8.3
     - 0
     - 0
     - 36,388
     - 6,940
   * - ``rel-1`` release 1.0 from a clean checkout
     - ``4fee693``
     - GDS, views, full sign-off with ``--release``
     - +33.6
     - 0
     - +8.3
     - 0
     - 0
     - 36,388
     - 6,940
   * - ``u3-1`` three-lane units alone
     - before the derivative's first commit
     - synthesis of single units, estimate
     - +0.9 (hfilter_stream_lane), +5.2 (vwindow_stream)
     - 0
     - n/a
     - n/a
     - n/a
     - 21,034 (five units)
     - 3,835
   * - ``syn-l3`` first three-lane synthesis
     - ``3a84240`` (RTL freeze of the derivative)
     - synthesis, estimate
     - +0.5
     - 0
     - n/a
     - n/a
     - n/a
     - 43,949
     - 13,782 (macros in)
   * - ``l3-1`` first back end of the derivative
     - ``e017eab`` (outline frozen)
     - GDS, views, full sign-off started
     - +27.1 (flow parasitics)
     - 0
     - +6.7
     - 0
     - 0 (router)
     - 52,048
     - 9,263
   * - ``l3-r`` sign-off of ``l3-1``'s layout with ``--record``
     - ``90db1d9``
     - full sign-off with ``--record``
     - +34.1 (sign-off)
     - 0
     - +6.7
     - 0
     - 0
     - 52,048
     - 9,263
   * - ``rel-2`` release attempt, both levels, from a clean checkout
     - ``2cfe2a7``
     - GDS, views, full sign-off with ``--release``; release 1.0's record failed
     - +33.6 (release 1.0)
     - 0
     - +8.3 (release 1.0)
     - 0
     - 0
     - 36,388 (release 1.0)
     - 6,940
   * - ``rel-3`` release 2.0 from a clean checkout, both levels
     - ``a0560af``
     - GDS, views, full sign-off with ``--release``
     - +33.6 (``waterbuck_mcp``), +34.1 (``waterbuck_mcp_l3``)
     - 0
     - +8.3, +6.7
     - 0
     - 0
     - 36,388, 52,048
     - 6,940, 9,263

Records: ``syn-1`` and ``syn-2`` (Synthesis), ``pl-1`` and ``be-1`` (The hresetn crossing),
``be-2`` (First clean timing), ``lo-1`` to ``lo-3`` (Cell growth), ``be-3`` (Closure run), ``rel-1`` (Release 1.0), ``u3-1`` (Three-lane units), ``syn-l3`` and ``l3-1`` (Three-lane derivative), ``l3-r`` (Four-state check at three lanes, and
Recorded sign-off of the derivative), ``rel-2`` and ``rel-3`` (Release 2.0).
``runs/signoff.csv`` holds the figures of the last recorded
sign-off run, which the sign-off command compares each run with.

Synthesis
---------

``syn-1`` was a scratch synthesis of the full RTL with LVT and RVT cells and no inferred
clock gates. It gave 40,435 cells and missed 888 ps by 57 ps at ideal clocks, in the
vertical lane's V2 product tree. The lane was changed to register its coefficients in V1,
one cycle ahead of the taps, and the flow's synthesis maps LVT first with SLVT allowed,
infers fine clock gates from the register enables and keeps registers by name.

``syn-2`` gave 28,692 cells and 10,518 registers, 6.7% SLVT, and an estimated worst slack
of +0.3 ps under a late derate of 1.10. Its one failing path was ``hresetn`` into the core.

The planned size was about 50,000 placed cells. At ``LANES`` = 2 the block places at
45,119 cells after scan, clock trees and repair (``be-2``), 10% under the plan. The review of the plan allows 3 lanes only
with lanes that split rows and groups, which the throughput does not need, and adding logic
to reach a size is not done, so ``LANES`` stays at 2 and the smaller size stands.

The hresetn crossing
--------------------

``pl-1`` placed with +21.3 ps on the core clock, but ``hresetn`` went from its port
straight into the core's synchronizer::

    worst slack max -405.9  hresetn to u_regs.u_hresetn_sync.meta

The port carries the AHB budget of 1250 ps on ``hclk``, and the crossing bound is one core
period, so 1250 + wire > 888 whatever the layout does. No exception can help within the
specification's longest maximum delay of 0.888 ns. ``be-1`` routed and went through the
whole sign-off with the same single path::

    fail setup/func/SS: -0.51825 ns, hresetn to u_regs.u_hresetn_sync.meta$_DFF_P_/D
    fail hold/shift/SS: -0.21158 ns, hresetn to u_regs.u_hresetn_sync.meta$_DFF_P_/D

It also showed the unlisted crossings and inputs, a lockup latch not listed, and 15
``scan_out`` ports without a buffer. Commit ``0d69de2`` registers ``hresetn`` on ``hclk``
before the synchronizer, ``80160fd`` buffers each ``scan_out`` after its gate, raises the
hold margin from 5 to 10 ps (func hold at FF was +5.0 ps in ``be-1``), and lists the
crossings, the latch and the unread inputs.

First clean timing
------------------

``be-2`` ran from a clean synthesis of ``80160fd``::

    cts func_slow: setup 17.7 ps (TNS 0.0), hold 26.1 ps (TNS 0.0)
    cts func_fast: setup 208.7 ps (TNS 0.0), hold 9.2 ps (TNS 0.0)
    route_repair func_slow: setup 13.9 ps (TNS 0.0), hold 31.5 ps (TNS 0.0)
    route_repair func_fast: setup 224.8 ps (TNS 0.0), hold 10.4 ps (TNS 0.0)
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - ``be-1``
     - ``be-2``
   * - setup at SS, func
     - -518.7
     - +13.9
   * - hold at FF, func / shift
     - +5.8 / -209.4
     - +10.4 / +10.4
   * - utilization after routing
     - 59%
     - 62%

The sign-off command then ran in full on this layout, with the configuration of
``03bff19`` (the same flow settings with the outline frozen, which a new floorplan
reproduces row for row, and the shift-mode scan crossing listed). It wrote
``runs/signoff.csv`` (``signoff run signoff/waterbuck_mcp.toml --record``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  placement    4 of 4 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 271 s
    PASS  lvs          7 of 7 items passed, 272 s
    PASS  electrical   13 of 13 items passed, 272 s
    PASS  slack        36 of 36 items passed, 275 s
    PASS  corners      11 of 11 items passed, 275 s
    PASS  grid         7 of 7 items passed, 330 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  crossings    10 of 10 items passed, 616 s
    PASS  bench        16 of 16 items passed, 826 s
    PASS  power        4 of 4 items passed, 1147 s
    PASS  routing      6 of 6 items passed, 1163 s
    PASS  rtl          7 of 7 items passed, 1168 s
    PASS  macros       11 of 11 items passed, 1297 s
    PASS  coverage     3 of 3 items passed, 1364 s
    PASS  drc          3 of 3 items passed, 1577 s
    PASS  gatesim      24 of 24 items passed, 1597 s
    PASS  ir           2 of 2 items passed, 1664 s
    PASS  mutants      2 of 2 items passed, 1794 s
    PASS  exceptions   3 of 3 items passed, 2591 s
    PASS  constrained  19 of 19 items passed, 2592 s
    PASS  clocks       16 of 16 items passed, 2592 s
    PASS  sdc          23 of 23 items passed, 2593 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS waterbuck_mcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``be-2``)
     - value
   * - setup slack, func SS / TT / FF
     - +21.2 / +170.4 / +221.7 ps
   * - hold slack, func and shift, SS / TT / FF
     - +30.6 / +16.3 / +10.1 ps
   * - setup slack, shift SS
     - +1,970 ps
   * - clock latency, skew, port skew, clock slew (typical)
     - 293 ps, 16.7 ps, 11.1 ps, 24.1 ps
   * - static IR drop
     - 2.42% (16.9 mV)
   * - power in the workload
     - 46.6 mW, of which macros 27.9 mW
   * - placed cells, cell area, utilization after routing
     - 45,119, 7,938 um2, 61.6%
   * - router markers, DRC markers beyond a stock block's
     - 0, 0
   * - wire length, vias
     - 299,081 um, 430,885

The project's own checks on the same layout (``make own-checks``): 16 chains shift every bit,
no control output is unknown after either reset, SLVT is 6.31% of cells, and the idle
standard-cell power is 1.97 mW against 20.56 mW in the workload, 9.58%.

A ``make signoff`` from a clean checkout of ``7df2017`` rebuilt ``6_final.def`` and
``6_final.v`` byte for byte equal to be-2's (the GDS differs only in its header's date). Its
run of the sign-off command ended::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS waterbuck_mcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks had not finished when this record was written; on be-2's identical files
they pass. Gate-level runs
beyond those that the sign-off command makes were not run.

Cell growth
-----------

Synthesis gave 29,294 cells for ``be-2`` and its final layout held 45,119 (taps and end
cells aside). ``scripts/cell_breakdown.py`` counts a final layout by kind and follows each
hold buffer to the pins that it delays. On ``be-2`` it showed three kinds far beyond their
cause:

- 10,769 hold buffers, 7,330 of them on the scan input of the next flop of a chain. The
  chains were stitched by location across gated subtrees, so a hop saw the skew between two
  subtrees, about 30 ps at FF.
- 1,423 clock buffers, nearly all BUFx16f, because the tree builder put one root buffer of
  that size on every gated clock net, and 1,416 of those nets drive 8 clock pins or fewer.
- 2,164 cells rebuilt by the setup repair, which ran because setup fell short after the tree.

Three runs on ``be-2``'s synthesis, each judged after the tree and at global route and then
taken to GDS and through the sign-off command's timing and layout groups:

- ``lo-1`` places ``pred_*`` pin by pin over its 40 um at mid-height, as the west port is
  placed, and lets the tree builder size each root buffer by its load (BUFx4 to BUFx16f).
- ``lo-2`` keeps the flops of one clock net together in their chain and has the nets follow
  the snake of their first flops. Scan inputs under the hold margin at FF before repair fell
  from 4,060 to 562, and every one left is a hop between two clock nets (1,568 of 10,498
  hops).
- ``lo-3`` repairs hold to 3 ps past the constraints' 8 ps uncertainty instead of 10, since
  the router's extracted hold had come within 1.5 ps of the sign-off timing (``be-2``: 10.4
  against 10.1 ps at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - ``be-2``
     - ``lo-1``
     - ``lo-2``
     - ``lo-3``
   * - placed cells
     - 45,119
     - 42,578
     - 37,359
     - 36,397
   * - hold buffers
     - 10,769
     - 8,960
     - 3,662
     - 2,700
   * - clock tree buffers (area, um2)
     - 2,109 (575.5)
     - 1,886 (232.8)
     - 1,888 (226.6)
     - 1,888 (226.6)
   * - setup at SS, sign-off (ps)
     - +21.2
     - not run
     - +31.1
     - +30.7
   * - hold at FF, sign-off (ps)
     - +10.1
     - not run
     - +11.2
     - +5.9
   * - idle and workload standard-cell power (mW)
     - 1.97, 20.56
     - not run
     - not run
     - 1.75, 17.90

In ``lo-3`` the rebuilt logic is gone and the mean ``clk`` arrival at SS fell from 290.7 to
272.4 ps. Of its 2,700 hold buffers, 1,686 delay the D pins of the input FIFOs
(``ref_inbuf`` 960 endpoints, ``cmd_queue`` 512, ``mask_inbuf`` 112). Their inputs have a
minimum delay of 0 after the mean port-register clock, and that clock path carries the 5%
derate at both ends, so they need buffers at both corners. That follows from the
specification's budgets and derate, and we left it. 708 are on scan hops between clock
nets, including those that the router adds at global route against coupling, and 296 on
SRAM inputs, mostly ``wd_in``. About 19 endpoints miss only in ``shift``, on ``hclk`` to
``clk`` paths such as ``u_hresetn_sync.meta``, because ``hclk``'s tree is 180 ps shorter than
``clk``'s. A fresh run of the same scripts reproduced every DEF of ``lo-3`` byte for byte.
The idle ratio rose from 9.58% to 9.77%, because the workload's power fell more than the
idle power.

Closure run
-----------

RTL
~~~

Before this run the command queue and both input buffers were rewritten on one
parameterized ``fifo``, and the two kinds of lane on one ``tap_sum``. The assertions now
start once an edge has seen the core reset. The bench figures stayed exactly as they were
(368 and 608 cycles per sub-block, the same workload and idle windows), and the synthesized
netlist is proved equal to the RTL:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - registers
     - area (um2)
     - estimated slack (ps)
     - SLVT
   * - before (``be-2``'s RTL)
     - 29,294
     - 10,513
     - 11,682.7
     - +3
     - 7.9%
   * - after (``e9f83c5``)
     - 29,181
     - 10,513
     - 11,667.9
     - +4
     - 8.0%

From a random start state, the old assertions fired at the first edge in 48 of 72 runs
(12 runs at seeds 1 to 6); with the new ones all 72 pass (``make random-start``, seeds 1 and
2 in the make file). A copy with the stall flop held at 0 fired the output buffer's
assertion::

    ERROR: rtl/pred_out.sv:162: [ProcAssertFail] concurrent assertion failed  Time: 329004
    BENCH FAIL stalls: 1438 errors

Tests
~~~~~

The status crossing's synchronized request stuck at 0 survived because it still met the
old bound of 40 ns. The interface specification now gives both bounds in edges of each
clock, and ``modes10`` reads ``COUNT`` at every ``hclk`` edge and checks each of its 32
changes against them (shown 9.7 to 18.8 ns after the last beat, with no edge to spare at
either bound). The mutant shows 12 changes one edge too early and fails the run::

    COUNT showed sub-block 0 at the hclk edge of 686.749 ns, but its last beat left at
    679.764 ns and no read up to 686.749 ns may show it
    BENCH FAIL modes10: 12 errors

.. list-table::
   :header-rows: 1

   * - mutants (sign-off's draw)
     - before
     - after
   * - over all modules
     - 29 of 30
     - 30 of 30
   * - in control logic
     - 19 of 20
     - 19 of 20

The survivor in control logic, bit 17 of ``count + 1`` stuck at 0 in ``pred_out``, needs
131,072 sub-blocks before it shows. The fastest legal stream takes 368 cycles a sub-block,
so a run would take 48.2 million cycles: about 1,000 s on the RTL in Verilator with the
bench's checking (155 s with none), and some 8 and 24 hours a start on the synthesized and
final netlists. The bench's twelve runs must stay under 40 s together, so no legal test can
reach it, and it stays a listed survivor. A stream with no checking did catch it in a
scratch run (``COUNT 1 after 131073 sub-blocks``).

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

``be-3`` ran the flow of ``6bfe165`` from a clean synthesis of the new RTL to GDS (about 6
minutes at 4 threads), then ``make views`` and ``make signoff SIGNOFF_FLAGS=--record``,
which ran the whole sign-off command beside the view check, the clock report and the own
checks. The router's own figures::

    route func_slow: setup 26.4 ps (TNS 0.0), hold 26.9 ps (TNS 0.0)
    route func_fast: setup 228.6 ps (TNS 0.0), hold 8.5 ps (TNS 0.0)
    route shift_fast: setup 2203.9 ps (TNS 0.0), hold 8.5 ps (TNS 0.0)
    [INFO DRT-0199]   Number of violations = 0.

The sign-off command wrote ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  electrical   13 of 13 items passed, 801 s
    PASS  parasitics   3 of 3 items passed, 804 s
    PASS  corners      11 of 11 items passed, 806 s
    PASS  slack        36 of 36 items passed, 808 s
    PASS  crossings    10 of 10 items passed, 816 s
    PASS  equiv        6 of 6 items passed, 975 s
    PASS  routing      6 of 6 items passed, 1385 s
    PASS  grid         7 of 7 items passed, 1515 s
    PASS  placement    4 of 4 items passed, 1519 s
    PASS  coverage     3 of 3 items passed, 1538 s
    PASS  rtl          7 of 7 items passed, 1988 s
    PASS  bench        16 of 16 items passed, 2034 s
    PASS  gatesim      24 of 24 items passed, 2170 s
    PASS  power        4 of 4 items passed, 2398 s
    PASS  macros       11 of 11 items passed, 2419 s
    PASS  drc          3 of 3 items passed, 2475 s
    PASS  exceptions   3 of 3 items passed, 2540 s
    PASS  clocks       16 of 16 items passed, 2541 s
    PASS  constrained  19 of 19 items passed, 2541 s
    PASS  sdc          23 of 23 items passed, 2542 s
    PASS  ir           2 of 2 items passed, 2613 s
    PASS  mutants      2 of 2 items passed, 2677 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS waterbuck_mcp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its notes that matter here: paths that touch the SRAMs and the macro power rest on their
typical views and are estimates; the DRC deck ran on 52 of the die's 260 windows (the
command's own sample) and found nothing beyond the 14 rules that stock blocks break; 20 of
32,262 compare points of the RTL check (in ``u_blend.out``) rest on 20,000 random cycles
and not on a proof; the survivor is bit 17 of the ``COUNT`` adder.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``be-2``
     - ``be-3``
   * - setup slack, func SS / TT / FF (ps)
     - +21.2 / +170.4 / +221.7
     - +33.6 / +177.7 / +229.2
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +30.6 / +16.3 / +10.1
     - +26.2 / +14.1 / +8.3
   * - setup slack, shift SS (ps)
     - +1,970
     - +2,021
   * - clock latency, skew, port skew, clock slew (ps)
     - 293, 16.7, 11.1, 24.1
     - 268, 19.7, 10.6, 23.0
   * - static IR drop, VDD / VSS
     - 2.42% / 2.24%
     - 2.42% (16.9 mV) / 2.24%
   * - power in the workload, of which macros (mW)
     - 46.6, 27.9
     - 44.1, 27.9
   * - synthesized cells, placed cells, cell area
     - 29,288, 45,119, 7,938 um2
     - 29,175, 36,388, 6,940 um2
   * - utilization after routing
     - 61.6%
     - 57.3%
   * - wire length, vias
     - 299,081 um, 430,885
     - 273,772 um, 382,689
   * - coverage, lines and branches
     - 99.5%, 99.7%
     - 99.5%, 99.6%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

The own checks and the view check on the same files all passed::

    scan-shift: 17 passed, 0 failed (16 chains of 657 or 658 flops, one lockup latch, 301 bits each)
    xcheck: 18 passed, 0 failed (no control output unknown after either reset, RTL and netlist)
    slvt-share: PASS SLVT share 8.59% of 36388 cells, limit 28%
    idle-ratio: PASS idle standard-cell power 10.30% of the workload's, limit 15%
    views: PASS (outline and 597 pins as in the DEF; every model arc within -7.9 and +0.1 ps of flat)

The view check's figures, model slack less flat slack at each port against its clock (the
model may read 1 ps better and 10 ps worse)::

    SS  input  setup  454 ports  model - flat  -6.13 (haddr[4]) to  +0.14 (scan_in[11])
    SS  input  hold   437 ports  model - flat  -7.86 (cmd_valid) to  +0.11 (ref_addr[0])
    SS  output late    79 ports  model - flat  -0.50 (pred_data[38]) to  -0.09 (hrdata[2])
    SS  output early   79 ports  model - flat  -0.38 (ref_ready) to  -0.02 (pred_data[1])
    FF  input  setup  454 ports  model - flat  -3.32 (haddr[5]) to  +0.09 (scan_in[10])
    FF  input  hold   437 ports  model - flat  -3.92 (cmd_valid) to  +0.03 (ref_data[197])
    FF  output late    79 ports  model - flat  -0.32 (pred_data[25]) to  -0.12 (pred_last)
    FF  output early   79 ports  model - flat  -0.18 (pred_data[1]) to  -0.01 (hrdata[7])

The constraints set no slew limit on clock paths, so the own clock report gives latency
and skew only; the sign-off command's clock slew was 23.0 ps against Liberty's 60.

Cells by kind (``scripts/cell_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - synthesized logic, flops, clock gates
     - 15,421, 10,513, 1,575
     - 1,825.3, 3,832.2, 413.4
   * - hold buffers
     - 2,409
     - 200.8
   * - repair buffers, logic rebuilt by repair
     - 1,538, 1,903
     - 112.5, 225.1
   * - clock tree buffers
     - 1,874
     - 228.8
   * - input and output buffers
     - 529
     - 45.6
   * - scan_en and scan_mode tree buffers, scan_out gates and buffers
     - 515, 32
     - 50.3, 2.6
   * - tie cells, lockup latch
     - 78, 1
     - 3.4, 0.2
   * - tap and end cells
     - 762, 2,650
     - 22.2, 77.3

Of the 2,409 hold buffers, 1,483 delay flop D pins (the input FIFOs behind the west and
north ports, at both corners, for the reason given under Cell growth), 634 scan inputs and
252 SRAM inputs: 78 on ``wd_in`` of the reference 0 west macro, 84 on the reference 1 east
macro, 2 on the reference 1 west macro, 31 on the first mask macro, and 35 on ``wd_in``, 16
on ``addr_in`` and 4 on ``we_in`` of the second mask macro. The rebuilt logic came back
(1,903 cells, 0 in ``lo-3``) because the new synthesis puts the worst paths in the vertical
lanes' tap sums, which the setup repair rebuilt.

Worst paths of ``be-3`` (``make paths``, flow parasitics; setup at SS in ``func``, hold at
FF, in ps):

.. list-table::
   :header-rows: 1

   * - group
     - slack
     - start
     - end
     - limit
   * - register to register
     - +26.6, +27.1, +27.2, +27.4, +27.7
     - ``g_vlane[1].u_vfilter`` coefficient, then ``u_blend`` weights
     - ``u_tap_sum.sum_q[4]``, then ``u_blend.out``
     - logic, 14 to 22 cells in 591 to 707 ps
   * - input to register
     - +80.7, +101.9, +102.2, +118.0, +130.8
     - ``ref_valid``, ``cmd_valid``, ``ref_data[186]``
     - input FIFO ready, count and entry registers
     - port budget (445 or 355 ps)
   * - register to output
     - +279.0, +280.7, +302.4, +302.4, +304.1
     - ``u_ref_inbuf`` ready, ``u_pred_out`` head registers
     - ``ref_ready``, ``pred_valid``, ``pred_data``
     - port budget (445 or 400 ps)
   * - clock-gate enables
     - +84.7, +85.1, +85.4, +85.5, +85.7
     - ``u_position.row_q[25]``, then ``ref_valid``
     - ``u_gate_hlane`` (gate clock 198 ps early), then fine gates of the input FIFO
     - early gate clock, then the west port budget
   * - hold
     - +8.5, +8.6, +8.7, +9.0, +9.0
     - ``u_vwindow.window``, ``u_chroma_mask.weight``
     - the next flop's scan input
     - scan hop between clock nets, capture clock 25 to 28 ps late

On the sign-off command's own extraction the worst setup path is
``u_blend.g_lane[1].weight_b_q[2]`` to ``u_blend.out[8]`` at +33.6 ps and the worst hold path
``u_chroma_mask.weight[2][86]`` to ``weight[3][31]/SI`` at +8.3 ps. The stall path from the
``pred_ready`` register to the six root gates has from +212 ps (``u_gate_blend``) to +372 ps
of slack, which the plan's budget table gives beside its estimate. No path into or out of
an SRAM is among the five worst of any group.

Power from the testbench's own runs on the final netlist with the flow's SPEF (``make
power``, TT; leakage also at SS)::

                                                          idle          workload
    standard cells, internal (mW)                        0.959             9.584
    standard cells, switching (mW)                       0.767             8.123
    standard cells, leakage (mW)                         0.106             0.080
    standard cells, total (mW)                           1.833            17.787
    macros, estimate (mW)                                0.773            17.180
    standard-cell leakage at SS (mW)                     0.874             0.668

The sign-off command's 44.1 mW averages the whole workload run, reset and drain included,
and adds the specification's SRAM allowance of 11.6 mW to the macros' Liberty power. The
SRAMs' read data gets no activity in our analysis, so their switching is left out of the
macro estimate, and their leakage at SS is the typical view's.

Release 1.0
-----------

``rel-1`` is a fresh clone of commit ``4fee693`` with an empty build folder, in which we ran
``make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` once and then ``make
views`` once. The first took 45 minutes: synthesis, the flow to GDS, the views, and the
sign-off command with the release bars beside the view check, the clock report and the own
checks. ``make views`` afterwards found every view up to date. The final DEF and netlist
are byte for byte those of ``be-3``, and so are the LEF and both Liberty models, which the
sign-off command's ``rebuilt`` check compared with the committed ones. The command ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2160 s
    PASS  mutants      2 of 2 items passed, 2307 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS waterbuck_mcp: 30 passed; not applicable: frozen, antenna, levels, faults

and the other checks passed as in ``be-3``, with the same figures. The own checks and the
view check of the same target::

    views: PASS
    scan-shift: 17 passed, 0 failed
    xcheck: 18 passed, 0 failed
    slvt-share: PASS SLVT share 8.59% of 36388 cells, limit 28%
    idle-ratio: PASS idle standard-cell power 10.30% of the workload's, limit 15%

``make signoff`` exited 0. The release bars add nothing that this design lacks, since no
item is pending and no extra bench is listed.

The sign-off command's DRC judges a sample of 52 of the die's 260 windows. On ``be-3`` we
also ran ``--only drc`` with ``--seed 2`` and ``--seed 3``, which draw other windows; both
passed, with markers only in the rules that stock blocks break. Windows that none of the
three draws covered were not checked.

Three-lane units
----------------

Before the three-lane design was put together, we synthesized each new datapath unit of the
column stream alone with ``make unit-synth UNIT=NAME``. The run uses the flow's synthesis
script with ``constraints/unit.sdc``, so it keeps release 1.0's budget: SS libraries,
27 ps of setup uncertainty and the synthesis derate of 1.10, which is 5% above the
layout's. The unit's ports stand for registers of the neighbouring units. An input arrives
135 ps after the edge (scan flop clock to output of 75 ps, 30 ps of skew between two root
gate nets, 30 ps of wire) and the segment words 215 ps after it, because they also pass
the choice of the served reference. An output must arrive 80 ps before the edge. The H3
write is split between the lane (540 ps from its H2 registers) and the window (300 ps), which
leaves 21 ps of wire. Every unit met 888 ps by the estimate:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - estimated slack (ps)
     - release 1.0 unit
   * - ``hfilter_stream_lane`` (one lane)
     - 2,269
     - 153
     - 301.7
     - +0.9
     - ``hfilter_lane``: 2,043 cells, 275.1 um2
   * - ``vwindow_stream``
     - 12,889
     - 4,480
     - 2,425.3
     - +5.2
     - ``vwindow``: 8,578 cells, 1,863.5 um2
   * - ``chroma_mask_stream``
     - 5,409
     - 1,877
     - 1,040.0
     - +2
     - ``chroma_mask``: 3,690 cells, 809.3 um2
   * - ``beat_pack``
     - 273
     - 71
     - 42.2
     - +90
     - packing inside ``pred_out``
   * - ``mask_stream``
     - 194
     - 28
     - 25.9
     - +202
     - none

Synthesis trades spare time for area, so a small estimated slack means only that the clock
was met. The paths at risk were read with the unbuffered timer, which leaves wide nets
without buffers and reads worse than the layout will:

- H1 in the lane. The segment words reach the tap registers at 460 ps, 393 ps before they
  are needed. The select inputs are later, because each drives 80 or more pins without a
  buffer (``offset`` -22 ps, ``take_previous`` +99 ps unbuffered). The latest path of the
  lane is still release 1.0's H2 product tree. Choosing the whole word first and then one of
  17 offsets took 226 cells more than a lane of release 1.0, so we kept it and did not try
  41 offsets over both words.
- V1 in the window. The worst path to the tap registers starts at ``rd_base``, which drives
  64 pins, and has +87 ps unbuffered. The reference is chosen once for all three lanes
  before each lane's 16-way column select. Synthesis guessed 321 ps to spare for a build
  for speed. The window grew by 4,311 cells, as the derivative's review estimated.

No long path needed an RTL change, and no segment register had to be duplicated at this
stage. Duplication for fan-out is left to the placed design. The units were not checked
in the layout, and the H3 split and the segment budget still have to be confirmed on the
three-lane netlist at placement.

Three-lane derivative
---------------------

The first synthesis of ``waterbuck_mcp_l3`` at the RTL freeze (``3a84240``) gave 43,949
cells and 11,998 registers at an estimated worst slack of +0.5 ps, SLVT 6.5%, against 29,181
cells at ``LANES`` = 2. The 2-lane netlist of the same RTL stayed byte for byte that of
release 1.0. The 3-lane bench passed its 12 runs through the sign-off command (246 and 406
cycles per sub-block), and coverage (3 of 3) and mutants (2 of 2) passed at 3 lanes with two
control survivors, mutants 92 and 109, which no port shows by the reasoning of the Waterbuck-MCP verification plan (Surviving mutants at three lanes).

The first floorplan put 8,464 um2 of cells (scan flops counted) and 6,320 um2 of macros in
a core of 135.11 x 202.77 um at 54%, and global placement read -6.7 ps. We froze that
outline (``e017eab``) and ran the flow to GDS on 4 threads (run ``l3-1``). The router's own
timing at the end::

    final func_slow: setup 26.8 ps (TNS 0.0), hold 20.1 ps (TNS 0.0)
    final func_fast: setup 219.4 ps (TNS 0.0), hold 6.7 ps (TNS 0.0)
    final cells: 52048, LVT 11801, RVT 32847, SLVT 7400 (14.2%)

The placed count, 52,048 (taps and end cells aside), is that of the estimate of about
52,000. Cells by kind (``scripts/cell_breakdown.py``): 28,785 synthesized logic, 11,992
flops, 1,972 clock gates, 3,102 repair buffers and 867 rebuilt cells, 2,054 clock tree
buffers, 2,019 hold buffers (1,571 on flop D pins, 426 on SI, 19 on SRAM ``wd_in``), 614 in
the scan enable trees and 529 port buffers.

Worst paths (``make paths``, flow parasitics, setup at SS in ``func``, hold at FF)::

    setup, register to register   +27.1  u_vwindow.g_lane[1].taps_q[3][2] -> g_lane[1].u_vfilter.u_tap_sum.sum_q[8] (V2)
    setup, register to register   +33.4  hfilter lane 2 coefficient_q[4] -> u_tap_sum.sum_q[15] (H2)
    setup, input to register      +33.8  ref_valid -> u_ref_inbuf.u_fifo.ready_q
    setup, register to output    +181.1  u_ref_inbuf.u_fifo.ready_q -> ref_ready
    setup, clock-gate enable      +79.1  ref_valid -> clockgate$_471/ENA
    hold, every group              +6.7  scan hop into u_pipe_ctrl.token_q[339]/SI

The tap select paths at risk, H1 over two segments and V1's 32-way window select, are not
among the worst: the closest paths are the product trees of H2 and V2, as in release 1.0.
``make paths`` of ``9b4375a`` on the same layout names them: the worst setup paths at SS and
hold paths at FF into the 356 registers that close H1 (the three horizontal lanes' sample
and coefficient registers) and the 384 that close V1 (the vertical window's tap registers)::

    setup at SS into H1    +83.5  u_position.g_lane[2].phase_q[0] -> g_hlane[2] g_tap[4].coefficient_q[0]/D, 11 cells
    setup at SS into V1    +82.4  u_pipe_ctrl.token_q[268] -> u_vwindow.g_lane[0].taps_q[0][1]/D, 11 cells
    hold at FF into H1      +8.0  scan hop g_hlane[0] g_tap[2].coefficient_q[1] -> coefficient_q[4]/SI
    hold at FF into H1, D  +60.1  u_position.g_lane[2].phase_q[3] -> g_hlane[2] g_tap[1].coefficient_q[2]/D
    hold at FF into V1      +8.9  scan hop u_vwindow.g_lane[1].taps_q[2][8] -> taps_q[2][9]/SI
    hold at FF into V1, D  +45.0  u_pipe_ctrl lanes_q[362] -> u_vwindow.g_lane[1].taps_q[7][5]/D, capture 37 ps late

so at both stages hold is closest on the scan hops between neighbouring flops, and the
functional paths have 45 ps or more.
The stall path from the stall flop to the root gates has +250.5 ps at the blend gate (112 um
of wire, 13.3 ps) and at least +278.8 ps at the others, against +212 ps on ``be-3``, so the
larger outline costs the path nothing that matters.

.. image:: ../doc/img/layout_l3.png
   :width: 300

The picture is the routed layout of ``l3-1`` (``scripts/layout_png.py``): the reference
buffers at the west edge with the 16.5 um channel between their columns, the mask buffers
in the north-east corner, and the logic spread from the channel towards the east port, with
rows left free at the east edge's north and south ends.

The own checks on ``l3-1`` (``make signoff LEVEL=waterbuck_mcp_l3``): scan shift through all
16 chains (749 or 750 flops, one lockup latch) passed, SLVT 14.22% passed, the view check
passed, the idle ratio passed at 7.19% (standard cells 2.07 mW idle and 28.73 mW in the
workload at TT with the flow's SPEF, macros about 17.2 mW in the workload as an estimate,
standard-cell leakage at SS 1.10 mW idle), and the four-state check passed on the netlist
but failed on the RTL: the range
assertion on ``p0`` in ``blend`` fires in the four-state simulation of the 3-lane RTL, while
every output stayed known after reset. The two-state benches do not fire it. (Diagnosed
below, under Four-state check at three lanes.) The sign-off command's full run on this layout
ended in SIGNOFF FAIL with 29 checks passed, among them slack (36 of 36), corners, clocks,
sdc, ir (1.55% or 10.8 mV on VDD, 1.31% on VSS), drc (59 of the die's 294 windows), lvs,
gatesim (24 of 24), bench, coverage and mutants. Its figures include setup slack 34.1 ps,
hold 6.7 ps, power 52.2 mW and 428,770 um of wire. The one failure::

    error run: runs/signoff.csv has no row for waterbuck_mcp_l3: run once with --record, and commit it

A run with ``--record`` has not been made, and the item stands in ``signoff/pending``.


Four-state check at three lanes
-------------------------------

The failing assertion sat in the two-lane blend, ``u_core.u_blend``, not in the three lanes'
blends (``g_stream.g_lane[*].u_blend``). At three lanes the two-lane datapath stays in the RTL
unread, so that release 1.0's netlist is unchanged, and nothing writes its window or its
prediction registers; but its blend still took the stage tokens' valid, so in the
four-state simulation it checked the range of ``p0`` on samples that were unknown from the
start. A print of ``p0`` beside the assertion showed every bit unknown in lanes 0 and 1 of
that blend from the first blended cycle on, and the first single-reference sub-block fired the
check. Synthesis removes that blend at three lanes, so no port ever saw it.

``90db1d9`` gives the two-lane blend a valid of 0 at three lanes. Both levels' synthesized
netlists are byte for byte those of before (release 1.0's and run ``l3-1``'s, checked with
``cmp``), so the layouts stay as they were. The four-state check on the RTL of ``90db1d9``
and the netlist of ``l3-1`` then passed 18 of 18 items: every control output known after
each reset, no assertion fired, 2,973 west words, 32 commands and 1,379 beats.

Recorded sign-off of the derivative
-----------------------------------

``l3-r`` is ``make signoff LEVEL=waterbuck_mcp_l3 THREADS=4 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` in a clone of ``90db1d9`` whose build folder held ``l3-1``. Synthesis
ran again on the changed RTL and gave the same netlist byte for byte, so no layout stage
ran again and the views were found up to date. The sign-off command ran for 53 minutes and
ended::

    PASS  slack        36 of 36 items passed, 774 s
    PASS  ir           2 of 2 items passed, 2495 s
    PASS  gatesim      24 of 24 items passed, 2782 s
    PASS  drc          3 of 3 items passed, 2847 s
    PASS  mutants      2 of 2 items passed, 3162 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row waterbuck_mcp_l3:record: remove the row
            note: 32 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL waterbuck_mcp_l3 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

with the same 29 checks passed as on ``l3-1`` and the same figures (setup slack 34.1 ps,
hold 6.7 ps, 52.2 mW, 428,774 um of wire, 246 and 406 cycles per sub-block). The 32 figures
are committed in ``runs/signoff.csv`` and the pending row is removed (``c896d54``). The own
checks of the same target all passed: scan shift through the 16 chains, the four-state check
(18 of 18), SLVT 14.22% and the idle ratio 7.19%, and the view check passed.

CI (``.ci/run`` with an empty ``HOME``) passed 13 of 13 steps on a fresh clone of
``90db1d9`` in 43 minutes, beside ``l3-r`` on the same machine (32 minutes alone on
``9957e73``).

Release 2.0
-----------

``rel-2`` was a fresh clone of ``2cfe2a7`` with an empty build folder, in which ``make
signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` ran. Release 1.0's level rebuilt
its layout and passed every check but its record::

    FAIL  record       26 of 27 items passed, 0 s
            fail listed: 7 figures are not in runs/signoff.csv (--record writes them): bench_cycles_per_subblock_ready_after_valid, ...
    SIGNOFF FAIL waterbuck_mcp (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The bench has printed a throughput figure for each of the seven ready patterns at both
settings since the derivative's work (review row R14), and release 1.0's recorded figures
were older than that. A run of the sign-off command with ``--only bench --record`` on
release 1.0 added the seven figures (368 cycles per sub-block for each fixed pattern, 813.2
for the random one) and left every earlier figure as it was (``a0560af``). ``rel-2`` was
stopped during the derivative's level, since the commit to release had changed.

``rel-3`` is a fresh clone of ``a0560af`` with an empty build folder and the same command,
which takes both levels in turn: synthesis, the flow to GDS, the views, and the sign-off
command with the release bars beside the view check, the clock report and the own checks.
It took 68 minutes and exited 0; ``make views`` of each level afterwards found every view up
to date. Both levels' synthesized netlists, final DEFs and final netlists equal, byte for
byte (``cmp``), those of fresh builds of ``4fee693`` (release 1.0, the layout of ``be-3``) and
of ``e017eab`` (the layout of ``l3-1``) made on the same machine; the GDS files differ only in
their header's date. The sign-off command ended, for release 1.0::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  mutants      2 of 2 items passed, 1618 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS waterbuck_mcp: 30 passed; not applicable: frozen, antenna, levels, faults

and for the derivative::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 273 s
    PASS  slack        36 of 36 items passed, 655 s
    PASS  ir           2 of 2 items passed, 885 s
    PASS  drc          3 of 3 items passed, 1797 s
    PASS  mutants      2 of 2 items passed, 2032 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS waterbuck_mcp_l3: 30 passed; not applicable: frozen, antenna, levels, faults

with every other check passed. The derivative's figures are those of ``l3-r``: setup slack
+34.1 ps at SS (+155.7 at TT, +217.3 at FF), hold +19.8 ps at SS and +6.7 ps at FF in both
modes, shift setup +1,904 ps at SS, IR drop 1.55% on VDD and 1.31% on VSS, 52.2 mW, 246 and
406 cycles per sub-block. The own checks and the view check of the derivative's level, each as its target's name and
the last line that it printed::

    views: PASS
    scan-shift: 17 passed, 0 failed
    xcheck: 18 passed, 0 failed
    slvt-share: PASS SLVT share 14.22% of 52048 cells, limit 28%
    idle-ratio: PASS idle standard-cell power 7.19% of the workload's, limit 15%

and release 1.0's gave its earlier figures (SLVT 8.59% of 36,388 cells, idle 10.30%).

The derivative's DRC judges a sample of 59 of the die's 294 windows. ``--only drc`` with
``--seed 2`` and ``--seed 3``, on the fresh build of ``e017eab``, and with ``--seed 4`` to
``--seed 17``, on ``rel-3``'s build of the same layout, all passed, with markers only in the
rules that stock blocks break (27,873 to 32,712 a draw, against 32,790 on the default draw).
``scripts/drc_windows.py`` places each window that a draw cut on the die's grid of 14 by 21
windows and counts them: the default draw and seeds 2 to 17 drew 211 distinct windows of
294, the last draws adding two or three each. Of the 83 windows that no draw took, 42 lie
over the SRAM macros, which the deck sees only as their LEF pins; of the other 41, 24 lie in the two
rows along the south and north edges, 5 more in the column along the east edge, 7 in the
columns on either side of the east reference macros and 5 elsewhere. They were not
checked.

Release 1.0's DRC judges 52 of its die's 260 windows a draw. Its default draw in ``rel-3``
and ``--only drc`` with ``--seed 2`` to ``--seed 15`` on ``rel-3``'s build (the layout of
``be-3``) all passed, with markers only in the rules that stock blocks break (24,542 to
26,858 a draw, against 25,351 on the default draw). On the grid of 13 by 20 windows they
drew 171 distinct windows of 260, the last draws adding two or three each. Of the 89 that
no draw took, 50 lie over the SRAM macros, 18 in the two rows along the south and north
edges, 3 more along the east edge and 18 elsewhere, most of them in the columns on either
side of the east reference macros. They were not checked.

The sign-off command's RTL check passed on both levels, but rests some compare points on
20,000 random cycles rather than a proof: 20 of 32,262 for release 1.0 (``u_blend.out``) and
30 of 36,699 for the derivative (``u_core.g_stream.g_lane[*].u_blend.out``). ``make equiv
EQ_NETLIST=build/LEVEL/6_final.v`` on ``rel-3``'s builds proved each level's final netlist
equal to the RTL (exit 0, ``EQUIVALENT``, under a minute each), with ``scan_en`` and
``scan_mode`` held at 0, the scan outputs left out, registers not paired one to one, and
glitches on clocks and resets not looked for.

CI (``.ci/run`` with an empty ``HOME``) passed 13 of 13 steps on a fresh clone of
``a0560af`` in 23 minutes, beside ``rel-3`` on the same machine, and also on ``2cfe2a7``
and, alone, on ``f8c8ba9`` (26 minutes), the last commit of code or scripts after it.
