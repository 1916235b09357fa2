# Yosys synthesis for the hardened levels, with clock gating ahead of flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Clock-gate wrapper onto the ICG cell
# The wrapper holds a latch model for simulation. It is read as a black box
# (SYNTH_BLACKBOXES), every instance is replaced by the library ICG here, and
# its test enable goes to SE unchanged.
set icg_cell $::env(CLOCK_GATE_CELL)
set elaborated [tee -q -s result.string select -list =clock_gate\$*]
if { [string match {clock_gate$*} [lindex $elaborated 0]] } {
  error "clock_gate was elaborated; name it in SYNTH_BLACKBOXES"
}
if { [lindex [tee -q -s result.string select -list =clock_gate] 0] eq "clock_gate" } {
  set gate_output [lindex [split [string trim [tee -q -s result.string select -list =clock_gate/o:*]] "/"] end]
  set map_file $::env(OBJECTS_DIR)/clock_gate_map.v
  set map [open $map_file w]
  puts $map "module clock_gate (input clk, input enable, input test_enable, output $gate_output);"
  puts $map "  $icg_cell icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK($gate_output));"
  puts $map "endmodule"
  close $map
  techmap -map $map_file t:clock_gate
  hierarchy -top $::env(DESIGN_NAME)
  if { [llength [tee -q -s result.string select -list t:clock_gate]] } {
    error "clock_gate instances left after mapping onto $icg_cell"
  }
}

# Register arrays to flops, one word an element
# synth's memory passes widen an array whose read ports all take neighbouring
# elements together (memory_share, opt_mem_widen), and the flops of a widened
# word are named NAME[w][k] across several elements: names that the RTL gives
# to other bits, so that a name-based comparison with the RTL pairs the wrong
# registers. Mapped here without widening, each flop keeps its element's name.
yosys proc
opt_clean
memory -nowiden
if { [llength [tee -q -s result.string select -list t:\$mem* t:\$memrd* t:\$memwr*]] } {
  error "memories left after mapping register arrays"
}

# Coarse synthesis, keeping large modules
set synth_args [env_var_or_empty SYNTH_ARGS]
lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Adder mapping, only when a map is given
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Inferred clock gates
# SE is tied low here and moved to scan_en by the scan script, once the
# netlist is flat, so that shift clocks every gated flop.
# Registers named in CLOCK_GATE_EXCLUDE (module/register patterns) keep a
# feedback mux instead of a gate, because their enable arrives late in the
# cycle and a gate's clock pin is early by the insertion delay of the branch
# below it. Their enables are unmapped into muxes ahead of clockgate, which
# only works on whole modules. Each pattern must match a flop, so a renamed
# register is caught.
set ungated_selection {}
foreach pattern [env_var_or_empty CLOCK_GATE_EXCLUDE] {
  lassign [split $pattern /] module_pattern register_pattern
  set selection [list $module_pattern/w:$register_pattern %ci1:+\[Q\] $module_pattern/t:\$_*DFF* %i]
  set flops [tee -q -s result.string select -list {*}$selection]
  if { ![llength $flops] } {
    error "CLOCK_GATE_EXCLUDE pattern $pattern matches no flop"
  }
  puts "Left ungated: $pattern, [llength $flops] flops"
  lappend ungated_selection {*}$selection
}
if { [llength $ungated_selection] } {
  dffunmap -ce-only {*}$ungated_selection
}
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flops and logic
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Black-box parameters
# slang leaves every parameter value on a black-box instance, defaults too,
# and write_verilog would print them as an override that the block's own
# netlist and views don't have (OpenSTA stops with STA-0171). A hardened
# block is built with its defaults, so the values are dropped.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set dumped [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dumped] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    log "Clearing parameter $name on instances of $module"
    setparam -unset $name t:$module
  }
}

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$icg_cell
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
