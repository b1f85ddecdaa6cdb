// DCA prefilter lane

module bonito_dca_lane
  import bonito_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        xi_pass,
  input  logic [15:0] dca2,
  input  logic [15:0] zlo,
  input  logic [15:0] zhi,
  input  logic        load,
  input  logic [63:0] load_line,
  input  logic [63:0] load_momentum,
  input  logic [7:0]  load_index,
  input  logic [15:0] load_vz,
  input  logic [7:0]  load_daughter,
  input  logic        load_active,
  input  logic        slot_valid,
  input  logic        slot_group_start,
  input  logic [63:0] slot_pion,
  input  logic [7:0]  slot_pion_index,
  output logic        pair_valid,
  output logic [7:0]  pair_line_index,
  output logic [63:0] pair_line_momentum
);

  // Stage 1 subtracts, MULT_STAGES form the first products, the sum stage follows, MULT_STAGES form
  // the cut products, and the last stage compares.
  localparam int SUM_STAGE = MULT_STAGES + 2;
  localparam int CUT_STAGE = SUM_STAGE + 1;
  localparam int STAGES = 2 * MULT_STAGES + 3;

  logic load_clk;
  logic group_clk;
  logic advance_clk;
  logic [1:0] line_clk;

  logic [63:0] next_line;
  logic [63:0] next_momentum;
  logic [7:0]  next_index;
  logic [15:0] next_vz;
  logic [7:0]  next_daughter;
  logic        next_active;

  logic [63:0] held_line;
  logic [7:0]  held_daughter;
  logic        held_active;
  logic        group_tag;

  logic [63:0] line;
  logic [7:0]  line_daughter;
  logic        line_active;
  logic        line_tag;
  logic        own_daughter;
  logic        pair_in;

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_tag;
  logic [STAGES:1] valid_next;

  logic signed [16:0] dx;
  logic signed [16:0] dy;
  logic signed [16:0] dtx;
  logic signed [16:0] dty;

  logic [33:0] cross_left;
  logic [33:0] cross_right;
  logic [33:0] dot_left;
  logic [33:0] dot_right;
  logic [33:0] slope_left;
  logic [33:0] slope_right;

  logic signed [34:0] cross_product;
  logic signed [34:0] dot_product;
  logic [33:0]        slope_sum;
  logic [15:0]        pair_vz;
  logic [15:0]        dca_cut;
  logic [15:0]        low_cut;
  logic [15:0]        high_cut;

  logic        fits;
  logic [34:0] minus_dot [MULT_STAGES];
  logic [35:0] cross_square;
  logic [33:0] dca_limit;
  logic [33:0] low_limit;
  logic [33:0] high_limit;
  logic        within_dca;
  logic        within_z;

  // gate the clocks
  bonito_clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  bonito_clock_gate u_group_gate (
    .clk(clk),
    .enable(advance & slot_group_start),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  bonito_clock_gate u_advance_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  // A group start fills the slot that the new tag selects, so slot i is written while the tag is not i.
  for (genvar i = 0; i < 2; i++) begin : g_line
    bonito_clock_gate u_gate (
      .clk(clk),
      .enable(advance & slot_group_start & (group_tag != 1'(i))),
      .test_enable(scan_en),
      .gated_clk(line_clk[i])
    );

    logic [63:0] momentum;
    logic [7:0]  index;
    logic [15:0] vz;

    always_ff @(posedge line_clk[i]) begin
      momentum <= next_momentum;
      index <= next_index;
      vz <= next_vz;
    end
  end

  // hold the next line
  always_ff @(posedge load_clk) begin
    next_line <= load_line;
    next_momentum <= load_momentum;
    next_index <= load_index;
    next_vz <= load_vz;
    next_daughter <= load_daughter;
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_active <= 1'b0;
    end else begin
      next_active <= load_active;
    end
  end

  // switch lines at a group start
  always_ff @(posedge group_clk) begin
    held_line <= next_line;
    held_daughter <= next_daughter;
  end

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_active <= 1'b0;
      group_tag <= 1'b0;
    end else begin
      held_active <= next_active;
      group_tag <= ~group_tag;
    end
  end

  // select the line of the entering slot
  assign line = slot_group_start ? next_line : held_line;
  assign line_daughter = slot_group_start ? next_daughter : held_daughter;
  assign line_active = slot_group_start ? next_active : held_active;
  assign line_tag = slot_group_start ? ~group_tag : group_tag;
  assign own_daughter = xi_pass && (slot_pion_index == line_daughter);
  assign pair_in = slot_valid && line_active && !own_daughter;

  // stage 1: subtract the lines
  always_ff @(posedge advance_clk) begin
    dx <= $signed(line[15:0]) - $signed(slot_pion[15:0]);
    dy <= $signed(line[31:16]) - $signed(slot_pion[31:16]);
    dtx <= $signed(line[47:32]) - $signed(slot_pion[47:32]);
    dty <= $signed(line[63:48]) - $signed(slot_pion[63:48]);
  end

  // Form the cross product, dot product and squared slope difference. The gated clock already holds
  // the multipliers while advance is low, so their own enables are tied high.
  bonito_multiplier #(.A_WIDTH(17), .B_WIDTH(17), .SIGNED(1)) u_cross_left (
    .clk(advance_clk),
    .advance(1'b1),
    .a(dx),
    .b(dty),
    .product(cross_left)
  );

  bonito_multiplier #(.A_WIDTH(17), .B_WIDTH(17), .SIGNED(1)) u_cross_right (
    .clk(advance_clk),
    .advance(1'b1),
    .a(dy),
    .b(dtx),
    .product(cross_right)
  );

  bonito_multiplier #(.A_WIDTH(17), .B_WIDTH(17), .SIGNED(1)) u_dot_left (
    .clk(advance_clk),
    .advance(1'b1),
    .a(dx),
    .b(dtx),
    .product(dot_left)
  );

  bonito_multiplier #(.A_WIDTH(17), .B_WIDTH(17), .SIGNED(1)) u_dot_right (
    .clk(advance_clk),
    .advance(1'b1),
    .a(dy),
    .b(dty),
    .product(dot_right)
  );

  bonito_multiplier #(.A_WIDTH(17), .B_WIDTH(17), .SIGNED(1), .SQUARE(1)) u_slope_left (
    .clk(advance_clk),
    .advance(1'b1),
    .a(dtx),
    .b(dtx),
    .product(slope_left)
  );

  bonito_multiplier #(.A_WIDTH(17), .B_WIDTH(17), .SIGNED(1), .SQUARE(1)) u_slope_right (
    .clk(advance_clk),
    .advance(1'b1),
    .a(dty),
    .b(dty),
    .product(slope_right)
  );

  // sum stage: finish the products and take the cuts of the pair's group
  assign pair_vz = stage_tag[SUM_STAGE-1] ? g_line[1].vz : g_line[0].vz;

  always_ff @(posedge advance_clk) begin
    cross_product <= $signed(cross_left) - $signed(cross_right);
    dot_product <= $signed(dot_left) + $signed(dot_right);
    slope_sum <= slope_left + slope_right;
    dca_cut <= dca2;
    low_cut <= zlo;
    high_cut <= (xi_pass && pair_vz < zhi) ? pair_vz : zhi;
  end

  // Narrowing leaves Sn = slope_sum[29:12] and crossn = cross_product[29:12]. A pair with a positive
  // dot product always fails the lower cut, so -dot is carried unsigned.
  assign fits = (slope_sum[33:30] == 4'd0)
              && (slope_sum[29:12] != 18'd0)
              && (cross_product[34:29] == {6{cross_product[29]}})
              && (dot_product <= 0);

  // carry -dot beside the cut products
  always_ff @(posedge advance_clk) begin
    minus_dot[0] <= 35'(-dot_product);
    for (int stage = 1; stage < MULT_STAGES; stage++) begin
      minus_dot[stage] <= minus_dot[stage-1];
    end
  end

  // form the cut products
  bonito_multiplier #(.A_WIDTH(18), .B_WIDTH(18), .SIGNED(1), .SQUARE(1)) u_cross_square (
    .clk(advance_clk),
    .advance(1'b1),
    .a(cross_product[29:12]),
    .b(cross_product[29:12]),
    .product(cross_square)
  );

  bonito_multiplier #(.A_WIDTH(16), .B_WIDTH(18), .SIGNED(0)) u_dca_limit (
    .clk(advance_clk),
    .advance(1'b1),
    .a(dca_cut),
    .b(slope_sum[29:12]),
    .product(dca_limit)
  );

  bonito_multiplier #(.A_WIDTH(16), .B_WIDTH(18), .SIGNED(0)) u_low_limit (
    .clk(advance_clk),
    .advance(1'b1),
    .a(low_cut),
    .b(slope_sum[29:12]),
    .product(low_limit)
  );

  bonito_multiplier #(.A_WIDTH(16), .B_WIDTH(18), .SIGNED(0)) u_high_limit (
    .clk(advance_clk),
    .advance(1'b1),
    .a(high_cut),
    .b(slope_sum[29:12]),
    .product(high_limit)
  );

  // compare stage: cross2 * 2^12 <= DCA2 * Sn holds exactly when cross2 <= (DCA2 * Sn) >> 12
  assign within_dca = cross_square <= 36'(dca_limit[33:12]);
  assign within_z = (35'(low_limit) <= minus_dot[MULT_STAGES-1])
               && (minus_dot[MULT_STAGES-1] <= 35'(high_limit));

  // move the valid bits and group tags
  always_comb begin
    valid_next = {stage_valid[STAGES-1:1], pair_in};
    valid_next[CUT_STAGE] = stage_valid[SUM_STAGE] && fits;
    valid_next[STAGES] = stage_valid[STAGES-1] && within_dca && within_z;
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tag <= '0;
    end else begin
      stage_valid <= valid_next;
      stage_tag <= {stage_tag[STAGES-1:1], line_tag};
    end
  end

  // The pair stays at the output while advance is low and is taken at the next advancing edge.
  assign pair_valid = stage_valid[STAGES];
  assign pair_line_index = stage_tag[STAGES] ? g_line[1].index : g_line[0].index;
  assign pair_line_momentum = stage_tag[STAGES] ? g_line[1].momentum : g_line[0].momentum;

  // check that each pion reaches the lane at most once per group
  logic [255:0] pion_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pion_seen <= '0;
    end else if (advance && slot_group_start) begin
      pion_seen <= 256'(slot_valid) << slot_pion_index;
    end else if (advance && slot_valid) begin
      pion_seen[slot_pion_index] <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks only after the reset has been seen, because the reset reaches the unit on a clock edge
  // and a random start can break a check before then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if (advance && slot_valid && !slot_group_start) begin
        assert (!pion_seen[slot_pion_index])
        else $error("pion %0d reached the lane twice in one group", slot_pion_index);
      end
    end
  end
`endif

  // check that a group lasts long enough for the two momentum slots
  localparam int LENGTH_WIDTH = $clog2(STAGES + 1);
  localparam logic [LENGTH_WIDTH-1:0] FULL_LENGTH = LENGTH_WIDTH'(STAGES);

  logic [LENGTH_WIDTH-1:0] group_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_length <= FULL_LENGTH;
    end else if (advance && slot_group_start) begin
      group_length <= LENGTH_WIDTH'(1);
    end else if (advance && group_length < FULL_LENGTH) begin
      group_length <= group_length + 1'b1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (reset_seen) begin
      if (advance && slot_group_start) begin
        assert (group_length >= FULL_LENGTH)
        else $error("group of %0d advances is shorter than the lane", group_length);
      end
    end
  end
`endif

endmodule
