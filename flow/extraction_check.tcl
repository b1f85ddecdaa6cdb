# Bonito-HCF nets that the loaded extraction reaches in part

# Return the nets, by name, whose driver the loaded extraction does not join to every load, as the timer reports
# them (report_parasitic_annotation, "partially unannotated drivers"). A net whose wire the detailed router broke
# shows here: in run r25b the ECO stage's incremental routes left 35 nets of the clock H-tree and trunks open
# (a Metal4 piece of aclk_trunk_middle_net was gone), which the router did not report in its own session and
# sign-off's parasitics check did. Nets with no extraction at all (a port or a buffer with no load) are left to
# the other checks.
proc partly_extracted_nets {} {
  set text [sta::redirect_string_begin]
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets [dict create]
  set section ""
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      set found 1
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set section none
      continue
    }
    if {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
      set pins [get_pins -quiet $driver]
      if {[llength $pins] == 1} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
      } else {
        set net [[ord::get_db_block] findNet $driver]
      }
      if {$net eq "NULL" || $net eq ""} {
        error "extraction check: no net found for driver $driver"
      }
      dict set nets [$net getName] $net
    }
  }
  if {!$found} {
    error "extraction check: the timer's annotation report has no count of partially unannotated drivers"
  }
  if {[dict size $nets] != $count} {
    error "extraction check: $count partially unannotated drivers reported, [dict size $nets] nets read"
  }
  return $nets
}
