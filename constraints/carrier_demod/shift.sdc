create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift: the tester holds scan enable and test mode high
set_case_analysis 1 [get_ports {scan_en scan_mode}]
# the tester holds the reset pin off while shifting, and test mode routes it straight to the registers
set_case_analysis 1 [get_ports rst_core_n]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# scan chains, a quarter of the shift period on each side for the tester
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# functional ports keep the budgets of functional operation
set data_in [get_ports {smp_valid smp_data[*] smp_last smp_dwell[*] cfg_valid cfg_addr[*] cfg_data[*] \
                        hop_load hop_ctx[*] hop_mod[*] hop_event ref_valid ref_data[*] llr_ready}]
set_input_delay {*}$core -max 1.5 $data_in
set_input_delay {*}$core -min 0.0 $data_in
set data_out [get_ports {hop_done ref_req ref_addr[*] llr_valid llr_data[*] llr_first llr_last}]
set_output_delay {*}$core -max 1.5 $data_out
set_output_delay {*}$core -min 0.0 $data_out
