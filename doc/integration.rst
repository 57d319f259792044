Waterbuck-MCP integration notes
===============================

Waterbuck-MCP is delivered as an ASAP7 hard macro of 128.952 x 191.43 um with six SRAM
macros inside. Its signals are routed on M1 to M7, and its power grid ends in supply pins
on M9. The ports and registers are those of the Waterbuck-MCP interface specification
(Ports, Registers), and the floorplan is that of the Waterbuck-MCP plan (Floorplan). These
notes are for the chip team that places, connects and times the block.

Figures marked ``be-3`` come from that run, the final routed layout, from which the views
were cut.

Views
-----

``make views`` writes every view into ``BUILD/views`` from the final routed database, and
``VIEWS_SOURCE=FOLDER`` cuts them from the final files of another build folder. Each
timing model is written in a session that has only its own corner's cell libraries loaded,
because with both corners loaded the fast model takes the slow clock-to-output and hides
hold misses at the top. The models are written from the functional constraints without
``set_driving_cell``, because some model writers fold the driver of the ``clk`` port into
every arc (about 25 ps on ASAP7), and the top counts its own driver again. For ``be-3`` we
also wrote the SS model with the line kept, and it came out identical, so the present
writer does not fold the driver in. Dropping the line keeps the models independent of that.

The abstract and the two models are committed in ``views/``. Every sign-off run builds the
views again and compares the committed copies with the new ones, within 1% or 0.5 ps on
Liberty figures, so the committed views come from the layout that the run judged. Two runs
of ``make views`` on the same database, and runs on 2 and 4 threads, gave identical files.
The writer's stamp line is taken off every view for that reason.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - made from
     - leaves out
   * - ``waterbuck_mcp.gds``
     - none
     - final DEF merged with the cells' and macros' layouts
     - nothing
   * - ``waterbuck_mcp.lef``
     - none
     - final database
     - everything but the outline, the pins and the obstructions (an abstract)
   * - ``waterbuck_mcp_ss.lib``
     - SS, 0.63 V, 100 C
     - final database and SPEF, functional constraints without drivers
     - shift mode and every internal path. The SRAMs are typical views only
   * - ``waterbuck_mcp_ff.lib``
     - FF, 0.77 V, 0 C
     - as the SS model
     - as the SS model
   * - ``waterbuck_mcp.v``
     - none
     - final database
     - taps and fillers, supply pins
   * - ``waterbuck_mcp_scan_chains.txt``
     - none
     - scan stitching
     - nothing
   * - ``waterbuck_mcp_func.sdc``, ``waterbuck_mcp_shift.sdc``
     - SS
     - the block's constraints of both modes as the layout reads them
     - nothing. The port budgets refer to one register nearest the mean clock arrival at SS
   * - ``waterbuck_mcp.spef``
     - one extraction corner
     - final extraction
     - nothing

The netlist, the SPEF and the constraints serve flat timing of the chip, and the models
serve timing at the top with the block as one cell. The GDS, the netlist and the SPEF are
built and never committed.

Placement
---------

- The abstract is ``CLASS BLOCK`` with its origin at the lower left corner of the outline.
  It declares no symmetry, so the block is placed in R0, with the reference port facing
  west and the prediction port facing east.
- The block's own rows stop 2.16 um inside the outline. We advise a placement halo of
  2.16 um all round, because the west edge carries 268 pins at a pitch of 0.70 um and the
  top's buffers and wires need room to fan them out.
- The abstract obstructs M1 to M9 over the whole outline. The top routes no signal across
  the block, and every pin is reached from outside the outline on its own layer.

Positions are in um from the lower left corner, along the edge (``be-3``). Signal pins on
the west and east edges use M4 and M6 in turn, and those on the north and south edges M5
and M7.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position
   * - west
     - ``ref_valid``, ``ref_ready``, ``ref_sel``, ``ref_last``, ``ref_addr``
     - y 2.4 to 10.1
   * - west
     - ``ref_data``
     - y 10.8 to 189.1
   * - north
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - x 55.3 to 74.4
   * - north
     - ``mask_valid``, ``mask_ready``, ``mask_data``
     - x 109.1 to 115.8
   * - east
     - ``pred_valid``, ``pred_ready``, ``pred_last``, ``pred_data``
     - y 76.2 to 115.3
   * - south
     - ``clk``
     - x 64.5
   * - south
     - ``rst_n``
     - x 79.2
   * - south
     - AHB-Lite ports with ``hclk`` and ``hresetn``
     - x 2.0 to 77.8
   * - south
     - ``scan_en``, ``scan_out``
     - x 59.9 to 75.3
   * - south
     - ``scan_mode``, ``scan_in``
     - x 122.8 to 126.9

