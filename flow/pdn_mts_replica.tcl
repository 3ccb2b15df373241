# Power grid of the replica partition

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 rails to M6 straps, whose shapes are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $settings::supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $settings::rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $settings::rail_width -followpins
add_pdn_stripe -grid core -layer M5 \
  -width $settings::m5_strap_width -spacing $settings::m5_strap_spacing \
  -pitch $settings::m5_strap_pitch -offset $settings::m5_strap_offset
add_pdn_stripe -grid core -layer M6 \
  -width $settings::m6_strap_width -spacing $settings::m6_strap_spacing \
  -pitch $settings::m6_strap_pitch -offset $settings::m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M5 straps of the core grid run on over the macros and reach their M4
# pins there. The floorplan keeps the macro edges clear of the straps, since a
# strap that straddles an edge gets no vias.
set halo $settings::macro_halo
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report [file join $report_dir pdn_failed_vias.txt]
