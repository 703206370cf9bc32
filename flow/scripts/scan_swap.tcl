# Scan flop swap

# Swap every plain flop for the mux-D scan flop of the same drive. SDFH has
# two more pins than DFFHQN, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Collect the flops first, since rebuilding changes the instance list
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
    lappend flops [list $inst $drive]
  }
}
puts "scan swap: [llength $flops] flops to replace"

# Rebuild each flop as an LVT SDFH and tie its scan enable
set swapped 0
foreach entry $flops {
  lassign $entry inst drive
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_L"] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Stop if any plain flop is left
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    incr left
  }
}
if {$left > 0} {
  error "scan swap: $left flops left without scan"
}
puts "scan swap: $swapped flops now SDFH, scan enable on [$scan_enable getName]"
