# Bonito-HCF wire parasitics of the estimates, from placement on

# The platform's layer and wire figures, read from its setRC.tcl, with two changes, for each corner that
# flow/corners.tcl defines, or for the one corner of a session without them (a corner named "" in
# rc_corner_scale, set before this file is sourced):
# - Metal5 takes 1.923e-4 pF/um in place of the platform's 8.57e-5. Fitted net by net to the r13 routed layout
#   and its typical extraction (runs/r18/layer_capacitance.py), Metal2 to Metal4 lie within 14% of the
#   platform's figures and Metal5 at 2.24 times, so nets routed on Metal5 were estimated at half their load.
# - Every capacitance is scaled as sign-off extracts the corners, from the kit's nominal rules: 1.12 at slow
#   and 0.88 at fast. Resistances stay as the platform gives them.
set rc_layer_capacitance {Metal5 1.923e-04}
if {![info exists rc_corner_scale]} {
  set rc_corner_scale {slow 1.12 fast 0.88}
}

proc set_corner_rc {} {
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set commands {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
      lappend commands $line
    }
  }
  if {[llength $commands] == 0} {
    error "rc: no set_layer_rc or set_wire_rc line in $::platform_dir/setRC.tcl"
  }
  foreach {corner scale} $::rc_corner_scale {
    foreach command $commands {
      set words [lrange $command 1 end]
      set options [dict create]
      set flags {}
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-layer -via -resistance -capacitance}} {
          dict set options $word [lindex $words [incr i]]
        } else {
          lappend flags $word
        }
      }
      if {[dict exists $options -layer] && [dict exists $::rc_layer_capacitance [dict get $options -layer]]} {
        dict set options -capacitance [dict get $::rc_layer_capacitance [dict get $options -layer]]
      }
      if {[dict exists $options -capacitance]} {
        dict set options -capacitance [expr {[dict get $options -capacitance] * $scale}]
      }
      if {$corner eq ""} {
        [lindex $command 0] {*}$flags {*}$options
      } else {
        [lindex $command 0] -corner $corner {*}$flags {*}$options
      }
    }
  }
  set names [lmap corner [dict keys $::rc_corner_scale] {expr {$corner eq "" ? "the session's corner" : $corner}}]
  puts "rc: layer and wire figures set for [join $names { and }]"
}
set_corner_rc
