# Netlist and placement-estimated parasitics of one placed level, for flat timing before routing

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

estimate_parasitics -placement -spef_file [file join $out_dir $::env(FLAT_LEVEL).spef]
write_verilog [file join $out_dir $::env(FLAT_LEVEL).v]
