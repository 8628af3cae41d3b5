# CLOCKS
# The tester shifts both domains at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_csr -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST INPUTS
# Shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# PORT BUDGETS
# The tester drives and samples every port at 30% of the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set csr [at_mean_arrival clk_csr]

# scan chains 0 to 6 and test controls, south
set core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# scan chain 7 on the register clock
set_input_delay {*}$csr -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$csr -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$csr -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$csr -min 0 [get_ports {scan_out[7]}]

# functional ports held by the tester
set data_inputs [get_ports {req_valid req_data[*] grant_ready rxbuf_depth[*]}]
set_input_delay {*}$core -max 3000 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 3000 [get_ports {req_ready grant_valid grant_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {req_ready grant_valid grant_data[*]}]
set_input_delay {*}$csr -max 3000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$csr -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$csr -max 3000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$csr -min 0 [get_ports {csr_ack csr_rdata[*]}]

# RESETS
# Both resets are asserted asynchronously. Each is bounded from the pin to the shift period.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$csr 0 [get_ports rst_csr_n]
# rst_core_n settles within one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check from an asynchronous pin
set_false_path -hold -from [get_ports rst_core_n]
# rst_csr_n settles within one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_csr_n]
# no hold check from an asynchronous pin
set_false_path -hold -from [get_ports rst_csr_n]

# DOMAIN CROSSING
# No chain crosses between the domains, and the functional crossings are synchronised as in
# functional mode. Bound them to the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
# Same bound for the return direction
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
# The clocks come from separate tester channels, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
# Same for the return direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
