# Bonito-HCF power grid

source flow/setup.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro$} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the cell rails and TopMetal1 straps, which are also the macro's supply pins. The chip
# reaches them from TopMetal2. Metal5 stays off the rows because pdngen cannot stack vias from a rail to TopMetal1
# next to a Metal5 strap, and because Metal5 is the only signal layer that crosses the SRAM column.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 60.48 -offset 10.0 -spacing 27.24
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Return the bottom and top of the band that every Metal4 box of a supply pin covers inside an SRAM, in microns from its lower edge.
proc supply_band {master pin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bottom ""
  set top ""
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal4"} {
        continue
      }
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      if {$bottom eq "" || $low > $bottom} {
        set bottom $low
      }
      if {$top eq "" || $high < $top} {
        set top $high
      }
    }
  }
  return [list $bottom $top]
}

# Snap a length in microns to the manufacturing grid.
proc on_grid {value} {
  return [format %.3f [expr {round($value / 0.005) * 0.005}]]
}

# Cross each SRAM's Metal4 supply pins with Metal5 straps, VDD and VSS in turn, inside each band that carries
# VDD! or VDDARRAY!. Every VSS! pin runs the full height, so it meets each VSS strap.
set strap_width 2.0
set strap_pitch 12.0
set masters {}
foreach sram [find_srams] {
  if {[lsearch $masters [$sram getMaster]] < 0} {
    lappend masters [$sram getMaster]
  }
}
foreach master $masters {
  set name grid_[$master getName]
  set height [expr {[$master getHeight] / double($dbu)}]
  define_pdn_grid -macro -name $name -cells [$master getName] -grid_over_boundary -halo {0 0 0 0}
  foreach pin {VDD! VDDARRAY!} {
    lassign [supply_band $master $pin] bottom top
    set count [expr {max(2, int(($top - $bottom - 2.0) / $strap_pitch))}]
    set step [expr {($top - $bottom) / ($count + 1)}]
    for {set index 1} {$index <= $count} {incr index} {
      set net [expr {$index % 2 ? "VDD" : "VSS"}]
      set offset [on_grid [expr {$bottom + $index * $step - $strap_width / 2}]]
      puts "pdn: [$master getName] $pin band, $net strap at [expr {$offset + $strap_width / 2}] um"
      add_pdn_stripe -grid $name -layer Metal5 -width $strap_width -nets $net -offset $offset \
        -pitch [on_grid [expr {2 * $height}]] -number_of_straps 1
    }
  }
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

write_db $build_dir/3_pdn.odb
