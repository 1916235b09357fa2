# Clock trunk, H to the slices and the spine's delay-matched branch, ahead of the tree builder
source $::env(FLOW_ROOT)/flow/common/pre_cts.tcl

set block [ord::get_db_block]
set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set delay_stages $::env(CLOCK_SPINE_DELAY_STAGES)

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

# Places a clock buffer between two nets and returns its output net
# The net takes the buffer's name with _net, since a netlist cannot give a
# cell and a wire one name
proc clock_buffer { block name master x y input } {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net that reaches the sinks, past the buffer that repair put at the pin
proc clock_root_net { block port } {
  set net [[$block findBTerm $port] getNet]
  while { 1 } {
    set loads [input_loads $net]
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Slice clock pins
set slice_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "book_slice" } {
    lappend slice_pins [$inst findITerm clk]
  }
}
if { [llength $slice_pins] != 4 } {
  utl::error FLW 960 "found [llength $slice_pins] slice clock pins, expected 4"
}
set xs {}
set ys {}
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  lappend xs [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  lappend ys [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set lower_y [tcl::mathfunc::min {*}$ys]
set upper_y [tcl::mathfunc::max {*}$ys]
set centre_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
set centre_y [expr { ($lower_y + $upper_y) / 2 }]

# Trunk up the spine
# Its one repeater sits below the keep-out, and the wire crosses the keep-out
# on the upper layers, where no buffer may go.
set root [clock_root_net $block clk]
set spine_loads [input_loads $root]
set keepout_bottom ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] < [dbu $centre_x] && [$box xMax] > [dbu $centre_x] } {
    set keepout_bottom [ord::dbu_to_microns [$box yMin]]
  }
}
if { $keepout_bottom eq "" } {
  utl::error FLW 963 "no keep-out found on the spine"
}
set trunk [clock_buffer $block clock_trunk $trunk_buffer $centre_x [expr { $keepout_bottom - 6.0 }] $root]
set centre [clock_buffer $block clock_centre $trunk_buffer $centre_x $centre_y $trunk]

# H to the slices
# One buffer on each arm drives the two slice pins at its height, 20 um to
# either side, so all four pins see the same path.
foreach arm {lower upper} y [list $lower_y $upper_y] {
  set arm_net [clock_buffer $block clock_arm_$arm $trunk_buffer $centre_x $y $centre]
  foreach iterm $slice_pins {
    set box [$iterm getBBox]
    if { abs([ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] - $y) < 1.0 } {
      $iterm disconnect
      $iterm connect $arm_net
    }
  }
}

# Delay-matched branch to the spine's own tree
# The chain stands in for the slice's internal insertion delay, so that spine
# and slice flops are clocked in one window. Its length is set in the flow's
# configuration from the measured arrivals.
set net $centre
for { set stage 0 } { $stage < $delay_stages } { incr stage } {
  set net [clock_buffer $block clock_spine_delay_$stage $delay_buffer [expr { $centre_x + 1.0 + $stage }] $centre_y $net]
}
set spine [clock_buffer $block clock_spine $trunk_buffer $centre_x [expr { $centre_y - 2.0 }] $net]
foreach iterm $spine_loads {
  if { [[[$iterm getInst] getMaster] getName] ne "book_slice" } {
    $iterm disconnect
    $iterm connect $spine
  }
}
utl::info FLW 961 "clock trunk to the centre ([format %.1f $centre_x], [format %.1f $centre_y]), H to 4 slice pins, $delay_stages delay stages to the spine"

# Nets for the tree builder: the spine's, the pclk tree's and every gated net
# Given this list, the tree builder leaves the trunk and the H as they are. A
# gated net that is left out gets no tree at all.
set tree_nets [list [$spine getName] [[clock_root_net $block pclk] getName]]
foreach inst [$block getInsts] {
  if { [regexp {^ICG} [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets " "]]
utl::info FLW 962 "tree builder given [llength $tree_nets] clock nets"
