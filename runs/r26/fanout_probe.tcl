# Bonito-HCF probe: signal nets over a fanout of 8 with and without the antenna diodes counted (run r27's record)
# usage, in a checkout with a build: openroad -exit -no_init runs/r26/fanout_probe.tcl
read_db build/bonito_hcf/6_3_eco.odb
set over_all 0
set over_real 0
set examples {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  set diodes 0
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    if {[[$it getInst] getMaster] eq "NULL"} continue
    if {[[[$it getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr diodes } else { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads + $diodes > 8} { incr over_all; if {$loads > 8} { incr over_real } elseif {[llength $examples] < 8} { lappend examples "[$net getName] loads $loads diodes $diodes" } }
}
puts "fanout: $over_all nets with more than 8 loads counting diodes, $over_real without them"
foreach e $examples { puts "fanout: $e" }
