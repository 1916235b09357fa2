# Threshold swaps on a routed database
#
# The platform's three cell libraries draw every cell alike but for the
# threshold implant (LVTN/LVTP, RVTN/RVTP, SLVTN/SLVTP): sizes, pins and
# obstructions are the same. A cell swapped to another threshold therefore
# keeps its place and its wires, and the layout needs no new routing, only a
# new GDS. The slice's ECO stage runs them in eco_vt.tcl, ahead of the
# repair in eco.tcl, which moves cells and routes again.
#
# Order from slow to fast: RVT (_R), LVT (_L), SLVT (_SL).

set ::vt_order {R L SL}

# The threshold of a master name, or "" for a macro or a cell of no flavour
proc vt_of { master_name } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt] } {
    return $vt
  }
  return ""
}

proc vt_base { master_name } {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  return $base
}

# The same cell at the next threshold up (step 1, faster) or down (step -1)
proc vt_neighbour { master_name step } {
  set vt [vt_of $master_name]
  if { $vt eq "" } {
    return ""
  }
  set index [expr { [lsearch $::vt_order $vt] + $step }]
  if { $index < 0 || $index >= [llength $::vt_order] } {
    return ""
  }
  return "[vt_base $master_name]_ASAP7_75t_[lindex $::vt_order $index]"
}

# Cells in the clock network are left alone: a swap there moves the tree's
# arrivals, which the ECO does not rebalance.
proc vt_in_clock_network { inst } {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      return 1
    }
  }
  return 0
}

# Cells by threshold, without fillers and taps
proc vt_count { block } {
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    set vt [vt_of [$master getName]]
    if { $vt eq "" } {
      set vt other
    }
    dict incr counts $vt
  }
  return $counts
}

proc vt_report { block label } {
  set counts [vt_count $block]
  set cells [expr { [dict get $counts R] + [dict get $counts L] + [dict get $counts SL] }]
  utl::info FLW 960 [format "%s: RVT %d, LVT %d, SLVT %d (%.1f%% of %d cells)" $label \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr { 100.0 * [dict get $counts SL] / max($cells, 1) }] $cells]
}

# Worst hold slack at any corner through any output of the instance
proc vt_hold_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Setup repair by threshold alone. Each round takes the endpoints under
# setup_margin (the slow corner decides) and moves every cell on their worst
# paths one threshold faster, unless the cell's hold slack at any corner was
# under hold_guard at the round's start or the SLVT share would pass
# slvt_share. Clock-network cells and macros are never swapped. Rounds stop
# when no endpoint misses, when a round finds nothing to swap, or after
# max_rounds. Returns the swapped instances' names.
proc vt_swap_setup { block setup_margin hold_guard slvt_share max_rounds } {
  set swapped [dict create]
  set counts [vt_count $block]
  set cells [expr { [dict get $counts R] + [dict get $counts L] + [dict get $counts SL] }]
  set slvt [dict get $counts SL]
  set slvt_limit [expr { int($slvt_share * $cells) }]
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
    if { [llength $paths] == 0 } {
      utl::info FLW 961 "threshold round $round: no endpoint under [format %.1f $setup_margin] ps"
      break
    }
    set worst [get_property [lindex $paths 0] slack]
    set endpoints [llength $paths]
    # The cells of every path are collected before the first swap, since a
    # swap invalidates the paths that the timer returned
    set candidates [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] eq "output" } {
          dict set candidates [get_full_name [$pin instance]] 1
        }
      }
    }
    unset paths
    # Hold slacks and clock membership are read before the first swap too,
    # so that the round costs one timing update instead of one a cell
    set eligible {}
    foreach inst_name [dict keys $candidates] {
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" } {
        continue
      }
      set faster [vt_neighbour [[$inst getMaster] getName] 1]
      if { $faster eq "" } {
        continue
      }
      set sta_inst [get_cells $inst_name]
      if { [vt_in_clock_network $sta_inst] || [vt_hold_slack $sta_inst] < $hold_guard } {
        continue
      }
      lappend eligible $inst_name $faster
    }
    set round_swaps [dict create]
    foreach {inst_name faster} $eligible {
      if { [vt_of $faster] eq "SL" && $slvt >= $slvt_limit } {
        continue
      }
      set sta_inst [get_cells $inst_name]
      set lib_cell [get_lib_cells -quiet */$faster]
      if { $lib_cell eq "" } {
        continue
      }
      replace_cell $sta_inst [lindex $lib_cell 0]
      dict set round_swaps $inst_name 1
      dict set swapped $inst_name 1
      if { [vt_of $faster] eq "SL" } {
        incr slvt
      }
    }
    # The timer's incremental worst slack went stale over a round of
    # thousands of swaps (-556.6 ps reported where a new session read
    # -42.5 ps on r11's slice), so delays are computed afresh after each
    sta::delays_invalid
    utl::info FLW 962 [format "threshold round %d: %d endpoints under %.1f ps, worst %.1f ps; %d cells swapped faster" \
      $round $endpoints $setup_margin $worst [dict size $round_swaps]]
    if { [dict size $round_swaps] == 0 } {
      break
    }
  }
  return [dict keys $swapped]
}

# The pins over their slew limit, from the report's lines that end in
# (VIOLATED); the first word of each is the pin
proc vt_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

# Slew repair by threshold alone: the driver of each pin over its slew limit
# goes one threshold faster, up to max_rounds times.
proc vt_swap_slew { block max_rounds } {
  set swapped 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set drivers [dict create]
    foreach name [vt_slew_violators] {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        set pin [get_ports -quiet $name]
      }
      if { $pin eq "" } {
        utl::error FLW 964 "the slew report names $name, which is no pin"
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [$driver instance]] 1
      }
    }
    set round_swaps 0
    foreach inst_name [dict keys $drivers] {
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" } {
        continue
      }
      set faster [vt_neighbour [[$inst getMaster] getName] 1]
      set lib_cell [expr { $faster eq "" ? "" : [get_lib_cells -quiet */$faster] }]
      if { $lib_cell eq "" } {
        continue
      }
      replace_cell [get_cells $inst_name] [lindex $lib_cell 0]
      incr round_swaps
    }
    sta::delays_invalid
    utl::info FLW 963 "slew round $round: [dict size $drivers] drivers over the limit, $round_swaps swapped faster"
    incr swapped $round_swaps
    if { $round_swaps == 0 } {
      break
    }
  }
  return $swapped
}
