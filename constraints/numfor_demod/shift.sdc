create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ref -period 40.0 [get_ports clk_ref]
set_clock_uncertainty -setup 0.22 [get_clocks {clk_core clk_ref}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ref}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift: the tester holds scan enable and test mode high
set_case_analysis 1 [get_ports {scan_en scan_mode}]
# the tester holds the reset pins off while shifting, and test mode routes them straight to the registers
set_case_analysis 1 [get_ports {rst_core_n rst_ref_n}]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ref [at_mean_arrival clk_ref]

# scan chains, a quarter of the shift period on each side for the tester
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
# chain 0 ends on the clk_ref registers behind the lockup latch, so its output follows clk_ref
set_output_delay {*}$ref -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$ref -min 0.0 [get_ports {scan_out[0]}]

# In shift every register takes its scan input, so the synchronizer's functional input from
# clk_ref carries nothing; the chain crosses between the clocks only from clk_core to clk_ref,
# through the lockup latch.
# bound only, as shifting never uses this path
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
# no hold, for the same reason
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]

# functional ports keep the budgets of functional operation
set_input_delay {*}$core -max 3.4 [get_ports {smp_data[*] smp_valid smp_tag[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data[*] smp_valid smp_tag[*]}]
set_input_delay {*}$core -max 3.0 [get_ports llr_ready]
set_input_delay {*}$core -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core -max 3.0 [get_ports {llr_data[*] llr_tag[*] llr_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {llr_data[*] llr_tag[*] llr_valid}]
set_input_delay {*}$ref -max 30.0 [get_ports hop_strobe]
set_input_delay {*}$ref -min 0.0 [get_ports hop_strobe]
