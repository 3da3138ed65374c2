create_clock -name ctl_clk -period 7.5 [get_ports ctl_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
create_clock -name io_clk -period 12.5 [get_ports io_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# uncertainty
set_clock_uncertainty -setup 0.225 [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fab_clk]
set_clock_uncertainty -setup 0.375 [get_clocks io_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow leaves test_mode and scan_en free, so that one run repairs both modes. scan_clk and the pin
# clocks reach each register through a test mux and are never active together there.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {ctl_clk fab_clk io_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" {fab_* ahb_* io_to_l2_* l2_to_io_*}]

# signal slew
# Under the kit's limit of 2.5 ns, repair left single-drive gates on long wires with up to 1.7 ns of slew at
# the slow corner, which setup repair did not mend: the command-select loop stayed 1.08 ns short at placement.
# Repair holds every net to 0.75 ns here, which brought the loop to +0.02 ns there.
set_max_transition 0.75 [current_design]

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

# scan and test
set outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max 10.0 $test_inputs
set_input_delay {*}$outside -min 0.5 $test_inputs
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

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
# of timed to a clock. The functional bounds apply here, which also covers the direct path of test mode.
set_max_delay 3.75 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
set_max_delay 6.25 -ignore_clock_latency -from [get_ports io_rst_n]
set_false_path -hold -from [get_ports io_rst_n]
