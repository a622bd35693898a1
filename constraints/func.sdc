# Lecce-PRU functional mode

# Clocks
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_sample -period 25.0 [get_ports clk_sample]
create_clock -name clk_reg -period 100.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_sample]
set_clock_uncertainty -setup 3.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_sample clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_sample clk_reg}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM's delays and setup checks by 10% because its Liberty is a typical view only.
# Its hold checks stay typical. Its hold times are negative, so only an early factor below 1 would
# be pessimistic, and sign-off refuses an early derate below 1 as one that helps.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Test controls
# Hold scan_en at 0 because functional use never shifts, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode at 0 because functional use keeps it there, which leaves the internal resets to their pins.
set_case_analysis 0 [get_ports scan_mode]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Trigger link
set sample_outside [at_mean_arrival clk_sample]
set_input_delay {*}$sample_outside -max 10.0 [get_ports {tb_valid tb_data[*]}]
set_input_delay {*}$sample_outside -min 0.0 [get_ports {tb_valid tb_data[*]}]
set_output_delay {*}$sample_outside -max 10.0 [get_ports tb_ready]
set_output_delay {*}$sample_outside -min 0.0 [get_ports tb_ready]

# Result link
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 6.0 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 6.0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_valid res_data[*]}]

# Register port
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max 45.0 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$reg_outside -max 45.0 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {rp_ack rp_rdata[*]}]

# Scan ports
# Give the scan ports a budget on clk_core only to keep them constrained, since nothing shifts in this mode. The inputs get
# 2 ns, because a chain's head may be a sample-domain flop, and that crossing must fit the 12 ns bound after the tree's latency.
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Give each reset its own clock only to keep check_setup clean. The bound below replaces the clocked check.
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$sample_outside 0.0 [get_ports rst_sample_n]
set_input_delay {*}$reg_outside 0.0 [get_ports rst_reg_n]
# Bound the reset pins to one core period like a crossing, because they are asynchronous and only reset_sync samples them.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_sample_n rst_reg_n}]
# Drop removal on the reset pins, because their release is synchronised inside the block.
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n rst_reg_n}]

# Sample to core crossing
# Bound the Gray write pointer, the FIFO words and the reset handshake to one core period, so the pointer settles within a code step.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Drop hold from sample to core, because the clocks are asynchronous and every path ends on a synchroniser or held data.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# Core to sample crossing
# Bound the Gray read pointer and the reset handshake to 12 ns, one core period less the 0.6 ns skew allowed between its bits' launch clocks and a margin,
# because the read pointer can step every core cycle and two steps must never be in flight together.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Drop hold from core to sample, because the clocks are asynchronous and every path ends on a synchroniser.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# Register to core crossing
# Bound the request toggle and the held address and data to one core period, so they settle before the toggle is synchronised.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Drop hold from register to core, because the clocks are asynchronous and the data is held while the request stands.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Core to register crossing
# Bound the acknowledge toggle, the held read data and the reset handshake to one core period, the longest bound allowed.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Drop hold from core to register, because the clocks are asynchronous and the read data is held until acknowledged.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Design rules
# Limit every net to 0.75 ns, which also binds the SRAM inputs, because OpenSTA takes no limit on a macro pin
# and the flow's copy of the SRAM view drops the kit's 0.04 ns, which no cell meets at the slow corner.
set_max_transition 0.75 [current_design]
