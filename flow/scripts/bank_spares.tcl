# Bank spare cells

# Seventeen groups of 29 cells, about 2% of the bank's placed cells: one
# beside each lane queue, the aligner, the scoreboard, the read path and the
# ring node, and nine where the logic is farthest from them
set spare_groups 17
set spare_mix {
  SDFHx1_ASAP7_75t_L 4
  INVx2_ASAP7_75t_R 3
  BUFx4_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 2
  OAI21x1_ASAP7_75t_R 2
  AO21x1_ASAP7_75t_R 2
  OA21x2_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 2
  OA211x2_ASAP7_75t_R 1
}
set spare_anchors {
  {queue0 {queue\[0\].u_queue*} core}
  {queue1 {queue\[1\].u_queue*} core}
  {queue2 {queue\[2\].u_queue*} core}
  {queue3 {queue\[3\].u_queue*} core}
  {aligner u_write_path* core}
  {scoreboard u_scoreboard* core}
  {read u_read_path* core}
  {ring u_ring_node* ring}
}
set spare_clocks {core clk ring ring_clk}
source [file dirname [info script]]/spare_cells.tcl
