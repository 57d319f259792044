source [file join [file dirname [info script]] common.tcl]

# A level with threshold recovery finishes the recovered database.
if {[info exists ::env(RECOVER_SETUP_MARGIN)]} {
  read_db $build/5_recover.odb
} else {
  read_db $build/5_route.odb
}
source $flow_dir/scenes.tcl
# The finish reports the constraints as they are, without the repairing stages' margins.
set report_only 1
read_modes 1
source $platform/setRC.tcl
file mkdir $build/reports

if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/finish.tcl]} {
  source $::env(HOOK_DIR)/finish.tcl
}

# FILL
# Every free site gets a filler. Decap cells are left out, because cells added after
# routing that carry metal of their own can break the spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECKS
# The supply straps on M8 and M9 get the extraction rules' resistance, which the platform
# leaves at zero, before anything reads the grid.
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_nets [check_antennas -report_file $build/reports/antenna_final.rpt]
puts "nets over the antenna rules: $antenna_nets"

# FINAL DATABASE
# The views are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/6_final.v
foreach mode {func shift} {
  write_sdc -mode $mode $build/6_final_$mode.sdc
}

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_scenes final
report_cells final
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes func_fast -format full_clock_expanded -digits 1
report_clock_skew
report_design_area
