# Engine top level, function mode

# core and AHB clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name ahb_clk -period 2000 [get_ports ahb_clk]
set_clock_uncertainty -setup 60 [get_clocks ahb_clk]
set_clock_uncertainty -hold 10 [get_clocks ahb_clk]

# Hold scan_mode and scan_en low in function
# The synchronized resets must act, and the scan paths are timed in shift mode.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, because their models have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads of the board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# candidate links, north and south edges
set cand_in [get_ports {cand*_valid cand*_first cand*_samples* cand*_rate* cand*_mode* cand*_empty}]
set_input_delay {*}$core_outside -max 400 $cand_in
set_input_delay {*}$core_outside -min 0 $cand_in
set_output_delay {*}$core_outside -max 400 [get_ports cand*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cand*_ready]

# source, west edge
set src_in [get_ports {src_valid src_samples* src_first src_qp* src_tag*}]
set_input_delay {*}$core_outside -max 355 $src_in
set_input_delay {*}$core_outside -min 0 $src_in
set_output_delay {*}$core_outside -max 355 [get_ports src_ready]
set_output_delay {*}$core_outside -min 0 [get_ports src_ready]

# decision, west edge
set_output_delay {*}$core_outside -max 445 [get_ports dec_*]
set_output_delay {*}$core_outside -min 0 [get_ports dec_*]

# above row, west edge
set above_in [get_ports {above_wr_valid above_wr_addr* above_wr_data* above_rd_valid above_rd_addr*}]
set_input_delay {*}$core_outside -max 480 $above_in
set_input_delay {*}$core_outside -min 0 $above_in
set above_out [get_ports {above_wr_ready above_rd_ready above_rd_data_valid above_rd_data*}]
set_output_delay {*}$core_outside -max 480 $above_out
set_output_delay {*}$core_outside -min 0 $above_out

# reset and scan enables, west edge
set core_control [get_ports {core_rst_n scan_en scan_mode}]
set_input_delay {*}$core_outside -max 355 $core_control
set_input_delay {*}$core_outside -min 0 $core_control

# scan chains, west edge
# The layout stitches the AHB flops into the last nine chains (bits 151 to
# 159), so those ports are timed on ahb_clk and the others on core_clk.
set core_chains {}
set ahb_chains {}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend [expr {$bit >= 151 ? "ahb_chains" : "core_chains"}] $bit
}
set core_scan_in [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_out [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set ahb_scan_in [get_ports [lmap bit $ahb_chains {format {scan_in[%d]} $bit}]]
set ahb_scan_out [get_ports [lmap bit $ahb_chains {format {scan_out[%d]} $bit}]]
set_input_delay {*}$core_outside -max 355 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 355 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ahb_outside -max 355 $ahb_scan_in
set_input_delay {*}$ahb_outside -min 0 $ahb_scan_in
set_output_delay {*}$ahb_outside -max 355 $ahb_scan_out
set_output_delay {*}$ahb_outside -min 0 $ahb_scan_out

# Leave the scan data ports' setup to shift mode
# With scan_en held low no flop takes its scan input, and no scan output
# leaves the die in function. Sign-off's equivalence check proves the first
# in every run: the netlist, chains stitched and scan_en at 0, equals the RTL,
# which reads no scan input. Hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# AHB-Lite and its reset, east edge
set ahb_in [get_ports -filter "direction == input" {ahb_h* ahb_rst_n}]
set ahb_out [get_ports -filter "direction == output" ahb_h*]
set_input_delay {*}$ahb_outside -max 800 $ahb_in
set_input_delay {*}$ahb_outside -min 0 $ahb_in
set_output_delay {*}$ahb_outside -max 800 $ahb_out
set_output_delay {*}$ahb_outside -min 0 $ahb_out

# Bound the core reset input by one core period into its synchronizer, because it falls at any time
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_rst_sync.stage1*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_rst_sync.stage1*]

# Bound the commit request into its synchronizer by one core period
set request [get_cells u_cfg_ahb.cross_req*]
set request_sync [get_cells u_cfg_core.u_req_sync.stage1*]
set_max_delay 800 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Bound the crossing set into the core's copy by one core period
# The copy loads only after the synchronized request, two core cycles after
# the set last changed, so the set is stable when it is taken.
set crossing_set [get_cells {u_cfg_ahb.cross_lambda* u_cfg_ahb.cross_jnd*}]
set core_copy [get_cells {u_cfg_core.lambda_copy* u_cfg_core.jnd_cfg*}]
set_max_delay 800 -ignore_clock_latency -from $crossing_set -to $core_copy
set_false_path -hold -from $crossing_set -to $core_copy

# Bound the acknowledge and the two status bits into their synchronizers by one core period
set core_status [get_cells {u_cfg_core.cross_ack* u_cfg_core.cfg_needed* u_cfg_core.in_reset*}]
set status_sync [get_cells {u_cfg_ahb.u_ack_sync.stage1* u_cfg_ahb.u_cfg_needed_sync.stage1* u_cfg_ahb.u_in_reset_sync.stage1*}]
set_max_delay 800 -ignore_clock_latency -from $core_status -to $status_sync
set_false_path -hold -from $core_status -to $status_sync
