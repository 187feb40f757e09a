# CLOCKS
create_clock -name core_clk -period 914 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# MODE
# Functional mode holds every scan flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ORDER PORT
set core_outside [at_mean_arrival core_clk]
set order_inputs [get_ports {ord_data* ord_valid}]
set_input_delay {*}$core_outside -max 366 $order_inputs
set_input_delay {*}$core_outside -min 0 $order_inputs
set_output_delay {*}$core_outside -max 366 [get_ports ord_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ord_ready]

# DECISION PORT
set decision_outputs [get_ports {dec_data* dec_valid}]
set_output_delay {*}$core_outside -max 457 $decision_outputs
set_output_delay {*}$core_outside -min 0 $decision_outputs
set_input_delay {*}$core_outside -max 457 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]

# REGISTER PORT
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 4000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 4000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# SCAN PORTS
# No functional data passes the chains, but their ports stay timed. Chains 0 to
# 14 shift on core_clk and take the decision port's budget, chain 15 shifts on
# cfg_clk and takes the register port's.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 457 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 457 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Each raw reset is asynchronous and enters only the two-flop synchronizer of
# its own domain. Its delay counts from that clock's edge.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# The raw core reset is asynchronous, so one core_clk period bounds it.
set_max_delay -ignore_clock_latency 914 -from [get_ports core_rst_n]
# The raw core reset is asynchronous and has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# The raw cfg reset is asynchronous, so one cfg_clk period bounds it.
set_max_delay -ignore_clock_latency 10000 -from [get_ports cfg_rst_n]
# The raw cfg reset is asynchronous and has no hold requirement.
set_false_path -hold -from [get_ports cfg_rst_n]

# CLOCK DOMAIN CROSSINGS
# The request, busy and done levels enter two-flop synchronizers, and the
# address, data and read data that they qualify are held for two periods of the
# receiving clock at least. One core_clk period bounds each crossing.
# Request, its parity and the held request words, cfg_clk to core_clk.
set_max_delay -ignore_clock_latency 914 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so no hold check applies from cfg_clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Busy, done and the held read data, core_clk to cfg_clk.
set_max_delay -ignore_clock_latency 914 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The two clocks are asynchronous, so no hold check applies from core_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
