# Median clock arrival of book_slice's port registers, from its clk pin
#
# Run in the slice's flow environment, on a routed layout with its SPEF:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/book_slice/config.mk \
#     WORK_HOME=build/flow_slice FLOW_VARIANT=eco CORNERS=slow \
#     run RUN_SCRIPT=$PWD/scripts/slice_port_arrival.tcl
#
# Port registers are the registers that a functional input port reaches and
# the registers from which a functional output port is reached; the reset,
# test and scan ports, which reach nearly every register, are left out. Their arrivals are
# rising late arrivals at the slow corner, with propagated clocks and no
# source latency. The top's clock balance (flow/vauxite_ob/clock_balance.tcl)
# delays the spine to this figure (SLICE_CLOCK_INSERTION_PS in
# flow/vauxite_ob/config.mk).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem [expr { [info exists ::env(ARRIVAL_SOURCE)] ? $::env(ARRIVAL_SOURCE) : "6_final" }]
read_db $::env(RESULTS_DIR)/$stem.odb
set spef $::env(RESULTS_DIR)/$stem.spef
if { ![file exists $spef] } {
  puts stderr "slice_port_arrival: no $spef"
  exit 1
}
read_spef $spef
set ::env(BOOK_SLICE_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

proc median { values } {
  set values [lsort -real $values]
  set n [llength $values]
  if { $n == 0 } {
    puts stderr "slice_port_arrival: no registers"
    exit 1
  }
  if { $n % 2 } {
    return [lindex $values [expr { $n / 2 }]]
  }
  return [expr { ([lindex $values [expr { $n / 2 - 1 }]] + [lindex $values [expr { $n / 2 }]]) / 2.0 }]
}

proc clock_arrivals { cells } {
  set arrivals {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      set late [get_property $pin arrival_max_rise]
      if { [string is double -strict $late] && abs($late) < 1e6 } {
        lappend arrivals $late
      }
    }
  }
  return $arrivals
}

# One setup path to each endpoint that an input reaches, and from each
# startpoint that reaches an output
proc path_cells { paths side } {
  set cells {}
  foreach path $paths {
    set pin [expr { $side eq "end" ? [get_property $path endpoint] : [get_property $path startpoint] }]
    if { [get_property $pin is_port] } {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  return [get_cells [dict keys $cells]]
}
set test_ports {rst_n scan_en test_mode scan_in* scan_out*}
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if { [lsearch -glob $test_ports $name] < 0 && ![string match scan_in* $name] } {
    lappend inputs $port
  }
}
set outputs [get_ports -filter "direction == output" {lvl_* qpos_* ev_credit nt_credit cfg_* stale_set* init_done}]
set in_regs [path_cells [find_timing_paths -from $inputs -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] end]
set out_regs [path_cells [find_timing_paths -to $outputs -group_path_count 100000 \
  -endpoint_path_count 100] start]
set in_arr [clock_arrivals $in_regs]
set out_arr [clock_arrivals $out_regs]
set all_arr [concat $in_arr $out_arr]
puts [format "slice_port_arrival %s: input registers %d, median %.1f ps; output registers %d, median %.1f ps; all %.1f ps" \
  $stem [llength $in_arr] [median $in_arr] [llength $out_arr] [median $out_arr] [median $all_arr]]
