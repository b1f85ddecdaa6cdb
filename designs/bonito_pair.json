{
  "top": "bonito_pair",
  "files": [
    "rtl/bonito_pkg.sv",
    "rtl/bonito_sram_256x64.sv",
    "rtl/bonito_sram_64x64.sv",
    "rtl/bonito_clock_gate.sv",
    "rtl/bonito_reset_sync.sv",
    "rtl/bonito_reset_control.sv",
    "rtl/bonito_loader.sv",
    "rtl/bonito_track_bank.sv",
    "rtl/bonito_multiplier.sv",
    "rtl/bonito_divider.sv",
    "rtl/bonito_dca_lane.sv",
    "rtl/bonito_mass_unit.sv",
    "rtl/bonito_pair_scheduler.sv",
    "rtl/bonito_pair_queue.sv",
    "rtl/bonito_candidate_builder.sv",
    "rtl/bonito_lambda_store.sv",
    "rtl/bonito_result_buffer.sv",
    "rtl/bonito_chain_merge.sv",
    "rtl/bonito_axi_slave.sv",
    "rtl/bonito_registers.sv",
    "rtl/bonito_hcf.sv",
    "rtl/bonito_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "aclk", "period_ns": 14.28, "target_ns": 14.28}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bonito_pair_tb",
    "files": ["tb/bonito_pair_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=stall", "+test=swap", "+test=vertex", "+test=crowd", "+test=reset"]
  },
  "spec": "doc/integration.rst",
  "model": "model/bonito_model.c",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "bonito_hcf"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/bonito_pair.func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
