# vauxite_ob scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The slice's views give one arc from the clock pin to each output, and it
# comes out later than the slice's own shortest path: on r11's routed slice,
# flat timing at FF read the hold slack through every one of its 704 outputs
# in the four placements 10.1 to 17.7 ps lower than this level on the fast
# view did (cfg_rdata[16] and [18] the furthest). The early derate of 0.86 on
# those arcs covers the largest gap on the shortest arc, 218.5 ps
# (runs/r17_top.rst); it acts on hold paths from the slices alone. Flat
# timing reads the slices as netlists, where there is no such cell, and a
# derate on an empty list would apply to every cell.
set slice_views [get_lib_cells -quiet */book_slice]
if {[llength $slice_views] > 0} {
  set_timing_derate -early -cell_delay 0.86 $slice_views
}

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Mode pins
# Shift holds scan_en and test_mode high for the whole mode.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Scan chains, eight on clk and one on pclk
set core [at_mean_arrival clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# Core ports, at their functional budgets
set events_in [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core -max 450 $events_in
set_input_delay {*}$core -min 0 $events_in
set_output_delay {*}$core -max 450 [get_ports ev_ready]
set_output_delay {*}$core -min 0 [get_ports ev_ready]

set notify_in [get_ports {own_valid own_data[*]}]
set_input_delay {*}$core -max 610 $notify_in
set_input_delay {*}$core -min 0 $notify_in

set updates_out [get_ports {lvl_valid lvl_data[*] qpos_valid qpos_data[*]}]
set_output_delay {*}$core -max 500 $updates_out
set_output_delay {*}$core -min 0 $updates_out

# APB ports
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Asynchronous resets
# rst_n and presetn are asynchronous at the pins and each meets a two-flop
# synchroniser first, so only a bound on the wire to its first stage is kept.
# The input delay names the receiving clock, so the first stage is no
# unconstrained endpoint.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between pclk and clk
# Request and acknowledge pass through two-flop synchronisers, and address and
# data are held stable while the request is up, so each crossing only needs its
# wire bounded. One core period keeps the data ahead of the synchronised strobe.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
