# Bonito-HCF timing ECO on the routed database

source flow/setup.tcl
source flow/corners.tcl
read_db $build_dir/6_2_route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
source flow/rc.tcl
source flow/parasitics.tcl
source flow/channels.tcl
source flow/extraction_check.tcl
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Collect the signal and clock nets on a list of cells, by name.
proc signal_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Destroy the wires of a set of nets, so that the routers take them afresh.
proc clear_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Record a signature of every routed signal and clock net's wire, by name.
proc wire_signatures {} {
  set signatures [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set text {}
    $decoder begin $wire
    for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
      switch $op {
        4 { append text "p[$decoder getPoint]" }
        5 { append text "e[$decoder getPoint_ext]" }
        6 { append text "v[[$decoder getVia] getName]" }
        7 { append text "v[[$decoder getTechVia] getName]" }
        default { append text "o$op" }
      }
    }
    dict set signatures [$net getName] [zlib crc32 $text]
  }
  return $signatures
}

# Collect the nets whose wires are not the ones recorded. repair_antennas writes the global route of a net that it
# takes without a wire into the database as a wire, to measure it, and leaves it there. In r21c 23 nets near the
# north edge (aresetn among them) went into the detailed router with such wires, which end on the port pin's
# centre without the router's own access. The router kept them until it edited aresetn and stopped on its
# connectivity check (DRT-0206).
proc rewritten_nets {signatures} {
  set block [ord::get_db_block]
  set nets [dict create]
  dict for {name signature} [wire_signatures] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
      dict set nets $name [$block findNet $name]
    }
  }
  return $nets
}

# Record the gates on each antenna diode's net (cell/pin), by diode.
proc diode_gates {} {
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set pins {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    dict set gates [$inst getName] $pins
  }
  return $gates
}

# Move each recorded diode whose net no longer holds any of the gates that it held onto the net that holds the
# first of them now, and return the nets that it leaves and joins. A buffer that the repairs insert takes over the
# gates and can leave their diodes on the driver's net: in r21c ANTENNA_106 stayed on u_lambda_store/_0035_, 540 um
# from its sg13g2_nor2_1 driver and 440 um from the new buffer, and the net's 977 um route gave 2.667 ns of slew
# against 2.507 ns. The diode stands beside its gate, so it joins the gate's new net there. It is not removed: the
# names close their gaps by renaming the diodes with the highest numbers (below), and a diode renamed after the
# detailed router has run in this session stops its next run when the router writes its routes back (DRT-0297,
# "inst ANTENNA_479 not found in db", in the second ECO round of r25, after 50 diodes were removed). A diode
# whose gates are all gone stays where it is.
proc move_stale_diodes {gates} {
  set block [ord::get_db_block]
  set nets [dict create]
  dict for {name pins} $gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set kept 0
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $pins} {
        set kept 1
        break
      }
    }
    if {$kept} {
      continue
    }
    set target "NULL"
    foreach pin $pins {
      set split [string last / $pin]
      set gate [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$gate ne "NULL"} {
        set iterm [$gate findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set target [$iterm getNet]
          set pin_name $pin
          break
        }
      }
    }
    if {$target eq "NULL"} {
      puts "eco: diode $name on [$net getName] lost its gates to the repairs, and none is left to follow"
      continue
    }
    puts "eco: diode $name on [$net getName] lost its gates to the repairs, moved to [$target getName] of $pin_name"
    dict set nets [$net getName] $net
    dict set nets [$target getName] $target
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $target
  }

  # Close the gaps in the diode names with the highest numbers. repair_antennas numbers its new diodes on from the
  # count of the old ones and crashes on a name that is taken (signal 11 in RepairAntennas::setDiodeLoc, seen in a
  # replay of this stage on r21's route).
  set numbered [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      dict set numbered $number $inst
    }
  }
  set free {}
  for {set number 1} {$number <= [dict size $numbered]} {incr number} {
    if {![dict exists $numbered $number]} {
      lappend free $number
    }
  }
  foreach number [lsort -integer -decreasing [dict keys $numbered]] {
    if {[llength $free] == 0 || $number <= [dict size $numbered]} {
      break
    }
    set free [lassign $free slot]
    [dict get $numbered $number] rename ANTENNA_$slot
  }
  return $nets
}


