# Query partition limits
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells of one partition
cells = 52000

# The partition's share of the 3% static drop at 1.25 times virus power.
# Drop scales with current, so 3% there is 2.4% at the virus power that is
# computed here. The partition holds 0.4% and the top 2.0%.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Bank and micro-op RAM power at the virus load (estimates)
[power.macro_mw]
fakeram_256x64 = 2.0
fakeregfile_64x64 = 0.5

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

# Outline fixed at RTL freeze: 115.344 x 198.720 um, the frozen partition's
# cells and macros at 54% utilization of its core
[[goal]]
figure = "die_area_um2"
min = 22921.0
max = 22921.3
