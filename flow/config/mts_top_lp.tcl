# Layout settings of the top of release 1.4: the spare top's, read first,
# with the shadow's SRAM clock gates below.
source flow/config/mts_top_spare.tcl

# SRAM clock gates, one for each of the shadow's ways
set macro_gate_master ICGx2_ASAP7_75t_L
set macro_gate_pattern {*u_macro_gate*}
set macro_gate_clock_pin CLK
set macro_gate_output GCLK
set macro_gate_count 4
set macro_gate_offset_limit 3.0

# The gate and the buffer behind it delay the SRAMs' clock as in the
# partition, so the shadow's gates are fed two levels higher than its SRAMs
# were.
set memory_clock_levels 4
