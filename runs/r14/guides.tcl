# Global-route guides of the nets that three cells of lane 0 drive on the worst r13 path (run r14 record).
# openroad -no_init -exit runs/r14/guides.tcl, from the project's root, on the r13 global-route database.
read_db build/bonito_hcf/6_1_grt.odb
set block [ord::get_db_block]
foreach cell {_2328_ _2327_ _2326_} {
  set inst [$block findInst "g_lane\\\[0\\\].u_lane/$cell"]
  if {$inst eq "NULL"} {
    error "guides: $cell not found"
  }
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend xs [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
    lappend ys [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]
    puts "  [[$guide getLayer] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
  }
  if {[llength $xs] == 0} {
    error "guides: net [$net getName] has no guides"
  }
  puts "$cell drives [$net getName]: [llength [$net getGuides]] guides, x [tcl::mathfunc::min {*}$xs] to [tcl::mathfunc::max {*}$xs], y [tcl::mathfunc::min {*}$ys] to [tcl::mathfunc::max {*}$ys]"
}
