# Static drop of one rail of the top's grid with only the four slices drawing
# current, each at its own sign-off power. An experiment on grids, not a
# sign-off check: the figures in runs/r17_top.rst came from it.
#
#   GRID_DB=floorplan.odb BUMPS=bumps.toml NET=VSS OUT=prefix \
#   SLICE_LIB=book_slice_typical.lib SLICE_WATTS=0.1007 \
#     openroad -exit -threads 2 runs/r17/ir_grid.tcl
#
# Layer resistances are those of sign-off's IR run; each bump point (from
# flow/vauxite_ob/bumps.py) becomes a 1.6 um square source on M9, as there.
read_db $::env(GRID_DB)
read_liberty $::env(SLICE_LIB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# Cells are unplaced at the floorplan: only the slices stay
foreach inst [$block getInsts] {
  if { ![string match u_slice? [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                      V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach i {0 1 2 3} {
  psm::set_inst_power [$block findInst u_slice$i] [sta::cmd_scene] $::env(SLICE_WATTS)
}
set channel [open $::env(BUMPS)]
set text [read $channel]
close $channel
set name $::env(NET)
if { ![regexp "sources.$name = \\\[(\[^\n\]*)\\\]" $text -> entries] } {
  error "no sources for $name in $::env(BUMPS)"
}
set net [$block findNet $name]
# The rail's pins become plain wires, and the bump points its only pins
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if { $port eq "" } {
  set port [odb::dbBTerm_create $net bump_source]
}
set pin [odb::dbBPin_create $port]
set count 0
foreach {whole x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $entries] {
  set xd [expr { round($x * 1000) }]
  set yd [expr { round($y * 1000) }]
  odb::dbBox_create $pin [$tech findLayer M9] [expr { $xd - 800 }] [expr { $yd - 800 }] [expr { $xd + 800 }] [expr { $yd + 800 }]
  incr count
}
if { $count == 0 } {
  error "no M9 points for $name"
}
puts "$name: $count source points"
$pin setPlacementStatus FIRM
analyze_power_grid -net $name -voltage_file $::env(OUT).voltage.csv
