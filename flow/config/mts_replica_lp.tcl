# Layout settings of the partition of release 1.4: the spare partition's,
# read first, with the SRAM clock gates below.
source flow/config/mts_replica_spare.tcl

# SRAM clock gates, one a way, placed at the clock pins of the way's two
# banks and hung on the register tree where the SRAMs were
set macro_gate_master ICG*
set macro_gate_pattern {*u_macro_gate*}
set macro_gate_clock_pin CLK
set macro_gate_output GCLK
set macro_gate_count 4
set macro_gate_offset_limit 3.0

# The select island's registers have their median over way 1's result bank
# in this netlist, and the nearest free sites lie in the channel west of it,
# 4.8 um away, so an island may lie up to 5 um from its aim.
set spare_offset_limit 5.0

# The gate and the buffer behind it put 33 ps at the fast corner and 61 ps at
# the slow one between the gate's clock pin and its SRAMs'. Each gate is fed
# one level higher than the SRAMs were, and straight from that net with no
# buffer of its own, so that the SRAMs are clocked about 25 ps before the
# registers' mean at the fast corner, as in release 1.3. Fed from the root
# net, the gates had tripled the partition's clock pin capacitance.
set memory_clock_levels 3
