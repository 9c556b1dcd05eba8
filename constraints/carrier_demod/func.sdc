create_clock -name clk_core -period 7.518 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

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

# Every port below meets a register of the top within about 300 um of the pin. An input spends
# 0.5 ns in that register's clock-to-output, 0.4 ns in the wire and one repeater, and up to
# 0.3 ns in the offset between the two clock trees, so it is given 1.5 ns. An output spends the
# same wire and offset and the register's setup of 0.2 ns, and is given 1.5 ns as well, which
# leaves the partition about 5.8 ns for one register and its pin wire.
set budget_max 1.5
set budget_min 0.0

# south edge: samples, configuration, hop and reference words
set south_in [get_ports {smp_valid smp_data[*] smp_last smp_dwell[*] cfg_valid cfg_addr[*] cfg_data[*] \
                         hop_load hop_ctx[*] hop_mod[*] hop_event ref_valid ref_data[*]}]
set_input_delay {*}$core -max $budget_max $south_in
set_input_delay {*}$core -min $budget_min $south_in
set south_out [get_ports {hop_done ref_req ref_addr[*]}]
set_output_delay {*}$core -max $budget_max $south_out
set_output_delay {*}$core -min $budget_min $south_out

# north edge: llr beats and the merge's permission
set_input_delay {*}$core -max $budget_max [get_ports llr_ready]
set_input_delay {*}$core -min $budget_min [get_ports llr_ready]
set north_out [get_ports {llr_valid llr_data[*] llr_first llr_last}]
set_output_delay {*}$core -max $budget_max $north_out
set_output_delay {*}$core -min $budget_min $north_out

# West edge: scan chains. These ports come from the top's west pins through repeaters only, and
# the partition farthest east lies 4 mm from them. Outside are the tester's 1.0 ns at the pins,
# about 3.5 ns of repeated wire and 0.5 ns margin. Inside, 2.3 ns remain for one register and its
# wire to the pin.
set_input_delay {*}$core -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min $budget_min [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min $budget_min [get_ports {scan_out[*]}]
# The chains carry data only while shifting, with scan enable high, and the shift mode times them
# at its own period. Here no register takes its scan input, so these paths have no setup.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# The reset pin is asynchronous and only the first stage of its synchronizer samples it. It must
# still arrive within one core period to act on a known edge, and the top's wire from its own pin
# takes most of that period. Its delay counts from the clock's edge at the pin, not from the tree,
# because the bound below leaves the clock's latency out.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
# the pin's wire inside the partition, to the synchronizer
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_core_n]
# hold is the synchronizer's to resolve
set_false_path -hold -from [get_ports rst_core_n]
