# Balkhash-CE: the specification's limits for the block
kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5; block grid up to TopMetal1; TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.440
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 14.880
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# sample stream from the antenna front end, across the die
[[timing.port]]
name = "s_smp_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20.0

# result stream to the adjacent joint detector
[[timing.port]]
name = "m_res_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

# AXI4-Lite from the mid-die bridge, on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func", "shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan data: tester at 25 MHz while shifting; in func timed like the sample port
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["core_clk", "axi_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: cycles per slot in the sustained workload
[[goal]]
figure = "bench_lanes"
min = 24
max = 48

[[goal]]
figure = "slot_cycle_margin"
value = "bench_slot_cycles - (8000 + 192000 / bench_lanes)"
max = 0

# outline fixed at RTL freeze: 4:1, 47% starting utilization (4656.96 x 1164.24 um die)
[[goal]]
figure = "die_area_um2"
max = 5421820
