# Bonito-HCF floorplan and scan check

source flow/setup.tcl
set database $build_dir/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# flow settings against the specification's targets
verdict [expr {$core_utilization == 0.56}] "planned utilization setting $core_utilization is 0.56"
verdict [expr {$core_aspect == 1.25}] "aspect setting $core_aspect is 1.25"
verdict [expr {$signal_top_layer eq "Metal5"}] "signal routing stops at $signal_top_layer, Metal5 at most"
verdict [expr {[lsearch {Metal1 Metal2} $signal_bottom_layer] >= 0}] "signal routing starts at $signal_bottom_layer"
verdict [expr {$scan_chains == 8}] "scan chain setting $scan_chains is 8"

# outline
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_height / $core_width}]
verdict [expr {abs($aspect - 1.25) <= 0.005}] "core aspect [format %.4f $aspect] is 1.25 within 0.005 (row and site rounding)"

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set property [odb::dbDoubleProperty_find $block planned_cell_area_um2]
verdict [expr {$property ne "NULL"}] "the floorplan recorded its planned cell area"
if {$property ne "NULL"} {
  set planned_cell_area_um2 [$property getValue]
}
set planned [expr {($planned_cell_area_um2 + $macro_area) / $core_area}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($planned - 0.56) <= 0.005}] "outline holds the planned area at [format %.2f [expr {100 * $planned}]]%, 56% within 0.5 points"
# The placed design lacks the clock tree and hold buffers, which add a few points. It must leave room for them
# without leaving the outline more than 15 points too large.
verdict [expr {$placed <= 0.53 && $placed >= 0.41}] "placed utilization [format %.2f [expr {100 * $placed}]]% lies within 41% to 53%"

# macros
set srams [find_srams]
set column_lx [um [[[lindex $srams 0] getBBox] xMin]]
verdict [expr {abs($column_lx - $core_lx - $column_offset_um) <= 1.0}] \
  "SRAM column stands [format %.2f [expr {$column_lx - $core_lx}]] um in from the west core edge"
set previous_ly ""
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict $inside "$name lies inside the core"
  verdict [expr {[$sram getPlacementStatus] in {FIRM LOCKED FIXED}}] "$name is fixed ([$sram getPlacementStatus])"
  verdict [expr {[$sram getOrient] eq "R0"}] "$name faces its pins south ([$sram getOrient])"
  verdict [expr {$previous_ly eq "" || [$box yMax] <= $previous_ly}] "$name stacks below the SRAM before it"
  verdict [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] "$name lies on the manufacturing grid"
  set previous_ly [$box yMin]
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $sram && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      verdict 0 "$name overlaps [$other getName]"
    }
  }
}

# keep-outs: no row under an SRAM and its halo
lassign $macro_halo_um halo_x halo_y
foreach sram $srams {
  set box [$sram getBBox]
  set lx [expr {[$box xMin] - round($halo_x * $dbu) + 1}]
  set ly [expr {[$box yMin] - round($halo_y * $dbu) + 1}]
  set ux [expr {[$box xMax] + round($halo_x * $dbu) - 1}]
  set uy [expr {[$box yMax] + round($halo_y * $dbu) - 1}]
  set blocked 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $ux && [$row_box xMax] > $lx && [$row_box yMin] < $uy && [$row_box yMax] > $ly} {
      incr blocked
    }
  }
  verdict [expr {$blocked == 0}] "no row reaches into [$sram getName] or its halo ($blocked found)"
}

# channels hold their own SRAM's registers alone
set channels 0
foreach region [$block getRegions] {
  if {![string match channel_* [$region getName]]} {
    continue
  }
  incr channels
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set members [$group getInsts]
  set outside 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $y < [$box yMin] || $x >= [$box xMax] || $y >= [$box yMax]} {
      incr outside
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq $group || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $y >= [$box yMin] && $x < [$box xMax] && $y < [$box yMax]} {
      incr intruders
    }
  }
  verdict [expr {[$region getRegionType] eq "EXCLUSIVE"}] "[$region getName] is fenced"
  verdict [expr {[llength $members] > 0 && $outside == 0}] "[$region getName] holds all its [llength $members] registers and ties"
  verdict [expr {$intruders == 0}] "[$region getName] holds no other cell ($intruders found)"
}
verdict [expr {$channels == [llength $srams]}] "every SRAM has its channel ($channels of [llength $srams])"