Supplies and static drop
------------------------

``VDD`` and ``VSS`` are pins on M9, six straps each, 1.6 um wide at a pitch of 21.6 um,
running from y 2.151 to y 189.279 (``be-3``). The ``VDD`` straps start at x 5.96 and the
``VSS`` straps at x 3.36. The top must lay its own M9 straps exactly on them, on the same
pitch and offsets, because the rest of M9 is obstructed.

The block's static drop is judged against the specification's 3% per rail, with the M9
pins as ideal sources along their whole length, the workload's activity and the
specification's SRAM figures (2.5 mW for each 256x128 macro and 0.8 mW for each 256x32).
In ``be-3`` it read 2.42% on ``VDD`` (16.9 mV at 0.7 V) and 2.24% on ``VSS``, both at the
mask buffers. The drop of the top's grid up to the M9 pins adds to it. The chip's budget
must therefore leave the block its 3% of each rail and size the top's grid for the
remainder, and the top must join every strap over its length as the analysis assumed. The
block's grid is described in the Waterbuck-MCP plan (Power grid).

Clocks
------

Both clocks enter on the south edge and are asynchronous to each other. Each drives its
own tree inside the block from the pin, so the top delivers a clock to the pin and
balances its tree against the insertion delay below.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period (ps)
     - setup, hold uncertainty (ps)
     - mean arrival at the port registers, SS and FF (ps)
     - model arcs at SS, early and late (ps)
     - model arcs at FF, early and late (ps)
   * - ``clk``
     - func
     - 888
     - 27, 8
     - 268.0, 160.2
     - 201.1, 266.4
     - 121.8, 163.8
   * - ``hclk``
     - func
     - 2,500
     - 75, 8
     - 104.0, 60.7
     - 88.8, 100.8
     - 52.7, 59.0
   * - ``clk``, ``hclk``
     - shift
     - 5,000, in phase
     - 75, 8
     - as func
     - none
     - none

The mean arrival at the port registers is the sign-off figure of ``be-3``, with 5% derates,
midway between early and late. The skew of the port registers around it was 6.1 ps for
``clk`` and 1.3 ps for ``hclk`` at SS. The model arcs are the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables at a 0 ps clock slew. They span every register of the
block, and carry no derate.

Every crossing inside the block is bounded to one core period, and ``rst_n`` enters a
two-flop synchronizer, so the top needs no timing relation between the clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while it is asserted
   * - ``rst_n``, asynchronous, active low
     - 16 ``clk`` and 4 ``hclk`` cycles, whichever is longer (14.2 ns at the specified
       clocks)
     - ``ref_ready``, ``cmd_ready``, ``mask_ready`` and ``pred_valid`` are 0, beats in
       flight are lost, and the AHB-Lite slave keeps working with ``STATUS.CORE_READY`` at 0
   * - ``hresetn``, synchronous to ``hclk``, active low
     - 4 ``hclk`` cycles (10 ns)
     - ``hreadyout`` is 1, the core finishes accepted commands, and ``cmd_ready`` is 0 at
       the latest 8 ``clk`` cycles after ``hresetn`` falls

After either reset ``cmd_ready`` stays 0 until the core has taken the ``CTRL`` value that
the fabric side sends again. ``ENABLE`` resets to 0, so software writes ``CTRL`` to start the block.
``rst_n`` needs no edge alignment to either clock. ``hresetn`` is an AHB-Lite input with
the port budget below. The full rules are in the Waterbuck-MCP interface specification
(Resets).

Port budgets
------------

The budgets are the specification's, given as the delay outside the block, maximum then
minimum. The block's constraints measure them from the clock edge as it arrives at the
block's port registers (the mean arrival of Clocks), not from the edge at the clock pin.
A top whose tree is balanced to the block's port registers therefore sees the same edge at
its own flops. Inputs were driven by ``BUFx2_ASAP7_75t_L`` in sign-off, and every output
has a 4 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input (ps)
     - output (ps)
   * - ``ref_*`` (west)
     - func
     - ``clk``
     - 445, 0
     - 445, 0
   * - ``cmd_*``, ``mask_*`` (north)
     - func
     - ``clk``
     - 355, 0
     - 355, 0
   * - ``pred_*`` (east)
     - func
     - ``clk``
     - 400, 0
     - 400, 0
   * - AHB-Lite with ``hresetn`` (south)
     - func
     - ``hclk``
     - 1,250, 0
     - 1,250, 0
   * - ``rst_n``, ``scan_in``
     - func
     - none
     - at most 888 without clock latency, no hold requirement
     - none
   * - every port
     - shift
     - ``clk``, or ``hclk`` for AHB-Lite
     - 1,250, 0
     - 1,250, 0

