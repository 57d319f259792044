# Makes the ECO's final database from the spliced DEF, and times it as the flow's finish
# does.
source [file join [file dirname [info script]] .. flow common.tcl]
read_def $build/6_final.def
set block [ord::get_db_block]
source $flow_dir/scenes.tcl
set report_only 1
read_modes 1
source $platform/setRC.tcl
file mkdir $build/reports

# DONT_TOUCH
# A DEF does not carry dont_touch, so the patch step's list is set again.
set marked 0
foreach line [split [string trim [read [open $build/eco_dont_touch.txt]]] "\n"] {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "ECO: dont_touch $kind $name not found"
  }
  $object setDoNotTouch 1
  incr marked
}
puts "dont_touch cells and nets: $marked"

# CHECKS
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_nets [check_antennas -report_file $build/reports/antenna_final.rpt]
puts "nets over the antenna rules: $antenna_nets"

# FINAL DATABASE
write_db $build/6_final.odb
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
foreach name [split [string trim [read [open $build/eco_nets.txt]]] "\n"] {
  foreach scene {func_slow func_fast} {
    report_checks -through [get_nets $name] -path_delay [expr {$scene eq "func_slow" ? "max" : "min"}] \
      -scenes $scene -format full_clock_expanded -digits 1
  }
}
report_clock_skew
report_design_area
