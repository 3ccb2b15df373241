# Triangle-MTS replica partition, 1.1 GHz speed grade: the release 1.1
# function laid out again for a 909 ps cycle in the same outline.
kind = "block"
kit = "asap7"

# Twice the partition's own estimate of 24,000 cells.
cells = 48000

[limits]
# The two levels' drops add, and their sum at peak may be 2.4% (3% at 1.25
# times peak). Release 1.0 measured 0.13% in the partition and 1.26% at the
# top at 1.0 GHz, so this grade gives the partition 0.6% and the top 1.8%.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional and memory BIST at 1.1 GHz.
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on the core clock pin, as in release 1.0.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The same outline as release 1.0 at 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 13400