# Run repair_design with the nets that exceed the fanout limit only when their antenna diodes count held as they
# are. The library's fanout limit of 8 counts every input pin, and repair_design buffers such nets; sign-off's
# electrical check leaves the diodes aside ('signoff help timing'). In r27 the three rounds buffered 39, 64 and 40
# nets for fanout, and the probe of its ECO database found 40 nets over 8 only with their diodes (net33247: 2 loads,
# 15 diodes). Each buffer left diodes away from their gates, the antenna repair of the next route put new ones on
# the buffered nets, and the next round buffered those again: r27's worst setup path ran through eight such
# buffers in a row. Nets held so are left out of the slew and load repair too: the driver strengthening after the
# resizing judges them on the extraction. Return the number of nets held.
proc repair_design_beside_diodes {limit} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads [llength [$net getBTerms]]
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$diodes > 0 && $loads <= $limit && $loads + $diodes > $limit} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # repair_design can stop where a net's global route no longer reaches its pins (RSZ-0074): r28's third round
  # stopped so on u_builder/u_divider/net16838 after its hold repair. The slews and loads that it leaves are
  # judged again below on the extraction (strengthen_drivers) and after the route (eco_needed).
  if {[catch {repair_design} message]} {
    if {![string match "*RSZ-0074*" $message]} {
      error $message
    }
    puts "eco: repair_design stopped, the slews and loads are left to the later steps: $message"
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  return [llength $held]
}
# Collect the nets of the markers in a router report. The report of the detailed-route stage names them as they
# were before that stage renamed the tool-made names, so a name that is not found is looked up renamed.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      foreach renamed [list [string map {"\\/" _ / _} $name] ${name}_net] {
        if {$net eq "NULL"} {
          set net [$block findNet $renamed]
        }
      }
      if {$net eq "NULL"} {
        error "eco: net $name of a router marker not found"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Count the markers in a router report.
proc count_markers {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Run the detailed router once. The result is "done" with the markers left, "access" with the pins that it
# found without an access point (DRT-1231), or "error" with the message that stopped it.
proc route_detailed {drc_report args} {
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$args} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    return [list done [count_markers $drc_report]]
  }
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
    lappend pins $pin
  }
  if {$message eq "DRT-1231" && [llength $pins] > 0} {
    return [list access [lsort -unique $pins]]
  }
  return [list error $message]
}

# Collect the nets on the cells of router pin names (cell/pin, or PIN/port). Every net on such a cell is taken,
# because the cell's access points were all chosen afresh, and its other pins can fail the same way later.
proc pin_nets {pins} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin $pins {
    set split [string last / $pin]
    set owner [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $owner]
    if {$inst ne "NULL"} {
      set nets [dict merge $nets [signal_nets [list $inst]]]
    } elseif {$owner eq "PIN"} {
      set bterm [$block findBTerm [string range $pin [expr {$split + 1}] end]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        dict set nets [[$bterm getNet] getName] [$bterm getNet]
      }
    }
  }
  return $nets
}

# Route the touched nets among the old wires. The router reads the old wires back, and one may end on a pin where
# this session's pin access no longer puts an access point, on a cell that did not change (DRT-1231). Clear the
# nets on the cells it names and route again, up to three times. pin_access comes first in each retry, because
# it rebuilds the router's copy of the design that the stopped run left behind.
proc route_touched {drc_report} {
  set result [route_detailed $drc_report]
  set retries 0
  while {[lindex $result 0] eq "access" && $retries < 3} {
    incr retries
    set pins [lindex $result 1]
    set nets [pin_nets $pins]
    puts "eco: retry $retries, [llength $pins] pins without access point, [dict size $nets] nets cleared"
    if {[dict size $nets] == 0} {
      break
    }
    clear_wires $nets
    pin_access
    set result [route_detailed $drc_report -no_pin_access]
  }
  return [list $result $retries]
}

# Drive a clock pin (an iterm) through a new sg13g2_buf_4 of the given name, placed at x y (dbu), on a new net
# named after it with a suffix. Return the old and the new net, by name.
proc buffer_clock_pin {iterm name x y} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  return [dict create [$net getName] $net ${name}_net $output]
}

