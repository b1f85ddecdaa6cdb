# Bonito-HCF macro sign-off

include = "signoff/bonito_hcf.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]
patience = 4

[files]
synth = "build/bonito_hcf/1_synth.v"
odb = "build/bonito_hcf/6_final.odb"
gds = "build/bonito_hcf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bonito_hcf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bonito_hcf.shift.sdc"]

# The kit's own SRAM views: the flow platform's copies give A_DOUT a maximum capacitance that no driver meets.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, so the tester drives the resets directly"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

# drivers and loads, derived in the specification's port budgets
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "aclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "trk_in_*"
driver = "sg13g2_buf_4"
load_ff = 180

[[timing.port]]
name = "chain_*"
driver = "sg13g2_buf_4"
load_ff = 12

[[timing.port]]
name = "axi_*"
driver = "sg13g2_buf_4"
load_ff = 180

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_4"
load_ff = 55

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "aresetn"
driver = "sg13g2_buf_4"

# shift mode: a quarter of the 40 ns period each way at every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
