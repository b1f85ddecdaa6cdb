# Bonito-HCF two-copy test top routing

source flow/pair/setup.tcl
read_db $build_dir/5_1_hold.odb
set ::clock_tree_built 1
read_sdc constraints/bonito_pair.func.sdc
source $platform_dir/setRC.tcl

# route globally
# Signals stay on Metal2 to Metal5, clocks on Metal3 and up. Metal2 carries the pins of both copies' north and
# south edges, so it keeps more of its capacity free.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal3-$signal_top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build_dir/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# fill the rows
# Fill goes in before detailed routing, which then routes around it. There are no decap cells in the list.
filler_placement $fill_cells
global_connect
check_placement

# route in detail
detailed_route -output_drc $build_dir/6_2_route_drc.rpt -verbose 1

# Lay a short Metal3 wire across each pair of abutted pins. The pins already touch, so the router leaves these nets
# without wire, and extraction would then give them no parasitics. The wire stays inside the two pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set west [$block findInst u_west]
set east [$block findInst u_east]
set shared_edge [[$west getBBox] xMax]
set reach [expr {round(0.4 * $dbu)}]
set joined 0
foreach iterm [$west getITerms] {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  if {$net eq "NULL" || [$box xMax] != $shared_edge || [$net getWire] ne "NULL"} {
    continue
  }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$shape getTechLayer] ROUTED
  $encoder addPoint [expr {$shared_edge - $reach}] $y
  $encoder addPoint [expr {$shared_edge + $reach}] $y
  $encoder end
  incr joined
}
puts "route: $joined abutted pin pairs joined by a wire"
check_antennas -report_file $build_dir/6_2_antenna.rpt

write_db $build_dir/6_2_route.odb
