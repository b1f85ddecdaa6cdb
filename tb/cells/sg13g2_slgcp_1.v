// Clock gate cell model for simulation

// Models the kit's latch-based gate with scan enable for the project's own Verilator runs. The kit's
// own cell model uses primitives that Verilator does not read.
module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);

  reg enable_latched;

  // hold the enable while the clock is high
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
