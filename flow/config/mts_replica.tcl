# Layout settings of the replica partition, by stage

# outline
set utilization 54
set utilization_tolerance 2
# Cell area that layout adds to the scan netlist (port buffers, repair, the
# tree and the hold buffers), as a share of it, so that the final layout
# lands on the utilization above. 14% in the run of the scan reorder.
set layout_growth 0.14
set outline_ratio {2.5 1}
set aspect_tolerance 0.05
set core_margin 1.08
set site asap7sc7p5t

# macro row
set key_bank_master fakeram_256x64
set result_bank_master fakeram7_256x32
set macro_way_pattern {(\d+)}
set slice_channel 10.0
set slice_gap 2.0
set macro_halo 1.5
set macro_row_west_share 0.4
set macro_row_edge south

# pins
# M4 alone on the west and east edges, because the top mirrors two of the
# four copies, and M4 and M6 tracks cannot both map onto tracks in a mirror.
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}
set pin_regions {
  {west 0.05 0.95 {lookup_*}}
  {east 0.05 0.95 {result_*}}
  {north 0.02 0.2 {scan_*}}
  {north 0.05 0.95 {list_* age_hits* parity_* bist_* reset}}
}
set clock_port clk
set clock_pin_edge north
set clock_pin_position 0.5

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_signal_layer M6

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m5_strap_offset 1.0
# The M6 pairs are the partition's supply pins and also carry the top's
# current across it, so they take the widest M6 the LEF allows.
set m6_strap_width 0.544
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set m6_strap_offset 1.0
set supply_pin_layer M6
set top_supply_layer M6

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
set scan_chain_count 4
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
set clock_tree_hold_repair 1
set hold_buffers {HB*_ASAP7_75t_*}
set hold_buffer_percent 40

# global route: layer ranges and the share of their tracks held back, and the
# worst setup slack in ps from which detailed routing may start
set route_layer_adjustment {}
set route_least_setup_slack -30

# fill
set fill_cells {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}
