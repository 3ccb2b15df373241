# Netlist and parasitics of one level for flat timing: estimated from a placed DEF, or extracted from a routed one

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
suppress_message STA 1212
foreach liberty $::env(FLAT_LIBS) {
  read_liberty $liberty
}
read_def $::env(FLAT_DEF)

# Clock nets get the clock wire model only once the clocks are known.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLAT_SDC)
source [file join $::env(FLAT_PLATFORM) setRC.tcl]

set spef [file join $out_dir $::env(FLAT_LEVEL).spef]
if {$::env(FLAT_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(FLAT_PLATFORM) rcx_patterns.rules]
  write_spef $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}
write_verilog [file join $out_dir $::env(FLAT_LEVEL).v]
