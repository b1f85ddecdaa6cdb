# Bonito-HCF run r15 record: global-route probe, run with BUILD_DIR set to a trial build folder that holds 5_cts.odb.
# openroad -no_init -exit runs/r15/gr_probe.tcl, from the project's root. It writes no database.
# Global-route probe: the first global route of flow/route.tcl on a tree database, the timing before repair, and
# how far the guides of each unit's nets reach beyond the box of their pins.
source flow/setup.tcl
source flow/corners.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/bonito_hcf.flow.sdc
source $platform_dir/setRC.tcl
file mkdir $build_dir/reports
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build_dir/reports/probe_congestion.rpt
set block [ord::get_db_block]
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
estimate_parasitics -global_routing
report_corners "probe: before repair"
foreach {label pattern} {lane0 {^g_lane\\\[0\\\]} lane1 {^g_lane\\\[1\\\]}} {
  set nets 0; set hpwl 0.0; set span 0.0; set far 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![regexp $pattern [$net getName]]} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set px {}; set py {}
    foreach it [$net getITerms] { set b [$it getBBox]; lappend px [$b xMin] [$b xMax]; lappend py [$b yMin] [$b yMax] }
    if {[llength $px] == 0} continue
    set gx {}; set gy {}
    foreach g $guides { set b [$g getBox]; lappend gx [$b xMin] [$b xMax]; lappend gy [$b yMin] [$b yMax] }
    set h [expr {([tcl::mathfunc::max {*}$px]-[tcl::mathfunc::min {*}$px]+[tcl::mathfunc::max {*}$py]-[tcl::mathfunc::min {*}$py])/1000.0}]
    set s [expr {([tcl::mathfunc::max {*}$gx]-[tcl::mathfunc::min {*}$gx]+[tcl::mathfunc::max {*}$gy]-[tcl::mathfunc::min {*}$gy])/1000.0}]
    incr nets; set hpwl [expr {$hpwl+$h}]; set span [expr {$span+$s}]
    if {$s > $h + 100.0} { incr far }
  }
  puts [format "probe: %s %d nets, pin boxes %.0f um, guide boxes %.0f um, %d nets whose guides reach over 100 um beyond their pins" $label $nets $hpwl $span $far]
}
report_checks -path_delay max -corner slow -to [all_registers -data_pins] -format end -group_path_count 10
report_design_area
