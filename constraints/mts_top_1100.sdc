# Top-level constraints of the 1.1 GHz speed grade, in ps and fF. They are
# those of release 1.0 with a 909 ps cycle: the neighbours keep their delays
# in ps, so each port path has 91 ps less inside the block.

# Sign-off sets SIGNOFF_MODE to func, shift or mbist. Synthesis and the layout
# flow use all, which keeps the functional clocks and leaves the test controls
# free, so that one run sees the paths of every mode.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift mbist all}} {
  error "SIGNOFF_MODE is $mode, expected func, shift, mbist or all"
}

# core clock, scan shift at 100 MHz on the same pin
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 909 [get_ports clk]
}

# Test clock. It is also defined in shift, where nothing uses it, because
# every register must have a clock in every mode.
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they take 10% either way.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# scan enable
if {$mode eq "shift"} {
  # Shift mode times only the chains, so the scan enable is held high.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode in {func mbist}} {
  # Functional and BIST modes never shift, so the scan enable is held low.
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lookups from the parser and results to the forwarding stage
set lookup_inputs [get_ports {lookup*_valid lookup*_key* lookup*_tag*}]
set_input_delay {*}$outside -max 400 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs

set result_outputs [get_ports {result*_valid result*_hit result*_tag* result*_data*}]
set_output_delay {*}$outside -max 450 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# learn channels and status, from and to the collector across the die
set learn_inputs [get_ports {learn*_valid learn*_op* learn*_key* learn*_data*}]
set_input_delay {*}$outside -max 550 $learn_inputs
set_input_delay {*}$outside -min 0 $learn_inputs

set south_outputs [get_ports {learn*_ready ack*_valid ack*_code* status_valid status_pipe* status_data*}]
set_output_delay {*}$outside -max 500 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# scan ports
# In shift the tester has 10 ns a bit and we give it 3 ns at each end. In the
# other modes the chain ends only carry the last flop of each chain, and we
# time them like the status ports.
if {$mode eq "shift"} {
  set scan_input_delay 3000
  set scan_output_delay 3000
} else {
  set scan_input_delay 550
  set scan_output_delay 500
}
set_input_delay {*}$outside -max $scan_input_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# test access port
# tms and tdi are sampled on the rising edge of tck and tdo changes on the
# falling edge, so the tester gets 4 ns of each 20 ns period at either end.
set tester [at_mean_arrival tck]
set_input_delay {*}$tester -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$tester -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tester -max 4000 [get_ports tdo]
set_output_delay {*}$tester -min 0 [get_ports tdo]

# resets
# rst_n is asynchronous and enters a two-flop synchronizer. We bound its wire
# to one clk period and drop hold, which has no meaning for it. The zero input
# delay only names a clock, so that the first stage counts as constrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously. We bound its tree to a quarter of the
# tck period and drop removal, which has no meaning for an unrelated pin.
set_max_delay 5000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# crossings
# Every bit between clk and tck enters the first stage of a two-flop
# synchronizer. We bound each crossing to one clk period and drop hold, since
# the two clocks have no phase relation.
set first_stages [get_pins {*sync*.first_stage*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to $first_stages
set_false_path -hold -from [get_clocks tck] -to $first_stages

# the same bound from clk into the synchronizers of the TAP
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $first_stages
