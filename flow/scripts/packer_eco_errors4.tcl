# ERRORS[4] on spare cells

# The metal-only change of release 1.2 (Interface specification, Credits):
# a sticky flag beside the status counters, its bit in the bridge's holding
# and snapshot registers, and a term in node 0's read data. Every new gate
# and flop is a spare cell of the base layout, and only their pins and the
# base nets named below change. The sign-off equivalence check compares the
# result with the synthesized patched RTL.
set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco errors4: instance $name not found"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco errors4: net $name not found"
  }
  return $net
}

# Net on a pin of a base cell
proc eco_pin_net {inst_name pin} {
  set net [[[eco_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco errors4: $inst_name/$pin is not connected"
  }
  return $net
}

# Move a pin to a net, freeing a spare and its old tie net first
set eco_touched {}
set eco_spares {}
proc eco_connect {inst_name pin net} {
  global eco_touched eco_spares
  set inst [eco_inst $inst_name]
  if {[string match spare_* $inst_name]} {
    dict set eco_spares $inst_name 1
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco errors4: $inst_name has no pin $pin"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set eco_touched [$net getName] 1
}

# A new net driven by a spare cell's output
proc eco_output {inst_name pin net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  eco_connect $inst_name $pin $net
  return $net
}

# Base nets
# credit_accept is merged into the egress counter's update by synthesis; the
# OA31 output named here equals it (checked by simulation of the release
# logic on random register values, and by sign-off's equivalence check).
set credit_pin_n [eco_pin_net {u_release_control/credit_pin$_SDFF_PN0_} QN]
set credit_accept [eco_pin_net u_release_control/_0844_ Y]
set reset_or_clear [eco_pin_net u_status_counters/_1597_ Y]
set hold_keep [eco_pin_net u_ring_bridge/_2430_ Y]
set strobe_n [eco_pin_net u_ring_bridge/_2164_ Y]
set ring_reset_n [eco_pin_net u_ring_bridge/_4028_ C]
set errors_low [eco_pin_net u_top_ring_node/_0988_ B]
set errors_group [eco_pin_net u_top_ring_node/_0987_ Y]
set read_old [eco_pin_net u_top_ring_node/_0986_ A2]

# Sticky flag beside the status counters:
# D = !(reset or clear) & (flag | (credit_pin & !credit_accept))
set flag_n [eco_pin_net spare_status_sdfhx1_0 QN]
# credit_pin's QN drives the flag through a spare buffer of the open
# group, 30 um from the flop, since the 155 um branch to the status group
# took its other loads over the slew limit (416 ps at SS).
set credit_pin_far [eco_output spare_open_bufx4_0 Y eco_errors4_credit_pin_n]
eco_connect spare_open_bufx4_0 A $credit_pin_n
set flag_keep [eco_output spare_status_oa21x2_0 Y eco_errors4_flag_keep_n]
eco_connect spare_status_oa21x2_0 A1 $credit_pin_far
eco_connect spare_status_oa21x2_0 A2 $credit_accept
eco_connect spare_status_oa21x2_0 B $flag_n
set flag_next [eco_output spare_status_nor2x1_0 Y eco_errors4_flag_next]
eco_connect spare_status_nor2x1_0 A $reset_or_clear
eco_connect spare_status_nor2x1_0 B $flag_keep
eco_connect spare_status_sdfhx1_0 D $flag_next
set flag [eco_output spare_status_invx2_0 Y eco_errors4_flag]
eco_connect spare_status_invx2_0 A $flag_n

# Holding bit beside the ring bridge, loaded when the keep term is low:
# D = load ? flag : hold
set hold_n [eco_pin_net spare_bridge_sdfhx1_1 QN]
set hold_load [eco_output spare_bridge_invx2_0 Y eco_errors4_hold_load]
eco_connect spare_bridge_invx2_0 A $hold_keep
set hold [eco_output spare_bridge_invx2_1 Y eco_errors4_hold]
eco_connect spare_bridge_invx2_1 A $hold_n
set hold_next [eco_output spare_bridge_ao22x1_0 Y eco_errors4_hold_next]
eco_connect spare_bridge_ao22x1_0 A1 $flag
eco_connect spare_bridge_ao22x1_0 A2 $hold_load
eco_connect spare_bridge_ao22x1_0 B1 $hold
eco_connect spare_bridge_ao22x1_0 B2 $hold_keep
eco_connect spare_bridge_sdfhx1_1 D $hold_next

# Snapshot bit on the ring clock, loaded with the strobe (low on strobe_n),
# cleared by the ring reset:
# D = reset_n & (strobe ? hold : snapshot)
set snapshot_n [eco_pin_net spare_bridge_sdfhx1_0 QN]
set ring_reset [eco_output spare_node0_invx2_1 Y eco_errors4_ring_reset]
eco_connect spare_node0_invx2_1 A $ring_reset_n
set snapshot_keep [eco_output spare_bridge_aoi21x1_0 Y eco_errors4_snapshot_keep]
eco_connect spare_bridge_aoi21x1_0 A1 $snapshot_n
eco_connect spare_bridge_aoi21x1_0 A2 $strobe_n
eco_connect spare_bridge_aoi21x1_0 B $ring_reset
set snapshot_next [eco_output spare_bridge_oa21x2_0 Y eco_errors4_snapshot_next]
eco_connect spare_bridge_oa21x2_0 A1 $hold
eco_connect spare_bridge_oa21x2_0 A2 $strobe_n
eco_connect spare_bridge_oa21x2_0 B $snapshot_keep
eco_connect spare_bridge_sdfhx1_0 D $snapshot_next

# ERRORS[4] in node 0's read data, beside the other read terms of bit 4.
# Bits 0 to 3 of ERRORS are read where the address group term and the low
# address term are both high, so bit 4 takes the snapshot under the same two.
set errors_n [eco_output spare_node0_nand2x1_0 Y eco_errors4_errors_n]
eco_connect spare_node0_nand2x1_0 A $errors_low
eco_connect spare_node0_nand2x1_0 B $errors_group
set read_term [eco_output spare_node0_nor2x1_0 Y eco_errors4_read_term]
eco_connect spare_node0_nor2x1_0 A $errors_n
eco_connect spare_node0_nor2x1_0 B $snapshot_n
set read_new [eco_output spare_node0_ao21x1_0 Y eco_errors4_read]
eco_connect spare_node0_ao21x1_0 A1 $read_term
eco_connect spare_node0_ao21x1_0 A2 $read_term
eco_connect spare_node0_ao21x1_0 B $read_old
eco_connect u_top_ring_node/_0986_ A2 $read_new

# Mark the spares in use and their tie nets again, so that no repair
# resizes or buffers them
dict for {name used} $eco_spares {
  [eco_inst $name] setDoNotTouch 1
}
dict for {name touched} $eco_touched {
  if {[string match spare_*_tie_* $name]} {
    [eco_net $name] setDoNotTouch 1
  }
}
puts "eco errors4: [dict size $eco_spares] spare cells in use: [lsort [dict keys $eco_spares]]"
puts "eco errors4: [dict size $eco_touched] nets with changed pins: [lsort [dict keys $eco_touched]]"
