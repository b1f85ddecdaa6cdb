// Reset synchronizer

module bonito_reset_sync (
  input logic clk,
  input logic reset_n_in,
  input logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // Sample the pin without an asynchronous reset, so that the reset both asserts and releases on a
  // clock edge and never tears a transfer of the other domain.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // let the tester drive the reset directly
  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
