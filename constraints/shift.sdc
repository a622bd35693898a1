# Lecce-PRU scan shift mode

# Clocks
# Define one shift clock on all three clock ports because the tester drives them together and chains cross domains.
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_sample clk_reg}]

set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_scan]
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
# Hold scan_mode at 1 because the tester keeps it there, which holds every internal reset inactive.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en at 1 because the tester keeps it there through shift, which opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]

# Scan chains
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# Give the link ports the tester's budget on clk_scan, since the tester drives and strobes them at the shift rate.
set_input_delay {*}$scan_outside -max 10.0 [get_ports {tb_valid tb_data[*] res_ready rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {tb_valid tb_data[*] res_ready rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {tb_ready res_valid res_data[*] rp_ack rp_rdata[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {tb_ready res_valid res_data[*] rp_ack rp_rdata[*]}]

# Resets
# Give the resets the shift clock only to keep check_setup clean. The bound below replaces the clocked check.
set_input_delay {*}$scan_outside 0.0 [get_ports {rst_core_n rst_sample_n rst_reg_n}]
# Bound the reset pins as in functional mode, because they stay asynchronous to the shift clock.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_sample_n rst_reg_n}]
# Drop removal on the reset pins, because their release is synchronised inside the block.
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n rst_reg_n}]

# Design rules
# Limit every net to 0.75 ns, which also binds the SRAM inputs, because OpenSTA takes no limit on a macro pin
# and the flow's copy of the SRAM view drops the kit's 0.04 ns, which no cell meets at the slow corner.
set_max_transition 0.75 [current_design]
