# Netlist helpers shared by the scan scripts

proc port_net { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 910 "no port $port"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc is_tie { inst } {
  return [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc driven_by_tie { net } {
  set driver [net_driver $net]
  return [expr { $driver != "NULL" && [is_tie [$driver getInst]] }]
}

# Removes a net that drives nothing, with its tie cell
proc remove_if_unloaded { block net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] } {
    return
  }
  set driver [net_driver $net]
  if { $driver != "NULL" && [is_tie [$driver getInst]] } {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# The pin that an output port really takes its value from: the input of the
# first cell behind the port buffers, or the port itself
proc port_sink { bterm } {
  set net [$bterm getNet]
  set sink $bterm
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

# The net that carries an input port's value past the port buffers
proc port_source_net { block bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]] } {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Scan flops in snake order, one clock branch after another
# Each entry is {band key name inst}, where key runs east on even bands and
# west on odd ones. Flops behind one clock gate are clocked alike, while a
# gated branch and the free flops differ by the insertion delay below the
# gate, so a hop between them needs hold delay in shift. Each branch is
# walked as one run of the snake, and the runs follow in the order of their
# mean place along it.
proc branch_snake { flops } {
  set flops [lsort -integer -index 1 [lsort -index 2 $flops]]
  set flops [lsort -integer -index 0 $flops]
  set branches [dict create]
  set position 0
  foreach entry $flops {
    set clock_net [[[lindex $entry 3] findITerm CLK] getNet]
    set branch [expr { $clock_net == "NULL" ? "" : [$clock_net getName] }]
    dict lappend branches $branch [list $position [lindex $entry 3]]
    incr position
  }
  set runs {}
  dict for {branch members} $branches {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend runs [list [expr { double($sum) / [llength $members] }] $members]
  }
  set ordered {}
  foreach run [lsort -real -index 0 $runs] {
    foreach member [lindex $run 1] {
      lappend ordered [lindex $member 1]
    }
  }
  utl::info FLW 924 "[llength $ordered] scan flops in [dict size $branches] clock branches"
  return $ordered
}

# Port buffers
# A port counts as buffered when its net holds one buffer and nothing else,
# or, for an output, a tie cell. Unread inputs and clock ports are left alone.
proc port_is_buffered { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] eq "CLOCK" } {
    return 1
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    return 1
  }
  if { [llength $iterms] != 1 } {
    return 0
  }
  set inst [[lindex $iterms 0] getInst]
  return [expr { [is_buffer $inst] || ([$bterm getIoType] eq "OUTPUT" && [is_tie $inst]) }]
}

# Puts a buffer between a port and the logic on its net, at the port's
# place, for the detailed placer to legalise
proc buffer_port { block bterm master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 912 "no cell $master_name for port buffers"
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master "port_buffer_[string map {[ _ ] _} $name]"]
  set other [odb::dbNet_create $block "port_net_[string map {[ _ ] _} $name]"]
  if { [$bterm getIoType] eq "OUTPUT" } {
    $bterm disconnect
    $bterm connect $other
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $other
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $other
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $other
  }
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
