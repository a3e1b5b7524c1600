# Evaluator tile, function mode

# port budgets in ps after the mean clock arrival
set cand_input 440     ;# the top's 400 ps link budget plus 40 ps of stub from the die edge
set cand_output 440    ;# the same link in the other direction
set spine_input 540    ;# broadcast and reset from the spine's register at each tile pair, about 470 ps in release 1.3
set spine_output 600   ;# credit and cost into the spine's tile register
set scan_input 620     ;# scan enable and chain heads, straight from the top's west ports, which need 60 ps more than planned for the far tiles
set scan_output 620    ;# chain tails, straight to the top's west ports, likewise

# core clock
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Hold scan_en low in function, where shift mode times the scan paths
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# candidate link, north edge
set cand_in [get_ports {cand_valid cand_first cand_samples* cand_rate* cand_mode* cand_empty}]
set_input_delay {*}$outside -max $cand_input $cand_in
set_input_delay {*}$outside -min 0 $cand_in
set_output_delay {*}$outside -max $cand_output [get_ports cand_ready]
set_output_delay {*}$outside -min 0 [get_ports cand_ready]

# broadcast, credit and cost, south edge
set spine_in [get_ports {bcast_valid bcast_first bcast_samples* bcast_jnd* bcast_lambda* rst_n}]
set_input_delay {*}$outside -max $spine_input $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set spine_out [get_ports {bcast_credit cost_valid cost_value* cost_mode* cost_empty}]
set_output_delay {*}$outside -max $spine_output $spine_out
set_output_delay {*}$outside -min 0 $spine_out

# scan, south edge
set scan_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_input $scan_ports
set_input_delay {*}$outside -min 0 $scan_ports
set_output_delay {*}$outside -max $scan_output [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Leave the scan data ports' setup to shift mode
# With scan_en held low no flop takes its scan input, and the chains' ends
# leave the engine only in shift. Sign-off's equivalence check proves the
# first in every run, against RTL that reads no scan input. Hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
