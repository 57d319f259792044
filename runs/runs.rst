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

Records: ``syn-1`` and ``syn-2`` (Synthesis), ``pl-1`` and ``be-1`` (The hresetn crossing),
``be-2`` (First clean timing). ``runs/signoff.csv`` holds the figures of the last recorded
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
