# Engine top level, shift mode

# core and AHB clocks at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name ahb_clk -period 10000 [get_ports ahb_clk]
set_clock_uncertainty -setup 60 [get_clocks ahb_clk]
set_clock_uncertainty -hold 10 [get_clocks ahb_clk]

# Hold scan_mode high in shift, so that the synchronized resets stay inactive
set_case_analysis 1 [get_ports scan_mode]

# Hold both reset inputs inactive, as the tester does while shifting
# The core reset path is bounded by one period in function, so hold
# buffers for a shift-mode check on it would break that bound.
set_case_analysis 1 [get_ports {core_rst_n ahb_rst_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, because their models have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads of the tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# Split the scan ports by clock, the AHB flops being stitched into chains 151 to 159
set core_chains {}
set ahb_chains {}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend [expr {$bit >= 151 ? "ahb_chains" : "core_chains"}] $bit
}
set core_scan_in [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_out [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set ahb_scan_in [get_ports [lmap bit $ahb_chains {format {scan_in[%d]} $bit}]]
set ahb_scan_out [get_ports [lmap bit $ahb_chains {format {scan_out[%d]} $bit}]]

# core ports at 40% of the shift period
set core_in [concat [get_ports -filter "direction == input" {cand* src_* above_* core_rst_n scan_en scan_mode}] $core_scan_in]
set core_out [concat [get_ports -filter "direction == output" {cand* src_* dec_* above_*}] $core_scan_out]
set_input_delay {*}$core_outside -max 4000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# AHB ports at 40% of the shift period
set ahb_in [concat [get_ports -filter "direction == input" {ahb_h* ahb_rst_n}] $ahb_scan_in]
set ahb_out [concat [get_ports -filter "direction == output" ahb_h*] $ahb_scan_out]
set_input_delay {*}$ahb_outside -max 4000 $ahb_in
set_input_delay {*}$ahb_outside -min 0 $ahb_in
set_output_delay {*}$ahb_outside -max 4000 $ahb_out
set_output_delay {*}$ahb_outside -min 0 $ahb_out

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
