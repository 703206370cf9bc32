# Packer spare cells, scan chains and their port buffers

# Make the spare groups first, so that their flops join the chains
source $::env(PACKER_SCRIPTS)/packer_spares.tcl
source $::env(PACKER_SCRIPTS)/scan_stitch.tcl

# The flow buffers the ports before the chains exist, when the top's own scan
# inputs have no load and its scan outputs hang on tie cells. The stitch then
# joins flops straight to those ports, so each gets its buffer here, placed at
# its pin, for the detailed placer to legalize.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  error "scan ports: buffer master BUFx2_ASAP7_75t_L not found"
}

proc scan_port_is_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"}]
}

proc scan_port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_buffer {block master name location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set top_chains {}
foreach group [split $::env(SCAN_CHAINS) " "] {
  lappend top_chains {*}[split [lindex [split $group :] 1] ,]
}

foreach chain $top_chains {
  # Put a buffer between the scan input and its first flop
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_term getNet]
  set loads [$in_net getITerms]
  if {!([llength $loads] == 1 && [scan_port_is_buffer [lindex $loads 0]])} {
    set buffer [scan_port_buffer $block $buffer_master "scan_in_buffer_$chain" [scan_port_location $in_term]]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $buffered
    puts "scan ports: buffered scan_in\[$chain\] ([llength $loads] loads)"
  }

  # Put a buffer between the last flop and the scan output
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan ports: scan_out\[$chain\] has no driver"
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {!([string match BUF* $driver_master] && [llength [$out_net getITerms]] == 1)} {
    set buffer [scan_port_buffer $block $buffer_master "scan_out_buffer_$chain" [scan_port_location $out_term]]
    set chain_end [odb::dbNet_create $block "scan_out_chain_$chain"]
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $chain_end
    }
    [$buffer findITerm A] connect $chain_end
    [$buffer findITerm Y] connect $out_net
    puts "scan ports: buffered scan_out\[$chain\]"
  }
}
