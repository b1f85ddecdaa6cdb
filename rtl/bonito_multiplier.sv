// Pipelined multiplier

module bonito_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 17,
  parameter bit SIGNED = 1,
  parameter bit SQUARE = 0
) (
  input  logic                       clk,
  input  logic                       advance,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  // The multiplier cuts B into six-bit digits and forms a times each digit. The squarer cuts a into
  // digits and forms each digit pair once, which needs about half the partial-product bits. In both
  // the top digit holds the rest and the sign. The partial products are summed in a low and a high
  // group, the low group being the terms of the low digits alone.
  localparam int DIGIT = 6;
  localparam int DIGITS = (B_WIDTH + DIGIT - 1) / DIGIT;
  localparam int LOW_DIGITS = (DIGITS + 1) / 2;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int HIGH_SHIFT = DIGIT * LOW_DIGITS;
  localparam int LOW_WIDTH = SQUARE ? 2 * HIGH_SHIFT : A_WIDTH + HIGH_SHIFT;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - HIGH_SHIFT;
  localparam int TERMS = SQUARE ? DIGITS * (DIGITS + 1) / 2 : DIGITS;

  logic [B_WIDTH-1:0]       digits;
  logic [PRODUCT_WIDTH-1:0] term [TERMS];
  logic [TERMS-1:0]         term_low;
  logic [LOW_WIDTH-1:0]     low_next;
  logic [LOW_WIDTH-1:0]     low_sum;
  logic [HIGH_WIDTH-1:0]    high_next;
  logic [HIGH_WIDTH-1:0]    high_sum;
  logic [PRODUCT_WIDTH-1:0] product_next;

  assign digits = SQUARE ? B_WIDTH'(a) : b;

  // stage 1: a times each digit
  if (!SQUARE) begin : g_multiply
    for (genvar k = 0; k < DIGITS; k++) begin : g_digit
      localparam int LSB = DIGIT * k;
      localparam int WIDTH = (k == DIGITS - 1) ? B_WIDTH - LSB : DIGIT;

      logic [A_WIDTH+WIDTH-1:0] partial_next;
      logic [A_WIDTH+WIDTH-1:0] partial;

      if (SIGNED && k == DIGITS - 1) begin : g_top
        assign partial_next = $signed(a) * $signed(digits[LSB +: WIDTH]);
      end else if (SIGNED) begin : g_low
        assign partial_next = $signed(a) * $signed({1'b0, digits[LSB +: WIDTH]});
      end else begin : g_unsigned
        assign partial_next = a * digits[LSB +: WIDTH];
      end

      always_ff @(posedge clk) begin
        if (advance) begin
          partial <= partial_next;
        end
      end

      // extend and weight the partial product
      if (SIGNED) begin : g_extend_signed
        assign term[k] = PRODUCT_WIDTH'($signed(partial)) << LSB;
      end else begin : g_extend_unsigned
        assign term[k] = PRODUCT_WIDTH'(partial) << LSB;
      end
      assign term_low[k] = (k < LOW_DIGITS);
    end

  // stage 1: every digit pair once, the pairs of two different digits counted twice by their weight
  end else begin : g_square
    for (genvar k = 0; k < DIGITS; k++) begin : g_first
      for (genvar l = k; l < DIGITS; l++) begin : g_second
        localparam int INDEX = k * DIGITS - k * (k - 1) / 2 + (l - k);
        localparam int FIRST_WIDTH = (k == DIGITS - 1) ? B_WIDTH - DIGIT * k : DIGIT;
        localparam int SECOND_WIDTH = (l == DIGITS - 1) ? B_WIDTH - DIGIT * l : DIGIT;
        localparam int SHIFT = DIGIT * (k + l) + (k == l ? 0 : 1);
        localparam bit PAIR_SIGNED = SIGNED && (l == DIGITS - 1);

        logic [FIRST_WIDTH+SECOND_WIDTH-1:0] partial_next;
        logic [FIRST_WIDTH+SECOND_WIDTH-1:0] partial;

        if (PAIR_SIGNED && k == l) begin : g_top_square
          assign partial_next = $signed(digits[DIGIT*k +: FIRST_WIDTH]) * $signed(digits[DIGIT*l +: SECOND_WIDTH]);
        end else if (PAIR_SIGNED) begin : g_top_pair
          assign partial_next = $signed({1'b0, digits[DIGIT*k +: FIRST_WIDTH]})
                              * $signed(digits[DIGIT*l +: SECOND_WIDTH]);
        end else begin : g_unsigned_pair
          assign partial_next = digits[DIGIT*k +: FIRST_WIDTH] * digits[DIGIT*l +: SECOND_WIDTH];
        end

        always_ff @(posedge clk) begin
          if (advance) begin
            partial <= partial_next;
          end
        end

        // extend and weight the partial product
        if (PAIR_SIGNED) begin : g_extend_signed
          assign term[INDEX] = PRODUCT_WIDTH'($signed(partial)) << SHIFT;
        end else begin : g_extend_unsigned
          assign term[INDEX] = PRODUCT_WIDTH'(partial) << SHIFT;
        end
        assign term_low[INDEX] = (l < LOW_DIGITS);
      end
    end
  end

  // stage 2: sum each group
  always_comb begin
    low_next = '0;
    high_next = '0;
    for (int i = 0; i < TERMS; i++) begin
      if (term_low[i]) begin
        low_next = low_next + LOW_WIDTH'(term[i]);
      end else begin
        high_next = high_next + HIGH_WIDTH'(term[i] >> HIGH_SHIFT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      low_sum <= low_next;
      high_sum <= high_next;
    end
  end

  // stage 3: join the groups, a square's low group being never negative
  if (SIGNED && !SQUARE) begin : g_join_signed
    assign product_next = PRODUCT_WIDTH'($signed(low_sum)) + (PRODUCT_WIDTH'($signed(high_sum)) << HIGH_SHIFT);
  end else if (SIGNED) begin : g_join_square
    assign product_next = PRODUCT_WIDTH'(low_sum) + (PRODUCT_WIDTH'($signed(high_sum)) << HIGH_SHIFT);
  end else begin : g_join_unsigned
    assign product_next = PRODUCT_WIDTH'(low_sum) + (PRODUCT_WIDTH'(high_sum) << HIGH_SHIFT);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product <= product_next;
    end
  end

endmodule
