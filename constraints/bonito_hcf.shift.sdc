# Bonito-HCF scan shift mode

source /opt/signoff/sdc.tcl

# shift clocks
# The chip bypasses its aclk divider in shift, so clk and aclk both run at 25 MHz with aligned edges.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]

# The aclk pin may arrive up to 0.2 ns before or after the clk pin (Bonito-HCF integration notes, Clock pins). Model that
# difference as source latency on aclk, early and late.
set_clock_latency -source -early -0.2 [get_clocks aclk]
set_clock_latency -source -late 0.2 [get_clocks aclk]

# uncertainty
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]

# Hold the scan enable high, which selects every flop's scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Hold the test mode high, which bypasses both reset synchronizers so that the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# Loads are in pF, the Liberty unit, and are those of the functional mode.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.180 [get_ports {trk_in_ready axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_load 0.012 [get_ports {chain_out_valid chain_out_data[*] chain_in_credit}]
set_load 0.055 [get_ports {scan_out[*]}]

# clock arrival at the registers
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# scan ports
# The tester drives and strobes every port within a quarter period (10 ns) of the clock edge. Chains 0 to 6 shift
# on clk and chain 7 on aclk.
set_input_delay {*}$clk_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$aclk_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$aclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$aclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$aclk_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# With the synchronizers bypassed the tester drives both resets on their own clocks.
set_input_delay {*}$clk_outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$aclk_outside -max 10.0 [get_ports aresetn]
set_input_delay {*}$aclk_outside -min 0.0 [get_ports aresetn]

# functional ports on clk
set_input_delay {*}$clk_outside -max 10.0 [get_ports {trk_in_valid trk_in_data[*] trk_in_kind[*] trk_in_last chain_in_valid chain_in_data[*] chain_out_credit}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {trk_in_valid trk_in_data[*] trk_in_kind[*] trk_in_last chain_in_valid chain_in_data[*] chain_out_credit}]
set_output_delay {*}$clk_outside -max 10.0 [get_ports {trk_in_ready chain_out_valid chain_out_data[*] chain_in_credit}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {trk_in_ready chain_out_valid chain_out_data[*] chain_in_credit}]

# functional ports on aclk
set_input_delay {*}$aclk_outside -max 10.0 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$aclk_outside -min 0.0 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_output_delay {*}$aclk_outside -max 10.0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$aclk_outside -min 0.0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
