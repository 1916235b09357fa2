# Timing and electrical ECO on a routed level
#
# Run by the Makefile's eco stages through the flow's 'run' target, as the
# flow variant 'eco'. It reads the routed database (ECO_SOURCE, the base
# variant's 6_final.odb, or the threshold swaps' 5_0_vt_swap.odb written by
# eco_vt.tcl from it) and the flow's extraction of the routed database
# (ECO_SPEF). It repairs slew, capacitance, setup and hold on those
# parasitics, legalises only the new and resized cells, reroutes the nets
# whose pins changed or moved, fills again and writes 5_route.odb and
# 5_route.sdc into this folder's results, from which the flow's finish stage
# writes the final layout.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
source $::env(FLOW_ROOT)/flow/common/netlist_procs.tcl
# vt_base, so that a threshold swap by the repair counts as no change
source $::env(FLOW_ROOT)/flow/common/vt_swap.tcl

# Cells before the ECO, by name, with master and place. The master is
# recorded without its threshold, so that a threshold swap, which keeps the
# cell's outline and pins, counts as no change.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [vt_base [[$inst getMaster] getName]] [$inst getLocation]]
}

# Wire parasitics for the nets that the repair changes, as the level's flow
# sets them
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Global routes for every net, as the route stage builds them. The repair
# reads a net's routes to buffer it (with the extraction alone it can only
# resize, and r10's slice stayed at -90 ps), and estimates from them the
# nets that it changes; the routes also guide the detailed route of those
# nets. The flow's extraction is read afterwards, so that every net the
# repair leaves alone keeps its extracted parasitics.
# The flow's extraction of the routed database is read for each corner: with
# one read for both, the fast corner's hold came out 6 ps off sign-off's.
proc read_parasitics {} {
  estimate_parasitics -global_routing
  if { ![file exists $::env(ECO_SPEF)] } {
    utl::error FLW 980 "no parasitics at $::env(ECO_SPEF)"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]
read_parasitics

# Constraints as the flow's timing repair reads them after the tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
utl::info FLW 981 "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

# Repair: electrical first, then setup, then hold
repair_design_helper
repair_timing_helper -setup -max_iterations $::env(ECO_SETUP_MOVES)
if { [catch { repair_timing_helper -hold -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) } message] } {
  utl::warn FLW 982 "hold repair stopped: $message"
}
utl::info FLW 985 "after repair, before routing (changed nets estimated):"
report_worst_slack -max
report_worst_slack -min

# Port buffers
# Scan stitching after the placer's port buffering left scan ports on the
# chain's flops, which sign-off's electrical check rejects (r11's scan_out[1]).
# They go in after the repair and its reports, since an edit of the netlist
# by odb leaves the parasitics inconsistent (EST-0104), and ahead of the
# legalisation and routing of the changed cells.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net isSpecial] || [port_is_buffered $bterm] } {
    continue
  }
  buffer_port $block $bterm BUFx2_ASAP7_75t_L
  incr port_buffers
}
utl::info FLW 989 "$port_buffers ports buffered"

# Only new and resized cells are legalised: every other cell is locked.
# The global routes of the nets whose cells move are updated after it.
global_route -start_incremental
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [vt_base [[$inst getMaster] getName]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [vt_base [[$inst getMaster] getName]] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# Pins named by ECO_REROUTE_PINS (the level's config) lose their nets'
# wires as well. The router stopped at them with DRT-1231 (a pin without
# access point) in an earlier run of this stage, on nets that the ECO did
# not touch, next to cells that it did. ECO_RETRY_PINS holds those of this
# run's earlier attempts (eco_route_retry.sh).
proc find_iterm { block full_name } {
  set slash [string last / $full_name]
  set inst_name [string range $full_name 0 [expr { $slash - 1 }]]
  set pin_name [string range $full_name [expr { $slash + 1 }] end]
  set plain [string map {\\ ""} $inst_name]
  foreach name [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]] {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      return [$inst findITerm $pin_name]
    }
  }
  return "NULL"
}
foreach pin_name [concat [env_var_or_empty ECO_REROUTE_PINS] [env_var_or_empty ECO_RETRY_PINS]] {
  set iterm [find_iterm $block $pin_name]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 987 "ECO_REROUTE_PINS names $pin_name, which is no connected pin"
  }
  set net [$iterm getNet]
  utl::info FLW 988 "$pin_name: [$net getName] is routed again"
  dict set touched [$net getName] $net
}
# With ECO_ROUTE_ALL set (the slice's stage), every signal net loses its
# wires and the router starts from the global routes, as the route stage
# does. In r20 of the slice, the incremental route stopped with DRT-1231 in
# four runs, each at the start of the third pass on a pin of a net that the
# ECO had not touched; in both r19 and r20 about 1,300 M1 and M2 spacing
# violations stood unchanged through the first two passes of the
# incremental route, which the base route of the same placement never had.
# A full route of the level takes about as long as the base stage's.
if { [env_var_equals ECO_ROUTE_ALL 1] } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 983 "[llength $changed] cells new or resized, [dict size $touched] nets to route again"
global_route -end_incremental

# Detailed routing of the open nets, with the flow's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# The router can stop at a pin without an access point (DRT-1231) on a net
# that the ECO did not touch, next to one that it did (r10 after 57 minutes,
# r11 after 84 minutes in two runs, at the same pin). A second
# detailed_route in the same session then routed the whole level again
# (30,656 violations in its first pass on r11), so the stage stops instead
# and names the pins, which eco_route_retry.sh gives to the next attempt and
# which go into ECO_REROUTE_PINS for later runs.
set trace $::env(LOG_DIR)/eco_route.log
utl::teeFileBegin $trace
set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args } message]
utl::teeFileEnd
if { $failed } {
  set channel [open $trace]
  set output [read $channel]
  close $channel
  set pins [lsort -unique [lmap {whole name} [regexp -all -inline {Pin (\S+) does not have access point} $output] { set name }]]
  if { [llength $pins] } {
    utl::error FLW 986 "detailed routing of the ECO stopped at pins without access point; add them to ECO_REROUTE_PINS: $pins"
  }
  utl::error FLW 990 "detailed routing of the ECO failed: $message"
}
if { ![design_is_routed] } {
  utl::error FLW 984 "nets left open after the ECO's routing"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
