// Track loader

module bonito_loader
  import bonito_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic trk_in_valid,
  output logic trk_in_ready,
  input logic [127:0] trk_in_data,
  input logic [1:0] trk_in_kind,
  input logic trk_in_last,
  output logic [1:0] bank_write,
  output logic [7:0] bank_write_addr,
  output logic [127:0] bank_write_data,
  output logic [1:0] bank_full,
  output logic [8:0] event_protons [2],
  output logic [8:0] event_pions [2],
  output logic [8:0] event_other [2],
  output logic [8:0] event_overflow [2],
  output logic [15:0] event_number [2],
  input logic [1:0] bank_release,
  output logic other_drop,
  output logic overflow_drop
);

  localparam logic [8:0] COUNT_LIMIT = 9'd511;

  logic [1:0] buffer_count;
  logic [127:0] head_data;
  logic [1:0] head_kind;
  logic head_last;
  logic [127:0] skid_data;
  logic [1:0] skid_kind;
  logic skid_last;

  logic target;
  logic [8:0] protons;
  logic [8:0] pions;
  logic [8:0] others;
  logic [8:0] overflows;
  logic [15:0] event_count;
  logic close_pending;
  logic close_bank;

  logic push;
  logic pop;
  logic track;
  logic room;
  logic store_proton;
  logic store_pion;
  logic drop_other;
  logic drop_overflow;
  logic close;
  logic [8:0] protons_next;
  logic [8:0] pions_next;
  logic [8:0] others_next;
  logic [8:0] overflows_next;
  logic [1:0] buffer_count_next;
  logic target_next;
  logic [1:0] bank_full_next;

  // take a record from the buffer when the bank being loaded is free
  assign push = trk_in_valid & trk_in_ready;
  assign pop = (buffer_count != 2'd0) & (~bank_full[target] | bank_release[target]);

  // sort the record
  assign track = (head_kind == KIND_PROTON) | (head_kind == KIND_PION);
  assign room = (protons + pions) < 9'd256;
  assign store_proton = pop & (head_kind == KIND_PROTON) & room;
  assign store_pion = pop & (head_kind == KIND_PION) & room;
  assign drop_overflow = pop & track & ~room;
  assign drop_other = pop & (head_kind == KIND_OTHER);
  assign close = pop & head_last;

  // count the event, saturating the drop counts
  assign protons_next = protons + {8'd0, store_proton};
  assign pions_next = pions + {8'd0, store_pion};
  assign others_next = (drop_other && others != COUNT_LIMIT) ? others + 9'd1 : others;
  assign overflows_next = (drop_overflow && overflows != COUNT_LIMIT) ? overflows + 9'd1 : overflows;

  // A closed bank is marked full one cycle after its last record leaves the buffer, once the last write
  // has passed the write register. A read of the finder then never meets that write at the bank.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_full_next[bank] = bank_full[bank] & ~bank_release[bank];
      if (close_pending && close_bank == bank[0]) begin
        bank_full_next[bank] = 1'b1;
      end
    end
  end

  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};
  assign target_next = close ? ~target : target;

  // Keep two records of room, so that ready can be a register. Hold ready low while the next bank is
  // still with the finder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_in_ready <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      trk_in_ready <= (buffer_count_next <= 2'd1) & ~bank_full_next[target_next];
      buffer_count <= buffer_count_next;
    end
  end

  // fill the input buffer
  always_ff @(posedge clk) begin
    if (buffer_count == 2'd2 && pop) begin
      head_data <= skid_data;
      head_kind <= skid_kind;
      head_last <= skid_last;
    end else if (push && (buffer_count == 2'd0 || pop)) begin
      head_data <= trk_in_data;
      head_kind <= trk_in_kind;
      head_last <= trk_in_last;
    end

    if (push && buffer_count == 2'd1 && !pop) begin
      skid_data <= trk_in_data;
      skid_kind <= trk_in_kind;
      skid_last <= trk_in_last;
    end
  end

  // register the bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 2'b00;
    end else begin
      bank_write[0] <= (store_proton | store_pion) & ~target;
      bank_write[1] <= (store_proton | store_pion) & target;
    end
  end

  always_ff @(posedge clk) begin
    if (store_proton || store_pion) begin
      bank_write_addr <= store_proton ? protons[7:0] : ~pions[7:0];
      bank_write_data <= head_data;
    end
  end

  // count the event being loaded and hand the counts over at its last record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= 1'b0;
      protons <= 9'd0;
      pions <= 9'd0;
      others <= 9'd0;
      overflows <= 9'd0;
      event_count <= 16'd0;
      close_pending <= 1'b0;
      close_bank <= 1'b0;
      bank_full <= 2'b00;
      other_drop <= 1'b0;
      overflow_drop <= 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        event_protons[bank] <= 9'd0;
        event_pions[bank] <= 9'd0;
        event_other[bank] <= 9'd0;
        event_overflow[bank] <= 9'd0;
        event_number[bank] <= 16'd0;
      end
    end else begin
      other_drop <= drop_other;
      overflow_drop <= drop_overflow;
      close_pending <= close;
      bank_full <= bank_full_next;
      target <= target_next;

      if (close) begin
        close_bank <= target;
        event_protons[target] <= protons_next;
        event_pions[target] <= pions_next;
        event_other[target] <= others_next;
        event_overflow[target] <= overflows_next;
        event_number[target] <= event_count;
        event_count <= event_count + 16'd1;
        protons <= 9'd0;
        pions <= 9'd0;
        others <= 9'd0;
        overflows <= 9'd0;
      end else begin
        protons <= protons_next;
        pions <= pions_next;
        others <= others_next;
        overflows <= overflows_next;
      end
    end
  end

endmodule
