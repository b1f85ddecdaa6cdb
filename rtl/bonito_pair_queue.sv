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

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int ENTRY_WIDTH = 8 + 8 + 64 + 64;

  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [ENTRY_WIDTH-1:0] incoming [LANES];
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [COUNT_WIDTH-1:0] base;
  logic [COUNT_WIDTH-1:0] position [LANES];
  logic [LANES-1:0] write;
  logic [COUNT_WIDTH-1:0] writes;
  logic pop;

  // Entry 0 is the head, so the mass unit reads a register. A pop shifts every entry down by one.
  assign out_valid = count != '0;
  assign empty = count == '0;
  assign {out_line_index, out_pion_index, out_line_momentum, out_pion_momentum} = entry[0];
  assign pop = read_enable & out_valid;

  // place the pairs of one advance in lane order
  always_comb begin
    base = count - COUNT_WIDTH'(pop);
    writes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      write[lane] = advance & pair_valid[lane];
      incoming[lane] = {pair_line_index[lane], pion_index, pair_line_momentum[lane], pion_momentum};
      position[lane] = base + writes;
      writes = writes + COUNT_WIDTH'(write[lane]);
    end
  end

  assign count_next = base + writes;

  // Withdraw the lane enable while one more advance could overfill the queue. The enable register
  // adds one cycle, in which at most LANES pairs arrive.
  assign nearly_full = count_next > COUNT_WIDTH'(DEPTH - LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // shift and fill the entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] entry_next;
    logic entry_load;
    logic entry_clk;

    always_comb begin
      entry_load = pop & (COUNT_WIDTH'(index + 1) < count);
      entry_next = (index + 1 < DEPTH) ? entry[(index + 1) % DEPTH] : entry[index];
      for (int lane = 0; lane < LANES; lane++) begin
        if (write[lane] && position[lane] == COUNT_WIDTH'(index)) begin
          entry_load = 1'b1;
          entry_next = incoming[lane];
        end
      end
    end

    bonito_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [ENTRY_WIDTH-1:0] entry_value;

    always_ff @(posedge entry_clk) begin
      entry_value <= entry_next;
    end

    assign entry[index] = entry_value;
  end

  // check that no pair is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (count_next <= COUNT_WIDTH'(DEPTH))
      else $error("pair queue overflow");
    end
  end

endmodule
