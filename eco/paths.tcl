# Worst setup at SS and hold at FF into each read-data register, on the final database of
# PATHS_BUILD with its extracted parasitics, as the finish times them.
source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::env(PATHS_BUILD)/6_final.odb
source $flow_dir/scenes.tcl
set report_only 1
read_modes 1
source $platform/setRC.tcl
read_spef $::env(PATHS_BUILD)/6_final.spef

puts [format "%-10s %9s %9s  %s" register "setup SS" "hold FF" "startpoints (setup, hold)"]
foreach bit [lsort -integer [lmap pin [get_pins -hierarchical u_core.u_regs.u_ahb_regs.hrdata*/D] {
    regexp {hrdata\[(\d+)\]} [get_full_name $pin] -> index; set index}]] {
  set pin [get_pins "u_core.u_regs.u_ahb_regs.hrdata\\\[$bit\\\]\$_SDFF_PP0_/D"]
  set setup [lindex [find_timing_paths -to $pin -path_delay max -scenes func_slow] 0]
  set hold [lindex [find_timing_paths -to $pin -path_delay min -scenes func_fast] 0]
  puts [format "hrdata\[%d\] %9.1f %9.1f  %s, %s" $bit [get_property $setup slack] [get_property $hold slack] \
    [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $hold startpoint]]]
}
