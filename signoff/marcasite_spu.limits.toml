# Cluster top limits
kind = "block"
kit = "asap7"

# Twice the planned 14,000 cells of the top's own logic
cells = 28000

# The top's share of the 3% static drop at 1.25 times virus power.
# Drop scales with current, so 3% there is 2.4% at the virus power that is
# computed here. The top holds 2.0% and each partition 0.4%.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Host links
[[timing.port]]
name = ["host_rx_*", "host_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Test ports, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Project-and-aggregate batch of 512 four-attribute tuples in one partition:
# 2048 / lanes cycles of one attribute per lane, plus the pipeline fill
[[goal]]
figure = "batch_fill_cycles"
value = "bench_batch_cycles - 2048 / bench_lanes"
max = 16

# Outline fixed at RTL freeze: 503.712 x 438.480 um, two rows of four
# frozen partitions with their channels, the spine and the west strip
[[goal]]
figure = "die_area_um2"
min = 220867.0
max = 220868.3
