# Corner parasitics

# Extract the routed layout loaded in this session and write it as one corner's SPEF. The kit's extraction rules
# are nominal, and its minimum and maximum rule sets lie about 12% below and above them, so the slow corner takes a
# capacitance scale of 1.12 and the fast corner 0.88.
set spef_corner_scale {slow 1.12 fast 0.88}

# Extract the routed layout loaded in this session at the nominal rules, and return the SPEF text. The file
# given is written and deleted on the way.
proc extract_spef_text {raw_file} {
  set tech [ord::get_db_tech]

  # The flow's set_layer_rc changed the cut resistances in the database. Take them back from the technology LEF.
  set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set lef_text [read $lef]
  close $lef
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set name [$layer getName]
    if {[regexp "LAYER $name\\s.*?\\n\\s*RESISTANCE\\s+(\[0-9.eE+-\]+)\\s*;.*?END $name" $lef_text -> ohms]} {
      $layer setResistance $ohms
    }
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $raw_file
  set raw [open $raw_file]
  set text [read $raw]
  close $raw
  file delete $raw_file
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "parasitics: $raw_file has no C_UNIT line of 1 PF"
  }
  return $text
}

# Write SPEF text with its capacitance scaled.
# Keep the divider that write_spef declares. It escapes the slash in a clock tree net named after a flat net
# (clknet_0_u_bank_a\/data_clk) and leaves the other slashes bare, and OpenROAD and sta read both kinds with that
# divider. With another divider the escaped names are not found, and the clock tree loses its wires.
proc write_scaled_spef {text spef capacitance_scale} {
  set text [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale PF"] $text]
  set out [open $spef w]
  puts -nonewline $out $text
  close $out
  puts "parasitics: wrote $spef with capacitance scale $capacitance_scale"
}

# Extract the routed layout and write it as one corner's SPEF.
proc write_corner_spef {spef capacitance_scale} {
  write_scaled_spef [extract_spef_text $spef.raw] $spef $capacitance_scale
}

# Extract the routed layout once and write PREFIX.slow.spef and PREFIX.fast.spef, scaled as sign-off scales them.
proc write_corner_spefs {prefix} {
  set text [extract_spef_text $prefix.raw]
  foreach {corner scale} $::spef_corner_scale {
    write_scaled_spef $text $prefix.$corner.spef $scale
  }
}

# Return SPEF text whose names keep their slashes, for the placement estimate. A flat layout names its cells after
# the hierarchy it came from (u_bank_a/u_sram_lo), so a slash there is part of the name and must not read as a level
# of hierarchy.
proc flat_divider {text} {
  set head [string range $text 0 [string first "*D_NET" $text]]
  if {[regexp -line {^\*\d+ \S*[^\\\s]/} $head]} {
    set text [regsub {\*DIVIDER /} $text {*DIVIDER |}]
  }
  return $text
}

# Read a SPEF with the divider that it declares, under an instance when a path is given.
proc read_corner_spef {spef {path ""}} {
  if {![file exists $spef]} {
    error "parasitics: $spef does not exist"
  }
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
  puts "parasitics: read $spef[expr {$path eq {} ? {} : " under $path"}]"
}
