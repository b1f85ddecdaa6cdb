# Bonito-HCF two-copy test top reset hold repair

# The clock tree stage repairs the functional mode at the slow corner, where the resets have no hold check. In
# shift the tester drives both resets on its clocks, and their hold binds at the fast corner.
source flow/pair/setup.tcl
puts "hold: shift mode at the $::env(CORNER_ROLE) corner"
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/bonito_pair.shift.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_worst_slack -min

# keep repair off the abutted nets
set_dont_touch [get_nets -of_objects [get_pins u_east/chain_in_*]]

# Repair only the reset inputs. Every other port has the same hold check in both modes, and a delay cell added at
# the fast corner from the placement estimate cost a track input its setup at the slow corner, where sign-off found
# no hold miss to repair. The resets have a whole period to spare, so they take a margin.
set others {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n aresetn}} {
    lappend others $port
  }
}
set_false_path -hold -from $others
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 100
detailed_placement -max_displacement {200 100}
check_placement
report_worst_slack -min

write_db $build_dir/5_1_hold.odb
