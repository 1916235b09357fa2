# vauxite_ob power grid: spine rails and straps, M7 over the slices, M8 and M9 to the bumps

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# Spine and channel rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps over the whole die
# M7 runs across the slices as well, where it meets their M6 supply pins.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 and M9 carry each rail at a ninth of the bump pitch (5.556 um), so that
# the two rails' bumps, 25 um apart, each sit centred on a strap of their own
# rail with three of its straps under the 16 um pad. The bumps are centred on
# the die as flow/vauxite_ob/bumps.py places them, and a strap's centre lies
# half a pitch past its offset. With straps of 1.6 um every 12.5 um, r15
# dropped 2.97% on VSS and 2.83% on VDD, nearly all of it the slices' current
# spreading in these two layers; the slices' current alone on this grid read
# 1.75% and 1.46% (runs/r17_top.rst). 1.7 um keeps under the deck's 2 um width
# limit and leaves 1.078 um between straps.
set bump_pitch 50.0
set bump_pad 16.0
set strap_pitch 5.556
proc first_bump { length } {
  set step [expr { $::bump_pitch / 2 }]
  set count [expr { int(floor(($length - $::bump_pad) / $step)) + 1 }]
  return [expr { ($length - ($count - 1) * $step) / 2 }]
}
proc strap_offset { centre } {
  set offset [expr { fmod($centre - $::strap_pitch / 2, $::strap_pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $::strap_pitch }]
  }
  return [format %.3f $offset]
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m9_offset [strap_offset [first_bump [expr { double([$die dx]) / $dbu }]]]
set m8_offset [strap_offset [first_bump [expr { double([$die dy]) / $dbu }]]]
add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.078 -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.7 -spacing 1.078 -pitch $strap_pitch -offset $m9_offset

# Vias
# V6 and V8 arrays are spaced out, because pdngen's default cut pitch breaks
# the kit's via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# A slice brings its supply pins up on M6, and the top's M7 straps drop onto them.
define_pdn_grid -name slices -macro -cells {book_slice} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
