// Pair queue

module bonito_pair_queue
  import bonito_pkg::*;
#(
  parameter int DEPTH = 3 * LANES
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic advance,
  input logic [LANES-1:0] pair_valid,
  input logic [LANES-1:0][7:0] pair_line_index,
  input logic [LANES-1:0][63:0] pair_line_momentum,
  input logic [7:0] pion_index,
  input logic [63:0] pion_momentum,
  output logic nearly_full,
  output logic empty,
  input logic read_enable,
  output logic out_valid,
  output logic [7:0] out_line_index,
  output logic [7:0] out_pion_index,
  output logic [63:0] out_line_momentum,
  output logic [63:0] out_pion_momentum
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + LANES + 1);
  localparam int ENTRY_WIDTH = 8 + 8 + 64 + 64;

  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [ENTRY_WIDTH-1:0] incoming [LANES];
  logic [ENTRY_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] position [LANES];
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [COUNT_WIDTH-1:0] offered;
  logic [COUNT_WIDTH-1:0] writes;
  logic [COUNT_WIDTH-1:0] fill;
  logic head_valid;
  logic head_load;
  logic head_clk;

  // step a pointer around the entries
  function automatic logic [POINTER_WIDTH-1:0] wrap(input logic [POINTER_WIDTH:0] sum);
    wrap = (sum >= (POINTER_WIDTH+1)'(DEPTH)) ? POINTER_WIDTH'(sum - (POINTER_WIDTH+1)'(DEPTH))
                                               : POINTER_WIDTH'(sum);
  endfunction

  // Place the pairs of one advance in lane order from the write pointer. The places follow from the
  // lanes' valid bits alone, so the enable reaches only the entry clock gates and the counts.
  always_comb begin
    offered = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      incoming[lane] = {pair_line_index[lane], pion_index, pair_line_momentum[lane], pion_momentum};
      position[lane] = wrap({1'b0, write_pointer} + (POINTER_WIDTH+1)'(offered));
      offered = offered + COUNT_WIDTH'(pair_valid[lane]);
    end
  end

  assign writes = advance ? offered : '0;

  // fill the entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] entry_next;
    logic entry_taken;
    logic entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_value;

    always_comb begin
      entry_taken = 1'b0;
      entry_next = incoming[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (pair_valid[lane] && position[lane] == POINTER_WIDTH'(index)) begin
          entry_taken = 1'b1;
          entry_next = incoming[lane];
        end
      end
    end

    bonito_clock_gate u_gate (
      .clk(clk),
      .enable(advance & entry_taken),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= entry_next;
    end

    assign entry[index] = entry_value;
  end

  // Refill the head register whenever it is free or read, so the mass unit reads a register.
  assign head_load = (count != '0) & (~head_valid | read_enable);
  assign out_valid = head_valid;
  assign empty = (count == '0) & ~head_valid;
  assign {out_line_index, out_pion_index, out_line_momentum, out_pion_momentum} = head;

  bonito_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= entry[read_pointer];
  end

  assign count_next = count + writes - COUNT_WIDTH'(head_load);

  // Withdraw the lane enable, from a register, while the advances that can still come could overfill the
  // queue. After this cycle's writes, one more advance is possible unless the flag is already up, and one
  // more follows the flag's own register.
  assign fill = count_next + (nearly_full ? COUNT_WIDTH'(0) : COUNT_WIDTH'(LANES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
      nearly_full <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= wrap({1'b0, write_pointer} + (POINTER_WIDTH+1)'(writes));
      if (head_load) begin
        read_pointer <= wrap({1'b0, read_pointer} + (POINTER_WIDTH+1)'(1));
      end
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (read_enable) begin
        head_valid <= 1'b0;
      end
      nearly_full <= fill > COUNT_WIDTH'(DEPTH - LANES);
    end
  end

`ifndef SYNTHESIS
  // Arm the checks only after the reset has been seen, because the reset reaches the unit on a clock edge
  // and a random start can break a check before then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  // check that no pair is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (count_next <= COUNT_WIDTH'(DEPTH))
      else $error("pair queue overflow");
    end
  end
`endif

endmodule
