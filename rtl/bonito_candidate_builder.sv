// Candidate builder

module bonito_candidate_builder
  import bonito_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic event_start,
  input logic [3:0] sector,
  input logic [15:0] event_number,
  input logic lambda_push,
  input logic [7:0] lambda_proton,
  input logic [7:0] lambda_pion,
  output logic read_request,
  output logic [7:0] read_address,
  input logic read_grant,
  input logic read_valid,
  input logic [127:0] read_data,
  output logic store_write,
  input logic store_ready,
  output logic [5:0] store_index,
  output logic [127:0] store_line,
  output logic [15:0] store_vz,
  output logic [7:0] store_daughter,
  output logic lambda_valid,
  output logic [111:0] lambda_record,
  input logic lambda_ready,
  output logic [6:0] lambda_count,
  output logic [14:0] lambda_dropped,
  output logic [6:0] built_count,
  output logic idle,
  output logic lambda_kept,
  output logic lambda_drop
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_PRODUCT,
    STATE_DIVIDE_VZ,
    STATE_DIVIDE_TY,
    STATE_LINE,
    STATE_WRITE
  } state_t;

  localparam int OPERAND_WIDTH = 18;
  localparam int PRODUCT_WIDTH = 2 * OPERAND_WIDTH;
  localparam int SUM_WIDTH = 38;
  localparam int LOW_WIDTH = 19;
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;
  localparam logic [6:0] FIFO_SIZE = 7'(MAX_LAMBDAS);

  // product codes
  localparam logic [3:0] CODE_DX_DTX = 4'd0;
  localparam logic [3:0] CODE_DY_DTY = 4'd1;
  localparam logic [3:0] CODE_DTX_DTX = 4'd2;
  localparam logic [3:0] CODE_DTY_DTY = 4'd3;
  localparam logic [3:0] CODE_E_E = 4'd4;
  localparam logic [3:0] CODE_PX_PX = 4'd5;
  localparam logic [3:0] CODE_PY_PY = 4'd6;
  localparam logic [3:0] CODE_PZ_PZ = 4'd7;
  localparam logic [3:0] CODE_STX_VZ = 4'd8;
  localparam logic [3:0] CODE_STY_VZ = 4'd9;
  localparam logic [3:0] CODE_TX_VZ = 4'd10;
  localparam logic [3:0] CODE_TY_VZ = 4'd11;

  state_t state;
  logic [4:0] step;
  logic event_started;
  logic push;
  logic [7:0] push_proton;
  logic [7:0] push_pion;
  logic [7:0] fifo_proton [MAX_LAMBDAS];
  logic [7:0] fifo_pion [MAX_LAMBDAS];
  logic [6:0] current;
  logic [7:0] proton_index;
  logic [7:0] pion_index;
  logic [1:0] reads_left;
  logic second_capture;
  logic [127:0] record_p;
  logic [127:0] record_q;
  logic capture_p_clk;
  logic capture_q_clk;

  // multiplier and accumulator pipeline
  logic [OPERAND_WIDTH-1:0] operand_a;
  logic [OPERAND_WIDTH-1:0] operand_b;
  logic [PRODUCT_WIDTH-1:0] product;
  logic [MULT_STAGES:0] tag_valid;
  logic [3:0] tag_code [MULT_STAGES+1];
  logic issue;
  logic [3:0] issue_code;
  logic issue_held;
  logic [3:0] issue_held_code;
  logic [2:0] field_a;
  logic [2:0] field_b;
  logic operand_ready;
  logic [3:0] operand_code;
  logic operand_subtract;
  logic [17:0] first_a;
  logic [17:0] second_a;
  logic [17:0] first_b;
  logic [17:0] second_b;
  logic [3:0] product_code;
  logic product_subtract;
  logic [SUM_WIDTH-1:0] product_base;
  logic [2:0] sum_valid;
  logic [3:0] sum_code [3];
  logic [SUM_WIDTH-1:0] sum_base;
  logic [SUM_WIDTH-1:0] sum_term;
  logic sum_carry_in;
  logic [LOW_WIDTH:0] low_sum;
  logic [LOW_WIDTH-1:0] sum_low;
  logic sum_carry;
  logic [HIGH_WIDTH-1:0] high_base;
  logic [HIGH_WIDTH-1:0] high_term;
  logic signed [SUM_WIDTH-1:0] sum_result;
  logic pipeline_empty;

  // results
  logic signed [35:0] depth;
  logic [33:0] s;
  logic signed [37:0] m2;
  logic [15:0] vz;
  logic signed [15:0] vx;
  logic signed [15:0] vy;
  logic signed [15:0] tx;
  logic signed [15:0] ty;
  logic signed [15:0] x;
  logic signed [15:0] y;
  logic [19:0] mass_code;

  // divider
  logic divide_needed;
  logic divide_start;
  logic divide_issued;
  logic divide_finished;
  logic divide_waiting;
  logic divide_busy;
  logic divide_done;
  logic [15:0] quotient;
  logic remainder_nonzero;
  logic [46:0] dividend;
  logic [33:0] divisor;
  logic signed [16:0] px_sum;
  logic signed [16:0] py_sum;
  logic [16:0] px_magnitude;
  logic [16:0] py_magnitude;
  logic [16:0] pz_sum;
  logic pz_nonzero;
  logic depth_positive;
  logic s_nonzero;
  logic [15:0] quotient_held;
  logic inexact_held;
  logic tx_pending;
  logic ty_pending;
  logic store_done;
  logic record_done;

  // daughter fields
  logic signed [15:0] p_x;
  logic signed [15:0] p_y;
  logic signed [15:0] p_px;
  logic signed [15:0] p_py;
  logic signed [15:0] q_x;
  logic signed [15:0] q_y;
  logic signed [15:0] q_px;
  logic signed [15:0] q_py;
  logic [15:0] p_pz;
  logic [15:0] p_e;
  logic [15:0] q_pz;
  logic [15:0] q_e;
  logic signed [16:0] sum_x;
  logic signed [16:0] sum_y;
  logic signed [16:0] sum_px;
  logic signed [16:0] sum_py;
  logic [16:0] sum_pz;
  logic [16:1] energy_sum;

  // split the daughter records
  assign {p_e, p_pz, p_py, p_px} = record_p[127:64];
  assign {p_y, p_x} = record_p[31:0];
  assign {q_e, q_pz, q_py, q_px} = record_q[127:64];
  assign {q_y, q_x} = record_q[31:0];

  assign sum_x = 17'(p_x) + 17'(q_x);
  assign sum_y = 17'(p_y) + 17'(q_y);
  assign sum_px = 17'(p_px) + 17'(q_px);
  assign sum_py = 17'(p_py) + 17'(q_py);
  assign sum_pz = {1'b0, p_pz} + {1'b0, q_pz};
  assign energy_sum = 16'(({1'b0, p_e} + {1'b0, q_e}) >> 1);

  // extend a record field to an operand, pz and E being unsigned
  function automatic logic [17:0] extend_field(input logic [15:0] value, input logic [1:0] field_high);
    if (field_high == 2'b11) begin
      extend_field = {2'b00, value};
    end else begin
      extend_field = {{2{value[15]}}, value};
    end
  endfunction

  // Limit a shifted sum to 16 bits. The bits above bit 15 must all repeat the sign.
  function automatic logic signed [15:0] limit_16(input logic [24:0] value);
    if (value[24:15] == '0 || value[24:15] == '1) begin
      limit_16 = value[15:0];
    end else if (value[24]) begin
      limit_16 = -16'sh8000;
    end else begin
      limit_16 = 16'sh7FFF;
    end
  endfunction

  // Take a floor quotient of a magnitude to a signed slope. A negative quotient with a remainder
  // moves down by one, and an overflowing divider reports all ones. The negation uses
  // -(q + r) = ~q + (1 - r), so no adder sits in front of the limit.
  function automatic logic signed [15:0] slope(input logic negative, input logic [15:0] magnitude,
                                               input logic inexact);
    if (!negative) begin
      slope = magnitude[15] ? 16'sh7FFF : magnitude;
    end else if (magnitude > 16'd32768 || (magnitude == 16'd32768 && inexact)) begin
      slope = -16'sh8000;
    end else if (inexact) begin
      slope = ~magnitude;
    end else begin
      slope = ~magnitude + 16'd1;
    end
  endfunction

  // Clear the counts one cycle after the event start, from a register, because the scheduler decides the
  // start late in the cycle and far from the builder. The builder is idle with equal counts when an event
  // starts, and the counts are not read in the next cycle, so the late clear is not seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_started <= 1'b0;
    end else begin
      event_started <= event_start;
    end
  end

  // Register each Lambda from the mass unit before it reaches the FIFO and the counts. It arrives late
  // in the cycle from the far side of the control region.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= lambda_push;
    end
  end

  always_ff @(posedge clk) begin
    if (lambda_push) begin
      push_proton <= lambda_proton;
      push_pion <= lambda_pion;
    end
  end

  // collect Lambdas in index order, dropping any beyond the 64th of an event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_count <= '0;
      lambda_dropped <= '0;
      lambda_kept <= 1'b0;
      lambda_drop <= 1'b0;
    end else begin
      lambda_kept <= push & (lambda_count != FIFO_SIZE);
      lambda_drop <= push & (lambda_count == FIFO_SIZE);
      if (event_started) begin
        lambda_count <= '0;
        lambda_dropped <= '0;
      end else if (push && lambda_count != FIFO_SIZE) begin
        lambda_count <= lambda_count + 7'd1;
      end else if (push && lambda_dropped != '1) begin
        lambda_dropped <= lambda_dropped + 15'd1;
      end
    end
  end

  for (genvar entry = 0; entry < MAX_LAMBDAS; entry++) begin : g_fifo
    logic entry_clk;

    bonito_clock_gate u_gate (
      .clk(clk),
      .enable(push & (lambda_count == 7'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [7:0] proton;
    logic [7:0] pion;

    always_ff @(posedge entry_clk) begin
      proton <= push_proton;
      pion <= push_pion;
    end

    assign fifo_proton[entry] = proton;
    assign fifo_pion[entry] = pion;
  end

  // read both daughters, the proton first
  assign read_request = (state == STATE_READ) && (reads_left != 2'd0);
  assign read_address = reads_left[1] ? proton_index : ~pion_index;

  bonito_clock_gate u_capture_p_gate (
    .clk(clk),
    .enable(read_valid & ~second_capture),
    .test_enable(scan_en),
    .gated_clk(capture_p_clk)
  );

  bonito_clock_gate u_capture_q_gate (
    .clk(clk),
    .enable(read_valid & second_capture),
    .test_enable(scan_en),
    .gated_clk(capture_q_clk)
  );

  always_ff @(posedge capture_p_clk) begin
    record_p <= read_data;
  end

  always_ff @(posedge capture_q_clk) begin
    record_q <= read_data;
  end

  // Issue the products in a fixed schedule. A product that adds to an earlier one follows it by at
  // least four cycles, the depth of the accumulator, so the earlier sum is in place when it is read.
  always_comb begin
    issue = 1'b0;
    issue_code = CODE_DX_DTX;
    case (state)
      STATE_PRODUCT: begin
        case (step)
          5'd0: begin
            issue = 1'b1;
            issue_code = CODE_DX_DTX;
          end
          5'd1: begin
            issue = 1'b1;
            issue_code = CODE_DTX_DTX;
          end
          5'd2: begin
            issue = 1'b1;
            issue_code = CODE_E_E;
          end
          5'd4: begin
            issue = 1'b1;
            issue_code = CODE_DY_DTY;
          end
          5'd5: begin
            issue = 1'b1;
            issue_code = CODE_DTY_DTY;
          end
          5'd6: begin
            issue = 1'b1;
            issue_code = CODE_PX_PX;
          end
          5'd10: begin
            issue = 1'b1;
            issue_code = CODE_PY_PY;
          end
          5'd14: begin
            issue = 1'b1;
            issue_code = CODE_PZ_PZ;
          end
          default: begin
            issue = 1'b0;
          end
        endcase
      end
      STATE_DIVIDE_TY: begin
        case (step)
          5'd0: begin
            issue = 1'b1;
            issue_code = CODE_STX_VZ;
          end
          5'd1: begin
            issue = 1'b1;
            issue_code = CODE_STY_VZ;
          end
          5'd4: begin
            issue = 1'b1;
            issue_code = CODE_TX_VZ;
          end
          default: begin
            issue = 1'b0;
          end
        endcase
      end
      STATE_LINE: begin
        issue = step == 5'd0;
        issue_code = CODE_TY_VZ;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // Register the schedule, so the step decode does not add to the operand adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_held <= 1'b0;
    end else begin
      issue_held <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_held_code <= issue_code;
  end

  // choose the daughters' fields for each operand
  always_comb begin
    case (issue_held_code)
      CODE_DX_DTX: begin
        field_a = 3'd0;
        field_b = 3'd2;
      end
      CODE_DY_DTY: begin
        field_a = 3'd1;
        field_b = 3'd3;
      end
      CODE_DTX_DTX, CODE_STX_VZ: begin
        field_a = 3'd2;
        field_b = 3'd2;
      end
      CODE_DTY_DTY, CODE_STY_VZ: begin
        field_a = 3'd3;
        field_b = 3'd3;
      end
      CODE_PX_PX: begin
        field_a = 3'd4;
        field_b = 3'd4;
      end
      CODE_PY_PY: begin
        field_a = 3'd5;
        field_b = 3'd5;
      end
      CODE_PZ_PZ: begin
        field_a = 3'd6;
        field_b = 3'd6;
      end
      default: begin
        field_a = 3'd7;
        field_b = 3'd7;
      end
    endcase
  end

  // Register the chosen fields, then sum or subtract them straight into the operand registers. A
  // Lambda slope or vz enters as the first field with zero as the second.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_ready <= 1'b0;
    end else begin
      operand_ready <= issue_held;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_held) begin
      operand_code <= issue_held_code;
      operand_subtract <= issue_held_code <= CODE_DTY_DTY;
      case (issue_held_code)
        CODE_TX_VZ: begin
          first_a <= 18'(tx);
          second_a <= '0;
        end
        CODE_TY_VZ: begin
          first_a <= 18'(ty);
          second_a <= '0;
        end
        default: begin
          first_a <= extend_field(record_p[16*field_a +: 16], field_a[2:1]);
          second_a <= extend_field(record_q[16*field_a +: 16], field_a[2:1]);
        end
      endcase
      if (issue_held_code >= CODE_STX_VZ) begin
        first_b <= {2'b00, vz};
        second_b <= '0;
      end else begin
        first_b <= extend_field(record_p[16*field_b +: 16], field_b[2:1]);
        second_b <= extend_field(record_q[16*field_b +: 16], field_b[2:1]);
      end
    end
  end

  // present the operands from registers
  always_ff @(posedge clk) begin
    if (operand_ready) begin
      operand_a <= first_a + (second_a ^ {18{operand_subtract}}) + 18'(operand_subtract);
      operand_b <= first_b + (second_b ^ {18{operand_subtract}}) + 18'(operand_subtract);
    end
  end

  bonito_multiplier #(
    .A_WIDTH(OPERAND_WIDTH),
    .B_WIDTH(OPERAND_WIDTH),
    .SIGNED(1'b1)
  ) u_multiplier (
    .clk(clk),
    .advance(1'b1),
    .a(operand_a),
    .b(operand_b),
    .product(product)
  );

  // follow each product through the multiplier and the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      sum_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[MULT_STAGES-1:0], operand_ready};
      sum_valid <= {sum_valid[1:0], tag_valid[MULT_STAGES]};
    end
  end

  always_ff @(posedge clk) begin
    tag_code[0] <= operand_code;
    for (int stage = 1; stage <= MULT_STAGES; stage++) begin
      tag_code[stage] <= tag_code[stage-1];
    end
    sum_code[0] <= tag_code[MULT_STAGES];
    sum_code[1] <= sum_code[0];
    sum_code[2] <= sum_code[1];
  end

  assign pipeline_empty = !issue_held && !operand_ready && (tag_valid == '0) && (sum_valid == '0);

  // choose what each product adds to, or subtracts from
  assign product_code = tag_code[MULT_STAGES];

  always_comb begin
    product_subtract = 1'b0;
    case (product_code)
      CODE_DX_DTX: begin
        product_base = '0;
        product_subtract = 1'b1;
      end
      CODE_DY_DTY: begin
        product_base = SUM_WIDTH'(depth);
        product_subtract = 1'b1;
      end
      CODE_DTX_DTX, CODE_E_E: begin
        product_base = '0;
      end
      CODE_DTY_DTY: begin
        product_base = SUM_WIDTH'(s);
      end
      CODE_PX_PX, CODE_PY_PY, CODE_PZ_PZ: begin
        product_base = m2;
        product_subtract = 1'b1;
      end
      CODE_STX_VZ: begin
        product_base = SUM_WIDTH'(sum_x) <<< 12;
      end
      CODE_STY_VZ: begin
        product_base = SUM_WIDTH'(sum_y) <<< 12;
      end
      CODE_TX_VZ: begin
        product_base = SUM_WIDTH'(vx) <<< 12;
        product_subtract = 1'b1;
      end
      default: begin
        product_base = SUM_WIDTH'(vy) <<< 12;
        product_subtract = 1'b1;
      end
    endcase
  end

  // Add in two halves over two cycles, to keep each stage to a 19-bit carry chain. A subtraction
  // adds the inverted product with a carry in.
  always_ff @(posedge clk) begin
    sum_base <= product_base;
    sum_term <= SUM_WIDTH'($signed(product)) ^ {SUM_WIDTH{product_subtract}};
    sum_carry_in <= product_subtract;
  end

  assign low_sum = {1'b0, sum_base[LOW_WIDTH-1:0]} + {1'b0, sum_term[LOW_WIDTH-1:0]} + (LOW_WIDTH+1)'(sum_carry_in);

  always_ff @(posedge clk) begin
    sum_low <= low_sum[LOW_WIDTH-1:0];
    sum_carry <= low_sum[LOW_WIDTH];
    high_base <= sum_base[SUM_WIDTH-1:LOW_WIDTH];
    high_term <= sum_term[SUM_WIDTH-1:LOW_WIDTH];
  end

  always_ff @(posedge clk) begin
    sum_result <= {high_base + high_term + HIGH_WIDTH'(sum_carry), sum_low};
  end

  // store each finished sum, narrowed where the line needs it
  always_ff @(posedge clk) begin
    if (sum_valid[2]) begin
      case (sum_code[2])
        CODE_DX_DTX, CODE_DY_DTY: begin
          depth <= sum_result[35:0];
          depth_positive <= !sum_result[35] && (sum_result[34:0] != '0);
        end
        CODE_DTX_DTX, CODE_DTY_DTY: begin
          s <= sum_result[33:0];
          s_nonzero <= sum_result[33:0] != '0;
        end
        CODE_E_E, CODE_PX_PX, CODE_PY_PY, CODE_PZ_PZ: begin
          m2 <= sum_result;
        end
        CODE_STX_VZ: begin
          vx <= limit_16(sum_result[37:13]);
        end
        CODE_STY_VZ: begin
          vy <= limit_16(sum_result[37:13]);
        end
        CODE_TX_VZ: begin
          x <= limit_16(sum_result[36:12]);
        end
        default: begin
          y <= limit_16(sum_result[36:12]);
        end
      endcase
    end
  end

  // narrow the mass squared to its code
  always_comb begin
    if (m2 < 0) begin
      mass_code = '0;
    end else if (m2[37:24] != '0) begin
      mass_code = '1;
    end else begin
      mass_code = m2[23:4];
    end
  end

  // Register the divider operands taken from both daughters. The momentum sums are registered before
  // their magnitudes, to keep two carry chains out of one cycle.
  always_ff @(posedge clk) begin
    px_sum <= sum_px;
    py_sum <= sum_py;
    pz_sum <= sum_pz;
    pz_nonzero <= sum_pz != '0;
  end

  always_ff @(posedge clk) begin
    px_magnitude <= px_sum[16] ? -px_sum : px_sum;
    py_magnitude <= py_sum[16] ? -py_sum : py_sum;
  end

  // Divide for the slope tx beside the products, then for the vertex z, then for ty. A division whose
  // result is fixed is skipped: a vertex upstream of the target is limited to 0, and a zero Pz gives
  // zero slopes.
  always_comb begin
    case (state)
      STATE_PRODUCT: begin
        dividend = {16'd0, px_magnitude, 14'd0};
        divisor = {17'd0, pz_sum};
        divide_needed = (step > 5'd1) && pz_nonzero;
      end
      STATE_DIVIDE_VZ: begin
        dividend = {depth[34:0], 12'd0};
        divisor = s;
        divide_needed = depth_positive && s_nonzero;
      end
      default: begin
        dividend = {16'd0, py_magnitude, 14'd0};
        divisor = {17'd0, pz_sum};
        divide_needed = (state == STATE_DIVIDE_TY) && pz_nonzero;
      end
    endcase
  end

  bonito_divider #(
    .N_WIDTH(47),
    .D_WIDTH(34),
    .Q_WIDTH(16)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide_start),
    .dividend(dividend),
    .divisor(divisor),
    .busy(divide_busy),
    .done(divide_done),
    .quotient(quotient),
    .remainder_nonzero(remainder_nonzero)
  );

  assign divide_start = divide_needed && !divide_issued;
  assign divide_finished = divide_issued ? !divide_waiting : !divide_needed;

  // step through one Lambda
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= '0;
      current <= '0;
      built_count <= '0;
      reads_left <= '0;
      second_capture <= 1'b0;
      divide_issued <= 1'b0;
      divide_waiting <= 1'b0;
      store_done <= 1'b0;
      record_done <= 1'b0;
    end else begin
      if (divide_start) begin
        divide_issued <= 1'b1;
        divide_waiting <= 1'b1;
      end else if (divide_done) begin
        divide_waiting <= 1'b0;
      end

      if (step != '1) begin
        step <= step + 5'd1;
      end

      case (state)
        STATE_IDLE: begin
          step <= '0;
          if (event_started) begin
            current <= '0;
            built_count <= '0;
          end else if (current != lambda_count) begin
            reads_left <= 2'b11;
            second_capture <= 1'b0;
            state <= STATE_READ;
          end
        end

        STATE_READ: begin
          step <= '0;
          if (read_grant) begin
            reads_left <= {1'b0, reads_left[1]};
          end
          if (read_valid) begin
            second_capture <= 1'b1;
          end
          if (read_valid && second_capture) begin
            state <= STATE_PRODUCT;
          end
        end

        STATE_PRODUCT: begin
          if (step >= 5'd15 && pipeline_empty && divide_finished) begin
            step <= '0;
            divide_issued <= 1'b0;
            state <= STATE_DIVIDE_VZ;
          end
        end

        STATE_DIVIDE_VZ: begin
          step <= '0;
          if (divide_finished) begin
            divide_issued <= 1'b0;
            state <= STATE_DIVIDE_TY;
          end
        end

        STATE_DIVIDE_TY: begin
          if (step >= 5'd5 && divide_finished) begin
            step <= '0;
            divide_issued <= 1'b0;
            state <= STATE_LINE;
          end
        end

        STATE_LINE: begin
          if (step != '0 && pipeline_empty) begin
            store_done <= 1'b0;
            record_done <= 1'b0;
            state <= STATE_WRITE;
          end
        end

        default: begin
          if (store_write && store_ready) begin
            store_done <= 1'b1;
            built_count <= built_count + 7'd1;
          end
          if (lambda_valid && lambda_ready) begin
            record_done <= 1'b1;
          end
          if ((store_done || (store_write && store_ready)) && (record_done || (lambda_valid && lambda_ready))) begin
            current <= current + 7'd1;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // take the daughter indices of the next Lambda
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && current != lambda_count) begin
      proton_index <= fifo_proton[current[5:0]];
      pion_index <= fifo_pion[current[5:0]];
    end
  end

  // Store the quotients. A slope is formed one cycle after its quotient, from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_pending <= 1'b0;
      ty_pending <= 1'b0;
    end else begin
      tx_pending <= divide_done && (state == STATE_PRODUCT);
      ty_pending <= divide_done && (state == STATE_DIVIDE_TY);
    end
  end

  always_ff @(posedge clk) begin
    if (divide_done) begin
      quotient_held <= quotient;
      inexact_held <= remainder_nonzero;
    end
    if (state == STATE_READ) begin
      vz <= '0;
      tx <= '0;
      ty <= '0;
    end
    if (divide_done && state == STATE_DIVIDE_VZ) begin
      vz <= quotient;
    end
    if (tx_pending) begin
      tx <= slope(sum_px[16], quotient_held, inexact_held);
    end
    if (ty_pending) begin
      ty <= slope(sum_py[16], quotient_held, inexact_held);
    end
  end

  // write the line and its table entry
  assign store_write = (state == STATE_WRITE) && !store_done;
  assign store_index = current[5:0];
  assign store_line = {energy_sum, sum_pz[16:1], sum_py[16:1], sum_px[16:1], ty, tx, y, x};
  assign store_vz = vz;
  assign store_daughter = pion_index;

  // send the Lambda record
  assign lambda_valid = (state == STATE_WRITE) && !record_done;
  assign lambda_record = {RECORD_LAMBDA, sector, event_number, current[5:0], proton_index, pion_index,
                          vz, vx, vy, mass_code};

  assign idle = (state == STATE_IDLE) && (current == lambda_count) && !push;

`ifndef SYNTHESIS
  // Arm the checks only after the reset has been seen, because the reset reaches the unit on a clock edge
  // and a random start can break a check before then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  // check that the divider and the builder are free when started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(divide_start && divide_busy))
      else $error("divider started while busy");
      assert (!event_start || idle)
      else $error("event started while the builder is busy");
    end
  end
`endif

endmodule
