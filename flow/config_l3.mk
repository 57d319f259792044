# FLOORPLAN
# Frozen at the derivative's RTL freeze from 54% of its scan-inserted netlist:
# core 135.108 x 202.77 um (2502 sites, 751 rows), die 139.428 x 207.09 um.
CORE_WIDTH = 135.1
CORE_HEIGHT = 202.7
REF0_LO = u_core.*ref*0*west*
REF0_HI = u_core.*ref*0*east*
REF1_LO = u_core.*ref*1*west*
REF1_HI = u_core.*ref*1*east*
MASK0 = u_core.*mask*0*
MASK1 = u_core.*mask*1*
ROOT_GATES = u_core.u_gate_*

# SCAN
SYNC_FIRST_STAGE = u_core.*.meta*

# PINS
NORTH_PIN_SPREAD = 1
PIN_SHAPES_LEF = views_l3/waterbuck_mcp_l3.lef

# SPARE CELLS
# About 1% of the placed cells, on a grid of 8 x 8 points with those near the macros dropped.
# The first list fills a cluster's lower row after its tie cell, the second the row above.
SPARE_GRID = 8 8
SPARE_MACRO_CLEARANCE = 4.0
SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
SPARE_CELLS = NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R, BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R AOI22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R

# PORT HOLD DELAYS
# Hold delays for the stored input ports go in ahead of their fan-out, a cell a round,
# aimed 3 ps past the repair's own margin (HOLD_MARGIN below) so that routing leaves them met. The first round
# takes a delay cell of about 50 ps at SS, about what a port bit needs, and later rounds
# a smaller one. The repair's list of cells leaves the delay cells out.
PORT_HOLD_PORTS = ref_* cmd_* mask_*
PORT_HOLD_MARGIN = 10
PORT_HOLD_ROUNDS = 4
PORT_HOLD_SETUP_GUARD = 100
PORT_HOLD_CELLS = HB3xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R

# CLOCK TREE
# No skew on purpose: the tree is balanced as a whole. With the 30 ps bound of config.mk
# the tree builder gave registers skew for their data paths, and on this placement built
# 147 buffers below the window's root clock gate, 135 of them BUFx12f or BUFx16f (release
# 2.0: 62). Without skew on purpose it built 100 there, 28 of them large, and 190 BUFx12f in
# the whole tree against 321. The port registers' spread stays within the sign-off limit.
CTS_MAX_SKEW = 0

# SRAM CLOCK BRANCHES
# Each SRAM's clock branch leaves its root gate's buffer tree (or the root gate's own net,
# SRAM_BRANCH_MIN_LEVEL = 0) at the latest level, and takes the most delay cells (up to
# SRAM_DELAY_CELLS_MAX), at which hold at FF into the macro keeps SRAM_HOLD_AIM ps on the
# placement's wires: the hold repair's margin and about 10 ps for what routing took in the
# first layout with branches (run l3-6), where ref[1].west kept 14.6 ps on the placement
# and still took 20 hold buffers. The branch runs from beside the feed net's driver to the
# pin through SRAM_BRANCH_BUFFER cells, as many as give the most hold at FF, up to one every
# SRAM_BRANCH_SPACING um: one BUFx12f driving the 151 um from the root gate to mask[0] left
# hold at FF at -54 ps, and BUFx16f gave less hold than BUFx12f (run l3-10). A root gate
# that feeds a branch from its own net then takes ROOT_GATE_CELL: with the RTL's ICGx2, two
# branch buffers there tripled its load and made the registers below u_gate_blend about
# 16 ps later at SS (run l3-8); with the branches kept below the root gates' nets, the two
# mask macros and ref[1].east took 182 hold buffers (run l3-9); resized before the tree was
# built, the gates only moved the tree and left the branches later.
SRAM_HOLD_AIM = 18
SRAM_DELAY_CELLS_MAX = 4
SRAM_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
SRAM_BRANCH_SPACING = 20
SRAM_BRANCH_MIN_LEVEL = 0
ROOT_GATE_CELL = ICGx4_ASAP7_75t_L

# STALL PATH
# The stall flop's path to the root gates' enables must keep 100 ps of setup at SS, so
# that the stall reaches the gates with room before the registers below them are clocked.
# Release 2.1 left it at +60.4 ps (run l3-5): the threshold recovery and the repair see it
# as any path, with 30 and 25 ps. The repairing stages time the root gates' enables with a
# setup uncertainty of 27 + (100 - 25) = 102 ps in place of the clock's 27 ps, so that the
# repair's 25 ps there stand for 100 ps at sign-off.
ROOT_GATE_SETUP_UNCERTAINTY = 102

# REPAIR
# The threshold recovery after routing gives back what the repair spends beyond need, so the
# repair aims 25 ps past the constraints, and hold repair pads only the ends that miss.
SETUP_MARGIN = 25
HOLD_PAD_MISSED_ONLY = 1
# Hold repair aims 7 ps past the constraints: the 5 ps that sign-off must show at FF, and the
# gap to sign-off measured on the first layout whose routed repair counts the port budgets on
# the extracted wires (ROUTED_BUDGETS): the flow's final hold at FF was +8.0 ps and sign-off
# read +6.7 ps, 1.3 ps below (run l3-8), rounded up. On release 2.1 the routed repair counted
# the budgets from the placement's wires, and sign-off read 3.0 ps below its figure.
HOLD_MARGIN = 7
ROUTED_BUDGETS = 1
# HOLD_REPAIR_CELLS stays unset, so the hold repair takes buffers only. With the delay cells
# HB1xp67 to HB4xp67 allowed, the hold cells fell from 757 to 696 but sustained power at TT
# rose from 28.67 to 28.91 mW, over release 2.0's 28.83 mW (runs l3-11 and l3-12).

# THRESHOLD RECOVERY
# Each data-path cell takes the slowest flavour at which its paths keep 30 ps of setup at
# SS: the 25 ps that sign-off must show, and a little for the gap between the router's
# extraction and sign-off's.
RECOVER_SETUP_MARGIN = 30
# The paths from and to these ports keep their flavours, because sign-off counts their budgets
# from a mean arrival that it finds on its own extraction.
RECOVER_KEEP_PORTS = ref_* cmd_* mask_* pred_*

# HAND-OFF VIEWS
# The timing models read the inputs of a gate that carry one signal one by one, as the
# sign-off timer reads the flat netlist. With the router's default, which reads them as
# switching together, the slow model read the AHB address inputs up to 13.7 ps worse than
# flat timing.
VIEW_INPUTS_ONE_BY_ONE = 1
