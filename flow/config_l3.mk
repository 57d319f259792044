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
