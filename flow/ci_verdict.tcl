# Bonito-HCF verdict on the placement checks

set reports [lindex $argv 0]
set failures 0

# Report one verdict and count it when it fails.
proc verdict {ok text} {
  if {$ok} {
    puts "verdict: pass  $text"
  } else {
    puts "verdict: FAIL  $text"
    incr ::failures
  }
}

# Return a file's lines, or an empty list with a failure when it is missing.
proc lines_of {path} {
  if {![file exists $path]} {
    verdict 0 "$path is missing"
    return {}
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split [string trimright $text] \n]
}

foreach mode {flow func shift} {
  # session log: the constraints read without a message, and the session ran to its end
  set log [lines_of $reports/4_place.$mode.log]
  set inside 0
  set messages {}
  set read 0
  set done 0
  foreach line $log {
    if {$line eq "sdc: begin $mode"} {
      set inside 1
    } elseif {$line eq "sdc: end $mode"} {
      set inside 0
      set read 1
    } elseif {$inside && [regexp {WARNING|ERROR|Error|Warning} $line]} {
      lappend messages $line
    }
    if {$line eq "checks: done $mode"} {
      set done 1
    }
  }
  verdict [expr {$read && [llength $messages] == 0}] "$mode constraints read without a message [lrange $messages 0 2]"
  verdict $done "$mode checks ran to the end"

  # check_setup: nothing unconstrained, unclocked or looped
  set report [lines_of $reports/4_place.$mode.check_setup.rpt]
  set clean [expr {[llength $report] > 0 && [lindex $report end] eq "end of report"}]
  set found [lsearch -all -inline -not -exact $report "end of report"]
  set found [lsearch -all -inline -not -regexp $found {^\s*$}]
  verdict [expr {$clean && [llength $found] == 0}] "$mode check_setup is clean [lrange $found 0 4]"

  # slack summary, reported but not judged before the clock tree
  set summary [lines_of $reports/4_place.$mode.summary.rpt]
  set figures {}
  foreach line $summary {
    if {[regexp {^(setup_wns|setup_tns|hold_wns|hold_tns) (-?[0-9.]+)$} $line -> name value]} {
      dict set figures $name $value
    } elseif {$line ne "end of report"} {
      verdict 0 "$mode summary has an unknown line: $line"
    }
  }
  verdict [expr {[dict size $figures] == 4 && [lindex $summary end] eq "end of report"}] "$mode slack summary $figures"
  foreach name {setup hold} {
    set report [lines_of $reports/4_place.$mode.$name.rpt]
    verdict [expr {[lindex $report end] eq "end of report"}] "$mode $name paths reported"
  }
}

# layout: legal placement and a connected grid on both supplies
set log [lines_of $reports/4_place.flow.log]
foreach expected {"layout: placement legal" "layout: VDD grid connected" "layout: VSS grid connected"} {
  verdict [expr {[lsearch -exact $log $expected] >= 0}] $expected
}
foreach line [lsearch -all -inline -glob $log "layout:*FAILED*"] {
  verdict 0 $line
}

if {$failures > 0} {
  puts "verdict: $failures failed"
  exit 1
}
puts "verdict: all passed"