Every core input is registered at its edge, and every output comes from a register, apart
from ``scan_out``, which ``scan_mode`` gates.

Timing models
-------------

The models hold the functional mode only, with ``scan_mode`` and ``scan_en`` at 0.
``scan_out``, ``scan_en`` and ``scan_mode`` therefore have no arcs, and neither have the
inputs that the block never reads (``htrans[0]``, ``hwdata[31:7]``, ``ref_data[255:240]``).
Note the following when the top reads them:

- The delay arcs (clock tree and clock to output) carry no derate, so the top's own
  derate on the block instance applies to them. The setup and hold arcs of the inputs
  already hold the block's 5% and are not derated again. With the block's derates set on
  the instance, the models agree with flat timing (see View check).
- The arcs of ``rst_n`` and ``scan_in`` are setup checks against ``clk`` at its pin, and
  include the clock insertion. A top that bounds these inputs with
  ``-ignore_clock_latency``, as the block does, reads them about 235 ps (SS) and 140 ps
  (FF) too optimistic on the model (``be-3``). Time them as setup to ``clk``, or flat.
- The models leave out exceptions that name ``-to`` or ``-through``. In this block these
  are only the bounds on the crossings between ``clk`` and ``hclk``, which no port arc
  passes.
- The SRAMs have a typical view only, which stands in at SS and at FF with a derate of
  10%. Every figure that passes through a macro is therefore an estimate, among them the
  models' minimum period of ``clk`` (862 ps at SS and 494 ps at FF in ``be-3``). The port
  arcs start and end at flops, not at the macros.
- The platform has one extraction corner, so the same parasitics serve both models.

Clock to output, read from the models alone in OpenSTA with the clocks propagated, a
20 ps slew at the clock pins, a 4 fF load and no derate (``be-3``):

.. list-table::
   :header-rows: 1

   * - output
     - SS late (ps)
     - FF late (ps)
     - SS early (ps)
     - FF early (ps)
   * - ``ref_ready``
     - 393.1
     - 227.4
     - 366.5
     - 215.9
   * - ``cmd_ready``
     - 397.2
     - 230.3
     - 373.1
     - 218.2
   * - ``pred_valid``
     - 434.7
     - 248.2
     - 409.8
     - 236.1
   * - ``pred_data[0]``
     - 367.8
     - 210.9
     - 344.8
     - 200.2
   * - ``hrdata[0]``
     - 205.6
     - 115.9
     - 193.5
     - 110.3

These include the clock insertion.

View check
----------

``scripts/check_views.py`` checks the views against the layout they were cut from, and
``make signoff`` runs it after the views are built (``make views-check`` runs it alone).
It compares the abstract's outline with the final DEF's die area, and every pin's name,
layer, edge and shapes with the DEF's pins. It then times both models against the final
netlist with its SPEF, flat, at the same corner in OpenSTA. Both sides get one SDC, the
functional constraints without drivers and with the port budgets taken from each clock at
its pin, where the models' arcs start. Every port gets a 20 ps slew and every output
4 fF. For every port it compares the setup and hold slack of an input, and the late and
early slack of an output. A port that is timed on one side only fails.

Because a model cannot leave its own clock insertion out of a setup arc, ``rst_n`` and
``scan_in`` are timed there as inputs on ``clk``, in place of the bound without clock
latency (see Timing models).

The model may read at most 1 ps better and at most 10 ps worse than flat timing. The
figures come from what makes a model differ from the flat netlist:

- Table interpolation. The setup and hold tables have 20 ps among their slew indexes, so
  they need no interpolation at the check's slew. No clock-to-output table has a point at
  the check's load, and at SS 136 of the 316 tables are indexed at 0 and 40 ps of clock
  slew, so the check's point is interpolated in load and often in slew as well. It moved
  the outputs by at most 0.5 ps, which the top sees too between index points.
- Driving cell and load. Neither side has a driving cell, and both see the same ramp and
  load, so they add nothing here.
- Boundary slew. The flat netlist carries the port's ramp through the input buffer and
  its extracted net, and the model reads the same slew from its tables. They agreed
  within 0.14 ps.
- Joint inputs. The router's timer, which writes the models, times the inputs of a gate
  that carry one signal as switching together, which makes that gate slower; the sign-off
  timer times them one by one. Release 1.0's models keep the router's reading: on the
  AHB-Lite address and control inputs and ``mask_valid`` (setup) they read up to 6.1 ps
  (SS) and 3.3 ps (FF) worse than flat timing, and on ``ref_valid``, ``cmd_valid`` and
  ``mask_valid`` (hold) up to 7.9 ps (SS) and 3.9 ps (FF), always on the safe side. Models
  of the same ``be-3`` layout written with the inputs timed one by one read every input
  within 1.03 ps (SS) and 0.66 ps (FF) of flat timing, so the reading, not the merging of
  a port's arcs, made that difference. The models of the derivative since release 2.1 are
  written so (Three-lane derivative); release 1.0's committed views stay as released.

