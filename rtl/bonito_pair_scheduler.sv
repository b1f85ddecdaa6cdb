// Pair scheduler

module bonito_pair_scheduler
  import bonito_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [1:0] bank_full,
  input logic [8:0] event_protons [2],
  input logic [8:0] event_pions [2],
  input logic [8:0] event_other [2],
  input logic [8:0] event_overflow [2],
  input logic [15:0] event_number [2],
  output logic [1:0] bank_release,
  output logic config_load,
  input logic [3:0] sector,
  input logic [15:0] lam_dca2,
  input logic [15:0] lam_zlo,
  input logic [15:0] lam_zhi,
  input logic [31:0] lam_m2lo,
  input logic [31:0] lam_m2hi,
  input logic [15:0] xi_dca2,
  input logic [15:0] xi_zlo,
  input logic [15:0] xi_zhi,
  input logic [31:0] xi_m2lo,
  input logic [31:0] xi_m2hi,
  output logic event_done,
  output logic xi_found,
  output logic finder_busy,
  output logic [1:0] bank_read,
  output logic [7:0] bank_read_addr,
  input logic [127:0] bank_a_data,
  input logic [127:0] bank_b_data,
  input logic [1:0] bank_read_valid,
  output logic event_start,
  output logic [15:0] current_event_number,
  input logic builder_read_request,
  input logic [7:0] builder_read_address,
  output logic builder_read_grant,
  output logic builder_read_valid,
  output logic [127:0] read_data,
  input logic [6:0] lambda_count,
  input logic [14:0] lambda_dropped,
  input logic [6:0] built_count,
  input logic builder_idle,
  output logic store_read,
  output logic [5:0] store_read_index,
  input logic store_read_valid,
  input logic [127:0] store_read_line,
  input logic [15:0] store_read_vz,
  input logic [7:0] store_read_daughter,
  output logic advance,
  output logic xi_pass,
  output logic [15:0] dca2,
  output logic [15:0] zlo,
  output logic [15:0] zhi,
  output logic [LANES-1:0] load,
  output logic [63:0] load_line,
  output logic [63:0] load_momentum,
  output logic [7:0] load_index,
  output logic [15:0] load_vz,
  output logic [7:0] load_daughter,
  output logic load_active,
  output logic slot_valid,
  output logic slot_group_start,
  output logic [63:0] slot_pion,
  output logic [7:0] slot_pion_index,
  output logic [7:0] delayed_pion_index,
  output logic [63:0] delayed_pion_momentum,
  input logic queue_nearly_full,
  input logic queue_empty,
  output logic [31:0] m2lo,
  output logic [31:0] m2hi,
  input logic mass_busy,
  input logic mass_taken,
  input logic mass_out_xi,
  input logic [5:0] mass_out_line_index,
  input logic [7:0] mass_out_pion_index,
  input logic [19:0] mass_out_code,
  output logic xi_valid,
  output logic [111:0] xi_record,
  output logic end_valid,
  output logic [111:0] end_record,
  input logic end_ready
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LAMBDA,
    STATE_LAMBDA_DRAIN,
    STATE_XI,
    STATE_XI_DRAIN,
    STATE_FINISH,
    STATE_END
  } state_t;

  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int TOKEN_WIDTH = $clog2(LANE_DEPTH + 1);
  localparam int SKID_DEPTH = 3;
  localparam int SLOT_WIDTH = 1 + 1 + 8 + 128;
  localparam int READ_LATENCY = 3;

  state_t state;
  logic bank_select;
  // A copy of bank_select drives only the read data mux, which keeps the mux's 128 loads off the event
  // start. It toggles from its own output, because synthesis merges equal registers even when marked keep.
  (* keep *) logic read_select;
  logic [8:0] protons;
  logic [8:0] pions;
  logic [14:0] xi_count;
  logic xi_counted;
  logic passing;
  logic drained;
  logic drained_now;
  logic start;

  // group sequencing
  logic [8:0] line_count;
  logic [LANE_WIDTH-1:0] load_lane;
  logic [9:0] load_line_number;
  logic load_free;
  logic loads_issued;
  logic final_loaded;
  logic streaming;
  logic stream_final;
  logic [8:0] pion_next;
  logic [TOKEN_WIDTH-1:0] tokens;

  // issue decisions
  logic load_wanted;
  logic load_line_active;
  logic load_issue;
  logic proton_grant;
  logic advance_next;
  logic token_wanted;
  logic token_issue;
  logic [8:0] token_pion;
  logic [TOKEN_WIDTH-1:0] token_count;
  logic token_real;
  logic token_last;

  // bank port and its returns
  logic port_builder [READ_LATENCY+1];
  logic port_token [READ_LATENCY+1];
  logic port_real [READ_LATENCY+1];
  logic port_group_start [READ_LATENCY+1];
  logic [7:0] port_pion [READ_LATENCY+1];
  logic load_valid [READ_LATENCY+1];
  logic load_from_store [READ_LATENCY+1];
  logic load_is_active [READ_LATENCY+1];
  logic [LANE_WIDTH-1:0] load_to_lane [READ_LATENCY+1];
  logic [7:0] load_number [READ_LATENCY+1];
  logic port_busy;

  // held line register
  logic held_valid;
  logic [LANE_WIDTH-1:0] held_lane;
  logic held_active;
  logic [7:0] held_index;
  logic [127:0] held_line;
  logic [15:0] held_vz;
  logic [7:0] held_daughter;
  logic held_clk;

  // pion register and skid buffer
  logic [SLOT_WIDTH-1:0] arrival;
  logic arrival_valid;
  logic slot_full;
  logic [SLOT_WIDTH-1:0] slot;
  logic [SLOT_WIDTH-1:0] skid [SKID_DEPTH];
  logic [1:0] skid_count;
  logic [2:0] skid_count_next;
  logic consume;
  logic slot_take;
  logic skid_shift;
  logic [1:0] skid_write_position;
  logic slot_clk;
  logic slot_real;
  logic slot_start;

  // delay line
  logic [LANE_DEPTH-1:0] delay_valid;
  logic [7:0] delay_index [LANE_DEPTH];
  logic [63:0] delay_momentum [LANE_DEPTH];
  logic delay_clk;

  // start an event from the next bank in turn
  assign start = (state == STATE_IDLE) && bank_full[bank_select];
  assign config_load = start;
  assign event_start = start;
  assign finder_busy = state != STATE_IDLE;
  assign passing = (state == STATE_LAMBDA) || (state == STATE_XI);
  assign current_event_number = event_number[bank_select];

  // select the pass's cuts and window
  always_ff @(posedge clk) begin
    dca2 <= xi_pass ? xi_dca2 : lam_dca2;
    zlo <= xi_pass ? xi_zlo : lam_zlo;
    zhi <= xi_pass ? xi_zhi : lam_zhi;
    m2lo <= xi_pass ? xi_m2lo : lam_m2lo;
    m2hi <= xi_pass ? xi_m2hi : lam_m2hi;
  end

  // choose the next held line to load
  assign load_line_active = load_line_number < {1'b0, line_count};
  assign load_wanted = passing && load_free && !loads_issued && (load_line_active || (load_lane != '0));

  // Proton reads wait for the builder's reads. A Lambda line waits until the builder has written it.
  always_comb begin
    proton_grant = 1'b0;
    load_issue = 1'b0;
    if (load_wanted) begin
      if (!load_line_active) begin
        load_issue = 1'b1;
      end else if (!xi_pass) begin
        proton_grant = !builder_read_request;
        load_issue = proton_grant;
      end else begin
        load_issue = load_line_number < 10'(built_count);
      end
    end
  end

  assign builder_read_grant = builder_read_request;

  // choose the next pion slot of the group
  assign token_wanted = passing && (streaming || loads_issued);
  assign token_pion = streaming ? pion_next : 9'd0;
  assign token_count = streaming ? tokens : '0;
  assign token_real = token_pion < pions;
  assign token_last = (token_pion + 9'd1 >= pions) && (32'(token_count) + 1 >= LANE_DEPTH);
  assign token_issue = token_wanted && advance_next && !builder_read_request && !proton_grant;

  // Withdraw the enable while the queue could overfill, and stop the lanes between events.
  assign advance_next = !queue_nearly_full
                     && (passing || (state == STATE_LAMBDA_DRAIN) || (state == STATE_XI_DRAIN));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // drive the bank port
  assign port_busy = builder_read_request || proton_grant || (token_issue && token_real);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= 2'b00;
      port_builder[0] <= 1'b0;
      port_token[0] <= 1'b0;
      load_valid[0] <= 1'b0;
      store_read <= 1'b0;
    end else begin
      bank_read[0] <= port_busy && !bank_select;
      bank_read[1] <= port_busy && bank_select;
      port_builder[0] <= builder_read_request;
      port_token[0] <= token_issue;
      load_valid[0] <= load_issue;
      store_read <= load_issue && xi_pass && load_line_active;
    end
  end

  always_ff @(posedge clk) begin
    if (builder_read_request) begin
      bank_read_addr <= builder_read_address;
    end else if (proton_grant) begin
      bank_read_addr <= load_line_number[7:0];
    end else begin
      bank_read_addr <= ~token_pion[7:0];
    end
    port_real[0] <= token_real;
    port_group_start[0] <= !streaming;
    port_pion[0] <= token_pion[7:0];
    load_from_store[0] <= xi_pass;
    load_is_active[0] <= load_line_active;
    load_to_lane[0] <= load_lane;
    load_number[0] <= load_line_number[7:0];
    store_read_index <= load_line_number[5:0];
  end

  // follow each read to its return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= READ_LATENCY; stage++) begin
        port_builder[stage] <= 1'b0;
        port_token[stage] <= 1'b0;
        load_valid[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 1; stage <= READ_LATENCY; stage++) begin
        port_builder[stage] <= port_builder[stage-1];
        port_token[stage] <= port_token[stage-1];
        load_valid[stage] <= load_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      port_real[stage] <= port_real[stage-1];
      port_group_start[stage] <= port_group_start[stage-1];
      port_pion[stage] <= port_pion[stage-1];
      load_from_store[stage] <= load_from_store[stage-1];
      load_is_active[stage] <= load_is_active[stage-1];
      load_to_lane[stage] <= load_to_lane[stage-1];
      load_number[stage] <= load_number[stage-1];
    end
  end

  // hand the builder its own reads
  assign read_data = read_select ? bank_b_data : bank_a_data;
  assign builder_read_valid = port_builder[READ_LATENCY];

  // sequence the loads and the slots of each group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      load_line_number <= '0;
      load_lane <= '0;
      load_free <= 1'b0;
      loads_issued <= 1'b0;
      final_loaded <= 1'b0;
      streaming <= 1'b0;
      stream_final <= 1'b0;
      pion_next <= '0;
      tokens <= '0;
    end else begin
      if (start || (state == STATE_LAMBDA_DRAIN && drained)) begin
        line_count <= start ? event_protons[bank_select] : {2'b00, lambda_count};
        load_line_number <= '0;
        load_lane <= '0;
        load_free <= 1'b1;
        loads_issued <= 1'b0;
        final_loaded <= 1'b0;
        streaming <= 1'b0;
        stream_final <= 1'b0;
      end else begin
        if (load_issue) begin
          load_line_number <= load_line_number + 10'd1;
          if (32'(load_lane) == LANES - 1) begin
            load_lane <= '0;
            load_free <= 1'b0;
            loads_issued <= 1'b1;
            final_loaded <= load_line_number + 10'd1 >= {1'b0, line_count};
          end else begin
            load_lane <= load_lane + 1'b1;
          end
        end else if (consume && slot_start) begin
          load_free <= 1'b1;
        end

        if (token_issue) begin
          if (!streaming) begin
            loads_issued <= 1'b0;
            stream_final <= final_loaded;
          end
          streaming <= !token_last;
          pion_next <= token_pion + 9'd1;
          if (32'(token_count) < LANE_DEPTH) begin
            tokens <= token_count + 1'b1;
          end
        end
      end
    end
  end

  // step through the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      bank_select <= 1'b0;
      read_select <= 1'b0;
      xi_pass <= 1'b0;
      protons <= '0;
      pions <= '0;
      xi_count <= '0;
      end_valid <= 1'b0;
      bank_release <= 2'b00;
      event_done <= 1'b0;
    end else begin
      bank_release <= 2'b00;
      event_done <= 1'b0;
      if (xi_counted && xi_count != '1) begin
        xi_count <= xi_count + 15'd1;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            protons <= event_protons[bank_select];
            pions <= event_pions[bank_select];
            xi_pass <= 1'b0;
            xi_count <= '0;
            if (event_protons[bank_select] == '0 || event_pions[bank_select] == '0) begin
              state <= STATE_FINISH;
            end else begin
              state <= STATE_LAMBDA;
            end
          end
        end

        STATE_LAMBDA: begin
          if (token_issue && token_last && (streaming ? stream_final : final_loaded)) begin
            state <= STATE_LAMBDA_DRAIN;
          end
        end

        // The Lambda count is final once every pair of the pass has left the mass unit.
        STATE_LAMBDA_DRAIN: begin
          if (drained) begin
            if (lambda_count == '0) begin
              state <= STATE_FINISH;
            end else begin
              xi_pass <= 1'b1;
              state <= STATE_XI;
            end
          end
        end

        STATE_XI: begin
          if (token_issue && token_last && (streaming ? stream_final : final_loaded)) begin
            state <= STATE_XI_DRAIN;
          end
        end

        STATE_XI_DRAIN: begin
          if (drained) begin
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          if (drained && builder_idle) begin
            end_valid <= 1'b1;
            state <= STATE_END;
          end
        end

        default: begin
          if (end_ready) begin
            end_valid <= 1'b0;
            bank_release[bank_select] <= 1'b1;
            event_done <= 1'b1;
            bank_select <= !bank_select;
            read_select <= !read_select;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Nothing of the event is left in the read path, the lanes, the queue or the mass unit. Taken one
  // cycle late, so a slot issued in this cycle counts as well.
  always_comb begin
    drained_now = !token_issue && !load_issue && !slot_full && (skid_count == '0) && (delay_valid == '0)
               && queue_empty && !mass_busy && !mass_taken;
    for (int stage = 0; stage <= READ_LATENCY; stage++) begin
      drained_now = drained_now && !port_token[stage] && !load_valid[stage];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= drained_now;
    end
  end

  // catch the held lines in one register before the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= load_valid[READ_LATENCY];
    end
  end

  bonito_clock_gate u_held_gate (
    .clk(clk),
    .enable(load_valid[READ_LATENCY]),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_lane <= load_to_lane[READ_LATENCY];
    held_active <= load_is_active[READ_LATENCY];
    held_index <= load_number[READ_LATENCY];
    held_line <= load_from_store[READ_LATENCY] ? store_read_line : read_data;
    held_vz <= load_from_store[READ_LATENCY] ? store_read_vz : 16'd0;
    held_daughter <= load_from_store[READ_LATENCY] ? store_read_daughter : 8'd0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_load
    assign load[lane] = held_valid && (32'(held_lane) == lane);
  end

  assign load_line = held_line[63:0];
  assign load_momentum = held_line[127:64];
  assign load_index = held_index;
  assign load_vz = held_vz;
  assign load_daughter = held_daughter;
  assign load_active = held_active;

  // Move the pion slots into the lanes. Reads still in flight when the enable falls wait in the skid
  // buffer and leave it in order.
  assign arrival_valid = port_token[READ_LATENCY];
  assign arrival = {port_real[READ_LATENCY], port_group_start[READ_LATENCY], port_pion[READ_LATENCY], read_data};
  assign consume = advance && slot_full;
  assign slot_take = consume || !slot_full;
  assign skid_shift = slot_take && (skid_count != '0);
  assign skid_write_position = skid_shift ? skid_count - 2'd1 : skid_count;
  assign skid_count_next = {1'b0, skid_count} - 3'(skid_shift) + 3'(arrival_valid && !(slot_take && skid_count == '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      skid_count <= '0;
    end else begin
      if (slot_take) begin
        slot_full <= (skid_count != '0) || arrival_valid;
      end
      skid_count <= skid_count_next[1:0];
    end
  end

  bonito_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_take && ((skid_count != '0) || arrival_valid)),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= (skid_count != '0) ? skid[0] : arrival;
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic entry_load;
    logic [SLOT_WIDTH-1:0] entry_next;
    logic entry_clk;

    always_comb begin
      entry_load = 1'b0;
      entry_next = arrival;
      if (arrival_valid && !(slot_take && skid_count == '0) && skid_write_position == 2'(entry)) begin
        entry_load = 1'b1;
      end else if (skid_shift && entry + 1 < SKID_DEPTH && 2'(entry + 1) < skid_count) begin
        entry_load = 1'b1;
        entry_next = skid[(entry + 1) % SKID_DEPTH];
      end
    end

    logic [SLOT_WIDTH-1:0] entry_value;

    bonito_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= entry_next;
    end

    assign skid[entry] = entry_value;
  end

  assign slot_real = slot[SLOT_WIDTH-1];
  assign slot_start = slot[SLOT_WIDTH-2];
  assign slot_valid = slot_full && slot_real;
  assign slot_group_start = slot_full && slot_start;
  assign slot_pion = slot[63:0];
  assign slot_pion_index = slot[135:128];

  // carry the pion index and momentum beside the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (advance) begin
      delay_valid <= {delay_valid[LANE_DEPTH-2:0], slot_valid};
    end
  end

  bonito_clock_gate u_delay_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_index[0] <= slot_pion_index;
    delay_momentum[0] <= slot[127:64];
    for (int stage = 1; stage < LANE_DEPTH; stage++) begin
      delay_index[stage] <= delay_index[stage-1];
      delay_momentum[stage] <= delay_momentum[stage-1];
    end
  end

  assign delayed_pion_index = delay_index[LANE_DEPTH-1];
  assign delayed_pion_momentum = delay_momentum[LANE_DEPTH-1];

  // send the Xi candidates
  assign xi_valid = mass_taken && mass_out_xi;
  assign xi_found = xi_valid;

  // Count each candidate one cycle later from a register, because the mass unit decides it late in the
  // cycle. The count is read only after the event has drained.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xi_counted <= 1'b0;
    end else begin
      xi_counted <= xi_valid;
    end
  end
  assign xi_record = {RECORD_XI, sector, current_event_number, mass_out_line_index, 8'd0,
                      mass_out_pion_index, 48'd0, mass_out_code};

  // close the event
  assign end_record = {RECORD_END, sector, current_event_number, protons, pions, lambda_count, xi_count,
                       event_other[bank_select], event_overflow[bank_select], lambda_dropped, 17'd0};

  // check that every pion reaches the lanes exactly once in each group, in order
  logic group_open;
  logic [8:0] group_pions;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      group_pions <= '0;
    end else begin
      if (consume && slot_start) begin
        group_open <= 1'b1;
        group_pions <= 9'(slot_real);
      end else if (consume && slot_real) begin
        group_pions <= group_pions + 9'd1;
      end else if (drained && (state == STATE_LAMBDA_DRAIN || state == STATE_XI_DRAIN)) begin
        group_open <= 1'b0;
      end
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
      if (consume && slot_start) begin
        assert (!group_open || group_pions == pions)
        else $error("group ended after %0d of %0d pions", group_pions, pions);
        assert (slot_real && slot_pion_index == 8'd0)
        else $error("group started with pion %0d", slot_pion_index);
      end else if (consume && slot_real) begin
        assert (group_open && 9'(slot_pion_index) == group_pions)
        else $error("pion %0d out of order, %0d expected", slot_pion_index, group_pions);
      end
      if (drained && group_open && (state == STATE_LAMBDA_DRAIN || state == STATE_XI_DRAIN)) begin
        assert (group_pions == pions)
        else $error("last group ended after %0d of %0d pions", group_pions, pions);
      end
    end
  end

  // check the read returns against the banks and the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (reset_seen) begin
      assert (bank_read_valid[bank_select] == (port_builder[READ_LATENCY] || (port_token[READ_LATENCY]
              && port_real[READ_LATENCY]) || (load_valid[READ_LATENCY] && !load_from_store[READ_LATENCY]
              && load_is_active[READ_LATENCY])))
      else $error("bank read return out of step");
      assert (store_read_valid == (load_valid[READ_LATENCY] && load_from_store[READ_LATENCY]
              && load_is_active[READ_LATENCY]))
      else $error("Lambda store read return out of step");
      assert (skid_count_next <= 3'(SKID_DEPTH))
      else $error("skid buffer overflow");
      assert (read_select == bank_select)
      else $error("read data select out of step with the bank select");
    end
  end
`endif

endmodule
