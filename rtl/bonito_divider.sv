// Restoring divider

module bonito_divider #(
  parameter int N_WIDTH = 47,
  parameter int D_WIDTH = 34,
  parameter int Q_WIDTH = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [N_WIDTH-1:0] dividend,
  input  logic [D_WIDTH-1:0] divisor,
  output logic               busy,
  output logic               done,
  output logic [Q_WIDTH-1:0] quotient,
  output logic               remainder_nonzero
);

  // The dividend bits above the quotient must be below the divisor, or the quotient does not fit.
  localparam int HEAD_WIDTH = N_WIDTH - Q_WIDTH;
  localparam int REMAINDER_WIDTH = (HEAD_WIDTH > D_WIDTH ? HEAD_WIDTH : D_WIDTH) + 1;
  localparam int COUNT_WIDTH = $clog2(Q_WIDTH + 1);

  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [Q_WIDTH-1:0]         bits;
  logic [D_WIDTH-1:0]         divisor_held;
  logic [COUNT_WIDTH-1:0]     count;
  logic                       checking;
  logic                       overflow;

  logic [REMAINDER_WIDTH-1:0] partial;
  logic [REMAINDER_WIDTH:0]   trial;
  logic                       fits;

  // try the divisor against the partial remainder
  assign partial = checking ? remainder : {remainder[REMAINDER_WIDTH-2:0], bits[Q_WIDTH-1]};
  assign trial = {1'b0, partial} - (REMAINDER_WIDTH + 1)'(divisor_held);
  assign fits = !trial[REMAINDER_WIDTH];

  // The low dividend bits leave the top of bits as the quotient bits enter at the bottom.
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      remainder <= REMAINDER_WIDTH'(dividend[N_WIDTH-1:Q_WIDTH]);
      bits <= dividend[Q_WIDTH-1:0];
      divisor_held <= divisor;
    end else if (busy && !checking) begin
      remainder <= fits ? trial[REMAINDER_WIDTH-1:0] : partial;
      bits <= {bits[Q_WIDTH-2:0], fits};
    end
  end

  // count the quotient bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      checking <= 1'b0;
      overflow <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        checking <= 1'b1;
        count <= COUNT_WIDTH'(Q_WIDTH);
      end else if (checking) begin
        checking <= 1'b0;
        overflow <= fits;
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == 1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // A quotient that does not fit reads as all ones with a remainder, so a negated floor stays below it.
  assign quotient = overflow ? '1 : bits;
  assign remainder_nonzero = overflow || (remainder != '0);

endmodule
