# Bonito-HCF functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 7.14 [get_ports clk]

# AXI clock
# aclk is the chip's divide-by-2 of clk with its rising edges aligned to clk. It is declared as a second clock of
# twice the period, so every path between clk and aclk is timed as an ordinary single-cycle path of 7.14 ns.
create_clock -name aclk -period 14.28 -waveform {0 7.14} [get_ports aclk]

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

# Hold the scan enable low in functional use, which selects every flop's functional input and leaves every clock
# gate to its own enable.
set_case_analysis 0 [get_ports scan_en]
# Hold the test mode low in functional use, which puts both reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# clock drivers
# Loads below are in pF, the Liberty unit.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk}]

# track input drivers and loads
# trk_in_ready drives a long route back to the fitter: 1 mm of wire at about 0.17 fF/um (173 fF) and a sg13g2_buf_4
# input (3.5 fF) give 180 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {trk_in_valid trk_in_data[*] trk_in_kind[*] trk_in_last}]
set_load 0.180 [get_ports trk_in_ready]

# chain drivers and loads
# Chain outputs meet the east neighbour by abutment. Its port buffer (sg13g2_buf_4, 3.5 fF) and up to 50 um of wire
# to it (8.5 fF) give 12 fF. chain_in_credit meets the west neighbour alike.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {chain_in_valid chain_in_data[*] chain_out_credit}]
set_load 0.012 [get_ports {chain_out_valid chain_out_data[*] chain_in_credit}]

# AXI drivers and loads
# The AXI outputs drive a long route to the chip's interconnect: 1 mm of wire and a buffer input, 180 fF as above.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_load 0.180 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# reset and test drivers and loads
# The scan outputs run to the chip's test access logic nearby: a buffer input and 300 um of wire, 55 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n aresetn scan_en test_mode scan_in[*]}]
set_load 0.055 [get_ports {scan_out[*]}]

# clock arrival at the registers
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# track input budget
set_input_delay {*}$clk_outside -max 3.6 [get_ports {trk_in_valid trk_in_data[*] trk_in_kind[*] trk_in_last}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {trk_in_valid trk_in_data[*] trk_in_kind[*] trk_in_last}]
set_output_delay {*}$clk_outside -max 3.6 [get_ports trk_in_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports trk_in_ready]

# chain budget
set_input_delay {*}$clk_outside -max 2.5 [get_ports {chain_in_valid chain_in_data[*] chain_out_credit}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {chain_in_valid chain_in_data[*] chain_out_credit}]
set_output_delay {*}$clk_outside -max 2.5 [get_ports {chain_out_valid chain_out_data[*] chain_in_credit}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {chain_out_valid chain_out_data[*] chain_in_credit}]

# AXI budget
set_input_delay {*}$aclk_outside -max 6.4 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$aclk_outside -min 0.0 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_output_delay {*}$aclk_outside -max 6.4 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$aclk_outside -min 0.0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# scan budget
# The scan ports carry nothing in functional use. They keep the chain ports' budget, on the clock of their own
# chain (chain 7 on aclk), so that their paths stay bounded.
set_input_delay {*}$clk_outside -max 2.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$aclk_outside -max 2.5 [get_ports {scan_in[7]}]
set_input_delay {*}$aclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_outside -max 2.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$aclk_outside -max 2.5 [get_ports {scan_out[7]}]
set_output_delay {*}$aclk_outside -min 0.0 [get_ports {scan_out[7]}]

# reset inputs
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$aclk_outside 0.0 [get_ports aresetn]
# rst_n and aresetn are asynchronous and enter only the first stage of their two-flop synchronizers. Bound that wire
# to one clk period and drop its hold check, which the synchronizer makes meaningless.
set_max_delay -ignore_clock_latency 7.14 -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
