source [file join [file dirname [info script]] common.tcl]

read_db $build/4_cts.odb
source $flow_dir/scenes.tcl
read_modes 1
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
set_wire_rc -clock -layer [lindex [split $::env(CTS_CLOCK_LAYERS) -] 0]
file mkdir $build/reports

if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/route.tcl]} {
  source $::env(HOOK_DIR)/route.tcl
}

# GLOBAL ROUTE
# Without -allow_congestion an overflow that the router cannot remove stops the stage.
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
report_hold_misses global_route $::env(HOLD_MARGIN)
hold_cells 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_repair_args
hold_cells 0
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_scenes global_route_repair

# ANTENNAS
set antenna_nets [check_antennas -report_file $build/reports/antenna_global.rpt]
puts "nets over the antenna rules on global routes: $antenna_nets"

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antenna_nets [check_antennas -report_file $build/reports/antenna.rpt]
puts "nets over the antenna rules after detailed routing: $antenna_nets"

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
# PORT BUDGETS ON ROUTED WIRES
# The port budgets count from the mean clock arrival at the registers, which the constraints
# find when they are read. Read at the start of this stage, they count from the placement's
# wires. A level whose settings give ROUTED_BUDGETS = 1 reads them again on the extracted
# wires, as the recovery and sign-off do, so that the routed repair aims at the same budgets.
proc read_routed_budgets {} {
  if {[info exists ::env(ROUTED_BUDGETS)] && $::env(ROUTED_BUDGETS)} {
    read_modes 1
  }
}
read_routed_budgets
report_scenes route
report_hold_misses route $::env(HOLD_MARGIN)

if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/route_repair.tcl]} {
  hold_cells 1
  source $::env(HOOK_DIR)/route_repair.tcl
  hold_cells 0
}

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
read_routed_budgets
report_scenes route_repair
report_cells route
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes func_fast -format full_clock_expanded -digits 1
report_design_area
write_db $build/5_route.odb
write_def $build/5_route.def
