# Triangle-MTS replica partition (one pipe's copy of the table), placed four times
kind = "block"
kit = "asap7"

# Twice the partition's own estimate of 24,000 cells.
cells = 48000

[limits]
# The partition's share of the 2.4% drop at peak (3% at 1.25 times peak).
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional and memory BIST at 1.0 GHz.
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on the core clock pin.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the specification's 54% utilization, set at RTL freeze: the
# frozen partition's final cell and macro area (about 6,650 um2) at 52% to 54%
# utilization, with the die's margin around the core.
[[goal]]
figure = "die_area_um2"
max = 13400
