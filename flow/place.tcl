source [file join [file dirname [info script]] common.tcl]

read_db $build/3_gpl.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/place.tcl]} {
  source $::env(HOOK_DIR)/place.tcl
}

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports
repair_design

# LEGAL PLACEMENT
detailed_placement
check_placement

# SETUP REPAIR
# The slow corner is the only one loaded, and the constraints carry the
# on-chip variation derates.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_design_area
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells $::env(TAP_CELL) $build/3_place.v

# ROUTING ESTIMATE
global_route -allow_congestion -verbose
