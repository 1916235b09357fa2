# Hold slack of the worst path through each output of each slice instance, at
# FF in func: flat (SLICE_OUTPUTS=flat, both netlists and both extractions) or
# with the slices as their fast view (SLICE_OUTPUTS=view, VIEW_LIB). An
# analysis for runs/r17_top.rst, not a sign-off check.
#
#   SLICE_OUTPUTS=flat OUTFILE=flat.txt CHECK_STAGE=final TOP_RESULTS=... SLICE_RESULTS=... \
#     sta -exit -threads 2 runs/r17/slice_outputs.tcl
source scripts/flat_common.tcl
if { $::env(SLICE_OUTPUTS) eq "flat" } {
  link_flat fast
} else {
  read_corner_libs fast
  read_liberty $::env(VIEW_LIB)
  read_verilog [level_view top v]
  link_design vauxite_ob
  read_spef [level_view top spef]
}
set ::clock_tree_built 1
read_sdc [setting TOP_SDC flow/vauxite_ob/func.sdc]
derate_macros
set_propagated_clock [all_clocks]
set out [open $::env(OUTFILE) w]
foreach inst {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach pin [get_pins $inst/*] {
    set name [get_full_name $pin]
    if { [get_property $pin direction] ne "output" || [string match *scan_out* $name] } {
      continue
    }
    set path [lindex [find_timing_paths -through $pin -path_delay min] 0]
    if { $path eq "" } {
      continue
    }
    puts $out "$name [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
  }
}
close $out