# Strengthen to sg13g2_buf_16 each buffer that drives a register clock pin whose slew is over the limit (in ns), so
# that the whole net gets faster instead of one pin later. In r25b the ECO gave the three pins over the limit
# (0.184 to 0.197 ns, on gate copies' sg13g2_buf_8 drive nets) a buffer each, which made them the tree's latest,
# 2.441 to 2.488 ns against 2.337 ns for the next, and took the skew to 0.627 ns against 0.6 ns. The resized cells
# are found with the ECO's other changes, so that their nets are routed again. Return the number resized.
proc strengthen_slow_clock_drivers {limit} {
  set resized {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {![regexp {^sg13g2_buf_(1|2|4|8)$} $master] || $name in $resized} {
        continue
      }
      replace_cell $inst sg13g2_buf_16
      lappend resized $name
      puts [format "eco: clock pin %s, %.3f ns of slew on %s, its driver %s resized from %s to sg13g2_buf_16" \
        [get_full_name $pin] $slew [get_full_name $net] $name $master]
    }
  }
  return [llength $resized]
}

# Drive each register clock pin whose slew is over the limit (in ns) through a buffer of its own, beside the
# register. The tree builder hangs a few registers on trunk nets far from their drivers: in r13b ten clock pins had
# up to 709 ps of slew at typical, against 150 ps, the worst 818 um from its driver. The limit is taken at the slow
# corner, where slews are larger. The new net is not named after its buffer: the SPEF reader takes the internal
# nodes of such a net for pins of the cell (STA-1652, run r13c) and loses its wires. Return the nets that
# changed, by name.
proc buffer_slow_clock_pins {limit} {
  set block [ord::get_db_block]
  set changed [dict create]
  set index 0
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set slew [get_property $pin slew_max]
    if {[$inst findITerm SCD] eq "NULL" || $slew <= $limit} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    while {[$block findInst eco_clock_buffer_$index] ne "NULL"} {
      incr index
    }
    set name eco_clock_buffer_$index
    set changed [dict merge $changed [buffer_clock_pin $iterm $name {*}[$inst getLocation]]]
    puts [format "eco: clock pin %s, %.3f ns of slew on %s, driven through %s" [get_full_name $pin] $slew \
      [$net getName] $name]
  }
  return $changed
}

