# UNCERTAINTY
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# CORE CLOCK: BEATS, SIGNS AND MARKERS
set_input_delay {*}$core_clock -max $beat_delay [get_ports {rx_* seg_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {rx_* seg_*}]
set_input_delay {*}$core_clock -max $sign_delay [get_ports sts_*]
set_input_delay {*}$core_clock -min 0 [get_ports sts_*]

# CORE CLOCK: ANGLE RECORD
set_input_delay {*}$core_clock -max $ready_delay [get_ports aoa_ready]
set_input_delay {*}$core_clock -min 0 [get_ports aoa_ready]
set_output_delay {*}$core_clock -max $record_delay [get_ports {aoa_valid aoa_record*}]
set_output_delay {*}$core_clock -min 0 [get_ports {aoa_valid aoa_record*}]

# CORE CLOCK: SCAN CHAINS 0 TO 7 AND TEST CONTROLS
set_input_delay {*}$core_clock -max $core_scan_delay [get_ports {scan_en scan_mode scan_in[7:0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_mode scan_in[7:0]}]
set_output_delay {*}$core_clock -max $core_scan_delay [get_ports {scan_out[7:0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[7:0]}]

# AHB CLOCK: BUS AND RESET
set_input_delay {*}$ahb_clock -max $ahb_delay [get_ports {ahb_* hresetn} -filter "direction == input"]
set_input_delay {*}$ahb_clock -min 0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_output_delay {*}$ahb_clock -max $ahb_delay [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$ahb_clock -min 0 [get_ports ahb_* -filter "direction == output"]

# AHB CLOCK: SCAN CHAIN 8
set_input_delay {*}$ahb_clock -max $ahb_scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ahb_clock -max $ahb_scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[8]}]

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous, and every path between them ends at a two-flop synchronizer
# or at a holding register that the handshake keeps stable. The data path is bounded by one
# functional clk period (clk_period of the mode's file) without clock latency, and hold is not
# checked.
set crossing_bound $clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn is timed as an hclk input and also enters the clk half of the bridge through its
# reset synchronizer. A bound on a path from a port counts the port delay, so this one is the
# AHB budget plus one clk period.
set_max_delay [expr {$ahb_delay + $crossing_bound}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
