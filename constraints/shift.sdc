# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift constraints of the ORS block
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester runs all three clocks at 25 MHz from their own pins. They are
# timed together, as in the functional mode for clk and axi_clk.
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]

set_clock_uncertainty -setup 0.4  [get_clocks clk]
set_clock_uncertainty -setup 0.8  [get_clocks axi_clk]
set_clock_uncertainty -setup 2.5  [get_clocks smp_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk axi_clk smp_clk}]

# The chip may deliver clk and axi_clk up to pin_skew apart. An inter-clock
# uncertainty replaces each clock's own, so these hold that allowance on top.
set pin_skew 0.25
set_clock_uncertainty -setup [expr {0.8 + $pin_skew}] -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {0.4 + $pin_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  [expr {0.05 + $pin_skew}] -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -hold  [expr {0.05 + $pin_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects the scan data inputs, opens every clock gate and passes
# the reset pins straight through the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The SRAM's own 0.04 ns input limit is met by no kit cell and is removed from
# the flow's copy of its Liberty, so this limit bounds its pins instead.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Sample bus (north, smp_clk)
# ----------------------------------------------------------------------------

set sample_inputs [get_ports {smp_valid smp_data[*]}]
set outside [at_mean_arrival smp_clk]
set_input_delay {*}$outside -max 20.0 $sample_inputs
set_input_delay {*}$outside -min 0.0  $sample_inputs

# The sample FIFO crosses to clk only through its Gray write pointer and its
# 8-bit Gray drop count, each through a two-flop synchronizer, and through
# words that the pointer qualifies. Bound the transfer to one clk period and
# leave hold to the synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]

# The Gray read pointer returns to smp_clk through a synchronizer, with the
# same bound.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# ----------------------------------------------------------------------------
# Message port (south, clk)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 6.0 [get_ports msg_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports msg_ready]
set_output_delay {*}$outside -max 6.0 [get_ports {msg_valid msg_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {msg_valid msg_data[*]}]

# ----------------------------------------------------------------------------
# Time count (east, clk)
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 5.3 [get_ports {time_count[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {time_count[*]}]

# ----------------------------------------------------------------------------
# AXI4-Lite (west, axi_clk)
# ----------------------------------------------------------------------------

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid
                           s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set outside [at_mean_arrival axi_clk]
set_input_delay  {*}$outside -max 13.0 $axi_inputs
set_input_delay  {*}$outside -min 0.0  $axi_inputs
set_output_delay {*}$outside -max 13.0 $axi_outputs
set_output_delay {*}$outside -min 0.0  $axi_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous to every clock. Through the synchronizer
# bypass it reaches every flop's clear in this mode, so bound it to one clk
# period and leave hold out, since the tester holds it during shift.
set_input_delay {*}[at_mean_arrival clk]     0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival smp_clk] 0.0 [get_ports smp_rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] 0.0 [get_ports axi_rst_n]
set reset_inputs [get_ports {rst_n smp_rst_n axi_rst_n}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan chains (north)
# ----------------------------------------------------------------------------

# Chain 0 holds the smp_clk flops, chain 1 the axi_clk flops and chains 2 to 7
# the clk flops.
set outside [at_mean_arrival smp_clk]
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0]}]

set outside [at_mean_arrival axi_clk]
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[1]}]

set clk_chain_inputs  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_chain_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 10.0 $clk_chain_inputs
set_input_delay  {*}$outside -min 0.0 $clk_chain_inputs
set_output_delay {*}$outside -max 10.0 $clk_chain_outputs
set_output_delay {*}$outside -min 0.0 $clk_chain_outputs
