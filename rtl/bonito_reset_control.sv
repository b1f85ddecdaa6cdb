// Core and AXI reset generation

module bonito_reset_control (
  input logic clk,
  input logic aclk,
  input logic rst_n,
  input logic aresetn,
  input logic test_mode,
  output logic core_early_rst_n,
  output logic core_rst_n,
  output logic axi_rst_n
);

  logic [2:0] core_delay;

  // synchronize the core reset
  bonito_reset_sync u_core_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_early_rst_n)
  );

  // Delay the core reset by three cycles in both directions. The AXI slave sees the early reset at an
  // aclk edge before the core enters reset, and drops its ready outputs there.
  always_ff @(posedge clk) begin
    core_delay[0] <= core_early_rst_n;
    core_delay[1] <= core_delay[0];
    core_delay[2] <= core_delay[1];
  end

  assign core_rst_n = test_mode ? rst_n : core_delay[2];

  // synchronize the AXI reset
  bonito_reset_sync u_axi_sync (
    .clk(aclk),
    .reset_n_in(aresetn),
    .test_mode(test_mode),
    .reset_n_out(axi_rst_n)
  );

endmodule
