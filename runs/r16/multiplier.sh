#!/bin/bash
# Bonito-HCF run r16 record: the lane multiplier (17 x 17, signed, as u_dot_right) synthesized alone with the
# flow's ABC area script, and its worst register-to-register path at the slow corner without wires.
# bash runs/r16/multiplier.sh OUT_DIR, from the project's root. Needs FLOW_HOME. ABC_SCRIPT=abc_speed takes the
# flow's speed script instead (run r17).
set -euo pipefail
out=${1:?usage: multiplier.sh OUT_DIR}
mkdir -p "$out"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cat > "$out/synth.ys" <<YS
read_slang rtl/bonito_multiplier.sv -G A_WIDTH=17 -G B_WIDTH=17 -G SIGNED=1 --top bonito_multiplier
hierarchy -top bonito_multiplier
synth -top bonito_multiplier -run :fine -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
opt -purge
techmap
opt -purge
dfflibmap -liberty $lib
abc -script $FLOW_HOME/scripts/${ABC_SCRIPT:-abc_area}.script -liberty $lib
opt_clean -purge
stat -liberty $lib
write_verilog -noattr -noexpr $out/multiplier.v
YS
yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null
cat > "$out/sta.tcl" <<TCL
read_liberty $lib
read_verilog $out/multiplier.v
link_design bonito_multiplier
create_clock -name clk -period 7.14 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.01 [all_outputs]
report_checks -path_delay max -fields {fanout cap slew}
TCL
sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1
grep "Chip area" "$out/synth.log"
grep -q "slack" "$out/sta.log" || { echo "multiplier: no slack in $out/sta.log"; exit 1; }
awk '/^Startpoint/{found=1} found && /data arrival time/{print "worst register-to-register path: " $1 " ns"; exit}' "$out/sta.log"
echo "gates on it: $(awk '/^Startpoint/{f=1} f && /data arrival/{exit} f && /\/(Y|X) \(/' "$out/sta.log" | wc -l)"
