# Top-level scan chains, stitched by location after global placement
# Chain k (0 to 7) runs from scan_in[k] through a segment of the spine's clk
# flops and then through chain k of slices 0, 1, 2 and 3 to scan_out[k]. Chain 8
# holds the pclk flops alone, so no chain changes clock and none needs a lockup.
source $::env(FLOW_ROOT)/flow/common/netlist_procs.tcl

set block [ord::get_db_block]
set core_chains 8
set apb_chain 8

# Slices in chain order
set slices [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "book_slice" } {
    regexp {[0-9]+} [$inst getName] index
    dict set slices $index $inst
  }
}
if { [lsort -integer [dict keys $slices]] != {0 1 2 3} } {
  utl::error FLW 930 "slices found: [dict keys $slices], expected 0 to 3"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Moves a pin to another net and drops the net it leaves if nothing reads it
proc reconnect { block iterm net } {
  set old_net [$iterm getNet]
  if { $old_net == $net } {
    return
  }
  if { $old_net != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  if { $old_net != "NULL" } {
    remove_if_unloaded $block $old_net
  }
}

# Scan flops by clock, each list in snake order over bands of rows
set core [$block getCoreArea]
set band_height [ord::microns_to_dbu $::env(SCAN_BAND_UM)]
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr { ($y - [$core yMin]) / $band_height }]
  set entry [list $band [expr { $band % 2 ? -$x : $x }] [$inst getName] $inst]
  switch -- [clock_port [[$inst findITerm CLK] getNet]] {
    clk { lappend clk_flops $entry }
    pclk { lappend pclk_flops $entry }
    default { utl::error FLW 931 "[$inst getName] is clocked by neither clk nor pclk" }
  }
}
set clk_flops [branch_snake $clk_flops]
set pclk_flops [branch_snake $pclk_flops]

proc port_bit { block name index } {
  set bterm [$block findBTerm "$name\[$index\]"]
  if { $bterm == "NULL" } {
    utl::error FLW 932 "no port $name\[$index\]"
  }
  return $bterm
}

# Links the flops into a chain from a net, and returns the net that leaves it
proc link_flops { block previous members } {
  foreach flop $members {
    reconnect $block [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  return $previous
}

# A synchroniser's first stage may be metastable, so it never ends a chain or
# a spine segment: the nearest other flop takes the last place.
proc last_not_sync { members } {
  set pattern $::env(SCAN_SYNC_FIRST_STAGE)
  if { ![string match $pattern [[lindex $members end] getName]] } {
    return $members
  }
  set index [expr { [llength $members] - 2 }]
  while { $index >= 0 && [string match $pattern [[lindex $members $index] getName]] } {
    incr index -1
  }
  if { $index < 0 } {
    utl::error FLW 935 "a chain segment holds only synchroniser first stages"
  }
  set moved [lindex $members $index]
  return [linsert [lreplace $members $index $index] end $moved]
}

# Core chains
set total [llength $clk_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $total / $core_chains }]
  set last [expr { ($chain + 1) * $total / $core_chains - 1 }]
  set previous [port_source_net $block [port_bit $block $::env(SCAN_IN_PORT) $chain]]
  set previous [link_flops $block $previous [last_not_sync [lrange $clk_flops $first $last]]]

  foreach index {0 1 2 3} {
    set slice [dict get $slices $index]
    reconnect $block [$slice findITerm "$::env(SCAN_IN_PORT)\[$chain\]"] $previous
    set shift_out [$slice findITerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set previous [$shift_out getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$slice getName]_scan_out_$chain"]
      $shift_out connect $previous
    }
  }

  set sink [port_sink [port_bit $block $::env(SCAN_OUT_PORT) $chain]]
  if { [$sink getNet] != $previous } {
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $previous
    if { $old_net != "NULL" } {
      remove_if_unloaded $block $old_net
    }
  }
  utl::info FLW 933 "scan chain $chain: [expr { $last - $first + 1 }] spine flops, then slices 0 to 3"
}

# APB chain
set members $pclk_flops
if { ![llength $members] } {
  utl::error FLW 934 "no pclk scan flops"
}
set members [last_not_sync $members]
set previous [port_source_net $block [port_bit $block $::env(SCAN_IN_PORT) $apb_chain]]
set previous [link_flops $block $previous $members]
set sink [port_sink [port_bit $block $::env(SCAN_OUT_PORT) $apb_chain]]
if { [$sink getNet] != $previous } {
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if { $old_net != "NULL" } {
    remove_if_unloaded $block $old_net
  }
}
utl::info FLW 936 "scan chain $apb_chain: [llength $members] pclk flops"