# Delay the clock of each SRAM that the routed tree clocks more than the limit (in ns) ahead of the latest of its
# channel registers, through buffers at its clock pin, one at a time while the estimate is over the limit, three at
# most. The tree stage aims each SRAM 0.15 ns ahead of the mean of its fenced registers, and the routed spread
# around that mean is wider: r25's detailed route clocked u_bank_a/u_sram_hi 0.333 ns ahead of its latest channel
# register, against 0.3 ns, while the tree stage had read 0.145 ns against the mean. The channel registers are
# those of the clock check. The hold of the SRAM inputs that the later clock costs is repaired after this. Return
# the nets that changed, by name.
proc delay_early_srams {limit} {
  set block [ord::get_db_block]
  set changed [dict create]
  set index 0
  foreach sram [find_srams] {
    set pin [get_pins [$sram getName]/A_CLK]
    set latest ""
    foreach name [channel_registers $sram] {
      set arrival [get_property [get_pins "[string map {\\ ""} $name]/CLK"] arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    if {$latest eq ""} {
      error "eco: [$sram getName] has no channel register with a clock arrival"
    }
    set advance [expr {$latest - [get_property $pin arrival_max_rise]}]
    puts [format "eco: %s clocked %.3f ns ahead of its latest channel register" [$sram getName] $advance]
    set stages 0
    while {$advance > $limit && $stages < 3} {
      set iterm [$sram findITerm A_CLK]
      while {[$block findInst eco_sram_clock_buffer_$index] ne "NULL"} {
        incr index
      }
      set name eco_sram_clock_buffer_$index
      set pin_box [$iterm getBBox]
      set changed [dict merge $changed [buffer_clock_pin $iterm $name [$pin_box xMin] \
        [expr {[$pin_box yMin] - 4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]]]
      incr stages
      set advance [expr {$latest - [get_property $pin arrival_max_rise]}]
      puts [format "eco: %s clocked through %s, %.3f ns ahead by the estimate" [$sram getName] $name $advance]
    }
  }
  return $changed
}

# Delay the clock of each clock gate copy whose enable misses setup, through a buffer at its clock pin, where the
# design's setup at the slow corner gets no worse by it. A gate copy sits below its tap, beside the registers it
# drives, so its clock pin is clocked earlier than the registers that launch its enable: in r25b the five setup
# misses left at sign-off (-0.068 ns, 0.268 ns in all) all ended at result-buffer gate enables, from
# u_result_buffer/almost_full. The buffer moves the gate's registers later by the same amount, so a change that
# costs their outgoing paths more than it gains is taken back; the hold repair that follows sees the rest.
# Return the clock nets changed, by name.
proc delay_late_gate_clocks {} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set changed [dict create]
  set index 0
  foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] {
    set enable ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "GATE"} {
        set enable $pin
      }
    }
    if {$enable eq ""} {
      error "eco: clock gate [get_full_name $cell] has no GATE pin"
    }
    set slack [get_property $enable slack_max]
    if {![string is double -strict $slack] || $slack >= 0.0} {
      continue
    }
    set worst [sta::worst_slack_scene $scene max]
    set total [sta::total_negative_slack_scene_cmd $scene max]
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    while {[$block findInst eco_gate_clock_buffer_$index] ne "NULL"} {
      incr index
    }
    set name eco_gate_clock_buffer_$index
    set nets [buffer_clock_pin $iterm $name {*}[$inst getLocation]]
    set new_slack [get_property $enable slack_max]
    set new_worst [sta::worst_slack_scene $scene max]
    set new_total [sta::total_negative_slack_scene_cmd $scene max]
    set line [format "eco: clock gate %s, enable slack %.3f ns, %.3f ns through %s; setup WNS %.3f to %.3f ns, TNS %.3f to\
      %.3f ns" [get_full_name $cell] $slack $new_slack $name [expr {$worst * 1e9}] \
      [expr {$new_worst * 1e9}] [expr {$total * 1e9}] [expr {$new_total * 1e9}]]
    if {$new_slack > $slack && $new_worst >= $worst && $new_total >= $total} {
      set changed [dict merge $changed $nets]
      puts "$line, kept"
      continue
    }
    set buffer [$block findInst $name]
    set output [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    puts "$line, taken back"
  }
  return $changed
}

# Strengthen the drivers of the pins over their slew or load limit on the extraction that is loaded, at the slow and
# fast corners. repair_design judges the nets by wire-load models here (EST-0027: the extraction is read, not
# estimated), and on r21's ECO database it found 5 of the 8 slews and left all 8, and the 3 loads. A driver with a
# stronger cell of the same function in the library takes it: the next size for a gate or register, two sizes up
# for a buffer or inverter. Any other driver gets a buffer of its own beside it, which takes over all its loads.
# On r21's ECO database, with its extraction read again after the change, no slew or load was left. Return the
# number of drivers changed.
proc strengthen_drivers {} {
  set pins {}
  foreach scene {slow fast} {
    foreach check {max_slew max_capacitance} {
      set text [sta::redirect_string_begin]
      report_check_types -$check -violators -scene $scene
      set text [sta::redirect_string_end]
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
          lappend pins $name
        }
      }
    }
  }
  set drivers [dict create]
  foreach name [lsort -unique $pins] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name $driver] [get_full_name $net]
    }
  }
  return [change_drivers $drivers]
}

