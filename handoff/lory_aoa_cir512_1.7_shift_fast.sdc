# Lory-AOA cost-down chip, 133 MHz, mode shift, fast corner. Written by make handoff from the routed layout; do not edit.

# CLOCKS
# The crossing bounds of the shared part keep one functional clk period, the grade's, so
# clk_period is read as in func while clk itself shifts at 40 ns.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# MODE
# Scan shift holds the reset synchronizers bypassed. scan_en is left free, so that its paths to
# the scan flops and to the clock gates' test enables are timed with the tester's budget, and
# the functional paths behind the scan multiplexers are timed at the shift clocks as well.
set_case_analysis 1 [get_ports scan_mode]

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

# CLOCK ARRIVAL
# The tree is built, so the clocks are propagated. Port budgets count from the mean clock
# arrival at the registers, which is 0.661 ns for clk and 0.313 ns for hclk at the fast corner.
# Each port delay names the register nearest that mean as its reference pin.
set_propagated_clock [all_clocks]

# CORE CLOCK: BEATS, SIGNS AND MARKERS
set_input_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {rx_* seg_*}]
set_input_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports {rx_* seg_*}]
set_input_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports sts_*]
set_input_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports sts_*]

# CORE CLOCK: ANGLE RECORD
set_input_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports aoa_ready]
set_input_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports aoa_ready]
set_output_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {aoa_valid aoa_record*}]
set_output_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports {aoa_valid aoa_record*}]

# CORE CLOCK: SCAN CHAINS 0 TO 7 AND TEST CONTROLS
set_input_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# AHB CLOCK: BUS AND RESET
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[25]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[25]$_DFFE_PN0P_/CLK}] -min 0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[25]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports ahb_* -filter "direction == output"]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[25]$_DFFE_PN0P_/CLK}] -min 0 [get_ports ahb_* -filter "direction == output"]

# AHB CLOCK: SCAN CHAIN 8
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[25]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {scan_in[8]}]
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[25]$_DFFE_PN0P_/CLK}] -min 0 [get_ports {scan_in[8]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[25]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports {scan_out[8]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[25]$_DFFE_PN0P_/CLK}] -min 0 [get_ports {scan_out[8]}]

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous, and every path between them ends at a two-flop synchronizer
# or at a holding register that the handshake keeps stable. The data path is bounded by one
# functional clk period (clk_period of the mode's file) without clock latency, and hold is not
# checked.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn is timed as an hclk input and also enters the clk half of the bridge through its
# reset synchronizer. A bound on a path from a port counts the port delay, so this one is the
# AHB budget plus one clk period.
set_max_delay 23.518 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# SCAN ENABLE
# Chain 8 shifts on hclk, so scan_en also gets the tester's budget against hclk, and the flops
# and gates of each half are timed against their own clock. A path from scan_en's clk budget to
# the hclk flops, or the reverse, is a crossing, so every path from the port is also bounded as
# one that counts the port delay, as rst_n's below. The bound, the port budget and one clk
# period, ends well inside the shift period, so it is tighter than the setup check that it
# replaces on a path within one clock.
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[25]$_DFFE_PN0P_/CLK}] -max 16.0 -add_delay [get_ports scan_en]
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[25]$_DFFE_PN0P_/CLK}] -min 0 -add_delay [get_ports scan_en]
set_max_delay 23.518 -ignore_clock_latency -from [get_ports scan_en]

# CORE RESET
# The tester drives rst_n as a clk input, and the bypass takes it straight to the reset pins of
# both halves. Its path into the hclk half is a crossing whose bound counts the port delay.
set_input_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -max 16.0 [get_ports rst_n]
set_input_delay -clock clk -reference_pin [get_pins {u_search/real_a[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports rst_n]
set_max_delay 23.518 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