# Return the edge that a pin lies on, and its layer and offset.
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    return [list west $layer [$box yMin] [$box yMax]]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east $layer [$box yMin] [$box yMax]]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south $layer [$box xMin] [$box xMax]]
  } elseif {[$box yMax] == [$die yMax]} {
    return [list north $layer [$box xMin] [$box xMax]]
  }
  return [list none $layer 0 0]
}

# Pin sides and abutment. To see this section fail, copy the placed database, move one pin in a scratch
# openroad session (place_pin -pin_name chain_out_data[5] -layer Metal3 -location {X Y} -pin_size {0.6 0.24}
# -force_to_die_boundary, with Y one track off its west partner), write it, and run the check with CHECK_DB
# set to the copy: it then reports the pair as unmatched and exits with 1.
set sides {
  trk_in_* south
  chain_in_* west
  chain_out_* east
  axi_* north
  clk north
  aclk north
  rst_n north
  aresetn north
  scan_* north
  test_mode north
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  lassign [pin_place $name] side layer low high
  incr checked
  if {$expected eq "" || $side ne $expected} {
    lappend wrong "$name on $side"
  }
}
verdict [expr {[llength $wrong] == 0}] "$checked signal pins on their edges [lrange $wrong 0 4]"

set strip_top [expr {$core_ly + 200.0}]
set unmatched {}
set pairs 0
foreach bterm [$block getBTerms] {
  set west [$bterm getName]
  if {![string match chain_in_* $west]} {
    continue
  }
  set east [string map {chain_in_ chain_out_} $west]
  if {[$block findBTerm $east] eq "NULL"} {
    lappend unmatched "$west has no partner"
    continue
  }
  incr pairs
  lassign [pin_place $west] west_side west_layer west_low west_high
  lassign [pin_place $east] east_side east_layer east_low east_high
  if {$west_layer ne "Metal3" || $east_layer ne "Metal3" || $west_low != $east_low || $west_high != $east_high
      || [um $west_high] > $strip_top} {
    lappend unmatched "$west ($west_layer [um $west_low]) / $east ($east_layer [um $east_low])"
  }
}
verdict [expr {$pairs > 0 && [llength $unmatched] == 0}] \
  "$pairs chain pin pairs on Metal3 at equal offsets in the chain strip [lrange $unmatched 0 3]"

# routing layers
set top_signal [[[ord::get_db_tech] findLayer $signal_top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] "no signal pin above $signal_top_layer [lrange $high_pins 0 3]"
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
verdict [expr {[llength $high_wires] == 0}] "no signal wire above $signal_top_layer [lrange $high_wires 0 3]"
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {[lsearch $grid_layers $layer] < 0} {
          lappend grid_layers $layer
        }
      }
    }
  }
}
verdict [expr {[llength $grid_layers] > 0 && [lsearch $grid_layers TopMetal2] < 0}] "power grid on [lsort $grid_layers], none on TopMetal2"
set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  verdict [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"}] "$name pins on [lsort -unique $layers]"
}

# scan flops and chains
set plain {}
set scan 0
set floating 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
    continue
  }
  if {[$master findMTerm SCE] eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  incr scan
  if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
    incr floating
  }
}
verdict [expr {$scan > 0 && [llength $plain] == 0}] "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 3]"
verdict [expr {$floating == 0}] "no scan flop has a floating scan pin ($floating found)"
set heads 0
set tails 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  if {$head ne "NULL" && [$head getNet] ne "NULL" && [llength [[$head getNet] getITerms]] > 0} {
    incr heads
  }
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if {$tail ne "NULL" && [$tail getNet] ne "NULL"} {
    foreach iterm [[$tail getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        incr tails
      }
    }
  }
}
if {$heads == 0 && $tails == 0} {
  puts "check: note  scan chains are not stitched yet, so the chains are not checked"
} else {
  verdict [expr {$heads == $scan_chains}] "$heads of $scan_chains scan inputs start a chain"
  verdict [expr {$tails == $scan_chains}] "$tails of $scan_chains scan outputs end a chain"
}

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
