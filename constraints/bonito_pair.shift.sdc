# Bonito-HCF two-copy test top, scan shift mode

source /opt/signoff/sdc.tcl

# shift clocks
# The chip bypasses its aclk divider in shift, so clk and aclk both run at 25 MHz with aligned edges.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]

# uncertainty
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The aclk pin may arrive up to 0.2 ns before or after the clk pin (Bonito-HCF integration notes, Clock pins). Add that
# difference to the paths between the two clocks only. As source latency on aclk it would also count twice on every
# path from aclk to aclk, whose two ends see the same edge. An inter-clock uncertainty replaces the clock's own, so
# these values hold both.
set_clock_uncertainty -setup 0.41 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.41 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.25 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.25 -from [get_clocks aclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]

# propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan enable high, which selects every flop's scan input and opens every clock gate in both copies.
set_case_analysis 1 [get_ports scan_en]
# Hold the test mode high, which bypasses the reset synchronizers of both copies so that the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# Loads are in pF, the Liberty unit, and are those of the functional mode.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.180 [get_ports {west_trk_in_ready east_trk_in_ready}]
set_load 0.180 [get_ports {west_axi_awready west_axi_wready west_axi_bvalid west_axi_bresp[*] west_axi_arready west_axi_rvalid west_axi_rdata[*] west_axi_rresp[*]}]
set_load 0.180 [get_ports {east_axi_awready east_axi_wready east_axi_bvalid east_axi_bresp[*] east_axi_arready east_axi_rvalid east_axi_rdata[*] east_axi_rresp[*]}]
set_load 0.012 [get_ports {chain_out_valid chain_out_data[*] chain_in_credit}]
set_load 0.055 [get_ports {scan_out[*]}]

# copy clock latency
# Every port budget counts from the mean clock arrival at the registers of the copy behind the port, which is its
# clock pin plus the latency inside the copy, as in the functional mode.
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} else {
  set corner_role $::env(CORNER_ROLE)
}
source build/views/bonito_hcf.$corner_role.latency.tcl
set clk_latency $copy_latency(clk)
set aclk_latency $copy_latency(aclk)

# Return the words that time a port from a copy's clock pin. Once the tree is built they name the pin that drives
# the copy's clock pin, which is a leaf pin both in this top and in the flat netlist. Before the tree the clock
# is ideal and needs no reference.
proc from_copy_clock {clock copy} {
  set net [get_nets -of_objects [get_pins $copy/$clock]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin $drivers]
}
set west_clk [from_copy_clock clk u_west]
set east_clk [from_copy_clock clk u_east]
set west_aclk [from_copy_clock aclk u_west]
set east_aclk [from_copy_clock aclk u_east]