# Strengthen a set of drivers, given as a dictionary from driver pin to net, by name: a stronger cell of the same
# function where the library has one, the next size for a gate or register and two sizes up for a buffer or
# inverter, else a buffer of its own beside it that takes over all its loads. Return the number changed.
proc change_drivers {drivers} {
  set block [ord::get_db_block]
  set index 0
  set changed 0
  dict for {driver net_name} $drivers {
    set cell [get_cells -of_objects [get_pins $driver]]
    set master [get_property $cell ref_name]
    set target {}
    if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} {
      set sizes {1 2 4 8 16}
      set at [lsearch $sizes $size]
      set target ${family}_[lindex $sizes [expr {min($at + 2, [llength $sizes] - 1)}]]
      if {$target eq $master} {
        set target {}
      }
    } elseif {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
      set next ${family}_[expr {$size * 2}]
      if {[get_lib_cells -quiet $next] ne ""} {
        set target $next
      }
    }
    if {$target ne ""} {
      replace_cell $cell $target
      puts "eco: driver [get_full_name $cell] of $net_name, $master made $target"
      incr changed
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] ne "CORE"} {
      puts "eco: driver [get_full_name $cell] of $net_name, $master, left as it is"
      continue
    }
    while {[$block findInst eco_drive_buffer_$index] ne "NULL"} {
      incr index
    }
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name eco_drive_buffer_$index -net_name eco_drive_net_$index
    # The name given is taken as a stem, so name the buffer that now stands on the driver's net.
    set buffers {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"] {
      lappend buffers [get_full_name [get_cells -of_objects $load]]
    }
    puts "eco: driver [get_full_name $cell] of $net_name, $master, buffered through [join $buffers {, }]"
    incr changed
  }
  return $changed
}

# Strengthen the drivers of the slow stages on the paths that miss setup at slow, or come within a margin (ns) of
# it, on the extraction that is loaded: each output pin on such a path whose slew at slow is above a limit (ns).
# The resizing for setup below cannot serve these: it judges new nets without wires, and a gate that has no larger
# size in the library can only be buffered, which it is not allowed to do. All 13 setup misses of r27's sign-off
# run end at the enables of clock gate copies, which stand beside the registers that they clock. The worst runs
# from u_pair_queue/_4243_, an sg13g2_a21oi_2 at y = 468 um, over 1,190 um of wire to a buffer at y = 1,655 um
# that feeds the copies of g_entry[3]: 252 fF, 1.63 ns of slew and 1.27 ns of delay in that one stage. A buffer
# beside the driver takes the wire. Return the number of drivers changed.
proc strengthen_slow_stages {margin slew_limit} {
  set drivers [dict create]
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    incr ends
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output" ||
          [get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      set net [get_nets -of_objects $pin]
      puts [format "eco: stage %s of %s, slew %.3f ns, on a path with %.3f ns of setup slack" [get_full_name $pin] \
        [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin slew_max] [expr {[$path_end slack] * 1e9}]]
      dict set drivers [get_full_name $pin] [get_full_name $net]
    }
  }
  puts "eco: [dict size $drivers] slow stages on $ends paths within $margin ns of missing setup"
  return [change_drivers $drivers]
}

# Repair the antennas that the stage's own routes broke again (11 nets in r13), as the stock flow's detailed-route
# step does: diodes beside the failing gates, then the detailed router, which keeps every wire that the diodes do
# not touch. The fill comes out to leave the diodes room and goes back before the route. Two rounds at most.
# Every net whose wire repair_antennas rewrote from its global route is cleared ahead of the route.
# Return the route's result and the router's retries.
proc repair_routed_antennas {drc_report result} {
  set rounds 0
  set antenna_rounds 0
  while {$antenna_rounds < 2 && $result eq {done 0}} {
    set failing [check_antennas]
    puts "eco: $failing nets over the antenna ratio after the route"
    if {$failing == 0} {
      break
    }
    incr antenna_rounds
    remove_fillers
    set wires [wire_signatures]
    if {[catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10} message]} {
      puts "eco: antenna round $antenna_rounds stopped in repair_antennas: $message"
      clear_wires [rewritten_nets $wires]
      filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
      global_connect
      break
    }
    set rewritten [rewritten_nets $wires]
    clear_wires $rewritten
    puts "eco: antenna round $antenna_rounds, [dict size $rewritten] wires rewritten by repair_antennas cleared"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    lassign [route_touched $drc_report] result retries
    incr rounds $retries
    puts "eco: antenna round $antenna_rounds, route ended with $result"
  }
  return [list $result $rounds]
}

