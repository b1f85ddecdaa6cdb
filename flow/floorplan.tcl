# Bonito-HCF floorplan

source flow/setup.tcl
read_db $build_dir/1_synth.odb
read_sdc constraints/bonito_hcf.flow.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Snap a length in microns down to a multiple of a pitch.
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Give every tied input its own tie cell. This comes before the buffers go, since a tie can drive a buffer.
repair_tie_fanout -separation 2 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# remove the buffers that ABC added
remove_buffers

# convert to scan flops
scan_replace

# Until the chains are stitched after placement, every scan flop shifts its own output and takes the scan enable.
# No scan pin then floats, and the scan enable gets its buffer tree from the start.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL" || [$enable getNet] ne "NULL"} {
    continue
  }
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$inst getName]_scan_q]
  }
  $enable connect $scan_enable
  $data connect [$output getNet]
  incr scan_flops
}
puts "floorplan: $scan_flops scan flops wait for their chains"

# size the core
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite CoreSite]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set srams [find_srams]
set sram_area_um2 0.0
foreach sram $srams {
  set master [$sram getMaster]
  set sram_area_um2 [expr {$sram_area_um2 + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area_um2 [expr {$cell_area_um2 + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {$planned_cell_area_um2 eq ""} {
  set planned_cell_area_um2 [expr {$cell_area_um2 * $cell_area_growth}]
}
odb::dbDoubleProperty_create $block planned_cell_area_um2 $planned_cell_area_um2
set core_area_um2 [expr {($planned_cell_area_um2 + $sram_area_um2) / $core_utilization}]
set core_width [snap_down [expr {sqrt($core_area_um2 / $core_aspect)}] $site_width]
set core_height [snap_down [expr {$core_width * $core_aspect}] $row_height]
puts "floorplan: cells [format %.0f $cell_area_um2] um2 with scan flops, planned [format %.0f $planned_cell_area_um2] um2"
puts "floorplan: SRAM area [format %.0f $sram_area_um2] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

# create the outline and rows
lassign $core_margin_um margin_x margin_y
set die_ux [expr {$core_width + 2 * $margin_x}]
set die_uy [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Lay the tracks on the cells' grid, 0.48 um across and 0.42 um up, on every signal layer. The platform's own
# tracks miss the cells' pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# stack the SRAM column
set column_lx [expr {$core_lx + $column_offset_um}]
set top $core_uy
set channels {}
foreach sram $srams height $channel_height_um {
  set master [$sram getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set sram_ly [expr {$core_ly + [snap_down [expr {$top - [$master getHeight] / double($dbu) - $core_ly}] $row_height]}]
  place_macro -macro_name [$sram getName] -location [list $column_lx $sram_ly] -orientation R0
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  set sram_lx [expr {[$box xMin] / double($dbu)}]
  set sram_ux [expr {[$box xMax] / double($dbu)}]
  set sram_ly [expr {[$box yMin] / double($dbu)}]
  set channel_ly [expr {$core_ly + [snap_down [expr {$sram_ly - $height - $core_ly}] $row_height]}]
  lappend channels [list $sram $sram_lx $channel_ly $sram_ux $sram_ly]
  set top $channel_ly
}
set column_ux $sram_ux
set column_ly $top
puts "floorplan: SRAM column [format %.2f [lindex $channels 0 1]] to [format %.2f $column_ux] um across, down to [format %.2f $column_ly] um"

# Cut the rows under the SRAMs and their halo. The halo leaves a row free below each SRAM's pins.
cut_rows -halo_width_x [lindex $macro_halo_um 0] -halo_width_y [lindex $macro_halo_um 1]

# Find each SRAM's own registers and tie cells, the cells on its signal pins other than the clock.
set users [dict create]
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || !([$master isSequential] || [string match sg13g2_tie* [$master getName]])} {
        continue
      }
      if {![dict exists $users $inst] || [lsearch -exact [dict get $users $inst] $sram] < 0} {
        dict lappend users $inst $sram
      }
    }
  }
}

# Add the tie cells on those registers' own inputs (reset and scan pins).
dict for {inst sram_list} $users {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && ![dict exists $users $driver]} {
        dict set users $driver $sram_list
      }
    }
  }
}

# Fence each channel for its own SRAM's cells. A register that serves two SRAMs stays free and lands at a mouth.
set channel_index 0
foreach channel $channels {
  lassign $channel sram lx ly ux uy
  set region [odb::dbRegion_create $block channel_$channel_index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region channel_$channel_index]
  set members 0
  dict for {inst sram_list} $users {
    if {$sram_list eq [list $sram]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: channel_$channel_index under [$sram getName] holds $members cells"
  incr channel_index
}
set shared 0
dict for {inst sram_list} $users {
  if {[llength $sram_list] > 1} {
    incr shared
  }
}
puts "floorplan: $shared registers and ties serve more than one SRAM"

# Pair every chain input pin with its output partner, valid first and credit last.
proc chain_order {name} {
  if {[regexp {_valid$} $name]} {
    return -1
  }
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 100000
}
set chain_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match chain_in_* $name]} {
    set partner [string map {chain_in_ chain_out_} $name]
    if {[$block findBTerm $partner] eq "NULL"} {
      error "chain pin $name has no partner $partner"
    }
    lappend chain_pins [list [chain_order $name] $name $partner]
  }
}
set chain_pins [lsort -integer -index 0 $chain_pins]

# Place each west chain pin and its east partner at the same height on Metal3, four tracks apart, from the
# bottom of the chain strip upwards.
set chain_pitch [expr {4 * 0.42}]
set chain_y [expr {$core_ly + 12 * 0.42}]
foreach pair $chain_pins {
  lassign $pair order west east
  place_pin -pin_name $west -layer Metal3 -location [list 0 $chain_y] -pin_size {0.6 0.24} -force_to_die_boundary
  place_pin -pin_name $east -layer Metal3 -location [list $die_ux $chain_y] -pin_size {0.6 0.24} -force_to_die_boundary
  set chain_y [expr {$chain_y + $chain_pitch}]
}
puts "floorplan: [llength $chain_pins] chain pin pairs up to [format %.2f $chain_y] um"

# Collect the remaining pins of one edge by name patterns, in the order given.
proc pins_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Put the track input on the south edge under the loader, west of the middle, so that its write bus has the
# shortest way up the write corridor.
set track_pins [pins_matching {trk_in_valid trk_in_ready trk_in_kind* trk_in_last trk_in_data*}]
set south_lx [expr {$core_lx + 200}]
set south_ux [expr {$core_lx + 650}]
set_io_pin_constraint -pin_names $track_pins -region bottom:$south_lx-$south_ux -group -order

# Put clocks, resets, test and AXI pins on the north edge east of the SRAM column, clocks nearest the middle.
set north_pins [pins_matching {clk aclk rst_n aresetn test_mode scan_en scan_in* scan_out* axi_*}]
set north_lx [expr {$column_ux + 20}]
set north_ux [expr {$core_ux - 20}]
set_io_pin_constraint -pin_names $north_pins -region top:$north_lx-$north_ux -group -order

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 -min_distance_in_tracks

write_db $build_dir/2_floorplan.odb
