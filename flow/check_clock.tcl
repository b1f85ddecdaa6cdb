# Bonito-HCF clock tree check

source flow/setup.tcl
set database $build_dir/5_cts.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set insertion_limit_ns 2.7
set skew_limit_ns 0.6
set advance_limit_ns 0.3
set failures 0

# Report one verdict and count it when it fails.
proc verdict {ok text} {
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}

proc ns {time} {
  return [format %.3f $time]
}

puts "clock: reading $database"
if {![file exists $database]} {
  puts "check: FAIL  $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# slow corner, functional clocks
read_sdc constraints/bonito_hcf.func.sdc
source $platform_dir/setRC.tcl

# Propagate the clocks before any parasitics are set. The estimate leaves ideal clock nets without wires, and the
# tree then reads about 1.1 ns early.
set_propagated_clock [all_clocks]

# Read the database's own extraction when a stage wrote one beside it, the slow corner's if there is one.
# Before routing the wires are estimated from the placement.
source flow/parasitics.tcl
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
} else {
  foreach candidate [list [file rootname $database].slow.spef [file rootname $database].spef] {
    if {[file exists $candidate]} {
      set spef $candidate
      break
    }
  }
}
if {$spef ne ""} {
  puts "clock: parasitics from $spef"
  read_corner_spef $spef
} else {
  puts "clock: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# The insertion delay counts from the clock pins, so drop the aclk pin's allowed offset. The 5% late derate
# stays, as in the tree stage's own reading, and scales every arrival alike.
unset_clock_latency -source [get_clocks aclk]

# time the design once, which fills in every arrival
sta::worst_slack_cmd max

# Return a pin's latest rising clock arrival in ns and its clock, or an empty list when no clock reaches it.
proc clock_arrival {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return {}
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return {}
  }
  return [list $arrival [get_name [lindex $clocks 0]]]
}

# every flip-flop and SRAM clock pin
set srams {}
set sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    set name "[$inst getName]/A_CLK"
    dict set sinks $name [get_pins $name]
  }
}
verdict [expr {[llength $srams] == 6}] "[llength $srams] SRAMs found, 6 expected"
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name]} {
    dict set sinks $name $pin
    incr flops
  }
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"
      && ![string match *lgcp* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
verdict [expr {$flops > 0 && $flops == $flop_count}] "$flops flip-flop clock pins found for $flop_count flip-flops"

# arrivals
set arrival [dict create]
set unclocked {}
foreach {name pin} $sinks {
  set found [clock_arrival $pin]
  if {[llength $found] == 0} {
    lappend unclocked $name
  } else {
    dict set arrival $name $found
  }
}
verdict [expr {[llength $unclocked] == 0}] "every clock pin is reached by a clock ([llength $unclocked] not) [lrange $unclocked 0 3]"
puts "clock: [dict size $arrival] clock pins timed"

# insertion delay and skew, by clock and over both trees
set latest [dict create]
set earliest [dict create]
foreach {name entry} $arrival {
  lassign $entry time clock
  foreach group [list $clock all] {
    if {![dict exists $latest $group] || $time > [lindex [dict get $latest $group] 0]} {
      dict set latest $group [list $time $name]
    }
    if {![dict exists $earliest $group] || $time < [lindex [dict get $earliest $group] 0]} {
      dict set earliest $group [list $time $name]
    }
  }
}
foreach group [lsort [dict keys $latest]] {
  lassign [dict get $latest $group] late_time late_pin
  lassign [dict get $earliest $group] early_time early_pin
  puts "clock: $group arrivals [ns $early_time] to [ns $late_time] ns, earliest $early_pin, latest $late_pin"
}
if {[dict exists $latest all]} {
  set insertion [lindex [dict get $latest all] 0]
  set skew [expr {$insertion - [lindex [dict get $earliest all] 0]}]
  verdict [expr {$insertion <= $insertion_limit_ns}] \
    "insertion delay [ns $insertion] ns, at most $insertion_limit_ns ns"
  verdict [expr {$skew <= $skew_limit_ns}] "skew [ns $skew] ns over clk and aclk, at most $skew_limit_ns ns"
} else {
  verdict 0 "no clock arrival to judge"
}

source flow/channels.tcl

# SRAM clock advance over each SRAM's channel registers
foreach sram $srams {
  set sram_pin "[$sram getName]/A_CLK"
  if {![dict exists $arrival $sram_pin]} {
    verdict 0 "$sram_pin has no clock arrival"
    continue
  }
  set sram_time [lindex [dict get $arrival $sram_pin] 0]
  set largest ""
  set smallest ""
  set count 0
  set total 0.0
  set missing 0
  foreach name [channel_registers $sram] {
    # odb escapes the brackets of bus bits, which the timer's names carry bare
    set name [string map {\\ ""} $name]
    if {![dict exists $arrival "$name/CLK"]} {
      incr missing
      continue
    }
    set advance [expr {[lindex [dict get $arrival "$name/CLK"] 0] - $sram_time}]
    if {$largest eq "" || $advance > $largest} {
      set largest $advance
    }
    if {$smallest eq "" || $advance < $smallest} {
      set smallest $advance
    }
    set total [expr {$total + $advance}]
    incr count
  }
  if {$count == 0 || $missing > 0} {
    verdict 0 "[$sram getName] has $count channel registers with a clock arrival and $missing without"
    continue
  }
  puts "clock: [$sram getName] at [ns $sram_time] ns, its $count channel registers [ns $smallest] to [ns $largest] ns later,\
    [ns [expr {$total / $count}]] ns on average"
  verdict [expr {$largest <= $advance_limit_ns}] \
    "[$sram getName] clocked at most [ns $largest] ns ahead of its channel registers, at most $advance_limit_ns ns"
}

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
