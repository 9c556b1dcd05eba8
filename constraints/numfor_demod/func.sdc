create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_ref -period 100.0 [get_ports clk_ref]
set_clock_uncertainty -setup 0.22 [get_clocks {clk_core clk_ref}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ref}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test pins are held at 0 in functional operation
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ref [at_mean_arrival clk_ref]

# south edge: sample port
set_input_delay {*}$core -max 3.4 [get_ports {smp_data[*] smp_valid smp_tag[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data[*] smp_valid smp_tag[*]}]

# north edge: llr port
set_input_delay {*}$core -max 3.0 [get_ports llr_ready]
set_input_delay {*}$core -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core -max 3.0 [get_ports {llr_data[*] llr_tag[*] llr_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {llr_data[*] llr_tag[*] llr_valid}]

# west edge: hop strobe, launched by the source on clk_ref
set_input_delay {*}$ref -max 30.0 [get_ports hop_strobe]
set_input_delay {*}$ref -min 0.0 [get_ports hop_strobe]

# west edge: scan, driven and sampled by the tester at 1.0 ns from the pins
set_input_delay {*}$core -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 1.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
# chain 0 ends on the clk_ref registers behind the lockup latch, so its output follows clk_ref
set_output_delay {*}$ref -max 1.0 [get_ports {scan_out[0]}]
set_output_delay {*}$ref -min 0.0 [get_ports {scan_out[0]}]
# The chains carry data only while shifting, with scan enable high, and the shift mode times them
# at its own period. Here no register takes its scan input, so these paths have no setup.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# The reset pins are asynchronous and only the first stages of their synchronizers sample them, in
# the partitions too. Each reset must still arrive within one core period to act on a known edge.
# Their delays count from the clocks' edges at the pins, not from the trees, because the bounds
# below leave the clocks' latency out.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ref 0.0 [get_ports rst_ref_n]
# the core reset's wire to the synchronizers of the top and of the farthest partition
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_core_n]
# hold is the synchronizers' to resolve
set_false_path -hold -from [get_ports rst_core_n]
# the reference reset's wire to its synchronizer at the west end
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_ref_n]
# hold is the synchronizer's to resolve
set_false_path -hold -from [get_ports rst_ref_n]

# The strobe level crosses into clk_core only through the two-flop synchronizer.
# its wire to the first stage, within a core period less margin
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
# hold is the synchronizer's to resolve
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]

# The only path into clk_ref is the scan chain through the lockup latch, which is used in shift
# alone, where both clocks run in phase.
# bound only, as functional operation never uses it
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref]
# the lockup latch holds the bit for half a cycle, and shift times it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]
