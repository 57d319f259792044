# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# INPUTS FROM REGISTERS
# Scan flop clock to output (75 ps at SS), the tree's skew bound between two root gate nets
# (30 ps) and a wire across the unit (30 ps).
set_input_delay 135 -clock clk [all_inputs -no_clocks]

# The segment words also pass the choice of the served reference and fan out to three lanes.
set_input_delay 215 -clock clk [get_ports -quiet {segment* previous*}]

# OUTPUTS TO REGISTERS
# Scan flop setup (35 ps at SS), skew bound (30 ps) and wire (15 ps).
set_output_delay 80 -clock clk [all_outputs]

# H3 WINDOW WRITE
# The lane's final add and the window's write select share one cycle. The window takes
# 300 ps (column select, fan-out to 16 rows, setup and skew) and the lane 540 ps from its
# H2 registers, which leaves 21 ps of the 861 ps for the wire between them.
set_output_delay 300 -clock clk [get_ports -quiet {sample[*]}]
set_input_delay 540 -clock clk [get_ports -quiet {wr_data[*]}]
