# Bonito-HCF two-copy test top, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 7.14 [get_ports clk]

# AXI clock
# aclk is the chip's divide-by-2 of clk with its rising edges aligned to clk, declared as a second clock of twice
# the period, as at each copy's own pins.
create_clock -name aclk -period 14.28 -waveform {0 7.14} [get_ports aclk]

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
# The copies' Liberty views carry no derate of their own, so these derates reach their arcs as they reach every
# cell of the flat layout.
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

# Hold the scan enable low in functional use, which selects every flop's functional input in both copies.
set_case_analysis 0 [get_ports scan_en]
# Hold the test mode low in functional use, which puts the reset synchronizers of both copies in the reset path.
set_case_analysis 0 [get_ports test_mode]

# clock drivers
# Loads below are in pF, the Liberty unit.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk}]

# track input drivers and loads
# Each ready output drives a long route back to the fitter, 180 fF as at one copy's pins.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {west_trk_in_valid west_trk_in_data[*] west_trk_in_kind[*] west_trk_in_last}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {east_trk_in_valid east_trk_in_data[*] east_trk_in_kind[*] east_trk_in_last}]
set_load 0.180 [get_ports {west_trk_in_ready east_trk_in_ready}]

# chain drivers and loads
# The chain ports of the pair meet the next copy of a row by abutment, 12 fF as at one copy's pins.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {chain_in_valid chain_in_data[*] chain_out_credit}]
set_load 0.012 [get_ports {chain_out_valid chain_out_data[*] chain_in_credit}]

# AXI drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {west_axi_awvalid west_axi_awaddr[*] west_axi_wvalid west_axi_wdata[*] west_axi_wstrb[*] west_axi_bready west_axi_arvalid west_axi_araddr[*] west_axi_rready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {east_axi_awvalid east_axi_awaddr[*] east_axi_wvalid east_axi_wdata[*] east_axi_wstrb[*] east_axi_bready east_axi_arvalid east_axi_araddr[*] east_axi_rready}]
set_load 0.180 [get_ports {west_axi_awready west_axi_wready west_axi_bvalid west_axi_bresp[*] west_axi_arready west_axi_rvalid west_axi_rdata[*] west_axi_rresp[*]}]
set_load 0.180 [get_ports {east_axi_awready east_axi_wready east_axi_bvalid east_axi_bresp[*] east_axi_arready east_axi_rvalid east_axi_rdata[*] east_axi_rresp[*]}]

# reset and test drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n aresetn scan_en test_mode scan_in[*]}]
set_load 0.055 [get_ports {scan_out[*]}]

# copy clock latency
# The pair has no register of its own. Every port budget counts, as at one copy's pins, from the mean clock arrival
# at that copy's registers, which is its clock pin plus the latency inside the copy. The views give that latency
# for the corner that is timed. Sign-off names the corner's role, and the project's own sessions pass it as
# CORNER_ROLE.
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

# track input budgets
set_input_delay {*}$west_clk -max [expr {$clk_latency + 3.6}] [get_ports {west_trk_in_valid west_trk_in_data[*] west_trk_in_kind[*] west_trk_in_last}]
set_input_delay {*}$west_clk -min [expr {$clk_latency + 0.0}] [get_ports {west_trk_in_valid west_trk_in_data[*] west_trk_in_kind[*] west_trk_in_last}]
set_output_delay {*}$west_clk -max [expr {3.6 - $clk_latency}] [get_ports west_trk_in_ready]
set_output_delay {*}$west_clk -min [expr {0.0 - $clk_latency}] [get_ports west_trk_in_ready]
set_input_delay {*}$east_clk -max [expr {$clk_latency + 3.6}] [get_ports {east_trk_in_valid east_trk_in_data[*] east_trk_in_kind[*] east_trk_in_last}]
set_input_delay {*}$east_clk -min [expr {$clk_latency + 0.0}] [get_ports {east_trk_in_valid east_trk_in_data[*] east_trk_in_kind[*] east_trk_in_last}]
set_output_delay {*}$east_clk -max [expr {3.6 - $clk_latency}] [get_ports east_trk_in_ready]
set_output_delay {*}$east_clk -min [expr {0.0 - $clk_latency}] [get_ports east_trk_in_ready]

