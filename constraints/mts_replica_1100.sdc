# Replica partition constraints of the 1.1 GHz speed grade, in ps and fF.
# They are those of release 1.0 with a 909 ps cycle and the same budgets in
# ps outside the partition, so 91 ps less is left inside.

# Sign-off sets SIGNOFF_MODE to func, shift or mbist. Synthesis and the layout
# flow use all, which keeps the functional clock and leaves the test controls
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

# core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 909 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# Timing views are written without the driving cells, because the top's own
# buffers drive these pins and a driver here would be counted twice there.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Partition budgets, counted from the mean clock arrival as at the top. Every
# input is registered at the edge and every output leaves from a register.
#
# lookup in 500: the top's budget is 400 outside its pin, and we leave 100
# for the top's port buffer and the wire across the west channel.
#
# result out 550: the top's budget is 450 outside its pin, and we leave 100
# for the wire across the east channel and the top's port buffer.
#
# list, reset and bist in 600: a top register's clock to output (about 60)
# and up to 250 um of buffered wire on M7 (about 250), with 290 to spare for
# the skew between the two trees. We keep 279 (909 - 600 - 30) from our pin
# to the input register, which sits at the edge.
#
# list min 30, reset and bist min 20: each is launched by a top register,
# whose clock to output alone is at least 30 at the fast corner, and then
# crosses the channel through the top's buffers. In flat timing of the
# earlier layout at the fast corner the earliest list bit reached our pin
# 48 after the mean arrival of our input registers, and the earliest BIST
# bit 38 (reset 154). We keep about 18 of that in hand. Flat timing across
# the levels checks the hold paths that this leaves. The lookup and scan
# inputs come from the top's own pins and keep 0.
#
# list_ack, list_done, age_hits, parity and bist_fail out 550: up to 250 um of
# buffered wire to a top register, its setup and the skew. We keep 329 for
# clock to output and our own output buffer.
#
# scan in and out 3500 in shift: the top's scan budget of 3000 plus 500 for
# the wire between the top's scan pins and ours. In the other modes the scan
# ports are timed like the list and bist ports.

set lookup_inputs [get_ports {lookup_valid lookup_key* lookup_tag*}]
set_input_delay {*}$outside -max 500 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs

set result_outputs [get_ports {result_valid result_hit result_tag* result_data*}]
set_output_delay {*}$outside -max 550 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

set list_inputs [get_ports {list_valid list_data*}]
set_input_delay {*}$outside -max 600 $list_inputs
set_input_delay {*}$outside -min 30 $list_inputs

set control_inputs [get_ports {reset bist_mode bist_write bist_read bist_addr* bist_data bist_clear bist_inject}]
set_input_delay {*}$outside -max 600 $control_inputs
set_input_delay {*}$outside -min 20 $control_inputs

set top_outputs [get_ports {list_ack list_done age_hits* parity_error* parity_bucket* bist_fail*}]
set_output_delay {*}$outside -max 550 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

if {$mode eq "shift"} {
  set scan_input_delay 3500
  set scan_output_delay 3500
} else {
  set scan_input_delay 600
  set scan_output_delay 550
}
set_input_delay {*}$outside -max $scan_input_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
