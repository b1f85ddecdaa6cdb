# Bonito-HCF SRAM channel registers

# The clock check and the ECO stage both judge each SRAM's clock against the registers of its channel, found here
# from the connectivity of the database that is loaded.

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]}]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  return $net
}

# Return the channel registers of an SRAM: those that drive its inputs or take its outputs, directly or through
# buffers and hold delay cells.
proc channel_registers {sram} {
  set found [dict create]
  foreach iterm [$sram getITerms] {
    set net [signal_net $iterm]
    if {$net eq "" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }

    # walk back from an input to its driver
    if {[$iterm isInputSignal]} {
      for {set depth 0} {$net ne "" && $depth < 20} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        if {[is_flop $driver]} {
          dict set found [$driver getName] 1
          break
        }
        if {![is_buffer $driver]} {
          break
        }
        set net ""
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal]} {
            set net [signal_net $pin]
          }
        }
      }
      continue
    }

    # walk forward from an output to its loads
    set nets [list $net]
    for {set depth 0} {[llength $nets] > 0 && $depth < 20} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {![$other isInputSignal] || $inst eq $sram} {
            continue
          }
          if {[is_flop $inst]} {
            dict set found [$inst getName] 1
          } elseif {[is_buffer $inst]} {
            foreach pin [$inst getITerms] {
              if {[$pin isOutputSignal] && [signal_net $pin] ne ""} {
                lappend next [signal_net $pin]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}