The 1 ps bound on optimism covers the interpolation with some margin and stays well under
the 8 ps hold uncertainty, so an optimistic model within it hides no real miss. The 10 ps
bound on pessimism covers the joint-input reading, and is about 1% of the core period. A model worse
than that would cost the top real margin and calls for a look.

Results on ``be-3`` (model slack minus flat slack, in ps):

.. list-table::
   :header-rows: 1

   * - corner
     - input setup (454 ports)
     - input hold (437 ports)
     - output late (79 ports)
     - output early (79 ports)
   * - SS
     - -6.13 to +0.14
     - -7.86 to +0.11
     - -0.50 to -0.09
     - -0.38 to -0.02
   * - FF
     - -3.32 to +0.09
     - -3.92 to +0.03
     - -0.32 to -0.12
     - -0.18 to -0.01

The abstract matched the DEF on all 597 pins (595 signal pins and the two supplies). The
check was seen to fail on a copy of the ``be-3`` views with ``pred_valid`` moved to the
north edge and the late ``cmd_ready`` arc at SS lowered by 5 ps:

.. code-block:: text

   FAIL pin pred_valid is on the north edge in the LEF and on the east edge in the DEF
   FAIL SS late cmd_ready: model slack 94.16 ps, flat 89.19 ps (+4.97 ps)
   views: FAIL, 2 findings

Scan
----

The block has 16 chains, clocked by ``clk`` and ``hclk``. In shift mode ``scan_mode`` is 1,
both clocks run in phase at 5 ns, and ``scan_en`` at 1 shifts every chain from
``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is 0 while ``scan_mode`` is 0. The clock
gates let the clock through while ``scan_en`` is 1.

- Chain 0 holds 658 flops and the others 657 (``be-3``).
- Where a chain passes from ``clk`` flops to ``hclk`` flops, a lockup latch (``DLLx1``)
  clocked by ``clk`` is inserted. In ``be-3`` chain 15 holds the only one.
- Every flop passes ``QN`` on, so a chain inverts its data once for each flop. Chain 0
  (658 flops) therefore delivers its data unchanged, and chains 1 to 15 (657 flops)
  deliver it inverted.

Shift timing at the top must be checked flat, with the netlist, the SPEF and the shift
constraints (``waterbuck_mcp_shift.sdc``), because the models hold no shift arcs.

