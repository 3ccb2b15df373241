# Layout settings of the top level, by stage

# outline
set outline_ratio {1 2.2}
set aspect_tolerance 0.05
set core_margin 1.08
set site asap7sc7p5t

# partitions, from south to north with the middle strip between the pairs
set partition_master mts_replica
set partition_stack {
  {u_replica0 R0}
  {u_replica1 R0}
  {u_replica2 MX}
  {u_replica3 MX}
}
set side_channel 11.34
set south_channel 10.8
set pair_channel 10.8
set north_margin 5.4
set channel_limit 12
set partition_grid 0.54
set partition_halo 1.08

# shadow macros, one row of way slices in the middle strip
set key_bank_master fakeram_256x64
set result_bank_master fakeram7_256x32
set macro_way_pattern {(\d+)}
set slice_channel 10.0
set slice_gap 2.0
set macro_halo 1.5
set macro_row_west_share 0.5

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_regions {
  {west u_replica0 {lookup0_*}}
  {west u_replica1 {lookup1_*}}
  {west u_replica2 {lookup2_*}}
  {west u_replica3 {lookup3_*}}
  {east u_replica0 {result0_*}}
  {east u_replica1 {result1_*}}
  {east u_replica2 {result2_*}}
  {east u_replica3 {result3_*}}
  {west strip {rst_n tck tms tdi tdo trst_n scan_*}}
  {south 0.02 0.98 {learn* ack* status_*}}
}
set clock_port clk
set clock_pin_edge west
set clock_pin_anchor strip
set clock_pin_position 0.5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9

# taps
set tap_distance 25

# power grid, M1 to M6 as in the partitions where cells stand
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m5_strap_offset 1.0
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set m6_strap_offset 1.0
# M7 carries each partition's current down to its M6 pins. At 2.7 um a pair
# no point of a pin is more than 1.35 um from a strap of its net.
set m7_strap_width 0.544
set m7_strap_pitch 2.7
set m6_m7_cut_pitch 0.078
# M8 carries the current across from the bump columns, so its straps are as
# wide as the LEF allows (2.0 um) and stand at its 1.0 um spacing of wide
# metal.
set m8_strap_width 2.0
set m8_strap_pitch 6.0
set m8_strap_offset 2.0
set m8_m9_cut_pitch 0.114
# Bump columns and rows stand on the bump pitch, with each bump's pad at
# least its own half width inside the die.
set bump_pitch 50.0
set bump_edge_margin 10.0
# A bump's pad, and the distance between its feed points along each strap
# in the drop analysis
set bump_pad 16.0
set bump_pad_points 6.4
set m9_strap_width 1.6
set m9_strap_spacing 4.0
set m9_straps_per_bump 7
set supply_pin_layer M9

# scan
set scan_flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$}
set scan_flop_replacement {SDFHx\1_ASAP7_75t_\2}
set scan_master_pattern {^SDFHx}
set scan_exclude {u_reset_sync* u_tap*}
set scan_sync_first_stage {*.first_stage*}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx4f_ASAP7_75t_L
set scan_chain_count 6
set scan_chain_limit 1000
set scan_band_height 5.4

# placement
set place_density 0.62

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_buffer_pattern {^BUFx}
set clock_max_skew 30
set clock_estimate_layer M5
set memory_clock_pin clk
set memory_clock_levels 2

# timing repair after the tree
set setup_margin 0
set hold_margin 10
# The placement estimate of the top's tree, eleven levels deep, set its
# registers up to twice as far apart as extraction does, and hold repair
# after the tree then put up to 100 ps too much on the port paths, out of
# their setup margin. Hold is repaired on the global routes instead.
set clock_tree_hold_repair 0
set hold_buffers {HB*_ASAP7_75t_*}
set hold_buffer_percent 40

# global route: layer ranges and the share of their tracks held back, and the
# worst setup slack in ps from which detailed routing may start
set route_layer_adjustment {}
set route_least_setup_slack -30

# fill
set fill_cells {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}
