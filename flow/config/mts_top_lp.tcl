# Layout settings of the top of release 1.4: the spare top's, read first,
# with the shadow's SRAM clock gates below.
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
