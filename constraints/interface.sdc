# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have only a typical view, so they take twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# ingress, west, core_clk
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$core -max 364 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 364 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# egress, east, core_clk
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$core -max 409 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 409 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# host write bus feedthrough, north to south, core_clk
set_input_delay {*}$core -max 455 [get_ports {ft_in_data[*] ft_in_side[*]}]
set_input_delay {*}$core -min 0 [get_ports {ft_in_data[*] ft_in_side[*]}]
set_output_delay {*}$core -max 455 [get_ports {ft_out_data[*] ft_out_side[*]}]
set_output_delay {*}$core -min 0 [get_ports {ft_out_data[*] ft_out_side[*]}]

# WQE requests, east, fab_clk
set_output_delay {*}$fabric -max 400 [get_ports {wqe_req_data[*] wqe_req_valid}]
set_output_delay {*}$fabric -min 0 [get_ports {wqe_req_data[*] wqe_req_valid}]
set_input_delay {*}$fabric -max 400 [get_ports wqe_req_ready]
set_input_delay {*}$fabric -min 0 [get_ports wqe_req_ready]

# scan, west
# Scan ports take 40% of the period, as ingress does: 364 ps in functional mode, where
# scan_out still carries the last flop of its chain, and 4 ns at the 10 ns shift clock,
# which leaves the tester's pad and board delays a full 4 ns each way.
set core_scan_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set fabric_scan_budget [expr {0.4 * [get_property [get_clocks fab_clk] period]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
# scan_en reaches the flops of both clocks, so it has a delay against each. It is timed in shift
# mode alone, since functional mode holds it at 0.
set_input_delay {*}$core -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay
# Each of scan_en's delays also launches paths to the other clock's flops, which would take the
# crossings' bound below. They are bounded instead to one period of the clock that they reach, as the
# delay against that clock times them, and keep the crossings' lack of a hold relation.
set core_period [get_property [get_clocks core_clk] period]
set fabric_period [get_property [get_clocks fab_clk] period]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Resets are asserted asynchronously. The raw reset reaches only the clear pins of its
# synchronizers and, through their clear arcs, the AND gates on s_axis_tready, m_axis_tvalid
# and wqe_req_valid, so it is bounded to one period of its clock and has no hold relation.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# The clocks are asynchronous. Their only crossings are the WQE FIFO's Gray pointers into
# two-flop synchronizers, the FIFO words that the synchronized pointers qualify, and each
# synchronized reset into the other domain. Bounding them to the shorter period keeps the
# bits of a pointer within one destination cycle of each other; there is no hold relation.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
