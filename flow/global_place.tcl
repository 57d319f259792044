source [file join [file dirname [info script]] common.tcl]

read_db $build/2_scan.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/global_place.tcl]} {
  source $::env(HOOK_DIR)/global_place.tcl
}

# FIRST PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source $flow_dir/stitch.tcl

# SPARE CELLS
if {[info exists ::env(SPARE_GRID)]} {
  source $flow_dir/spares.tcl
}

# PLACEMENT WITH THE CHAINS
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
write_db $build/3_gpl.odb
write_def $build/3_gpl.def
write_verilog -remove_cells $::env(TAP_CELL) $build/3_gpl.v