# scan ports
# The tester drives and strobes every port within a quarter period (10 ns) of the clock edge. Chains 0 to 6 shift
# on clk and chain 7 on aclk, from the west copy's scan inputs to the east copy's scan outputs.
set_input_delay {*}$west_clk -max [expr {$clk_latency + 10.0}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$west_clk -min [expr {$clk_latency + 0.0}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$west_aclk -max [expr {$aclk_latency + 10.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$west_aclk -min [expr {$aclk_latency + 0.0}] [get_ports {scan_in[7]}]
set_output_delay {*}$east_clk -max [expr {10.0 - $clk_latency}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$east_clk -min [expr {0.0 - $clk_latency}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$east_aclk -max [expr {10.0 - $aclk_latency}] [get_ports {scan_out[7]}]
set_output_delay {*}$east_aclk -min [expr {0.0 - $aclk_latency}] [get_ports {scan_out[7]}]

# resets
# With the synchronizers bypassed the tester drives both resets on their own clocks. Each reset reaches both copies,
# so it is timed against the west copy here and the east copy's pins see the same wire.
set_input_delay {*}$west_clk -max [expr {$clk_latency + 10.0}] [get_ports rst_n]
set_input_delay {*}$west_clk -min [expr {$clk_latency + 0.0}] [get_ports rst_n]
set_input_delay {*}$west_aclk -max [expr {$aclk_latency + 10.0}] [get_ports aresetn]
set_input_delay {*}$west_aclk -min [expr {$aclk_latency + 0.0}] [get_ports aresetn]

# functional ports on clk
set_input_delay {*}$west_clk -max [expr {$clk_latency + 10.0}] [get_ports {west_trk_in_valid west_trk_in_data[*] west_trk_in_kind[*] west_trk_in_last chain_in_valid chain_in_data[*]}]
set_input_delay {*}$west_clk -min [expr {$clk_latency + 0.0}] [get_ports {west_trk_in_valid west_trk_in_data[*] west_trk_in_kind[*] west_trk_in_last chain_in_valid chain_in_data[*]}]
set_input_delay {*}$east_clk -max [expr {$clk_latency + 10.0}] [get_ports {east_trk_in_valid east_trk_in_data[*] east_trk_in_kind[*] east_trk_in_last chain_out_credit}]
set_input_delay {*}$east_clk -min [expr {$clk_latency + 0.0}] [get_ports {east_trk_in_valid east_trk_in_data[*] east_trk_in_kind[*] east_trk_in_last chain_out_credit}]
set_output_delay {*}$west_clk -max [expr {10.0 - $clk_latency}] [get_ports {west_trk_in_ready chain_in_credit}]
set_output_delay {*}$west_clk -min [expr {0.0 - $clk_latency}] [get_ports {west_trk_in_ready chain_in_credit}]
set_output_delay {*}$east_clk -max [expr {10.0 - $clk_latency}] [get_ports {east_trk_in_ready chain_out_valid chain_out_data[*]}]
set_output_delay {*}$east_clk -min [expr {0.0 - $clk_latency}] [get_ports {east_trk_in_ready chain_out_valid chain_out_data[*]}]

# functional ports on aclk
set_input_delay {*}$west_aclk -max [expr {$aclk_latency + 10.0}] [get_ports {west_axi_awvalid west_axi_awaddr[*] west_axi_wvalid west_axi_wdata[*] west_axi_wstrb[*] west_axi_bready west_axi_arvalid west_axi_araddr[*] west_axi_rready}]
set_input_delay {*}$west_aclk -min [expr {$aclk_latency + 0.0}] [get_ports {west_axi_awvalid west_axi_awaddr[*] west_axi_wvalid west_axi_wdata[*] west_axi_wstrb[*] west_axi_bready west_axi_arvalid west_axi_araddr[*] west_axi_rready}]
set_input_delay {*}$east_aclk -max [expr {$aclk_latency + 10.0}] [get_ports {east_axi_awvalid east_axi_awaddr[*] east_axi_wvalid east_axi_wdata[*] east_axi_wstrb[*] east_axi_bready east_axi_arvalid east_axi_araddr[*] east_axi_rready}]
set_input_delay {*}$east_aclk -min [expr {$aclk_latency + 0.0}] [get_ports {east_axi_awvalid east_axi_awaddr[*] east_axi_wvalid east_axi_wdata[*] east_axi_wstrb[*] east_axi_bready east_axi_arvalid east_axi_araddr[*] east_axi_rready}]
set_output_delay {*}$west_aclk -max [expr {10.0 - $aclk_latency}] [get_ports {west_axi_awready west_axi_wready west_axi_bvalid west_axi_bresp[*] west_axi_arready west_axi_rvalid west_axi_rdata[*] west_axi_rresp[*]}]
set_output_delay {*}$west_aclk -min [expr {0.0 - $aclk_latency}] [get_ports {west_axi_awready west_axi_wready west_axi_bvalid west_axi_bresp[*] west_axi_arready west_axi_rvalid west_axi_rdata[*] west_axi_rresp[*]}]
set_output_delay {*}$east_aclk -max [expr {10.0 - $aclk_latency}] [get_ports {east_axi_awready east_axi_wready east_axi_bvalid east_axi_bresp[*] east_axi_arready east_axi_rvalid east_axi_rdata[*] east_axi_rresp[*]}]
set_output_delay {*}$east_aclk -min [expr {0.0 - $aclk_latency}] [get_ports {east_axi_awready east_axi_wready east_axi_bvalid east_axi_bresp[*] east_axi_arready east_axi_rvalid east_axi_rdata[*] east_axi_rresp[*]}]