# chain budgets
# The pair's chain inputs belong to the west copy and its chain outputs to the east copy.
set_input_delay {*}$west_clk -max [expr {$clk_latency + 2.5}] [get_ports {chain_in_valid chain_in_data[*]}]
set_input_delay {*}$west_clk -min [expr {$clk_latency + 0.0}] [get_ports {chain_in_valid chain_in_data[*]}]
set_output_delay {*}$west_clk -max [expr {2.5 - $clk_latency}] [get_ports chain_in_credit]
set_output_delay {*}$west_clk -min [expr {0.0 - $clk_latency}] [get_ports chain_in_credit]
set_input_delay {*}$east_clk -max [expr {$clk_latency + 2.5}] [get_ports chain_out_credit]
set_input_delay {*}$east_clk -min [expr {$clk_latency + 0.0}] [get_ports chain_out_credit]
set_output_delay {*}$east_clk -max [expr {2.5 - $clk_latency}] [get_ports {chain_out_valid chain_out_data[*]}]
set_output_delay {*}$east_clk -min [expr {0.0 - $clk_latency}] [get_ports {chain_out_valid chain_out_data[*]}]

# AXI budgets
set_input_delay {*}$west_aclk -max [expr {$aclk_latency + 6.4}] [get_ports {west_axi_awvalid west_axi_awaddr[*] west_axi_wvalid west_axi_wdata[*] west_axi_wstrb[*] west_axi_bready west_axi_arvalid west_axi_araddr[*] west_axi_rready}]
set_input_delay {*}$west_aclk -min [expr {$aclk_latency + 0.0}] [get_ports {west_axi_awvalid west_axi_awaddr[*] west_axi_wvalid west_axi_wdata[*] west_axi_wstrb[*] west_axi_bready west_axi_arvalid west_axi_araddr[*] west_axi_rready}]
set_output_delay {*}$west_aclk -max [expr {6.4 - $aclk_latency}] [get_ports {west_axi_awready west_axi_wready west_axi_bvalid west_axi_bresp[*] west_axi_arready west_axi_rvalid west_axi_rdata[*] west_axi_rresp[*]}]
set_output_delay {*}$west_aclk -min [expr {0.0 - $aclk_latency}] [get_ports {west_axi_awready west_axi_wready west_axi_bvalid west_axi_bresp[*] west_axi_arready west_axi_rvalid west_axi_rdata[*] west_axi_rresp[*]}]
set_input_delay {*}$east_aclk -max [expr {$aclk_latency + 6.4}] [get_ports {east_axi_awvalid east_axi_awaddr[*] east_axi_wvalid east_axi_wdata[*] east_axi_wstrb[*] east_axi_bready east_axi_arvalid east_axi_araddr[*] east_axi_rready}]
set_input_delay {*}$east_aclk -min [expr {$aclk_latency + 0.0}] [get_ports {east_axi_awvalid east_axi_awaddr[*] east_axi_wvalid east_axi_wdata[*] east_axi_wstrb[*] east_axi_bready east_axi_arvalid east_axi_araddr[*] east_axi_rready}]
set_output_delay {*}$east_aclk -max [expr {6.4 - $aclk_latency}] [get_ports {east_axi_awready east_axi_wready east_axi_bvalid east_axi_bresp[*] east_axi_arready east_axi_rvalid east_axi_rdata[*] east_axi_rresp[*]}]
set_output_delay {*}$east_aclk -min [expr {0.0 - $aclk_latency}] [get_ports {east_axi_awready east_axi_wready east_axi_bvalid east_axi_bresp[*] east_axi_arready east_axi_rvalid east_axi_rdata[*] east_axi_rresp[*]}]

# scan budgets
# The scan ports carry nothing in functional use and keep the chain ports' budget, on the clock of their own chain
# (chain 7 on aclk). The scan inputs enter the west copy and the scan outputs leave the east copy.
set_input_delay {*}$west_clk -max [expr {$clk_latency + 2.5}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$west_clk -min [expr {$clk_latency + 0.0}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$west_aclk -max [expr {$aclk_latency + 2.5}] [get_ports {scan_in[7]}]
set_input_delay {*}$west_aclk -min [expr {$aclk_latency + 0.0}] [get_ports {scan_in[7]}]
set_output_delay {*}$east_clk -max [expr {2.5 - $clk_latency}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$east_clk -min [expr {0.0 - $clk_latency}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$east_aclk -max [expr {2.5 - $aclk_latency}] [get_ports {scan_out[7]}]
set_output_delay {*}$east_aclk -min [expr {0.0 - $aclk_latency}] [get_ports {scan_out[7]}]

# reset inputs
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock aclk 0.0 [get_ports aresetn]
# rst_n and aresetn are asynchronous and enter only the first stage of each copy's two-flop synchronizers. Bound
# that wire to one clk period and drop its hold check, which the synchronizer makes meaningless.
set_max_delay -ignore_clock_latency 7.14 -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
