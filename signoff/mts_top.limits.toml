# Triangle-MTS top level (shared logic, shadow, test logic, four replica partitions)
kind = "block"
kit = "asap7"

# Twice the top level's own estimate of 17,000 cells.
cells = 34000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at peak, because static drop
# scales with current. The top takes 1.4% and each partition 1.0%.
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Test access port clock, asynchronous to clk.
[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Lookups from the adjacent parser.
[[timing.port]]
name = "lookup*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Results to the forwarding stage.
[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.450]

# Learn and configuration in from the collector across the die; ready back.
[[timing.port]]
name = "learn*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ack*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "status*"
modes = ["func"]
output_ns = [0.0, 0.500]

# Throughput and latency, printed by the workload run of the top-level bench.
# FIGURE lists_per_kcycle: move lists written by every replica per 1,000 cycles.
[[goal]]
figure = "bench_lists_per_kcycle"
min = 125

# FIGURE lookups_per_kcycle: results per 1,000 cycles on the least busy pipe.
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 875

# FIGURE lookup_latency_cycles: longest lookup pin to result pin, in cycles.
[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 6

# Outline, set at RTL freeze: four partitions of at most 13,400 um2 each
# (54% utilization), stacked with the middle strip at about 1:2.2 and channels
# of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 93000
