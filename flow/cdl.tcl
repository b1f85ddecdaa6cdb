# Bonito-HCF hand-off view: the transistor-level netlist (CDL) of the final database
# The macro's subcircuit instantiates the kit's standard cells and SRAMs, whose subcircuits stay in the kit's CDL
# files; none of the kit's text is copied. Fill cells carry no devices and are left out. Two files are written:
# - CDL_OUT names the kit's SRAM netlists with .INCLUDE, for a reader that compares the SRAMs' devices too;
# - CDL_OUT with .blackbox.cdl in place of .cdl declares each SRAM with its pins only, as a black box. The kit's
#   SRAM netlists join their bit lines through 'lvsres' marker resistors, which the two-copy top's sign-off
#   reads as ideal elements that no layout can match, so that check reads this file; it then compares the
#   SRAMs by their pins, as it does at the macro's own level.
set database $::env(VIEW_DB)
set out $::env(CDL_OUT)
read_db $database
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set sram_cdl {}
foreach sram $srams {
  lappend sram_cdl $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/$sram.cdl
}
set masters [concat [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl] $sram_cdl]
write_cdl -masters $masters $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body

# the SRAM's pin list, in the kit's order, from its subcircuit's header and continuation lines
proc sram_pins {path name} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set inside 0
  foreach line $lines {
    # split on white space: the kit's comment lines are not Tcl lists
    set words [regexp -inline -all {\S+} $line]
    if {!$inside} {
      if {[lindex $words 0] eq ".SUBCKT" && [lindex $words 1] eq $name} {
        set inside 1
        set pins [lrange $words 2 end]
      }
    } elseif {[lindex $words 0] eq "+"} {
      lappend pins {*}[lrange $words 1 end]
    } elseif {[string index [lindex $words 0] 0] eq "+"} {
      lappend pins [string range [lindex $words 0] 1 end] {*}[lrange $words 1 end]
    } else {
      break
    }
  }
  if {[llength $pins] == 0} {
    error "cdl: no subcircuit $name in $path"
  }
  return $pins
}

set stamp "* Bonito-HCF macro bonito_hcf, written by flow/cdl.tcl from [file tail $database]"
set file [open $out w]
puts $file $stamp
foreach path $sram_cdl {
  puts $file ".INCLUDE \"$path\""
}
puts -nonewline $file $text
close $file

set blackbox [file rootname $out].blackbox.cdl
set file [open $blackbox w]
puts $file $stamp
puts $file "* The SRAMs are black boxes, declared with their pins in the kit's order."
foreach sram $srams path $sram_cdl {
  set pins [sram_pins $path $sram]
  puts $file ".SUBCKT $sram [join $pins]"
  puts $file ".ENDS"
  puts "cdl: $sram as a black box of [llength $pins] pins"
}
puts -nonewline $file $text
close $file
puts "cdl: wrote $out and $blackbox from $database"
