# Layout settings of the spare top of release 1.3: the grade's top, read
# first, with the spare islands below.
source flow/config/mts_top_1100.tcl

# spare cells, in modules of 21 as in the partition
set spare_vt L
set spare_module {INVx1 4 BUFx2 2 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 AO22x1 2 XOR2x1 1 HB1xp67 1 DFFHQNx1 1}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
# The spare flops stay off the clock net until the tree is built, so that
# they do not shape it (run 15).
set spare_flops_on_clock_net 0

# An island lies at most 3 um from its aim and spans at most 15 um.
set spare_offset_limit 3.0
set spare_extent_limit 15.0

# islands: name, registers served, registers left out, modules, slice by x
set spare_islands {
  {enginew {u_engine.*} {u_engine.u_search.* u_engine.u_config.* u_engine.u_completion.* u_engine.u_shadow.*} 2 1/2}
  {enginee {u_engine.*} {u_engine.u_search.* u_engine.u_config.* u_engine.u_completion.* u_engine.u_shadow.*} 2 2/2}
  {searchw {u_engine.u_search.*} {} 1 1/2}
  {searche {u_engine.u_search.*} {} 1 2/2}
  {configw {u_engine.u_config.*} {} 1 1/2}
  {confige {u_engine.u_config.*} {} 1 2/2}
  {complete {u_engine.u_completion.* u_engine.u_shadow.*} {} 1 {}}
  {queuea {u_request_queue*} {} 1 1/4}
  {queueb {u_request_queue*} {} 1 2/4}
  {queuec {u_request_queue*} {} 1 3/4}
  {queued {u_request_queue*} {} 1 4/4}
  {south {south_list_*} {} 1 {}}
  {north {north_list_*} {} 1 {}}
}
