# Clock path breakdown

source flow/setup.tcl
source flow/corners.tcl
read_db $::env(ODB)
read_sdc constraints/bonito_hcf.flow.sdc
source $platform_dir/setRC.tcl
source flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Name the kind of a clock cell from its instance name and master.
proc kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} { return gate }
  foreach {pattern label} {
    *_root_repeater_* root_repeater
    sram_clock_buffer_* sram_branch
    chain_*_clock_* port_branch
    aclk_delay_* aclk_delay
    delaybuf* cts_delay
    clkbuf_regs_0* cts_reg_root
    clkbuf_0_* cts_root
    clkbuf* cts_tree
    clkload* dummy
  } {
    if {[string match $pattern $name]} { return $label }
  }
  return "other:$master"
}

# Walk from a sink pin back to the port, one driving cell at a time.
proc trace_back {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [expr {$master eq "sg13g2_slgcp_1" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} { break }
    lappend stages [list $inst $driver $input]
    set net [$input getNet]
  }
  return [lreverse $stages]
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Print one path stage by stage, with wire and cell delay of each stage.
proc print_path {label iterm} {
  set previous 0.0
  puts [format "trace: --- %s: %s/%s" $label [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  foreach stage [trace_back $iterm] {
    lassign $stage inst output input
    set in [arrival $input]
    set out [arrival $output]
    lassign [$inst getLocation] x y
    puts [format "trace:   %-14s %-15s in %.3f (wire %.3f) out %.3f (cell %.3f) fanout %d at (%.0f %.0f) %s" \
      [kind $inst] [[$inst getMaster] getName] $in [expr {$in - $previous}] $out [expr {$out - $in}] \
      [expr {[llength [[$output getNet] getITerms]] - 1}] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [$inst getName]]
    set previous $out
  }
  set end [arrival $iterm]
  puts [format "trace:   sink arrival %.3f (last wire %.3f)" $end [expr {$end - $previous}]]
}

# Sum each kind's delay over every sink of a group, cell plus the wire into it.
proc breakdown {label iterms} {
  set totals [dict create]
  set counts [dict create]
  set depths [dict create]
  set ends {}
  set without {}
  foreach iterm $iterms {
    set previous 0.0
    set depth 0
    set padding 0.0
    foreach stage [trace_back $iterm] {
      lassign $stage inst output input
      set out [arrival $output]
      set kind [kind $inst]
      dict incr counts $kind
      if {![dict exists $totals $kind]} { dict set totals $kind 0.0 }
      dict set totals $kind [expr {[dict get $totals $kind] + $out - $previous}]
      if {$kind eq "cts_delay"} { set padding [expr {$padding + $out - $previous}] }
      set previous $out
      incr depth
    }
    set end [arrival $iterm]
    if {![dict exists $totals leaf_wire]} { dict set totals leaf_wire 0.0 }
    dict set totals leaf_wire [expr {[dict get $totals leaf_wire] + $end - $previous}]
    dict incr depths $depth
    lappend ends $end
    lappend without [expr {$end - $padding}]
  }
  set n [llength $iterms]
  puts [format "trace: === %s: %d sinks, mean %.3f, min %.3f, max %.3f" $label $n \
    [expr {[tcl::mathop::+ {*}$ends] / $n}] [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
  puts [format "trace:   without delay buffers: mean %.3f, min %.3f, max %.3f" \
    [expr {[tcl::mathop::+ {*}$without] / $n}] [tcl::mathfunc::min {*}$without] [tcl::mathfunc::max {*}$without]]
  dict for {kind total} $totals {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : $n}]
    puts [format "trace:   %-16s mean %.3f ns a sink, %.2f cells a sink" $kind [expr {$total / $n}] [expr {double($count) / $n}]]
  }
  puts "trace:   cells a path (count): [lsort -integer -stride 2 -index 0 $depths]"
}

# Sort the sinks into groups.
set groups [dict create gated {} ungated {} sram {} port {} aclk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend groups sram [$inst findITerm A_CLK]
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} { continue }
  set clock [$inst findITerm CLK]
  set kinds [lmap stage [trace_back $clock] {kind [lindex $stage 0]}]
  if {"port_branch" in $kinds} {
    dict lappend groups port $clock
  } elseif {"aclk_delay" in $kinds || [[[lindex [trace_back $clock] 0 2] getNet] getName] eq "aclk"} {
    dict lappend groups aclk $clock
  } elseif {"gate" in $kinds} {
    dict lappend groups gated $clock
  } else {
    dict lappend groups ungated $clock
  }
}
dict for {label iterms} $groups {
  if {[llength $iterms] > 0} { breakdown $label $iterms }
}

# Print typical and extreme paths.
foreach label {gated ungated port aclk sram} {
  set iterms [dict get $groups $label]
  if {[llength $iterms] == 0} { continue }
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [arrival $iterm]}]]
  print_path "$label latest" [lindex $sorted end 0]
  print_path "$label median" [lindex $sorted [expr {[llength $sorted] / 2}] 0]
  print_path "$label earliest" [lindex $sorted 0 0]
}

# Count the tree's cells by kind.
set cells [dict create]
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {![string match other:* $kind] || [string match *buf* $kind] || [string match *dly* $kind]} {
    dict incr cells $kind
  }
}
puts "trace: cells by kind: $cells"

# Compare each SRAM clock pin with its channel registers.
set index 0
foreach sram [find_srams] {
  set group [$block findGroup channel_$index]
  if {$group ne "NULL"} {
    set arrivals {}
    foreach inst [$group getInsts] {
      if {[$inst findITerm SCD] ne "NULL"} { lappend arrivals [arrival [$inst findITerm CLK]] }
    }
    set channel [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set pin [arrival [$sram findITerm A_CLK]]
    puts [format "trace: sram %s A_CLK %.3f, %d channel registers at %.3f, ahead by %.3f" [$sram getName] $pin \
      [llength $arrivals] $channel [expr {$channel - $pin}]]
  }
  incr index
}
