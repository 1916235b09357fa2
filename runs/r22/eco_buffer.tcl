# Buffers on a routed level, ahead of the ECO's repair
#
# Run by the Makefile's slice ECO stage as the flow variant 'eco', on the
# threshold swaps' 5_0_vt_swap.odb (ECO_SOURCE) with the flow's extraction
# of the routed level (ECO_SPEF). It writes 5_0_buffered.odb, from which
# eco.tcl goes on, and the names of the nets that lost loads to a buffer
# (5_0_buffered.nets), whose extraction no longer fits them.
#
# This runs in a session of its own. After insert_buffer in the ECO's
# session, the global route of that session left the repair without a tree
# to a net's pins (RSZ-0074, on a net that no edit touched), and
# insert_buffer after the global route stopped in the placer's legal-site
# search (SIGFPE in pointOffMacro).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

if { ![file exists $::env(ECO_SPEF)] } {
  utl::error FLW 980 "no parasitics at $::env(ECO_SPEF)"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set changed_nets {}

# Clock sinks far from their leaf buffer. Sign-off limits the slew at every
# register's clock pin at TT, which the flow does not time; the slow
# corner's slew there is about 1.14 times TT's (r20's slice: 69.5 ps at SS
# for 61.0 ps at TT, at pipeline/s6_code[64], 22 um from its leaf buffer,
# whose other four sinks lie within 3 um of it). A sink whose slew at the
# first corner (slow) exceeds ECO_CLOCK_SINK_SLEW (ps) gets a buffer next
# to it.
proc pin_slew_max { pin scene } {
  sta::redirect_string_begin
  report_slews -scenes $scene $pin
  set text [sta::redirect_string_end]
  set worst ""
  foreach {whole value} [regexp -all -inline {:(-?[0-9.]+)} $text] {
    if { $worst eq "" || $value > $worst } {
      set worst $value
    }
  }
  if { $worst eq "" } {
    utl::error FLW 991 "no slew at $scene for [get_full_name $pin]: $text"
  }
  return $worst
}
if { [env_var_exists_and_non_empty ECO_CLOCK_SINK_SLEW] } {
  set scene [lindex $::env(CORNERS) 0]
  set sinks 0
  set far {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    incr sinks
    set slew [pin_slew_max $pin $scene]
    if { $slew > $::env(ECO_CLOCK_SINK_SLEW) } {
      lappend far $pin $slew
    }
  }
  set index 0
  foreach {pin slew} $far {
    lappend changed_nets [get_full_name [get_nets -of_objects $pin]]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      utl::error FLW 992 "[get_full_name $pin]: [llength $drivers] drivers on its clock net"
    }
    lassign [sta::pin_location [lindex $drivers 0]] x0 y0
    lassign [sta::pin_location $pin] x1 y1
    set x [expr { $x1 * 1e6 }]
    set y [expr { $y1 * 1e6 }]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pin \
      -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index]]
    $buffer setLocation [expr { round($x * [$block getDbUnitsPerMicron]) }] [expr { round($y * [$block getDbUnitsPerMicron]) }]
    $buffer setPlacementStatus PLACED
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    utl::info FLW 994 "[get_full_name $pin]: slew $slew ps at $scene, [format %.1f [expr { hypot($x1 - $x0, $y1 - $y0) * 1e6 }]] um from [get_full_name [lindex $drivers 0]]; [$buffer getName] at ([format %.2f $x], [format %.2f $y])"
    incr index
  }
  utl::info FLW 995 "$index of $sinks clock sinks over $::env(ECO_CLOCK_SINK_SLEW) ps at $scene buffered"
}

# High-fanout nets near the slew limit. After the full route of r20's
# slice, a scan-enable net of 82 clock gates read 330.8 ps at SS against
# 320, where the extraction that its repair read gave 282.7 ps. Every net of
# ECO_SPLIT_FANOUT loads or more with a load over ECO_SPLIT_SLEW (ps) at the
# first corner gets a buffer for the half of its loads farthest from the
# driver, placed at their centre. The ECO's repair, at the flow's 10% slew
# margin, sees the result. At a 20% margin it stopped at RSZ-0074 (no tree
# from the global routes to a net's pins) on 22 nets in turn.
if { [env_var_exists_and_non_empty ECO_SPLIT_SLEW] } {
  set scene [lindex $::env(CORNERS) 0]
  set split 0
  foreach net [get_nets -hierarchical *] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if { [llength $loads] < $::env(ECO_SPLIT_FANOUT) } {
      continue
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      continue
    }
    set worst 0
    foreach load $loads {
      set worst [expr { max($worst, [pin_slew_max $load $scene]) }]
    }
    if { $worst <= $::env(ECO_SPLIT_SLEW) } {
      continue
    }
    lassign [sta::pin_location [lindex $drivers 0]] x0 y0
    set distances {}
    foreach load $loads {
      lassign [sta::pin_location $load] x1 y1
      lappend distances [list [expr { abs($x1 - $x0) + abs($y1 - $y0) }] $load $x1 $y1]
    }
    set far [lrange [lsort -real -decreasing -index 0 $distances] 0 [expr { [llength $distances] / 2 - 1 }]]
    set x 0.0
    set y 0.0
    foreach entry $far {
      set x [expr { $x + [lindex $entry 2] * 1e6 / [llength $far] }]
      set y [expr { $y + [lindex $entry 3] * 1e6 / [llength $far] }]
    }
    lappend changed_nets [get_full_name $net]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) \
      -load_pins [lmap entry $far { lindex $entry 1 }] -buffer_name eco_splitbuf_$split -net_name eco_splitnet_$split]]
    $buffer setLocation [expr { round($x * [$block getDbUnitsPerMicron]) }] [expr { round($y * [$block getDbUnitsPerMicron]) }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 996 "[get_full_name $net]: [llength $loads] loads, worst $worst ps at $scene; [llength $far] behind [$buffer getName] at ([format %.2f $x], [format %.2f $y])"
    incr split
  }
  utl::info FLW 997 "$split nets split"
}

# The new buffers are legalised, every other cell stays
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets that lost loads, whose extraction the ECO must not read
set channel [open $::env(RESULTS_DIR)/5_0_buffered.nets w]
puts $channel [join [lsort -unique $changed_nets] \n]
close $channel
orfs_write_db $::env(RESULTS_DIR)/5_0_buffered.odb
