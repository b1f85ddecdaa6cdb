# Bonito-HCF implementation constraints

source constraints/bonito_hcf.func.sdc

# Release the test controls that the functional mode holds low. Timing repair then also sees the scan shift paths
# (hold above all) and the reset bypass, which sign-off times in the shift mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The tester changes both only between patterns, shift cycles ahead of a capture edge. They get a whole clk
# period here, so that their fan-out is buffered and bounded.
set_input_delay {*}$clk_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en test_mode}]

# Time the removal of both resets, which the functional mode leaves out. With the synchronizers bypassed the
# shift mode times it from the pins, so hold repair must see it here.
unset_path_exceptions -hold -from [get_ports {rst_n aresetn}]
