# Bonito-HCF two-copy test top settings

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views_dir build/views
set build_dir build/bonito_pair
if {[info exists ::env(PAIR_BUILD_DIR)]} {
  set build_dir $::env(PAIR_BUILD_DIR)
}
set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count

# margins around the two copies
# The margins hold the port buffers, the antenna cells and the clock tree, and are whole sites and rows.
set west_margin_um 30.24
set east_margin_um 30.24
set south_margin_um 37.8
set north_margin_um 56.7

# cells
set port_buffer sg13g2_buf_4
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# signal routing layers
set signal_bottom_layer Metal2
set signal_top_layer Metal5

# corner libraries
# A session times one corner, the slow one unless CORNER_ROLE names another, and the constraints take the copies'
# latency for that corner.
if {![info exists ::env(CORNER_ROLE)]} {
  set ::env(CORNER_ROLE) slow
}
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $::env(CORNER_ROLE)]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $views_dir/bonito_hcf.$::env(CORNER_ROLE).lib
