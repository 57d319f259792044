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

# SPARE CELLS
# About 1% of the placed cells, on a grid of 8 x 8 points with those near the macros dropped.
# The first list fills a cluster's lower row after its tie cell, the second the row above.
SPARE_GRID = 8 8
SPARE_MACRO_CLEARANCE = 4.0
SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
SPARE_CELLS = NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R, BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R AOI22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R

# PORT HOLD DELAYS
# Hold delays for the stored input ports go in ahead of their fan-out, a cell a round,
# aimed 3 ps past the repair's own margin so that routing leaves them met. The first round
# takes a delay cell of about 50 ps at SS, about what a port bit needs, and later rounds
# a smaller one. The repair's list of cells leaves the delay cells out.
PORT_HOLD_PORTS = ref_* cmd_* mask_*
PORT_HOLD_MARGIN = 6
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

# REPAIR
# The threshold recovery after routing gives back what the repair spends beyond need, so the
# repair aims 25 ps past the constraints, and hold repair pads only the ends that miss.
SETUP_MARGIN = 25
HOLD_PAD_MISSED_ONLY = 1
# Hold repair aims 5 ps past the constraints, not 3, because it pads no end that meets that.
HOLD_MARGIN = 5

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
