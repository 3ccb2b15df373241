# Layout settings of the top of the current base, release 1.5: the spare
# top's, read first, with the shadow's SRAM clock gates and the cloned
# register gates below.
source flow/config/mts_top_spare.tcl

# SRAM clock gates, one for each of the shadow's ways
set macro_gate_master ICG*
set macro_gate_pattern {*u_macro_gate*}
set macro_gate_clock_pin CLK
set macro_gate_output GCLK
set macro_gate_count 4
set macro_gate_offset_limit 3.0

# The gate and the buffer behind it delay the SRAMs' clock as in the
# partition, so the shadow's gates are fed one level higher than its SRAMs
# were, straight from that net.
set memory_clock_levels 3

# Register gates whose registers spread wider than this, or drive more, are
# cloned before the tree, one clone for each cluster of registers.
set gate_clone_span 50.0
set gate_clone_fanout 32

# The global routes' estimate of the tree put the port registers later than
# extraction does, so hold repair there left 20 to 50 ps of hold slack on the
# learn inputs at the fast corner, out of their setup margin. Hold is repaired
# on the extracted routing alone.
set global_route_hold_repair 0
