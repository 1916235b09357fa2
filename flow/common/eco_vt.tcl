# Threshold swaps on a routed level, ahead of the ECO's repair
#
# Run by the Makefile's slice ECO stage through the flow's 'run' target, as
# the flow variant 'eco' (and by slice-vt as the variant 'vt'). It reads the routed database (ECO_SOURCE) with the
# flow's extraction of it for each corner (ECO_SPEF) and the functional SDC,
# moves the cells of paths under ECO_VT_SETUP_MARGIN of setup slack and the
# drivers of slew misses to faster thresholds (vt_swap.tcl), and writes
# 5_0_vt_swap.odb, from which eco.tcl goes on. A swap keeps every wire.
#
# This runs in a session of its own: in the same session as the repair,
# repair_design stopped at EST-0104 (inconsistent parasitics state) after
# the swaps, and estimating and reading the parasitics again did not clear
# it (r11).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
source $::env(FLOW_ROOT)/flow/common/vt_swap.tcl

if { ![file exists $::env(ECO_SPEF)] } {
  utl::error FLW 980 "no parasitics at $::env(ECO_SPEF)"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

utl::info FLW 965 "before the threshold swaps:"
report_worst_slack -max
report_worst_slack -min
report_tns
vt_report $block "before the threshold swaps"
set swapped [vt_swap_setup $block $::env(ECO_VT_SETUP_MARGIN) $::env(ECO_VT_HOLD_GUARD) \
  $::env(ECO_VT_SLVT_SHARE) $::env(ECO_VT_ROUNDS)]
set slew_swaps [vt_swap_slew $block 3]
vt_report $block "after the threshold swaps"
utl::info FLW 966 "after [llength $swapped] setup and $slew_swaps slew threshold swaps:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

orfs_write_db $::env(RESULTS_DIR)/5_0_vt_swap.odb
