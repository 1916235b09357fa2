# Flat session of both levels in sta: libraries, netlists and parasitics
#
# CHECK_STAGE selects the views. At final, each level's 6_final.v and
# 6_final.spef are read. At place or cts, the netlist and estimated parasitics
# that scripts/placed_views.tcl wrote from 3_place.odb or 4_cts.odb are read
# from CHECK_WORK/views.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc require_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    puts stderr "missing input: $path"
    exit 2
  }
  return $path
}

# The flows read the SDCs with the scan pins left free. These checks time
# each mode with its case analysis, as sign-off does.
unset -nocomplain ::env(VAUXITE_OB_SCAN_FREE) ::env(BOOK_SLICE_SCAN_FREE)

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set check_stage [setting CHECK_STAGE final]
set check_work [setting CHECK_WORK build/checks]
set top_results [setting TOP_RESULTS build/flow_top/results/asap7/vauxite_ob/eco]
set slice_results [setting SLICE_RESULTS build/flow_slice/results/asap7/book_slice/eco]

# Slice placements, in the order of the top's scan chains
set slice_placements {
  u_slice0 "bottom left, MY"
  u_slice1 "bottom right, R0"
  u_slice2 "top left, MY"
  u_slice3 "top right, R0"
}

proc level_view { level kind } {
  global check_stage check_work top_results slice_results
  switch -- $check_stage {
    final {
      set results [expr { $level eq "top" ? $top_results : $slice_results }]
      return [require_file $results/6_final.$kind]
    }
    place { set stem 3_place }
    cts { set stem 4_cts }
    default {
      puts stderr "CHECK_STAGE must be place, cts or final, not $check_stage"
      exit 2
    }
  }
  return [require_file $check_work/views/$level/$stem.$kind]
}

# Standard cells of every threshold flavour, and the two macros
proc read_corner_libs { corner } {
  global flow_home
  switch -- $corner {
    slow { set tag SS }
    typical { set tag TT }
    fast { set tag FF }
    default {
      puts stderr "corner must be slow, typical or fast, not $corner"
      exit 2
    }
  }
  # The kit's timing groups from output ports (STA-1212) are harmless
  if { [info commands suppress_message] ne "" } {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  # The platform's WC_, TC_ and BC_NLDM_LIB_FILES, for every flavour
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty [require_file $lib_dir/asap7sc7p5t_$file]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty [require_file $lib_dir/$macro.lib]
  }
}

# Both netlists linked under vauxite_ob, each slice copy with its own parasitics
proc link_flat { corner } {
  global slice_placements
  read_corner_libs $corner
  read_verilog [level_view slice v]
  read_verilog [level_view top v]
  link_design vauxite_ob
  read_spef [level_view top spef]
  set slice_spef [level_view slice spef]
  foreach {instance label} $slice_placements {
    if { [get_cells -quiet $instance] eq "" } {
      puts stderr "the top has no $instance"
      exit 2
    }
    read_spef -path $instance $slice_spef
  }
  check_annotation
}

# Every driver whose net reaches a load must have parasitics, so a SPEF of
# another database, or one cut short, stops the session
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" || [get_property $pin is_hierarchical] || [$pin net] eq "NULL" } {
      continue
    }
    set pins [[$pin net] connected_pin_iterator]
    while { [$pins has_next] } {
      set other [$pins next]
      if { $other ne $pin && ![get_property $other is_hierarchical] && [get_property $other direction] eq "input" } {
        lappend missing $name
        break
      }
    }
    $pins finish
  }
  if { [llength $missing] } {
    puts stderr "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
    exit 2
  }
}

# The slice's SDC derates its typical-only macros by 10%. The top's SDC has no
# macros of its own, so the same derate is applied here once the SDC is read.
proc derate_macros {} {
  set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
}
