// Invariant-mass unit

module bonito_mass_unit
  import bonito_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_xi,
  input  logic [7:0]  in_line_index,
  input  logic [7:0]  in_pion_index,
  input  logic [63:0] in_line_momentum,
  input  logic [63:0] in_pion_momentum,
  input  logic [31:0] m2lo,
  input  logic [31:0] m2hi,
  output logic        out_valid,
  output logic        out_xi,
  output logic [7:0]  out_line_index,
  output logic [7:0]  out_pion_index,
  output logic [19:0] out_mass_code,
  output logic        busy
);

  // Stage 1 sums, MULT_STAGES square, two stages form m2 and the last compares.
  localparam int STAGES = MULT_STAGES + 4;

  logic advance_clk;
  logic xi_local;

  logic signed [16:0] line_px;
  logic signed [16:0] line_py;
  logic [16:0]        line_pz;
  logic [16:0]        line_energy;

  logic signed [17:0] px;
  logic signed [17:0] py;
  logic [17:0]        pz;
  logic [17:0]        energy;

  logic [35:0] px_square;
  logic [35:0] py_square;
  logic [35:0] pz_square;
  logic [35:0] energy_square;

  logic signed [36:0] energy_part;
  logic [36:0]        transverse_part;
  logic signed [37:0] mass_square;
  logic               in_window;
  logic [19:0]        mass_code;

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] valid_next;
  logic            stage_xi [STAGES];
  logic [7:0]      stage_line_index [STAGES];
  logic [7:0]      stage_pion_index [STAGES];

  bonito_clock_gate u_advance_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  // The pass flag is copied here a cycle late to keep the scheduler's register off the adders' select. It
  // changes only while the pair queue and this unit are empty, and no pair arrives in the cycle after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xi_local <= 1'b0;
    end else begin
      xi_local <= in_xi;
    end
  end

  // bring a Lambda line's fields from 2 MeV to 1 MeV
  always_comb begin
    if (xi_local) begin
      line_px = {in_line_momentum[15:0], 1'b0};
      line_py = {in_line_momentum[31:16], 1'b0};
      line_pz = {in_line_momentum[47:32], 1'b0};
      line_energy = {in_line_momentum[63:48], 1'b0};
    end else begin
      line_px = 17'($signed(in_line_momentum[15:0]));
      line_py = 17'($signed(in_line_momentum[31:16]));
      line_pz = 17'(in_line_momentum[47:32]);
      line_energy = 17'(in_line_momentum[63:48]);
    end
  end

  // stage 1: sum the four-momenta
  always_ff @(posedge advance_clk) begin
    px <= 18'(line_px) + 18'($signed(in_pion_momentum[15:0]));
    py <= 18'(line_py) + 18'($signed(in_pion_momentum[31:16]));
    pz <= 18'(line_pz) + 18'(in_pion_momentum[47:32]);
    energy <= 18'(line_energy) + 18'(in_pion_momentum[63:48]);
  end

  // square the sums, each multiplier held by the gated clock
  bonito_multiplier #(.A_WIDTH(18), .B_WIDTH(18), .SIGNED(1), .SQUARE(1)) u_px_square (
    .clk(advance_clk),
    .advance(1'b1),
    .a(px),
    .b(px),
    .product(px_square)
  );

  bonito_multiplier #(.A_WIDTH(18), .B_WIDTH(18), .SIGNED(1), .SQUARE(1)) u_py_square (
    .clk(advance_clk),
    .advance(1'b1),
    .a(py),
    .b(py),
    .product(py_square)
  );

  bonito_multiplier #(.A_WIDTH(18), .B_WIDTH(18), .SIGNED(0), .SQUARE(1)) u_pz_square (
    .clk(advance_clk),
    .advance(1'b1),
    .a(pz),
    .b(pz),
    .product(pz_square)
  );

  bonito_multiplier #(.A_WIDTH(18), .B_WIDTH(18), .SIGNED(0), .SQUARE(1)) u_energy_square (
    .clk(advance_clk),
    .advance(1'b1),
    .a(energy),
    .b(energy),
    .product(energy_square)
  );

  // form m2 in two steps, every square being below 2^36
  always_ff @(posedge advance_clk) begin
    energy_part <= 37'(energy_square) - 37'(px_square);
    transverse_part <= 37'(py_square) + 37'(pz_square);
    mass_square <= 38'(energy_part) - 38'(transverse_part);
  end

  // compare with the window and narrow to the mass code
  assign in_window = (mass_square >= $signed({6'd0, m2lo})) && (mass_square <= $signed({6'd0, m2hi}));

  // Only an m2 inside the window is reported, and the window is never negative, so no lower limit is needed.
  assign mass_code = (mass_square[37:24] != '0) ? '1 : mass_square[23:4];

  // move the valid bits
  always_comb begin
    valid_next = {stage_valid[STAGES-1:1], in_valid};
    valid_next[STAGES] = stage_valid[STAGES-1] && in_window;
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= valid_next;
    end
  end

  // carry the pass and indices beside the pair
  always_ff @(posedge advance_clk) begin
    stage_xi[0] <= xi_local;
    stage_line_index[0] <= in_line_index;
    stage_pion_index[0] <= in_pion_index;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_xi[stage] <= stage_xi[stage-1];
      stage_line_index[stage] <= stage_line_index[stage-1];
      stage_pion_index[stage] <= stage_pion_index[stage-1];
    end
    out_mass_code <= mass_code;
  end

  // The candidate stays at the output while advance is low and is taken at the next advancing edge.
  assign out_valid = stage_valid[STAGES];
  assign out_xi = stage_xi[STAGES-1];
  assign out_line_index = stage_line_index[STAGES-1];
  assign out_pion_index = stage_pion_index[STAGES-1];
  assign busy = |stage_valid;

`ifndef SYNTHESIS
  // Arm the checks only after the reset has been seen, because the reset reaches the unit on a clock edge
  // and a random start can break a check before then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  // check that the copied pass flag agrees with every pair taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if (advance && in_valid) begin
        assert (xi_local == in_xi)
        else $error("pass flag changed while a pair entered the mass unit");
      end
    end
  end
`endif

endmodule
