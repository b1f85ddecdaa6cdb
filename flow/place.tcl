# Bonito-HCF placement

source flow/setup.tcl
read_db $build_dir/3_pdn.odb
read_sdc constraints/bonito_hcf.flow.sdc
source $platform_dir/setRC.tcl

# Estimate wires as the later stages do (flow/rc.tcl), at the slow corner's capacitance, which the setup repair
# here serves. With the platform's figures the repairs reached global route 1 to 3 ns short of what it then read
# (run r18).
set rc_corner_scale {"" 1.12}
source flow/rc.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# routing layers for the placer's congestion estimate
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.3

# Fence a unit's cells, found by their instance names, in a region hung from a top edge. The region spans the
# given width and is as tall as the unit's own area needs at the given density.
proc guide_unit {name lx ux top density patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
  set height [expr {$area / $density / ($ux - $lx)}]
  set bottom [expr {$top - ceil($height / 3.78) * 3.78}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "place: region $name holds [llength $members] cells, [format %.0f $area] um2, from [format %.1f $lx] [format %.1f $bottom] to [format %.1f $ux] [format %.1f $top] um"
}

# find the core and the bottom of the lowest SRAM channel
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set column_ly [expr {[$core yMax] / double($dbu)}]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set column_ly [expr {min($column_ly, [$box yMin] / double($dbu))}]
}
set core_mx [expr {($core_lx + $core_ux) / 2}]

# Hang lane 0 in the west half and lane 1 in the east half of the lane region, below the column where the pion
# records leave the banks, at 50% density and 60 um under the column's lowest channel. The gap between them keeps
# the delay line, and the rows below them the chain strip. At 65% right under the column (r13), lane 0's nets
# detoured round the SRAM data that cross the band there, and global route read -4.29 ns before repair; lower and
# roomier, -1.74 ns, and -1.05 ns after repair (run r21).
set lane_top [expr {$column_ly - 60.0}]
guide_unit lane_0 [expr {$core_lx + 10.0}] [expr {$core_mx - 30.0}] $lane_top 0.50 {{^g_lane\\?\[0\\?\]\.u_lane/}}
guide_unit lane_1 [expr {$core_mx + 30.0}] [expr {$core_ux - 10.0}] $lane_top 0.50 {{^g_lane\\?\[1\\?\]\.u_lane/}}

# Place globally, driven by congestion. The timing-driven mode stops here in the resizer's rebuffering (RSZ-2008)
# on a scan flop's output, as it does on other IHP designs with scan, so it stays off. The smaller step bound
# keeps the placer from stopping on its divergence check (GPL-0307) while a small SRAM channel still overflows.
global_placement -density 0.60 -routability_driven -max_phi_coef 1.03
write_db $build_dir/4_1_global.odb

# Repair slew, capacitance and fanout without the two smallest buffers and the delay cells. Trees of sg13g2_buf_1
# for the fanout limit of 8 switch in over 1 ns a stage at the slow corner, and the resizer takes delay cells for
# buffers once those are barred. The delay cells stay free for hold repair in later stages.
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
estimate_parasitics -placement

# Split every wire longer than 400 um. The library's slew limit of 2.5 ns lets a small gate drive nearly a
# millimetre, and such wires between units cost up to 1.7 ns a stage. Bounding the slew instead did as well
# but took six times as long.
repair_design -max_wire_length 400

# Repair setup once here. The fanout trees alone leave the slow corner over 10 ns short, which would hide every
# other path until the clock tree.
repair_timing -setup -skip_last_gasp

# Hand the resizer's new cells inside a fence to that fence's group.
source flow/fences.tcl
set joined [join_fences]
puts "place: $joined cells joined the region they ended in"

# Legalize. A few cells end global placement over the middle of an SRAM, up to 400 um from a free row, so the
# legalizer may move a cell up to 1,000 sites across.
detailed_placement -max_displacement {1000 200}
check_placement -verbose

# summary with the implementation constraints
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/4_place.odb
