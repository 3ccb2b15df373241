# Layout settings of the spare partition of release 1.3: the released
# partition's, read first, with the spare islands below.
source flow/config/mts_replica.tcl

# spare cells
# One module of 21 cells: the mix that this design's fixes need (the kit has
# no mux cell, so AO22 with a spare inverter on the select serves), a hold
# buffer and a flop that the tree reaches. Each island holds whole modules
# and its tie cells.
set spare_vt L
set spare_module {INVx1 4 BUFx2 2 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 AO22x1 2 XOR2x1 1 HB1xp67 1 DFFHQNx1 1}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
# The spare flops are on the clock net through placement and the tree
# build, and are then moved behind leaf buffers of their own (clock tree
# stage). A partition built with them off the net until then gave views on
# which the top missed setup by 47.5 ps on the global routes (run 17).
set spare_flops_on_clock_net 1

# An island lies at most 3 um from its aim and spans at most 15 um, so that
# no island is split round a macro.
set spare_offset_limit 3.0
set spare_extent_limit 15.0

# islands: name, registers served, registers left out, modules, slice by x,
# and the two macros whose channel it stands in, if any. Each way's island
# stands in the middle of its channel between the key and result banks,
# within reach of the way's compare, parity and BIST logic.
set spare_islands {
  {commita {u_commit_queue.*} {} 1 1/3}
  {commitb {u_commit_queue.*} {} 1 2/3}
  {commitc {u_commit_queue.*} {} 1 3/3}
  {way0 {g_bank?0?.* match_hit?0?* match_bad?0?*} {} 1 {} {g_bank?0?.u_key_bank.* g_bank?0?.u_result_bank.*}}
  {way1 {g_bank?1?.* match_hit?1?* match_bad?1?*} {} 1 {} {g_bank?1?.u_key_bank.* g_bank?1?.u_result_bank.*}}
  {way2 {g_bank?2?.* match_hit?2?* match_bad?2?*} {} 1 {} {g_bank?2?.u_key_bank.* g_bank?2?.u_result_bank.*}}
  {way3 {g_bank?3?.* match_hit?3?* match_bad?3?*} {} 1 {} {g_bank?3?.u_key_bank.* g_bank?3?.u_result_bank.*}}
  {select {read_* result_* match_result*} {} 1 {}}
  {hits {u_hit_bits.*} {} 1 {}}
  {lists {in_list_*} {} 1 {}}
}
