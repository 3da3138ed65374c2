create_clock -name ctl_clk -period 7.5 [get_ports ctl_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
create_clock -name io_clk -period 12.5 [get_ports io_clk]

# uncertainty
set_clock_uncertainty -setup 0.225 [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fab_clk]
set_clock_uncertainty -setup 0.375 [get_clocks io_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode holds the test muxes on the pin clocks and the scan flops on their D inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test controller holds the scan inputs low outside test mode, and the first flop of each chain still
# checks its scan input against the clock.
set_case_analysis 0 [get_ports scan_in*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" {fab_* ahb_* io_to_l2_* l2_to_io_*}]

source /opt/signoff/sdc.tcl

# dfi
set outside [at_mean_arrival ctl_clk]
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$outside -max 2.6 $dfi_inputs
set_input_delay {*}$outside -min 0.4 $dfi_inputs
set_output_delay {*}$outside -max 2.6 $dfi_outputs
set_output_delay {*}$outside -min -0.3 $dfi_outputs

# fabric port and ahb
set outside [at_mean_arrival fab_clk]
set fab_inputs [get_ports -filter "direction == input" {fab_req_* fab_wdata_* fab_rdata_* fab_irq ahb_*}]
set fab_outputs [get_ports -filter "direction == output" {fab_req_* fab_wdata_* fab_rdata_* fab_irq ahb_*}]
set_input_delay {*}$outside -max 4.5 $fab_inputs
set_input_delay {*}$outside -min 0.5 $fab_inputs
set_output_delay {*}$outside -max 4.5 $fab_outputs
set_output_delay {*}$outside -min 0.5 $fab_outputs

# io pass-through
set outside [at_mean_arrival io_clk]
set io_inputs [get_ports {io_to_l2_in* l2_to_io_in*}]
set io_outputs [get_ports {io_to_l2_out* l2_to_io_out*}]
set_input_delay {*}$outside -max 6.8 $io_inputs
set_input_delay {*}$outside -min 0.4 $io_inputs
set_output_delay {*}$outside -max 6.8 $io_outputs
set_output_delay {*}$outside -min 0.4 $io_outputs

# fab_clk and ctl_clk crossings
# The two clocks are asynchronous and every path between them ends in a synchronizer or in a word that a
# synchronized flag qualifies. Half a ctl_clk period keeps the skew between Gray pointer bits well under one
# sampling period. Hold between unrelated edges has no meaning, so only the hold check is removed.
set_max_delay 3.75 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ctl_clk]
set_max_delay 3.75 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks fab_clk]

# resets
# Each reset is asserted asynchronously and released through its own synchronizer, so it is bounded instead
# of timed to a clock. In func the pin reaches only the two flops of its synchronizer, so half the period of
# its domain bounds the pin to those two flops. The domain's registers are reached from the second flop
# through its clear-to-Q arc, which the timing does not follow, so their assertion is not bounded here.
# The hold check is removed because the release is synchronous.
set_max_delay 3.75 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
set_max_delay 6.25 -ignore_clock_latency -from [get_ports io_rst_n]
set_false_path -hold -from [get_ports io_rst_n]
