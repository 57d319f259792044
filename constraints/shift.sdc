# CLOCKS
# Both clocks shift in phase at 5 ns.
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name hclk -period 5000 -waveform {0 2500} [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In shift mode scan_out carries the chain tails. scan_en stays free so that both the
# shift and the capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their delays carry a wider margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Core ports, scan ports and rst_n on clk
set core_inputs [get_ports {rst_n ref_valid ref_sel ref_addr* ref_last ref_data* cmd_valid cmd_data* mask_valid mask_data* pred_ready scan_en scan_mode scan_in*}]
set core_outputs [get_ports {ref_ready cmd_ready mask_ready pred_valid pred_last pred_data* scan_out*}]
set_input_delay {*}$clk_outside -max 1250 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 1250 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# AHB-Lite ports on hclk
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs
