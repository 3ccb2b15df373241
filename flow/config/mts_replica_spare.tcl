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

# islands: name, registers served, registers left out, modules, slice by x
set spare_islands {
  {commitw {u_commit_queue.*} {} 2 1/2}
  {commite {u_commit_queue.*} {} 2 2/2}
  {matchw {match_* hash_* in_lookup_* parity_*} {} 1 1/2}
  {matche {match_* hash_* in_lookup_* parity_*} {} 1 2/2}
  {select {read_* result_* sweep_*} {} 1 {}}
  {hits {u_hit_bits.*} {} 1 {}}
  {lists {in_list_*} {} 1 {}}
}
