# Clock gate subtree depths

source flow/setup.tcl
source flow/corners.tcl
read_db $::env(ODB)
read_sdc constraints/bonito_hcf.flow.sdc
source $platform_dir/setRC.tcl
source flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Walk a gate's output tree through buffers down to the registers, noting depth and arrival.
proc subtree {net depth} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend result {*}[subtree [$output getNet] [expr {$depth + 1}]]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      lappend result [list $depth [pin_arrival $inst CLK]]
    }
  }
  return $result
}

set rows {}
set by_depth [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { continue }
  set sinks [subtree $net 0]
  if {[llength $sinks] == 0} { continue }
  set depths [lmap s $sinks {lindex $s 0}]
  set arrivals [lmap s $sinks {lindex $s 1}]
  set depth [tcl::mathfunc::max {*}$depths]
  set in [pin_arrival $inst CLK]
  set out [pin_arrival $inst GCLK]
  set latest [tcl::mathfunc::max {*}$arrivals]
  lappend rows [list [$inst getName] [llength $sinks] $depth $in $out $latest]
  dict lappend by_depth $depth [list [llength $sinks] $in [expr {$latest - $out}] $latest]
}
foreach depth [lsort -integer [dict keys $by_depth]] {
  set entries [dict get $by_depth $depth]
  set count [llength $entries]
  set sinks [tcl::mathop::+ {*}[lmap e $entries {lindex $e 0}]]
  set ins [lmap e $entries {lindex $e 1}]
  set belows [lmap e $entries {lindex $e 2}]
  set latests [lmap e $entries {lindex $e 3}]
  puts [format "gates: depth %d: %d gates, %d registers, gate CLK %.3f..%.3f, gate output to latest register mean %.3f max %.3f, latest register %.3f" \
    $depth $count $sinks [tcl::mathfunc::min {*}$ins] [tcl::mathfunc::max {*}$ins] \
    [expr {[tcl::mathop::+ {*}$belows] / $count}] [tcl::mathfunc::max {*}$belows] [tcl::mathfunc::max {*}$latests]]
}
foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 14] {
  puts [format "gates: late %-60s %3d registers depth %d CLK %.3f GCLK %.3f latest %.3f" {*}$row]
}
