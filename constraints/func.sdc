# CLOCKS
create_clock -name clk_core -period 1205 [get_ports clk_core]
create_clock -name clk_csr -period 5000 [get_ports clk_csr]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST INPUTS
# Functional use holds the shift enable low
set_case_analysis 0 [get_ports scan_en]
# Functional use holds the test mode low, so resets come through the synchronisers
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set csr [at_mean_arrival clk_csr]

# requests, west
set_input_delay {*}$core -max 480 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max 480 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# grants, east
set_input_delay {*}$core -max 660 [get_ports grant_ready]
set_input_delay {*}$core -min 0 [get_ports grant_ready]
set_output_delay {*}$core -max 660 [get_ports {grant_valid grant_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {grant_valid grant_data[*]}]

# buffer depth, south
set_input_delay {*}$core -max 540 [get_ports {rxbuf_depth[*]}]
set_input_delay {*}$core -min 0 [get_ports {rxbuf_depth[*]}]

# register port, north
set_input_delay {*}$csr -max 2000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$csr -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$csr -max 2000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$csr -min 0 [get_ports {csr_ack csr_rdata[*]}]

# RESETS
# Both resets are asserted asynchronously and reach only the first stage of their synchronisers.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$csr 0 [get_ports rst_csr_n]
# rst_core_n reaches the first stage of the core synchroniser within one core period
set_max_delay 1205 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check from an asynchronous pin
set_false_path -hold -from [get_ports rst_core_n]
# rst_csr_n reaches the first stage of the register-port synchroniser within one core period
set_max_delay 1205 -ignore_clock_latency -from [get_ports rst_csr_n]
# no hold check from an asynchronous pin
set_false_path -hold -from [get_ports rst_csr_n]

# REGISTER PORT CROSSING
# Request and acknowledge levels cross through two-stage synchronisers, and the address and data stay
# stable while the handshake is open. One core period keeps the held buses ahead of the synchronised level.
set_max_delay 1205 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
# The acknowledge level and the read data come back under the same handshake
set_max_delay 1205 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
# Same for the return direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]

# TEST PORTS
# Chains shift only in the shift mode, which has its own budget. Here each test port gets the
# tester's 30% of the period on its chain's clock, so that every port and scan input pin stays
# constrained.
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 360 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 360 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$csr -max 1500 [get_ports {scan_in[7]}]
set_input_delay {*}$csr -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$csr -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$csr -min 0 [get_ports {scan_out[7]}]
