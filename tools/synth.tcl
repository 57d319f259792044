set build $::env(BUILD)
set top $::env(DESIGN_TOP)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only. The first library sets the time unit (ps), so the macros come last.
set lib_dir $platform/lib/NLDM
set vts [split [expr {[info exists ::env(SYNTH_VTS)] ? $::env(SYNTH_VTS) : "L"}] " "]
foreach vt $vts {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef]
flow_source $platform/setRC.tcl

# CELLS
# The platform bars the smallest drives for routability. Flops without a scan twin, falling
# edge flops, flops with asynchronous controls and latches are barred because layout swaps
# every flop for SDFH and inserts its own lockup latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# RULES
# Registers keep their RTL names and polarity, and equal or constant ones stay, so that
# sign-off's register-by-register comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L

# DESIGN
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)
# Synthesis builds under a late derate 5% above the layout's, which leaves room for what
# placement and the clock tree take from the datapath.
set synth_derate [expr {[info exists ::env(SYNTH_DERATE)] ? $::env(SYNTH_DERATE) : 1.10}]
set_timing_derate -late $synth_derate -cell_delay

# BUILD
file delete -force $build/synth_stages
synthesize -effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}] -stages $build/synth_stages
write_hints $build/synth_stages
write_netlist $build/synth.v

# REPORTS
report_results > $reports/synth_results.txt
report_design_area > $reports/synth_area.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_check_types > $reports/synth_electrical.txt
report_self_check > $reports/synth_self_check.txt

# SUMMARY
# Cells by threshold flavour, against the specification's 28% limit on SLVT.
set cells [get_cells *]
set summary [open $reports/synth_summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "registers [llength [all_registers -cells]]"
set area 0.0
foreach cell $cells { set area [expr {$area + [get_property $cell area]}] }
puts $summary "area_um2 [format %.1f $area]"
# Both slacks count the synthesis derate. The estimate times the paths with the layout's
# buffers and wires, while the report timer leaves wide nets unbuffered and reads far worse.
set estimate [open $reports/synth_estimate.txt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set worst 1e30
foreach {match slack} $slacks { set worst [expr {min($worst, $slack)}] }
puts $summary "estimate_worst_slack_ps [format %.1f $worst]"
puts $summary "unbuffered_worst_slack_ps [format %.1f [worst_slack -max]]"
foreach {flavour pattern} {LVT *_ASAP7_75t_L RVT *_ASAP7_75t_R SLVT *_ASAP7_75t_SL} {
    set count [llength [get_cells -quiet -filter "ref_name =~ $pattern" *]]
    puts $summary "[string tolower $flavour]_cells $count [format %.1f%% [expr {100.0 * $count / [llength $cells]}]]"
}
close $summary