# Return whether another round is needed: setup at slow, hold, slew or load still missed on the new extraction, or
# antenna nets left. Setup counts since the later rounds route incrementally: in r26, whose rounds each routed in
# full, the first round's routes left -0.257 ns of setup that its resizing had cleared on the old extraction.
proc eco_needed {round antenna_nets} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
    [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e9}]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "eco: round %d left setup WNS %.3f ns at slow, hold WNS %.3f ns, %d slew and %d load violations, %d\
    antenna nets" $round $setup $hold $slews $loads $antenna_nets]
  return [expr {$setup < 0.0 || $hold < 0.0 || $slews > 0 || $loads > 0 || $antenna_nets > 0}]
}

# Write the database, then extract its routes, as the detailed-route stage does, and time both corners from them.
proc save_and_extract {label} {
  write_db $::build_dir/6_3_eco.odb
  puts "eco: database written"
  # Keep a copy of each round's database: make deletes the stage's database when a later round fails.
  if {[info exists ::round]} {
    file copy -force $::build_dir/6_3_eco.odb $::build_dir/6_3_eco_round$::round.odb
  }
  write_corner_spefs $::build_dir/6_3_eco
  read_spef -corner slow $::build_dir/6_3_eco.slow.spef
  read_spef -corner fast $::build_dir/6_3_eco.fast.spef
  report_corners $label
}

# Time both corners from the routed wires, each with sign-off's scale. The constraints are read after the
# extraction, as sign-off reads them: their port budgets take the register nearest the mean clock arrival as their
# reference, and read before it the choice was made without wires. On r27's ECO database, read first, they picked
# g_lane[0].u_lane/dx[11] for clk, and hold from scan_in[2] to u_builder/ty[7] read +0.054 ns at fast; read after
# the extraction they picked u_registers/g_counter[2].counter_value[28], whose arrival at fast is within 0.001 ns of
# the register that sign-off picked from its three corners, and the same path read -0.002 ns, sign-off's figure.
read_spef -corner slow $build_dir/6_2_route.slow.spef
read_spef -corner fast $build_dir/6_2_route.fast.spef
read_sdc constraints/bonito_hcf.flow.sdc
report_corners "eco: before"

# Repair in rounds, each timed from the extraction of the last one's routes, while setup, hold, slews or loads are
# missed. The repairs of one round are estimated on the old wires, and their new routes can miss again: in r13b
# the first round left 22 pins over their load limit at sign-off's slow corner.
set drc_report $build_dir/reports/6_3_route_drc.rpt
set max_rounds 3

# Hold repair keeps this much setup slack (ns) on the paths that it delays. The repairs time the nets that they
# make without wires, since the extraction read has none for them (EST-0027 in the log: wire-load models, of
# which the flow sets none), and hold repair judged a delay cell's setup cost from that. In r24 a 0.75 ns delay cell
# that it put on u_builder's record_q[80] to ty[5] path in front of a fanout buffer read -0.254 ns of setup at
# sign-off once its routes were extracted, where the repair had left the path at no less than 0 ns.
set hold_setup_margin 0.3

