# Top spare cells

# Thirty groups of 15 cells, about 2% of the top's placed cells: one beside
# each ingress port, the lane credits, line open, release, the flit register,
# the status counters, the ring bridge and node 0, and nineteen where the
# logic is farthest from them. The groups are half the bank's, so that they
# reach along the strips.
set spare_groups 30
set spare_mix {
  SDFHx1_ASAP7_75t_L 2
  INVx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
}
set spare_anchors {
  {ingress0 {lane\[0\].u_ingress_port*} core}
  {ingress1 {lane\[1\].u_ingress_port*} core}
  {ingress2 {lane\[2\].u_ingress_port*} core}
  {ingress3 {lane\[3\].u_ingress_port*} core}
  {credits {lane\[?\].u_lane_credits*} core}
  {open u_open_control* core}
  {release u_release_control* core}
  {flit u_flit_assembly* core}
  {status u_status_counters* core}
  {bridge u_ring_bridge* ring}
  {node0 u_top_ring_node* ring}
}
set spare_clocks {core clk ring ring_clk}
source [file dirname [info script]]/spare_cells.tcl
