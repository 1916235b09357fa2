# Scan chains stitched by location, after global placement
source $::env(FLOW_ROOT)/flow/common/netlist_procs.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set sync_first_stage [env_var_or_empty SCAN_SYNC_FIRST_STAGE]

# Scan flops in snake order, one clock branch after another
# The core is cut into bands a few rows tall. Cutting the snake into equal
# pieces keeps each chain local and the chains within one flop of each
# other in length.
set core [$block getCoreArea]
set band_height [expr { [ord::microns_to_dbu $::env(SCAN_BAND_UM)] }]
set entries {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr { ($y - [$core yMin]) / $band_height }]
  lappend entries [list $band [expr { $band % 2 ? -$x : $x }] [$inst getName] $inst]
}
set flops [branch_snake $entries]
set total [llength $flops]
if { $total < $chains } {
  utl::error FLW 920 "$total scan flops for $chains chains"
}

for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $total / $chains }]
  set last [expr { ($chain + 1) * $total / $chains - 1 }]
  set members [lrange $flops $first $last]

  # A chain must not end on a synchroniser's first stage, whose output may
  # be metastable at scan_out. The nearest other flop takes the last place.
  if { $sync_first_stage != "" && [string match $sync_first_stage [[lindex $members end] getName]] } {
    for { set index [expr { [llength $members] - 2 }] } { $index >= 0 } { incr index -1 } {
      if { ![string match $sync_first_stage [[lindex $members $index] getName]] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 921 "chain $chain holds only synchroniser first stages"
    }
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
  }

  # scan_in, then QN to SI along the chain, then scan_out
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 922 "no scan ports for chain $chain"
  }
  set previous [port_source_net $block $scan_in]
  foreach flop $members {
    set shift_in [$flop findITerm SI]
    if { [$shift_in getNet] != "NULL" } {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  set sink [port_sink $scan_out]
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if { $old_net != "NULL" } {
    remove_if_unloaded $block $old_net
  }
  utl::info FLW 923 "scan chain $chain: [llength $members] flops"

  # The placer buffered the ports before the chains existed, so the scan
  # ports get their buffers here
  foreach bterm [list $scan_in $scan_out] {
    if { ![port_is_buffered $bterm] } {
      buffer_port $block $bterm BUFx2_ASAP7_75t_L
    }
  }
}

# Buffers that timing-driven placement added join the supply nets
global_connect
