# Bonito-HCF run r15 record: the worst path into each lane's data pins on a tree database, with placement estimates.
# BUILD_DIR names the folder that holds 5_cts.odb; openroad -no_init -exit runs/r15/lanes.tcl, from the project's root.
source flow/setup.tcl
source flow/corners.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/bonito_hcf.flow.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
foreach lane {0 1} {
  puts "lanes: worst path into lane $lane"
  set ends {}
  foreach pin [all_registers -data_pins] { if {[string match "g_lane*$lane*.u_lane/*/D" [get_full_name $pin]]} { lappend ends $pin } }
  puts "lanes: [llength $ends] data pins"
  report_checks -path_delay max -corner slow -to $ends -fields {slew cap fanout} -digits 3
}
