# CLOCKS
# Times in ps and loads in fF, the units of the ASAP7 Liberty.
create_clock -name clk_bb -period 10000 [get_ports clk_bb]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set bb_outside [at_mean_arrival clk_bb]
set cfg_outside [at_mean_arrival clk_cfg]

# Scan ports
# Chains 0 to 14 run on clk_bb, chain 15 on clk_cfg.
set bb_scan_inputs [get_ports scan_en]
set bb_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend bb_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend bb_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$bb_outside -max 3000 $bb_scan_inputs
set_input_delay {*}$bb_outside -min 0 $bb_scan_inputs
set_output_delay {*}$bb_outside -max 3000 $bb_scan_outputs
set_output_delay {*}$bb_outside -min 0 $bb_scan_outputs
set_input_delay {*}$cfg_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Functional ports
# The tester holds them still during shift, so they keep the scan budget.
set bb_inputs [get_ports {cap_valid cap_first cap_data[*] fft_tx_ready fft_rx_valid fft_rx_first fft_rx_data[*] thru_in_* eq_rd_req eq_rd_addr[*]}]
set bb_outputs [get_ports {cap_ready fft_tx_valid fft_tx_first fft_tx_data[*] fft_flush fft_rx_ready thru_out_* eq_rd_valid eq_rd_data[*] eq_wt_valid}]
set_input_delay {*}$bb_outside -max 3000 $bb_inputs
set_input_delay {*}$bb_outside -min 0 $bb_inputs
set_output_delay {*}$bb_outside -max 3000 $bb_outputs
set_output_delay {*}$bb_outside -min 0 $bb_outputs
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Resets
set_input_delay {*}$bb_outside 0 [get_ports rst_bb_n]
set_input_delay {*}$cfg_outside 0 [get_ports rst_cfg_n]

# RESET SYNCHRONIZERS
set reset_sync_flops [get_cells * -filter "ref_name =~ DFFASR*"]

# The resets are asynchronous inputs. Their assertion reaches the
# synchronizers within one clk_bb period, and release is retimed there.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_bb_n rst_cfg_n}] -to $reset_sync_flops
# Hold is not checked from an asynchronous input.
set_false_path -hold -from [get_ports {rst_bb_n rst_cfg_n}] -to $reset_sync_flops

# CLOCK CROSSINGS
set sync_first_stages [get_cells *stage1_reg* -filter "ref_name !~ DFFASR*"]

# Status and start levels enter the other domain through two-flop
# synchronizers. The bound keeps the settling time of the first stage
# within one clk_bb period.
set_max_delay 889 -ignore_clock_latency -to $sync_first_stages
# The first stage resolves whatever arrives, so hold is not checked.
set_false_path -hold -to $sync_first_stages

set cfg_registers [get_cells {u_cfg?held_noise_start* u_cfg?held_loading* u_cfg?held_fft_shift*}]
set hold_registers [get_cells {u_seq?noise_start* u_seq?loading* u_seq?fft_shift*}]

# The configuration is held data: its copy in the clk_cfg domain loads when a
# start write is accepted and has no reset, so it is stable from before the
# request until clk_bb samples it in the cycle that it takes the synchronized
# start.
set_max_delay 889 -ignore_clock_latency -from $cfg_registers -to $hold_registers
# The held data does not change near the sampling edge, so hold is not checked.
set_false_path -hold -from $cfg_registers -to $hold_registers
