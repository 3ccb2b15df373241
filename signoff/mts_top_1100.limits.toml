# Triangle-MTS top level, 1.1 GHz speed grade: the release 1.1 function laid
# out again for a 909 ps cycle, with the outline and pins of release 1.0.
kind = "block"
kit = "asap7"

# Twice the top level's own estimate of 17,000 cells.
cells = 34000

[limits]
# The top's share of the 2.4% drop at peak (3% at 1.25 times peak); the
# partition takes 0.6%.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Test access port clock, asynchronous to clk.
[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# The neighbours' delays are those of release 1.0 in picoseconds, so the
# block keeps 91 ps less of each port path.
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

# Throughput and latency in cycles, printed by the workload run of the
# top-level bench, as in release 1.0.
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

# The same outline as release 1.0: four partitions of at most 13,400 um2
# each, stacked with the middle strip at about 1:2.2.
[[goal]]
figure = "die_area_um2"
max = 93000
