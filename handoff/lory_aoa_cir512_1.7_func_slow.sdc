# Lory-AOA cost-down chip, 133 MHz, mode func, slow corner. Written by make handoff from the routed layout; do not edit.

# CLOCKS
# clk runs at the grade's period, CLK_PERIOD_NS where the sign-off mode or the flow sets it
# and 7.518 ns otherwise. The scan budgets and the crossing bounds follow it.
create_clock -name clk -period 7.518 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# MODE
# Functional mode holds scan shift and the reset synchronizer bypass off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# arrival at the registers, which is 1.493 ns for clk and 0.722 ns for hclk at the slow corner.
# Each port delay names the register nearest that mean as its reference pin.
set_propagated_clock [all_clocks]

# CORE CLOCK: BEATS, SIGNS AND MARKERS
set_input_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -max 2.7 [get_ports {rx_* seg_*}]
set_input_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -min 0 [get_ports {rx_* seg_*}]
set_input_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -max 3.4 [get_ports sts_*]
set_input_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -min 0 [get_ports sts_*]

# CORE CLOCK: ANGLE RECORD
set_input_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -max 2.7 [get_ports aoa_ready]
set_input_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -min 0 [get_ports aoa_ready]
set_output_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -max 3.8 [get_ports {aoa_valid aoa_record*}]
set_output_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -min 0 [get_ports {aoa_valid aoa_record*}]

# CORE CLOCK: SCAN CHAINS 0 TO 7 AND TEST CONTROLS
set_input_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -max 3.0072 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -max 3.0072 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk -reference_pin [get_pins {u_frame/event_frame_abandoned$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# AHB CLOCK: BUS AND RESET
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[22]$_DFFE_PN0P_/CLK}] -max 10.0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[22]$_DFFE_PN0P_/CLK}] -max 10.0 [get_ports ahb_* -filter "direction == output"]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports ahb_* -filter "direction == output"]

# AHB CLOCK: SCAN CHAIN 8
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[22]$_DFFE_PN0P_/CLK}] -max 8 [get_ports {scan_in[8]}]
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports {scan_in[8]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[22]$_DFFE_PN0P_/CLK}] -max 8 [get_ports {scan_out[8]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb/ahb_rdata[22]$_DFFE_PN0P_/CLK}] -min 0 [get_ports {scan_out[8]}]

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
set_max_delay 17.518 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# CORE RESET
# rst_n is asynchronous and reaches only the first stages of the reset synchronizers of both
# halves. It gets no port delay, and its paths are bounded like the clock domain crossings.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ASYNCHRONOUS INPUTS
# rst_n has no port budget, only the bound above, and hold is not checked. A delay of 0 on a
# clock, which the bound overrides, keeps the timer from counting the port and its endpoints as
# unconstrained.
set_input_delay 0 -clock clk [get_ports rst_n]