# Hold repair aims this far above 0 (ns). Each round routes again every net on an SRAM pin and, in the first
# round, every net, and the new wires moved hold by more than the 0.03 ns that r28 first aimed for: its first
# round's route left -0.002 ns at fast (u_axi_slave/axi_rdata[6]), its second -0.008 ns (an SRAM data input).
set hold_margin 0.06
for {set round 1} {$round <= $max_rounds} {incr round} {
  # Take out the fill, record every cell and its master, and lock the placed ones. Only the ECO's new and resized
  # cells then move.
  remove_fillers
  set gates [diode_gates]
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }

  # Repair slew, capacitance and hold, then the slews and loads that the hold buffers leave: in r13b the delay cells
  # on the SRAM address nets left 45 pins over their slew limit at sign-off's slow corner.
  global_route -start_incremental

  # Buffer the register clock pins with too much slew, before the repairs see them. The incremental route is
  # open first, so that the router knows the new nets: in r21, where they were made before it, ten of them were
  # left partly routed (sign-off's parasitics check), the likeliest cause being that the router never saw them.
  puts "eco: round $round, [strengthen_slow_clock_drivers 0.18] clock drivers strengthened"
  set clock_nets [buffer_slow_clock_pins 0.18]
  set clock_nets [dict merge $clock_nets [delay_early_srams 0.22]]
  puts "eco: round $round, [dict size $clock_nets] clock nets changed"

  # Strengthen the slow stages of the paths near a setup miss while the extraction still holds their wires.
  puts "eco: round $round, [strengthen_slow_stages 0.2 0.6] slow stages strengthened"

  set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
  puts "eco: round $round, [repair_design_beside_diodes 8] nets over the fanout limit only with their diodes held"
  unset_dont_use [get_lib_cells sg13g2_dlygate*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
  set_dont_use [get_lib_cells sg13g2_dlygate*]
  puts "eco: round $round, [repair_design_beside_diodes 8] nets over the fanout limit only with their diodes held"

  # Resize for setup, without buffering or pin swaps, so that each resized cell keeps its nets and their extracted
  # wires. Buffered nets have no parasitics in the old extraction: on the r07 database setup repair's -0.483 ns read
  # -1.600 ns once its new routes were extracted. On r21's ECO database, resizing 51 cells took the clk paths at
  # slow from -0.180 ns to -0.152 ns and their total from 2.9 ns to 0.4 ns. A repair_design after it stopped with
  # RSZ-0074, since the resized pins had left their nets' global routes, so none follows.
  # Keep the delay cells out of it: on r21 it made a hold cell on the aresetn bypass a buffer for the flow's
  # merged reset budget, and lost 0.17 ns of removal at fast.
  set delay_cells [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]
  set_dont_touch $delay_cells
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -setup_margin 0.05
  unset_dont_touch $delay_cells
  report_corners "eco: round $round, after resizing for setup, on the old extraction"
  set gate_nets [delay_late_gate_clocks]
  set clock_nets [dict merge $clock_nets $gate_nets]
  puts "eco: round $round, [dict size $gate_nets] clock nets changed for the clock gates"
  puts "eco: round $round, [strengthen_drivers] drivers strengthened"

  # Repair the hold that the larger cells lose.
  unset_dont_use [get_lib_cells sg13g2_dlygate*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
  set_dont_use [get_lib_cells sg13g2_dlygate*]
  report_corners "eco: round $round, after repair, on the old extraction"

  # Move the diodes that the repairs left away from their gates.
  set stale_nets [move_stale_diodes $gates]
  puts "eco: round $round, [dict size $stale_nets] nets lost or took a stale diode"

  # Free the new and resized cells and legalize them among the locked ones.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement -max_displacement {1000 200}
  puts "eco: round $round, [llength $changed] new or resized cells"

  # Clear the nets on those cells. The nets on SRAM pins are cleared with them, because the detailed router stops
  # on their pin access wires when it reads them back (DRT-1010).
  set touched [dict merge [signal_nets $changed] $stale_nets]
  if {[dict size $touched] > 0} {
    set touched [dict merge $touched [signal_nets [find_srams]]]
  }

  # In the first round, route the nets of the markers that the detailed-route stage left afresh too.
  if {$round == 1} {
    set marked [marker_nets $build_dir/reports/6_2_route_drc.rpt]
    puts "eco: [dict size $marked] nets on the markers of the detailed route"
    set touched [dict merge $touched $marked]
  }
  set touched [dict merge $touched $clock_nets]
  clear_wires $touched
  set wires [wire_signatures]
  set old_diodes [dict keys [diode_gates]]

  # Route the change globally, and repair the antennas that the detailed routes of the last stage broke, while
  # the rows are still free of fill. The old cells stay locked, so that the diodes push no routed cell aside.
  global_route -end_incremental -congestion_report_file $build_dir/reports/6_3_congestion.rpt
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Clear the touched nets again, with the nets of the new diodes and every other net whose wire repair_antennas
  # rewrote from its global route. The detailed router takes such wires for routing that ends off the pins'
  # access points (DRT-1231), or off a port's access (DRT-0206 on aresetn in r21c).
  set cleared [dict size $touched]
  set touched [dict merge $touched [rewritten_nets $wires]]
  puts "eco: round $round, [expr {[dict size $touched] - $cleared}] more nets whose wires repair_antennas rewrote"
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [$inst getName] ni $old_diodes} {
      lappend diodes $inst
    }
  }
  if {[llength $diodes] > 0} {
    set touched [dict merge $touched [signal_nets $diodes] [signal_nets [find_srams]]]
  }
  clear_wires $touched
  puts "eco: round $round, [llength $diodes] diodes, [dict size $touched] nets routed again"

  # fill
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  # Save the database ahead of the detailed router, so that a retry in this or a new session can start from it.
  set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
  write_db $build_dir/6_3_eco_preroute.odb
  puts "eco: round $round, database before detailed route written"

  # The first round routes every signal and clock net in full, from the global-route guides; later rounds route
  # only the nets that they touched. An incremental detailed route in a later session than the one that wrote the
  # wires reads the wide-rule clock wires back and breaks some of them without a marker: on r25b's detailed-route
  # database a plain detailed_route with no change at all left 38 of the 403 wide-rule nets extracted in part, and
  # setting their wires FIXED changed nothing. Wires that the router wrote in the same session stay whole: in r26
  # the two antenna rounds after the first round's full route were incremental and left no net extracted in part.
  # The detailed-route stage, which routes every net from nothing in a new session, leaves none open either. A
  # full route in each round, as in r26, moved every wire and with it the setup slack (-0.257 ns after the first).
  # The check of the new extraction below still reads every net.
  set branch kept
  set rounds 0
  set result {done 0}
  if {[dict size $touched] == 0} {
    puts "eco: nothing changed, the routes are kept"
  } elseif {$round > 1} {
    set branch incremental
    lassign [route_touched $drc_report] result rounds
    if {$rounds > 0} {
      set branch retry
    }
    lassign [repair_routed_antennas $drc_report $result] result retries
    incr rounds $retries
    if {$result ne {done 0}} {
      puts "eco: $branch route ended with $result, every signal net is routed again"
    }
  }
  if {[dict size $touched] > 0 && ($round == 1 || $result ne {done 0})} {
    set branch full
    set cleared 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net getSigType] in {SIGNAL CLOCK} && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco: round $round, $cleared wires cleared, every signal and clock net is routed in full"
    pin_access
    set result [route_detailed $drc_report -no_pin_access]
    if {[lindex $result 0] ne "done"} {
      error "eco: full route ended with $result"
    }

    # Repair the antennas of the full route: in r21c it left 41 nets over the ratio.
    lassign [repair_routed_antennas $drc_report $result] result retries
    incr rounds $retries
    if {[lindex $result 0] ne "done"} {
      error "eco: antenna rounds after the full route ended with $result"
    }
  }
  set violations [lindex $result 1]
  puts "eco: round $round, $branch route, $rounds retries, $violations violations left"
  set antenna_nets [check_antennas -report_file $build_dir/reports/6_3_antennas.rpt]
  save_and_extract "eco: round $round, after"

  # Route again each net that the new extraction reaches only in part, and extract again, up to three times. The
  # incremental routes of r25b's two rounds left 35 nets of the clock H-tree and trunks open without a marker;
  # sign-off's routing, lvs and parasitics checks read them, and a later session's router stopped on them
  # (DRT-0206). A trial route of the 35 in a new session closed them and opened 3 other clock nets.
  set broken [partly_extracted_nets]
  for {set pass 1} {[dict size $broken] > 0} {incr pass} {
    if {$pass > 3} {
      error "eco: [dict size $broken] nets still extracted in part: [lrange [dict keys $broken] 0 4]"
    }
    puts "eco: round $round, pass $pass, [dict size $broken] nets extracted in part, routed again:\
      [lrange [dict keys $broken] 0 4]"
    clear_wires $broken
    lassign [route_touched $drc_report] result retries
    lassign [repair_routed_antennas $drc_report $result] result more
    if {$result ne {done 0}} {
      error "eco: the route of the nets extracted in part ended with $result"
    }
    set antenna_nets [check_antennas -report_file $build_dir/reports/6_3_antennas.rpt]
    save_and_extract "eco: round $round, after pass $pass over the nets extracted in part"
    set broken [partly_extracted_nets]
  }

  if {![eco_needed $round $antenna_nets]} {
    break
  }
}