The chain file begins with two comment lines (``#``). Each chain has a header line, then
one line for each element in shift order, from ``scan_in`` to ``scan_out``:

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - chain header
     - ``chain``, index, scan input port, scan output port, number of flops, number of
       lockup latches
   * - element
     - instance name as in the netlist, clock (``clk`` or ``hclk``), kind (``flop`` or
       ``lockup``)

Ordering rules at the ports
---------------------------

The block relies on its neighbours to keep these rules. The outcomes of breaking them are
given in the Waterbuck-MCP interface specification (Reference windows, Masks, Commands).

The reference fetch unit (west port) must keep these:

- The windows of one reference use the halves in turn, half 0 first after a core reset,
  and the n-th sub-block that reads reference x reads half ``n % 2`` of it.
- Every window of a sub-block is sent before any window of the next sub-block. The two
  windows of a compound sub-block may be interleaved word by word. Breaking this rule can
  deadlock the west buffer, which sets ``ERROR.ORDER``, and only a core reset clears it.
- A single-reference sub-block (mode 0) reads reference 0 only, and no window of
  reference 1 is sent for it.
- ``ref_last`` marks the last word of a window. The block does not count words.
- At 8 bits every sample is below 256.

The mode-info stage (north port) must keep these:

- Masks are sent in the order of the wedge sub-blocks that use them, 64 words each in
  order, because the port has no address and every 64 accepted words make one mask.
- The four luma difference-weighted sub-blocks of a 32x32 luma area are sent before their
  Cb and Cr sub-blocks, and no other luma difference-weighted sub-block comes between
  them.
- A command with a new bit depth is sent only after ``STATUS`` shows ``CORE_READY`` with
  the new ``CORE_DEPTH10``, because the core copies ``DEPTH10`` into each command as it
  accepts it.

A window or a mask may be completed before or after its command. The receiver on the east
port may hold ``pred_ready`` low for any time, and loses no throughput while the beats are
at least four cycles apart.

Power
-----

The power of ``be-3`` is read from the final netlist with its SPEF, at TT (0.7 V, 25 C).
The activity comes from the testbench's own ``idle`` and ``workload`` runs on that netlist.
The idle run sends no commands and keeps both clocks running, and is counted from 65.7 to
20,066.1 ns. The workload figure covers the sustained part of the workload run, from
1,468.1 to 4,082.4 ns. Leakage is also given at SS (0.63 V, 100 C), the corner of the
thermal budget.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - idle
     - workload
   * - standard cells, internal
     - 0.959
     - 9.584
   * - standard cells, switching
     - 0.767
     - 8.123
   * - standard cells, leakage
     - 0.106
     - 0.080
   * - standard cells, total
     - 1.833
     - 17.787
   * - macros, estimate
     - 0.773
     - 17.180
   * - standard-cell leakage at SS
     - 0.874
     - 0.668
   * - macro leakage, estimate
     - 0.773
     - 0.773

Idle standard-cell power is 10.3% of the workload's, within the specification's 15%.

- The SRAMs have a typical view only, and every macro figure is an estimate. Their leakage
  is the typical view's value, which also stands in at SS.
- The macros' read data carries no activity in either run, and its switching is left out
  of the macro figure.
- Glitch power is left out, because the runs have no cell delays.
- Leakage differs between the two runs because it depends on the state that each run
  holds in its registers.

The sign-off command's own power check gives 44.08 mW at TT for ``be-3``, with 16.19 mW in
the standard cells and 27.89 mW in the macros. It averages the whole workload run
(5,775.7 ns), where the table takes only its sustained part. Its macro figure adds the
specification's SRAM allowance of 2.5 mW for each 256x128 macro and 0.8 mW for each
256x32, which is 11.6 mW for the six macros.

Three-lane derivative
---------------------

``waterbuck_mcp_l3`` is the same design at ``LANES`` = 3, a second hard macro with the
same ports, pin edges and layers, clocks, resets, port budgets, registers and supplies as
release 1.0. Release 2.2 is the layout of run ``l3-11``; its views are committed in
``views_l3/``, cut from that layout. Release 2.1 (run ``l3-5``, commit ``c576da0``) and
release 2.0 (run ``l3-1``, commit ``a0560af``) had the same outline and pin edges, release
2.0 with the north pins bunched.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2 (``l3-11``)
     - release 2.1 (``l3-5``)
     - release 2.0 (``l3-1``)
     - release 1.0 (``be-3``)
   * - die
     - 139.428 x 207.09 um, 28,874 um2
     - the same
     - the same
     - 128.952 x 191.43 um, 24,685 um2
   * - placed cells
     - 50,657, of them 504 spare cells
     - 50,734, of them 504 spare cells
     - 52,048
     - 36,388
   * - cycles per sub-block, unit and 2x vertical step
     - 246 and 406
     - 246 and 406
     - 246 and 406
     - 368 and 608
   * - ``clk`` arrival at the registers, SS (min, mean, max)
     - 247.2, 293.0, 339.1 ps
     - 244.6, 288.4, 330.9 ps
     - 206.1, 270.4, 311.9 ps
     - 268 ps mean
   * - ``clk`` arrival at the registers, FF (min, mean, max)
     - 147.8, 176.4, 203.4 ps
     - 145.9, 173.6, 199.7 ps
     - 125.1, 161.0, 185.9 ps
     -
   * - ``clk`` mean arrival at the port registers, SS and FF
     - 288.9 and 174.5 ps
     - 286.9 and 173.2 ps
     -
     -
   * - ``clk`` insertion delay in the SS model, rise (min and max clock tree path)
     - 214.3 and 326.0 ps
     - 240.5 and 318.6 ps
     -
     -
   * - ``clk`` insertion delay in the FF model, rise (min and max clock tree path)
     - 135.1 and 196.9 ps
     - 148.8 and 193.7 ps
     -
     -
   * - ``hclk`` mean arrival, SS and FF
     - 89.1 and 52.4 ps
     - 89.1 and 52.4 ps
     - 107.1 and 63.1 ps
     -
   * - static drop, ``VDD`` and ``VSS``
     - 1.48% (10.4 mV) and 1.21%
     - 1.44% (10.1 mV) and 1.20%
     - 1.55% (10.8 mV) and 1.31%
     - 2.42% and 2.24%
   * - standard-cell power at TT, idle and workload
     - 2.12 and 28.67 mW (7.41%)
     - 2.09 and 28.26 mW (7.38%)
     - 2.07 and 28.73 mW (7.19%), before the SRAM read data had activity
     - 1.83 and 17.79 mW (10.30%)

The clock arrival tables above are the registers' (``make clock-groups`` on the final DEF and
SPEF). Release 2.2 clocks the SRAM macros ahead of the registers that write them, by 5.7 to
47.1 ps at FF on the mean (release 2.1: 2.1 ps after to 28.2 ps before), through branches of
``BUFx12f`` from their root gates; that is why the models' shortest clock tree path fell by
26 ps at SS and 14 ps at FF, while the longest rose by 7 and 3 ps. The port registers'
mean arrival moved by 2.0 ps at SS and 1.3 ps at FF, so the port budgets, which count from
it, moved by as much. Against release 2.1's models, the port arcs changed by a few ps on
most ports and by up to 136 ps on single setup and hold arcs of the inputs (the AHB inputs'
setup arcs by 79 ps less at SS on the mean), because the repair and the threshold recovery
chose other cells; a top must take them from ``views_l3/``, not from release 2.1's views.
The timing models time a gate's inputs that carry one signal one by one, as flat sign-off
timing does; the view check read every port within 0.32 ps of flat timing on ``l3-11``.

