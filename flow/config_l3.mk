# FLOORPLAN
# The outline follows the three-lane netlist until the derivative's RTL freeze, when its
# core is written here.
CORE_WIDTH =
CORE_HEIGHT =
REF0_LO = u_core.*ref*0*west*
REF0_HI = u_core.*ref*0*east*
REF1_LO = u_core.*ref*1*west*
REF1_HI = u_core.*ref*1*east*
MASK0 = u_core.*mask*0*
MASK1 = u_core.*mask*1*
ROOT_GATES = u_core.u_gate_*

# SCAN
SYNC_FIRST_STAGE = u_core.*.meta*
