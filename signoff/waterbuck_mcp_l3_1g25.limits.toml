# Three-lane derivative as a 1.25 GHz speed grade in release 2.2's footprint, with the
# requirements' interface budgets. The macros' IR power scales with the clock.
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.78   # 2.5 mW at 888 ps
macro_mw.fakeram7_256x32 = 0.89   # 0.8 mW at 888 ps

[timing]
max_delay_ns = 0.800           # crossings and asynchronous inputs, one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cmd_*", "mask_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# THROUGHPUT
# Cycles per sub-block scale as 2/LANES, so each figure is taken back to 2 lanes.
[[goal]]
figure = "cycles_per_subblock_at_2_lanes"
value = "bench_cycles_per_subblock * bench_lanes / 2"
max = 380

[[goal]]
figure = "cycles_per_subblock_vstep2_at_2_lanes"
value = "bench_cycles_per_subblock_vstep2 * bench_lanes / 2"
max = 620

# A sub-block at the 2x vertical step within the time of 380 cycles at 888 ps.
[[goal]]
figure = "subblock_ns_vstep2"
value = "bench_cycles_per_subblock_vstep2 * 0.8"
max = 337.4

# OUTLINE
# Release 2.2's die: 139.428 x 207.09 um (core 135.108 x 202.77 um).
[[goal]]
figure = "die_area_um2"
min = 28864
max = 28884
