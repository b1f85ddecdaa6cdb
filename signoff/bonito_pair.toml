# Bonito-HCF two-copy test top sign-off

include = "signoff/bonito_pair.limits.toml"
design = "designs/bonito_pair.json"
related_clocks = [["clk", "aclk"]]
patience = 4

# The top plans no logic of its own at synthesis. Its port buffers, antenna cells and clock tree come later, and the
# copies' own cells are not counted.
cells = 0

[files]
synth = "build/bonito_pair/1_synth.v"
odb = "build/bonito_pair/6_final.odb"
gds = "build/bonito_pair/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bonito_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bonito_pair.shift.sdc"]

# hardened macro, from its hand-off views
[[macro]]
name = "bonito_hcf"
lef = "build/views/bonito_hcf.lef"
gds = "build/views/bonito_hcf.gds"
lib = { slow = "build/views/bonito_hcf.slow.lib", typical = "build/views/bonito_hcf.typical.lib", fast = "build/views/bonito_hcf.fast.lib" }

# The SRAMs inside each copy, with the kit's own views as at the macro's level.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# resets
# At this level both resets reach only the copies' pins. The two-flop synchronizers behind them are inside the
# hardened copies, where this check does not look, and are proved at the copy's own level.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer on its own clock in both copies, proved at the copy's level"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers of both copies, so the tester drives the resets directly"

# tied response bits
[[crossing]]
scheme = "static"
from = ["u_west.axi_bresp[0]", "u_west.axi_rresp[0]", "u_east.axi_bresp[0]", "u_east.axi_rresp[0]"]
reason = "each copy answers only OKAY or SLVERR, so the low bit of both responses is tied low and its view gives the pin a constant function"

# drivers and loads, as at one copy's pins
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "aclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*trk_in_*"
driver = "sg13g2_buf_4"
load_ff = 180

[[timing.port]]
name = "chain_*"
driver = "sg13g2_buf_4"
load_ff = 12

[[timing.port]]
name = "*axi_*"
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

# Port budgets in func, those of the copy pin behind each port. The constraints count them from the copy's clock
# pin plus the copy's own latency from its views (Bonito-HCF integration notes, Two-copy test top).
[[timing.port]]
name = "*trk_in_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*axi_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# shift mode: a quarter of the 40 ns period each way at every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
