# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_in_port [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set scan_out_port [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# Find the scan flops of each domain. SCAN_CHAINS lists CLOCK:CHAIN,CHAIN,
# and chain c runs from SCAN_IN_PORT[c] to SCAN_OUT_PORT[c].
set domain_of {}
set domains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock chains
  lappend domains $clock [split $chains ,]
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain_of $inst $clock
    }
  }
}
set unassigned 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
    puts "scan stitch: [$inst getName] is clocked by no chain domain"
    incr unassigned
  }
}
if {$unassigned > 0} {
  error "scan stitch: $unassigned scan flops outside every domain"
}

# Mark synchronizer first stages, taken broadly as flops with a flop of another
# domain within a few gates of D (the reset gating sits in between). No chain
# may end on one.
proc scan_source_flops {net depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [list $inst]
  }

  # Stop at hard macros, whose hundreds of inputs would make the search blow up
  if {[[$inst getMaster] isBlock]} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found {*}[scan_source_flops [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}
set first_stage {}
dict for {inst clock} $domain_of {
  foreach source [scan_source_flops [[$inst findITerm D] getNet] 4] {
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
      dict set first_stage $inst 1
    }
  }
}
puts "scan stitch: [dict size $first_stage] synchronizer first stages kept off chain ends"

# Order a domain in horizontal bands of alternating direction, about two flop pitches tall
proc scan_serpentine {insts area dbu} {
  set band [expr {max(1.08, sqrt(2.0 * $area / max(1, [llength $insts])))}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Connect an input pin to the net of an output pin, creating the net if needed
proc scan_net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

dict for {clock chains} $domains {
  set members {}
  dict for {inst domain} $domain_of {
    if {$domain eq $clock} {
      lappend members $inst
    }
  }
  set ordered [scan_serpentine $members $core_area $dbu]
  set count [llength $chains]
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  if {$size > $chain_limit} {
    error "scan stitch: $clock needs chains of $size flops, over the limit of $chain_limit"
  }

  foreach chain $chains {
    set part [lrange $ordered 0 [expr {$size - 1}]]
    set ordered [lrange $ordered $size end]

    # Move the last flop that is no synchronizer first stage to the chain end
    set last [expr {[llength $part] - 1}]
    set k $last
    while {$k >= 0 && [dict exists $first_stage [lindex $part $k]]} {
      incr k -1
    }
    if {$k < 0} {
      error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    if {$k != $last} {
      set held [lindex $part $k]
      set part [lreplace $part $k $k]
      lappend part $held
    }

    # Stitch scan_in, the flops in order, and scan_out
    set in_net [[$block findBTerm "${scan_in_port}\[$chain\]"] getNet]
    [[lindex $part 0] findITerm SI] connect $in_net
    for {set k 1} {$k < [llength $part]} {incr k} {
      set previous [[lindex $part [expr {$k - 1}]] findITerm QN]
      [[lindex $part $k] findITerm SI] connect [scan_net_of $block $previous]
    }
    set out_term [$block findBTerm "${scan_out_port}\[$chain\]"]
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect [scan_net_of $block [[lindex $part end] findITerm QN]]

    # Remove the tie cell that held the output low in the RTL
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [$tie_net getITermCount] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    puts "scan stitch: chain $chain on $clock, [llength $part] flops, ends at [[lindex $part end] getName]"
  }
}
