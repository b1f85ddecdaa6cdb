# Bonito-HCF port buffers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Return how a signal port meets the design: clock, supply, unread, constant, buffered or bare. A port counts
# as buffered when every cell on its net is a buffer.
proc port_state {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return unread
  }
  set type [$net getSigType]
  if {$type eq "CLOCK"} {
    return clock
  }
  if {$type ne "SIGNAL"} {
    return supply
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 0} {
    return unread
  }
  if {[lsearch -not -glob $masters sg13g2_buf_*] < 0} {
    return buffered
  }
  if {[$bterm getIoType] eq "OUTPUT" && [lsearch -glob $masters sg13g2_tie*] >= 0} {
    return constant
  }
  return bare
}

# Print the number of ports in each state and return the bare ones.
proc report_ports {label} {
  set counts [dict create]
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set state [port_state $bterm]
    dict incr counts $state
    if {$state eq "bare"} {
      lappend bare [$bterm getName]
    }
  }
  set line "ports: $label"
  foreach state {buffered bare constant unread clock} {
    append line [format "  %s %d" $state [expr {[dict exists $counts $state] ? [dict get $counts $state] : 0}]]
  }
  puts $line
  return $bare
}

report_ports "before buffering"

# Return the distance in um from a port's pin to the farthest cell on its net.
proc port_reach {bterm} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set reach 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax])
      + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax])) / 2.0 / $::dbu}]
    set reach [expr {max($reach, $distance)}]
  }
  return $reach
}

# Put a sg13g2_buf_4 at the pin of every input and output. It drives the 180 fF of the longest outside route
# with 0.3 ns of slew at the slow corner, and it is the neighbour's input that the chain outputs' 12 fF load
# assumes. Clock ports are skipped, since their tree's root buffer serves them. Unread inputs and tied outputs
# switch nothing and are skipped too.
set before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Give a buffer at the pin also to every input that reaches its buffers over more than 50 um of wire. The
# placement's repair buffered some inputs far inside, and buffer_ports skips an input that meets only buffers.
set reach_limit_um 50.0
set pin_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [port_state $bterm] ne "buffered" || [port_reach $bterm] <= $reach_limit_um} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name port_buffer
  incr pin_buffers
}
puts "ports: [expr {[llength [$block getInsts]] - $before}] port buffers added, $pin_buffers of them ahead of a distant buffer"

# Stop when a switching port is still bare. buffer_ports skips inputs under case analysis, which such a port
# would need insert_buffer for.
set bare [report_ports "after buffering"]
if {[llength $bare] > 0} {
  error "[llength $bare] ports have no buffer: [lrange $bare 0 7]"
}

# legalize the port buffers
puts "ports: [join_fences] port buffers joined the fence they lie in"
global_connect
detailed_placement -max_displacement {1000 200}
check_placement -verbose

# Report the port whose net reaches farthest from its pin.
set farthest 0.0
set farthest_port none
foreach bterm [$block getBTerms] {
  if {[port_state $bterm] ne "buffered"} {
    continue
  }
  set reach [port_reach $bterm]
  if {$reach > $farthest} {
    set farthest $reach
    set farthest_port [$bterm getName]
  }
}
puts [format "ports: every buffered port net within %.1f um of its pin, the farthest at %s" $farthest $farthest_port]
if {$farthest > $reach_limit_um} {
  error "the buffer of $farthest_port lies [format %.1f $farthest] um from its pin, over $reach_limit_um um"
}
