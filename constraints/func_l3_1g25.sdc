# CLOCKS
# The 1.25 GHz speed grade of the three-lane derivative: clk at 800 ps. hclk, the port
# budgets and the uncertainties are the derivative's.
create_clock -name clk -period 800 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In functional mode the scan muxes select D and scan_out is held at 0.
set_case_analysis 0 [get_ports scan_mode]
# No shift in functional mode, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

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

# West edge, reference write
set ref_inputs [get_ports {ref_valid ref_sel ref_addr* ref_last ref_data*}]
set_input_delay {*}$clk_outside -max 445 $ref_inputs
set_input_delay {*}$clk_outside -min 0 $ref_inputs
set_output_delay {*}$clk_outside -max 445 [get_ports ref_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports ref_ready]

# North edge, commands and masks
set north_inputs [get_ports {cmd_valid cmd_data* mask_valid mask_data*}]
set north_outputs [get_ports {cmd_ready mask_ready}]
set_input_delay {*}$clk_outside -max 355 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs
set_output_delay {*}$clk_outside -max 355 $north_outputs
set_output_delay {*}$clk_outside -min 0 $north_outputs

# East edge, prediction output
set east_outputs [get_ports {pred_valid pred_last pred_data*}]
set_input_delay {*}$clk_outside -max 400 [get_ports pred_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports pred_ready]
set_output_delay {*}$clk_outside -max 400 $east_outputs
set_output_delay {*}$clk_outside -min 0 $east_outputs

# South edge, AHB-Lite slave on hclk
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# RESETS
# rst_n is asynchronous to both clocks and enters a two-flop synchronizer, so it is
# bounded to one core period instead of being timed to a clock edge.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any arrival of rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# SCAN
# scan_in stands still in functional mode and reaches only the scan inputs of the flops,
# whose muxes case analysis holds on D, so it is bounded like an asynchronous input.
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in*]
# A static input has no hold requirement.
set_false_path -hold -from [get_ports scan_in*]

# CROSSINGS
# clk and hclk are asynchronous. Every crossing is a two-flop synchronizer or data held
# stable while one is in flight, so each direction is bounded to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The synchronizers absorb any arrival across the crossing, so it has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