The beats of a row leave the east port 2, 2 and 4 cycles apart in place of every 4 cycles,
so a receiver sees twice the peak beat rate (Waterbuck-MCP interface specification, Beat
spacing at 3 lanes). The pins lie on the same edges but at positions of the larger
outline, so the chip's routing to the block must be taken from ``views_l3/``.

Metal revision 1 (release 2.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 is release 2.2's layout with one change in metal only: ``ID`` reads 0x5742_0201
(three lanes, metal revision 1) in place of 0x5742_0100 (Waterbuck-MCP interface
specification, Registers). No cell was added, removed, moved or resized, so the outline,
pins, pin order, cells, fill, clock tree, scan chains and supplies are release 2.2's, and a
top can swap the GDS and the views of ``views_l3_eco/`` for those of ``views_l3/``. The
macro keeps the name ``waterbuck_mcp_l3``.

The change takes five spare gates of cluster ``spare_0_3`` (lower-left corner 61.236,
14.580 um), about 10 um above the read-data registers. Ten nets were routed again, on M2 and
M3 alone, and two nets that lost their only load were removed. The masks of the revision are
M1, V1, M2, V2 and M3. V3 to V9, M4 to M9 and the pad layer are release 2.2's, which the
sign-off command's ``[frozen] layers`` check confirms.

.. list-table::
   :header-rows: 1

   * - spare cell
     - function in the patch
   * - ``spare_0_3_invx2_0`` (``INVx2``)
     - ``id_read``, high while an accepted, legal read of ``ID`` is in its address phase
   * - ``spare_0_3_nand2x1_0`` (``NAND2x1``)
     - next ``hrdata[0]``: the old value or ``id_read``
   * - ``spare_0_3_invx1_0`` (``INVx1``)
     - the old next ``hrdata[9]``, inverted
   * - ``spare_0_3_nand2x1_1`` (``NAND2x1``)
     - next ``hrdata[9]``: the old value or ``id_read``
   * - ``spare_0_3_nor2x1_0`` (``NOR2x1``)
     - next ``hrdata[8]``: the old value and not ``id_read``

Against ``views_l3/``, the abstract has the same outline, pins and obstructions (its supply
pins are listed first), the insertion delay of both clocks in the models is unchanged, and
every core port's arcs are unchanged. The AHB inputs' setup arcs are longer, by 29 ps at SS
on the mean and 65 ps for ``hwdata``, whose path into ``hrdata[0]`` now passes the patch,
and 8 and 29 ps at FF; ``haddr``'s hold arcs are up to 28 ps shorter, and ``hclk``'s minimum
period in the SS model is 5.4 ps longer. All stay far inside the AHB budgets of 1.25 ns.

Left for later changes: 457 spare gates and flops in the 42 clusters, each cluster with its
tie cell. ``spare_0_3`` keeps a ``NOR2x1``, ``BUFx2``, ``BUFx4``, ``AOI22x1`` and its two
scan flops, and the other 41 clusters are whole. The used spares and their cluster's tie
net keep dont_touch.

1.25 GHz speed grade (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is the three-lane macro implemented again for ``clk`` at 800 ps (1.25 GHz), as a
drop-in replacement for release 2.2's macro. It keeps the name ``waterbuck_mcp_l3``, its
views are in ``views_l3_1g25/``, and ``ID`` reads 0x5742_0210 (three lanes, base revision 1,
metal revision 0; Waterbuck-MCP interface specification, Registers). Its function, cycles
per sub-block (246 and 406) and beat spacing are release 2.3's.

What makes it a drop-in:

- The abstract equals ``views_l3/``'s line for line: the same outline (139.428 x 207.09 um),
  the same 595 signal pins with their shapes, layers and order, the same supply pins on M9,
  and the same obstructions. The sign-off command's ``[frozen]`` check confirms ports, pins,
  pin order and outline against release 2.2's final DEF.
- The same macro places, power grid with its M9 straps, spare cell clusters (the table of
  Spare cells holds for it too, written again from ``g-2`` and equal), 16 scan chains at
  200 MHz in shift mode, and ``hclk`` with its budgets.
- The same interface budgets in picoseconds (Port budgets), counted from the mean arrival
  of ``clk`` at the port registers. With 800 ps the block keeps 355 ps inside at the west
  edge, 445 ps at the north and 400 ps at the east; the neighbours keep their 445, 355 and
  400 ps outside, as at 888 ps. A neighbour that met its budget at 888 ps therefore meets it
  at 800 ps only if its own side of the path took no more than its budget: release 2.2's
  budgets left the neighbours 88 ps less of the period than the block, and at 800 ps that
  is unchanged in picoseconds. The chip's timing must be closed again at 800 ps with the
  grade's views.
- What the top must change: its ``clk`` tree is balanced against the grade's insertion
  delay, which is shorter than release 2.2's (below). The crossings and ``rst_n`` are
  bounded by 800 ps in place of 888 ps.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0 (``g-2``), 800 ps
     - release 2.2 (``l3-11``), 888 ps
   * - ``clk`` setup and hold uncertainty; derates
     - 27 and 8 ps; 5%, SRAMs 10%
     - the same
   * - ``clk`` arrival at the registers, SS (min, mean, max)
     - 236.1, 274.9, 314.8 ps
     - 247.2, 293.0, 339.1 ps
   * - ``clk`` arrival at the registers, FF (min, mean, max)
     - 140.7, 165.1, 189.6 ps
     - 147.8, 176.4, 203.4 ps
   * - ``clk`` mean arrival at the port registers, SS and FF
     - 272.4 and 163.9 ps
     - 288.9 and 174.5 ps
   * - ``clk`` insertion delay in the SS model, rise (min and max clock tree path)
     - 192.6 and 297.6 ps
     - 214.3 and 326.0 ps
   * - ``clk`` insertion delay in the FF model, rise (min and max clock tree path)
     - 123.3 and 179.8 ps
     - 135.1 and 196.9 ps
   * - ``hclk`` insertion delay in the SS model, rise (min and max)
     - 80.9 and 93.2 ps
     - 82.4 and 95.4 ps
   * - setup at SS; hold at FF (sign-off, both modes)
     - +31.8 ps; +6.2 ps
     - +33.4 ps; +6.3 ps
   * - static drop, ``VDD`` and ``VSS``
     - 1.80% (12.6 mV) and 1.54%, SRAMs at 2.78 and 0.89 mW
     - 1.48% (10.4 mV) and 1.21%, SRAMs at 2.5 and 0.8 mW
   * - standard-cell power at TT, idle and workload; sign-off power
     - 2.23 and 32.37 mW (6.88%); 58.08 mW
     - 2.12 and 28.67 mW (7.41%); 52.06 mW
   * - placed cells; SLVT share
     - 52,560, of them 504 spare cells; 7.96%
     - 50,657, of them 504 spare cells; 5.26%

The register arrivals are ``make clock-groups`` on the final DEF and SPEF, and the
insertion delays the models' clock tree tables at a 0 ps clock slew. The port arcs differ
from release 2.2's, because the grade was synthesized, placed and repaired anew
(Waterbuck-MCP runs, Release 3.0, Views): the core outputs leave earlier (``ref_ready``
99 ps, ``pred_*`` 28 to 68 ps, ``cmd_ready`` 51 ps at SS), and the inputs' setup arcs moved
by -56 to +24 ps on the mean by port group. A top takes them from ``views_l3_1g25/``. The
view check read every port of the models within 0.50 ps of flat timing on ``g-2``.

The spare cells are whole: no metal change has been made to the grade. A metal-only change
of release 4.0's grade raises ``ID``'s metal revision to 1, 0x5742_0231.

Release 4.0
~~~~~~~~~~~

Release 4.0 lays out the three macros again with two mends of the settings transfer
(Waterbuck-MCP plan, Release 4.0 settings crossing). For the top it changes only these:

- ``ID`` reads 0x5742_0110 (two lanes), 0x5742_0220 (three lanes at 888 ps) and
  0x5742_0230 (three lanes at 1.25 GHz), each a new base revision.
- Each abstract equals the one before it line for line (``views/`` release 1.0's,
  ``views_l3/`` and ``views_l3_1g25/`` release 2.2's): outline, pins, pin order, layers and
  supply pins. Macro places, power grid, spare clusters, chain count, port budgets and
  ``hclk`` stay as they were.
- The Liberty views are new, cut from the new layouts, so the top's timing is closed
  again with them and its ``clk`` tree balanced to their insertion delay
  (Waterbuck-MCP runs, Release 4.0).
- The interface's behaviour changes only where the earlier releases were faulty, below.

Settings transfer in releases 1.0 to 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every layout of releases 1.0, 2.0 to 2.3 and 3.0 carries two faults that release 4.0
mends. Software for those macros can avoid both:

- A command taken in the cycle after the core clears ``ENABLE`` runs at the new
  ``DEPTH10``. A driver that stops a stream by writing ``CTRL`` therefore stops the
  mode-info stage first, so that no command is offered while the write crosses.
- A fabric reset with the settings request at 1 (an odd number of transfers since the last
  reset of either domain) can make the core take the last settings word again, which
  repeats its ``ERROR`` clear and re-arms ``ERROR_POS``. Software that must keep an error
  across a fabric reset reads ``ERROR`` and ``ERROR_POS`` before asserting ``hresetn``.

Spare cells
~~~~~~~~~~~

Releases 2.1, 2.2, 2.3, 3.0 and 4.0 carry 42 clusters of spare cells for fixes in metal only, 504 cells in all,
fixed in place and marked dont_touch. Each cluster has a tie cell (``TIELOx1``), two
``NAND2x1``, two ``NOR2x1``, ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``, ``AOI22x1`` and two
scan flops (``SDFHx1``), all RVT. Every input, the flops' ``CLK``, ``SE`` and ``SI``
included, is tied to the cluster's tie cell, and the outputs are open. A fix cuts an input
from the tie net before it connects it. A fix that takes a spare flop keeps full scan and
the chains' balance as the plan says (Waterbuck-MCP plan, Spare cells), and delivers a new
chain definition with the patched netlist.

The table gives each cluster's lower-left corner in the block's coordinates. It was written
by ``scripts/spare_list.py`` from the final DEF of run ``l3-5``, the layout of release 2.1;
the list written from ``l3-11``, the layout of release 2.2, is the same table (the clusters
stand where they stood in ``l3-4``).

.. list-table::
   :header-rows: 1

   * - cluster
     - lower-left corner (um)
     - cells
   * - ``spare_0_3``
     - 61.236, 14.580
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_0_4``
     - 78.138, 14.580
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_0_5``
     - 95.040, 14.580
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_0_6``
     - 111.888, 14.580
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_0_7``
     - 128.790, 14.580
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_1_3``
     - 61.236, 39.960
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_1_4``
     - 78.138, 39.960
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_1_5``
     - 95.040, 39.960
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_1_6``
     - 111.888, 39.960
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_1_7``
     - 128.790, 39.960
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_2_3``
     - 61.236, 65.340
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_2_4``
     - 78.138, 65.340
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_2_5``
     - 95.040, 65.340
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_2_6``
     - 111.888, 65.340
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_2_7``
     - 128.790, 65.340
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_3_0``
     - 10.584, 90.720
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_3_1``
     - 27.486, 90.720
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_3_2``
     - 44.334, 90.720
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_3_3``
     - 61.236, 90.720
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_3_4``
     - 78.138, 90.720
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_3_5``
     - 95.040, 90.720
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_3_6``
     - 111.888, 90.720
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_3_7``
     - 128.790, 90.720
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_4_0``
     - 10.584, 116.100
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_4_1``
     - 27.486, 116.100
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_4_2``
     - 44.334, 116.100
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_4_3``
     - 61.236, 116.100
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_4_4``
     - 78.138, 116.100
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_4_5``
     - 95.040, 116.100
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_4_6``
     - 111.888, 116.100
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_5_3``
     - 61.236, 141.480
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_5_4``
     - 78.138, 141.480
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_5_5``
     - 95.040, 141.480
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_5_6``
     - 111.888, 141.480
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_6_3``
     - 61.236, 166.860
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_6_4``
     - 78.138, 166.860
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_6_5``
     - 95.040, 166.860
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_6_6``
     - 111.888, 166.860
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_7_3``
     - 61.236, 192.240
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_7_4``
     - 78.138, 192.240
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_7_5``
     - 95.040, 192.240
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1
   * - ``spare_7_6``
     - 111.888, 192.240
     - AOI22x1, BUFx2, BUFx4, INVx1, INVx2, NAND2x1 x2, NOR2x1 x2, SDFHx1 x2, TIELOx1

