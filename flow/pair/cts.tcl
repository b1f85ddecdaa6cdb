# Bonito-HCF two-copy test top clock tree

source flow/pair/setup.tcl
read_db $build_dir/4_place.odb
read_sdc constraints/bonito_pair.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal3-$signal_top_layer

# build both trees
# Each tree has two sinks, the clock pins of the copies, which lie 2000.64 um apart and equally far from the port
# between them. The copies' views carry their own latency, so the two branches are balanced pin to pin. IHP's
# fanout limit of 8 binds the tree as well.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -distance_between_buffers 150 -apply_ndr none
set_propagated_clock [all_clocks]

# report the arrival at each copy's clock pins
foreach pin {u_west/clk u_east/clk u_west/aclk u_east/aclk} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  puts "cts: $pin arrives at [format %.3f $arrival] ns"
}

# Take the port budgets from the built tree, then repair the port paths.
set ::clock_tree_built 1
read_sdc constraints/bonito_pair.func.sdc
estimate_parasitics -placement

# Keep repair off the nets between the copies. Their pins touch, so a buffer there would have to stand in a margin
# and would turn the abutment into a long route.
set_dont_touch [get_nets -of_objects [get_pins u_east/chain_in_*]]
repair_design

# The pair has few cells of its own, so the stock cap of hold buffers (a fifth of the cells) stops repair at the
# input ports long before they are met. Allow as many buffers as there are cells.
repair_timing -setup -hold -hold_margin 0.03 -max_buffer_percent 100
detailed_placement -max_displacement {200 100}
check_placement

# report the ports
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/5_cts.odb
