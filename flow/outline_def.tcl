# A routed level without its hardened partitions

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    odb::dbInst_destroy $inst
  }
}

write_def $::env(LAYOUT_OUTPUT)
