# Bonito-HCF final database and views

source flow/setup.tcl
read_db $build_dir/6_3_eco.odb

# connect the supply pins of every cell added since the grid
global_connect
check_placement -verbose

# rename the tool-made names
source flow/names.tcl

# write the views
write_db $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
puts "final: database, netlist and DEF written"
