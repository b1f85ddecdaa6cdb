# Bonito-HCF flow settings and views

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir build/bonito_hcf
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
# Runs repeat exactly at a fixed thread count. THREADS only serves side runs.
set thread_count 8
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count

# outline
set core_utilization 0.56
set core_aspect 1.25
# The outline is frozen with the RTL, from the standard-cell area measured after routing in run r10
# (2,560,435 um2). The growth factor sized the outline from synthesis before the freeze and serves only when
# the planned area is emptied.
set planned_cell_area_um2 2560435
set cell_area_growth 1.30
set core_margin_um {10.08 11.34}

# SRAM column and channels, north to south
set column_offset_um 100.0
set channel_height_um {50.0 70.0 50.0 50.0 50.0 50.0}
set macro_halo_um {4.8 1.89}

# signal routing layers
set signal_bottom_layer Metal2
set signal_top_layer Metal5

# scan
set scan_chains 8

# slow corner views (SRAMs from the kit, see the synthesis settings)
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Find the six SRAMs by name, from north to south as the column stacks them.
proc find_srams {} {
  set order {
    {lambda_store sram_lo}
    {lambda_store sram_hi}
    {bank_b sram_lo}
    {bank_b sram_hi}
    {bank_a sram_lo}
    {bank_a sram_hi}
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set found {}
  foreach key $order {
    lassign $key unit half
    set match {}
    foreach inst $macros {
      if {[regexp "u_${unit}\[./\]u_${half}\[./\]" [$inst getName]]} {
        lappend match $inst
      }
    }
    if {[llength $match] != 1} {
      error "expected one SRAM under u_$unit/u_$half, found [llength $match]"
    }
    lappend found [lindex $match 0]
  }
  if {[llength $macros] != [llength $found]} {
    error "the design has [llength $macros] macros, the column holds [llength $found]"
  }
  return $found
}
