# Bonito-HCF detailed route

source flow/setup.tcl
read_db $build_dir/6_1_grt.odb
file mkdir $build_dir/reports

# Fill the rows before routing, so that the router sees the fill. Decap cells stay out, because on this kit
# they can break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# route
set drc_report $build_dir/reports/6_2_route_drc.rpt
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

# Count the markers that the router left.
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
puts "droute: $violations violations left"
check_antennas -report_file $build_dir/reports/6_2_antennas.rpt
report_design_area

# Rename the tool-made names ahead of the extraction, so that the ECO stage reads parasitics for every net.
source flow/names.tcl

write_db $build_dir/6_2_route.odb

# Extract the routed wires for the timing ECO only after the database is written, because extraction alters the
# router's wires, and the detailed router then stops on them when it reads them back (DRT-1010). Each corner's
# SPEF is scaled as sign-off scales it, so that the ECO stage reads the slack that sign-off reads.
source flow/parasitics.tcl
write_corner_spefs $build_dir/6_2_route
puts "droute: parasitics written"
