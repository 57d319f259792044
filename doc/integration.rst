Waterbuck-MCP integration notes
===============================

Waterbuck-MCP is delivered as a hard macro of 128.952 x 191.43 um for ASAP7, with six
SRAM macros inside, routed on M1 to M7 and with its power grid on M8 and M9. The ports
and registers are those of the Waterbuck-MCP interface specification (Ports, Registers),
and the floorplan is that of the Waterbuck-MCP plan (Floorplan). These notes cover what
the chip team needs to place, connect and time the block.

Views
-----

``make views`` writes every view into ``BUILD/views`` from the final routed database.
Each Liberty model is written in a session that has only that corner's cell libraries
loaded, because with both corners loaded the fast model takes the slow clock-to-output.
``VIEWS_SOURCE=FOLDER`` cuts the views from the final files of another build folder.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``waterbuck_mcp.gds``
     - the full layout, cells merged
   * - ``waterbuck_mcp.lef``
     - abstract, ``CLASS BLOCK``, pins and supply pins, every used layer obstructed over
       the whole outline
   * - ``waterbuck_mcp_ss.lib``
     - timing model at SS, 0.63 V, 100 C
   * - ``waterbuck_mcp_ff.lib``
     - timing model at FF, 0.77 V, 0 C
   * - ``waterbuck_mcp.v``
     - scan-inserted netlist after routing, without taps and fillers, no supply pins
   * - ``waterbuck_mcp_scan_chains.txt``
     - chain definition
   * - ``waterbuck_mcp_func.sdc``, ``waterbuck_mcp_shift.sdc``
     - the block's constraints of both modes, as the layout was timed with them
   * - ``waterbuck_mcp.spef``
     - parasitics of the final extraction

The netlist, the SPEF and the constraints serve flat timing of the chip with the block's
own registers. The models serve timing at the top with the block as one cell.

Pins
----

Positions are in um from the lower left corner of the outline, along the edge. Signal
pins on the west and east edges use M4 and M6 in turn, and those on the north and south
edges M5 and M7.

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
     - x 55.4 to 74.1
   * - north
     - ``mask_valid``, ``mask_ready``, ``mask_data``
     - x 108.3 to 116.0
   * - east
     - ``pred_valid``, ``pred_ready``, ``pred_last``, ``pred_data``
     - y 96.4 to 106.9
   * - south
     - ``clk``
     - x 64.5
   * - south
     - ``rst_n``
     - x 75.0
   * - south
     - AHB-Lite ports and ``hclk``, ``hresetn``
     - x 2.0 to 74.0
   * - south
     - ``scan_en``, ``scan_out``
     - x 57.6 to 74.7
   * - south
     - ``scan_mode``, ``scan_in``
     - x 122.8 to 126.9

The abstract obstructs M1 to M9 over the whole outline, so the top routes no signal
across the block. Every port must be reached at its pin from outside the outline.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9, six straps each, 1.6 um wide at a pitch of 21.6 um,
running from y 2.151 to y 189.279. ``VDD`` straps start at x 5.96 and ``VSS`` straps at
x 3.36. The top must join them from above, or with M9 straps laid exactly on them,
because the rest of M9 is obstructed.

Clocks
------

Both clocks enter on the south edge. The insertion delay is that of the models' clock
tree arcs at a 0 ps input slew. The models carry the block's derates of 5% on cells and
nets, so early and late differ by the skew of the tree and the derates together.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period (ps)
     - setup, hold uncertainty (ps)
     - insertion at SS, early and late (ps)
     - insertion at FF, early and late (ps)
   * - ``clk``
     - func
     - 888
     - 27, 8
     - 232, 331
     - 141, 198
   * - ``hclk``
     - func
     - 2,500
     - 75, 8
     - 84, 96
     - 50, 57
   * - ``clk``, ``hclk``
     - shift
     - 5,000, in phase
     - 75, 8
     - as func
     - as func

``clk`` and ``hclk`` are asynchronous. Every crossing inside the block is bounded to one
core period, and ``rst_n`` enters a two-flop synchronizer, so the top needs no timing
relation between the clocks and ``rst_n`` needs no edge alignment.

Port budgets
------------

