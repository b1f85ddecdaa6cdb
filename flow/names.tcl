# Bonito-HCF tool-made names

# Rename every net that shares its name with an instance. The clock tree names some nets after their buffers, and
# Verilog readers reject a netlist in which one name is both.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "names: $renamed nets renamed"

# Rename the tree's and the resizer's nets and cells whose names hold a slash that is no hierarchy level, such as
# clknet_5_30_0_u_bank_b\/output_clk. A SPEF reader that swaps the divider for another character loses their
# wires, and the clock tree then times without them.
set flattened 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0 ||
      [regexp {^(clknet|clkbuf|delaybuf|delaynet|clone|clonenet|split)[^/]*/} $name]} {
    $object rename [string map {"\\/" _ / _} $name]
    incr flattened
  }
}
puts "names: $flattened tool-made names without a hierarchy level renamed"
