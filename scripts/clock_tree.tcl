# Insertion delay and skew of clk across both levels, one corner a session
#
#   CHECK_STAGE=final CHECK_CORNER=slow sta -exit scripts/clock_tree.tcl
#
# Sinks are every flop clocked by clk and every SRAM and level-bank clock pin,
# in the spine and in all four slices. A sink's latency is the rising clock
# arrival at its pin from the clk port, with the functional SDC's drivers and
# derates. Insertion delay is the latest late arrival; skew is the spread of
# the sinks' mean arrivals (midway between early and late), so the 5% derate
# counts in the first and not in the second.
source [file dirname [info script]]/flat_common.tcl

set corner [setting CHECK_CORNER slow]
set insertion_limit 595.0
set skew_limit 100.0
set report_dir $check_work/clock_tree/$check_stage/$corner
file mkdir $report_dir

if { $check_stage eq "place" } {
  puts stderr "the clock tree is built at cts: use CHECK_STAGE=cts or final"
  exit 2
}

link_flat $corner
set ::clock_tree_built 1
read_sdc [require_file [setting TOP_SDC_DIR flow/vauxite_ob]/func.sdc]
derate_macros
set_propagated_clock [all_clocks]

# Sinks
set sinks [all_registers -clock clk -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro] {
    if { [get_property $pin lib_pin_name] in {clk rclk wclk} } {
      lappend sinks $pin
    }
  }
}

proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}

set rows {}
set unclocked {}
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![finite $late] || ![finite $early] } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend rows [list [get_full_name $pin] $late $early [expr { ($late + $early) / 2.0 }]]
}
if { ![llength $rows] } {
  puts stderr "no clock arrival at any sink"
  exit 2
}

# Figures per level and overall
set by_late [lsort -real -decreasing -index 1 $rows]
set by_mean [lsort -real -index 3 $rows]
set insertion [lindex $by_late 0 1]
set skew [expr { [lindex $by_mean end 3] - [lindex $by_mean 0 3] }]

set lines [list "clock tree of clk, stage $check_stage, corner $corner, [llength $rows] sinks"]
set levels [dict create]
foreach row $rows {
  set head [lindex [split [lindex $row 0] /] 0]
  set level [expr { [string match u_slice* $head] ? $head : "spine" }]
  dict lappend levels $level [lindex $row 3]
}
foreach level [lsort [dict keys $levels]] {
  set means [dict get $levels $level]
  lappend lines [format "%-9s %6d sinks, mean arrival %6.1f to %6.1f ps" $level [llength $means] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
set all_means [lmap row $rows { lindex $row 3 }]
set mean_arrival [expr { [tcl::mathop::+ {*}$all_means] / [llength $all_means] }]
lappend lines [format "mean arrival    %6.1f ps over every sink" $mean_arrival]
lappend lines [format "insertion delay %6.1f ps (limit %.0f)" $insertion $insertion_limit]
lappend lines [format "skew            %6.1f ps (limit %.0f)" $skew $skew_limit]
lappend lines "latest sinks (late arrival):"
foreach row [lrange $by_late 0 4] {
  lappend lines [format "  %7.1f  %s" [lindex $row 1] [lindex $row 0]]
}
lappend lines "earliest sinks (mean arrival):"
foreach row [lrange $by_mean 0 4] {
  lappend lines [format "  %7.1f  %s" [lindex $row 3] [lindex $row 0]]
}
lappend lines "latest sinks (mean arrival):"
foreach row [lrange [lreverse $by_mean] 0 4] {
  lappend lines [format "  %7.1f  %s" [lindex $row 3] [lindex $row 0]]
}
if { [llength $unclocked] } {
  lappend lines "sinks with no clock arrival: [llength $unclocked], first [lindex $unclocked 0]"
}

set failures {}
if { $insertion > $insertion_limit } {
  lappend failures "insertion delay over the limit"
}
if { $skew > $skew_limit } {
  lappend failures "skew over the limit"
}
if { [llength $unclocked] } {
  lappend failures "sinks that clk does not reach"
}
lappend lines {*}$failures "clock tree: [expr { [llength $failures] ? "FAIL" : "PASS" }]"

set channel [open $report_dir/clock_tree.txt w]
puts $channel [join $lines \n]
close $channel
set channel [open $report_dir/sinks.csv w]
puts $channel "sink,late,early,mean"
foreach row $by_late {
  puts $channel [join $row ,]
}
close $channel
puts [join $lines \n]
exit [expr { [llength $failures] ? 1 : 0 }]
