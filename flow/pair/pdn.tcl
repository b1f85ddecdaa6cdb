# Bonito-HCF two-copy test top power grid

source flow/pair/setup.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# connect cell and copy supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid of the pair's own cells in the margins: Metal1 rails, Metal5 straps between the rails and
# TopMetal1 straps across them. TopMetal2 straps run over the whole die, stand in for the chip's grid and are the
# pair's supply pins. The copies obstruct Metal1 to TopMetal1, so only TopMetal2 crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Keep each Metal5 strap narrow and in the middle of a row. pdngen drops every via stack from a rail to TopMetal1
# that comes within spacing of a Metal5 strap, and 1.6 um straps cost the rails on both sides their vias.
add_pdn_stripe -grid core -layer Metal5 -width 0.8 -pitch 37.8 -offset 1.49 -spacing 18.1

# Take the largest TopMetal1 pitch up to 120 um that divides the distance from the west margin to the east margin
# in whole sites. Both margins then get a VDD and a VSS strap in the same place.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set span [expr {[[[$block findInst u_east] getBBox] xMax] / double($dbu)}]
set sites [expr {round($span / 0.48)}]
for {set count [expr {int(ceil($span / 120.0))}]} {$sites % $count} {incr count} {}
set strap_pitch [expr {$sites / $count * 0.48}]

# Where no such pitch divides the span (2 x 2,056.80 um plus margins is 23 x 379 sites), take the largest whole-site
# pitch up to 120 um, and let the east margin's straps fall short of its edge.
if {$strap_pitch < 30.0} {
  set count [expr {int(ceil($span / 120.0))}]
  set strap_pitch [expr {$sites / $count * 0.48}]
  puts "pdn: no TopMetal1 pitch between 30 and 120 um divides [format %.2f $span] um"
}
puts "pdn: TopMetal1 straps every [format %.2f $strap_pitch] um, $count across [format %.2f $span] um"
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch $strap_pitch -offset 5.0 -spacing 12.12
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 60.48 -offset 6.0 -spacing 22.24
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each copy's TopMetal1 supply pins from the TopMetal2 straps above them.
define_pdn_grid -macro -name copies -instances {u_west u_east} -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid copies -layers {TopMetal1 TopMetal2}

pdngen

write_db $build_dir/3_pdn.odb
