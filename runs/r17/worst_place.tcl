# Bonito-HCF run r17 record: the worst clk path of a placed database with placement estimates, and the count of
# the two smallest buffers, which the flow bars from placement repair.
# BUILD_DIR names the folder that holds 4_place.odb; openroad -no_init -exit runs/r17/worst_place.tcl, from the
# project's root.
source flow/setup.tcl
read_db $build_dir/4_place.odb
read_sdc constraints/bonito_hcf.flow.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 3
puts "buffers: sg13g2_buf_1 [llength [get_cells -hier -filter "ref_name == sg13g2_buf_1"]],\
 sg13g2_buf_2 [llength [get_cells -hier -filter "ref_name == sg13g2_buf_2"]]"