The budgets are the specification's, given as the delay outside the block, maximum then
minimum. The block's constraints take them from the clock edge as it arrives at the
block's registers (a register near the mean arrival is the reference pin), not from the
edge at the ``clk`` pin. Inputs are driven by ``BUFx2_ASAP7_75t_L``, and every output has a
4 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``ref_*`` (west)
     - ``clk``
     - 445, 0
     - 445, 0
   * - ``cmd_*``, ``mask_*`` (north)
     - ``clk``
     - 355, 0
     - 355, 0
   * - ``pred_*`` (east)
     - ``clk``
     - 400, 0
     - 400, 0
   * - AHB-Lite (south)
     - ``hclk``
     - 1,250, 0
     - 1,250, 0
   * - every port, shift mode
     - ``clk`` or ``hclk``
     - 1,250, 0
     - 1,250, 0

``rst_n`` and ``scan_in`` are bounded by a maximum delay of 888 ps without clock latency,
and have no hold requirement. Every core input is registered at its edge and every
output comes from a register, apart from ``scan_out``, which ``scan_mode`` gates.

The models were written from the functional constraints without the ``set_driving_cell``
lines, because the model would otherwise add the driver's delay to every arc and the top
counts its own driver again. They hold the functional mode only, with ``scan_mode`` and
``scan_en`` at 0. ``scan_out``, ``scan_en`` and ``scan_mode`` therefore have no arcs, and
neither have the inputs that the block never reads (``htrans[0]``, ``hwdata[31:7]``,
``ref_data[255:240]``). Shift timing at the top is checked flat, with the netlist, the SPEF
and the shift constraints.

Clock to output, read from the models in OpenSTA with the clocks propagated (so that the
models' clock tree arcs count), a 20 ps input slew and a 4 fF load:

.. list-table::
   :header-rows: 1

   * - output
     - SS late (ps)
     - FF late (ps)
     - SS early (ps)
     - FF early (ps)
   * - ``ref_ready``
     - 476.8
     - 276.0
     - 457.4
     - 265.5
   * - ``cmd_ready``
     - 426.1
     - 245.5
     - 406.7
     - 236.4
   * - ``pred_valid``
     - 458.0
     - 264.4
     - 433.5
     - 252.1
   * - ``pred_data[0]``
     - 395.4
     - 228.3
     - 371.5
     - 216.8
   * - ``hrdata[0]``
     - 205.2
     - 115.7
     - 194.8
     - 110.7

These include the clock insertion of the table above.

Power and IR drop
-----------------

The block's static drop is judged against the specification's 3% per rail, with the M9
supply pins as the feed and the SRAMs drawing the specification's figures for the
analysis: 2.5 mW for each of the four 256x128 macros and 0.8 mW for each of the two
256x32 macros, 11.6 mW in all. The grid of the top adds its own drop on the way to the
M9 pins, and the two add up. The chip's drop budget must therefore leave the block its
3%, and the top's grid is sized for the remainder. The design of the block's grid is in
the Waterbuck-MCP plan (Power grid).

Scan chains
-----------

The block has 16 chains, clocked by ``clk`` and ``hclk`` and shifted at 200 MHz in shift
mode (``scan_mode`` 1). Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Every flop passes
``QN`` on, so a chain inverts its data once for each flop. Where a chain passes from
``clk`` to ``hclk`` flops, a lockup latch clocked by ``clk`` is inserted.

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

In this build chain 0 holds 658 flops, the others 657, and chain 15 holds the only
lockup latch.

What the views rest on
----------------------

- The SRAMs have a typical view only, which stands in at SS and at FF with a derate of
  10%. Every timing figure that passes through a macro, and the models' minimum period of
  ``clk`` (874 ps at SS, 501 ps at FF), is therefore an estimate. The port arcs start and
  end at flops, not at the macros.
- The platform has one extraction corner. The same parasitics serve both models.
- The models leave out exceptions that name ``-to`` or ``-through``. In this block
  these are only the bounds on the crossings between ``clk`` and ``hclk``, which no port
  arc passes.
- The abstract and the models describe the routed block at the state of the build they
  were cut from. The README gives its sign-off status.
