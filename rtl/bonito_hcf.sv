// Bonito-HCF hyperon cascade finder

module bonito_hcf
  import bonito_pkg::*;
(
  input logic clk,
  input logic aclk,
  input logic rst_n,
  input logic aresetn,
  input logic trk_in_valid,
  output logic trk_in_ready,
  input logic [127:0] trk_in_data,
  input logic [1:0] trk_in_kind,
  input logic trk_in_last,
  input logic chain_in_valid,
  input logic [111:0] chain_in_data,
  output logic chain_in_credit,
  output logic chain_out_valid,
  output logic [111:0] chain_out_data,
  input logic chain_out_credit,
  input logic axi_awvalid,
  output logic axi_awready,
  input logic [7:0] axi_awaddr,
  input logic axi_wvalid,
  output logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input logic axi_bready,
  output logic [1:0] axi_bresp,
  input logic axi_arvalid,
  output logic axi_arready,
  input logic [7:0] axi_araddr,
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  input logic scan_en,
  input logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // resets
  logic core_early_rst_n;
  logic core_rst_n;
  logic axi_rst_n;

  // loader and banks
  logic [1:0] bank_write;
  logic [7:0] bank_write_addr;
  logic [127:0] bank_write_data;
  logic [1:0] bank_full;
  logic [8:0] event_protons [2];
  logic [8:0] event_pions [2];
  logic [8:0] event_other [2];
  logic [8:0] event_overflow [2];
  logic [15:0] event_number [2];
  logic [1:0] bank_release;
  logic other_drop;
  logic overflow_drop;
  logic [1:0] bank_read;
  logic [7:0] bank_read_addr;
  logic [127:0] bank_a_data;
  logic [127:0] bank_b_data;
  logic [1:0] bank_read_valid;

  // registers
  logic req_toggle;
  logic req_write;
  logic [5:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0] req_wstrb;
  logic ack_toggle;
  logic [31:0] ack_rdata;
  logic config_load;
  logic [3:0] sector;
  logic [15:0] lam_dca2;
  logic [15:0] lam_zlo;
  logic [15:0] lam_zhi;
  logic [31:0] lam_m2lo;
  logic [31:0] lam_m2hi;
  logic [15:0] xi_dca2;
  logic [15:0] xi_zlo;
  logic [15:0] xi_zhi;
  logic [31:0] xi_m2lo;
  logic [31:0] xi_m2hi;
  logic event_done;
  logic xi_found;
  logic finder_busy;
  logic lambda_kept;
  logic lambda_drop;

  // builder and Lambda store
  logic event_start;
  logic [15:0] current_event_number;
  logic builder_read_request;
  logic [7:0] builder_read_address;
  logic builder_read_grant;
  logic builder_read_valid;
  logic [127:0] read_data;
  logic [6:0] lambda_count;
  logic [14:0] lambda_dropped;
  logic [6:0] built_count;
  logic builder_idle;
  logic store_write;
  logic store_ready;
  logic [5:0] store_index;
  logic [127:0] store_line;
  logic [15:0] store_vz;
  logic [7:0] store_daughter;
  logic store_read;
  logic [5:0] store_read_index;
  logic store_read_valid;
  logic [127:0] store_read_line;
  logic [15:0] store_read_vz;
  logic [7:0] store_read_daughter;

  // lanes
  logic advance;
  logic xi_pass;
  logic [15:0] dca2;
  logic [15:0] zlo;
  logic [15:0] zhi;
  logic [LANES-1:0] load;
  logic [63:0] load_line;
  logic [63:0] load_momentum;
  logic [7:0] load_index;
  logic [15:0] load_vz;
  logic [7:0] load_daughter;
  logic load_active;
  logic slot_valid;
  logic slot_group_start;
  logic [63:0] slot_pion;
  logic [7:0] slot_pion_index;
  logic [7:0] delayed_pion_index;
  logic [63:0] delayed_pion_momentum;
  logic [LANES-1:0] pair_valid;
  logic [LANES-1:0][7:0] pair_line_index;
  logic [LANES-1:0][63:0] pair_line_momentum;

  // pair queue and mass unit
  logic queue_nearly_full;
  logic queue_empty;
  logic mass_advance;
  logic mass_in_valid;
  logic [7:0] mass_in_line_index;
  logic [7:0] mass_in_pion_index;
  logic [63:0] mass_in_line_momentum;
  logic [63:0] mass_in_pion_momentum;
  logic [31:0] m2lo;
  logic [31:0] m2hi;
  logic mass_out_valid;
  logic mass_out_xi;
  logic [7:0] mass_out_line_index;
  logic [7:0] mass_out_pion_index;
  logic [19:0] mass_out_code;
  logic mass_busy;
  logic mass_taken;
  logic lambda_push;

  // results
  logic lambda_valid;
  logic [111:0] lambda_record;
  logic lambda_ready;
  logic xi_valid;
  logic [111:0] xi_record;
  logic end_valid;
  logic [111:0] end_record;
  logic end_ready;
  logic result_almost_full;
  logic local_valid;
  logic [111:0] local_record;
  logic local_ready;

  // chains are stitched after placement
  assign scan_out = '0;

  bonito_reset_control u_reset (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .test_mode(test_mode),
    .core_early_rst_n(core_early_rst_n),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n)
  );

  // track input and stores
  bonito_loader u_loader (
    .clk(clk),
    .rst_n(core_rst_n),
    .trk_in_valid(trk_in_valid),
    .trk_in_ready(trk_in_ready),
    .trk_in_data(trk_in_data),
    .trk_in_kind(trk_in_kind),
    .trk_in_last(trk_in_last),
    .bank_write(bank_write),
    .bank_write_addr(bank_write_addr),
    .bank_write_data(bank_write_data),
    .bank_full(bank_full),
    .event_protons(event_protons),
    .event_pions(event_pions),
    .event_other(event_other),
    .event_overflow(event_overflow),
    .event_number(event_number),
    .bank_release(bank_release),
    .other_drop(other_drop),
    .overflow_drop(overflow_drop)
  );

  bonito_track_bank u_bank_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(bank_write[0]),
    .write_addr(bank_write_addr),
    .write_data(bank_write_data),
    .read(bank_read[0]),
    .read_addr(bank_read_addr),
    .read_data(bank_a_data),
    .read_valid(bank_read_valid[0])
  );

  bonito_track_bank u_bank_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(bank_write[1]),
    .write_addr(bank_write_addr),
    .write_data(bank_write_data),
    .read(bank_read[1]),
    .read_addr(bank_read_addr),
    .read_data(bank_b_data),
    .read_valid(bank_read_valid[1])
  );

  // finder
  bonito_pair_scheduler u_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank_full(bank_full),
    .event_protons(event_protons),
    .event_pions(event_pions),
    .event_other(event_other),
    .event_overflow(event_overflow),
    .event_number(event_number),
    .bank_release(bank_release),
    .config_load(config_load),
    .sector(sector),
    .lam_dca2(lam_dca2),
    .lam_zlo(lam_zlo),
    .lam_zhi(lam_zhi),
    .lam_m2lo(lam_m2lo),
    .lam_m2hi(lam_m2hi),
    .xi_dca2(xi_dca2),
    .xi_zlo(xi_zlo),
    .xi_zhi(xi_zhi),
    .xi_m2lo(xi_m2lo),
    .xi_m2hi(xi_m2hi),
    .event_done(event_done),
    .xi_found(xi_found),
    .finder_busy(finder_busy),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_a_data(bank_a_data),
    .bank_b_data(bank_b_data),
    .bank_read_valid(bank_read_valid),
    .event_start(event_start),
    .current_event_number(current_event_number),
    .builder_read_request(builder_read_request),
    .builder_read_address(builder_read_address),
    .builder_read_grant(builder_read_grant),
    .builder_read_valid(builder_read_valid),
    .read_data(read_data),
    .lambda_count(lambda_count),
    .lambda_dropped(lambda_dropped),
    .built_count(built_count),
    .builder_idle(builder_idle),
    .store_read(store_read),
    .store_read_index(store_read_index),
    .store_read_valid(store_read_valid),
    .store_read_line(store_read_line),
    .store_read_vz(store_read_vz),
    .store_read_daughter(store_read_daughter),
    .advance(advance),
    .xi_pass(xi_pass),
    .dca2(dca2),
    .zlo(zlo),
    .zhi(zhi),
    .load(load),
    .load_line(load_line),
    .load_momentum(load_momentum),
    .load_index(load_index),
    .load_vz(load_vz),
    .load_daughter(load_daughter),
    .load_active(load_active),
    .slot_valid(slot_valid),
    .slot_group_start(slot_group_start),
    .slot_pion(slot_pion),
    .slot_pion_index(slot_pion_index),
    .delayed_pion_index(delayed_pion_index),
    .delayed_pion_momentum(delayed_pion_momentum),
    .queue_nearly_full(queue_nearly_full),
    .queue_empty(queue_empty),
    .m2lo(m2lo),
    .m2hi(m2hi),
    .mass_busy(mass_busy),
    .mass_taken(mass_taken),
    .mass_out_xi(mass_out_xi),
    .mass_out_line_index(mass_out_line_index[5:0]),
    .mass_out_pion_index(mass_out_pion_index),
    .mass_out_code(mass_out_code),
    .xi_valid(xi_valid),
    .xi_record(xi_record),
    .end_valid(end_valid),
    .end_record(end_record),
    .end_ready(end_ready)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bonito_dca_lane u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .advance(advance),
      .xi_pass(xi_pass),
      .dca2(dca2),
      .zlo(zlo),
      .zhi(zhi),
      .load(load[lane]),
      .load_line(load_line),
      .load_momentum(load_momentum),
      .load_index(load_index),
      .load_vz(load_vz),
      .load_daughter(load_daughter),
      .load_active(load_active),
      .slot_valid(slot_valid),
      .slot_group_start(slot_group_start),
      .slot_pion(slot_pion),
      .slot_pion_index(slot_pion_index),
      .pair_valid(pair_valid[lane]),
      .pair_line_index(pair_line_index[lane]),
      .pair_line_momentum(pair_line_momentum[lane])
    );
  end

  bonito_pair_queue u_pair_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .pair_valid(pair_valid),
    .pair_line_index(pair_line_index),
    .pair_line_momentum(pair_line_momentum),
    .pion_index(delayed_pion_index),
    .pion_momentum(delayed_pion_momentum),
    .nearly_full(queue_nearly_full),
    .empty(queue_empty),
    .read_enable(mass_advance),
    .out_valid(mass_in_valid),
    .out_line_index(mass_in_line_index),
    .out_pion_index(mass_in_pion_index),
    .out_line_momentum(mass_in_line_momentum),
    .out_pion_momentum(mass_in_pion_momentum)
  );

  // The mass unit stops while the result buffer could not take every Xi record still inside it.
  assign mass_advance = ~result_almost_full;

  bonito_mass_unit u_mass_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .advance(mass_advance),
    .in_valid(mass_in_valid),
    .in_xi(xi_pass),
    .in_line_index(mass_in_line_index),
    .in_pion_index(mass_in_pion_index),
    .in_line_momentum(mass_in_line_momentum),
    .in_pion_momentum(mass_in_pion_momentum),
    .m2lo(m2lo),
    .m2hi(m2hi),
    .out_valid(mass_out_valid),
    .out_xi(mass_out_xi),
    .out_line_index(mass_out_line_index),
    .out_pion_index(mass_out_pion_index),
    .out_mass_code(mass_out_code),
    .busy(mass_busy)
  );

  // take each candidate once, in the cycle in which the mass unit advances
  assign mass_taken = mass_out_valid & mass_advance;
  assign lambda_push = mass_taken & ~mass_out_xi;

  bonito_candidate_builder u_builder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .event_start(event_start),
    .sector(sector),
    .event_number(current_event_number),
    .lambda_push(lambda_push),
    .lambda_proton(mass_out_line_index),
    .lambda_pion(mass_out_pion_index),
    .read_request(builder_read_request),
    .read_address(builder_read_address),
    .read_grant(builder_read_grant),
    .read_valid(builder_read_valid),
    .read_data(read_data),
    .store_write(store_write),
    .store_ready(store_ready),
    .store_index(store_index),
    .store_line(store_line),
    .store_vz(store_vz),
    .store_daughter(store_daughter),
    .lambda_valid(lambda_valid),
    .lambda_record(lambda_record),
    .lambda_ready(lambda_ready),
    .lambda_count(lambda_count),
    .lambda_dropped(lambda_dropped),
    .built_count(built_count),
    .idle(builder_idle),
    .lambda_kept(lambda_kept),
    .lambda_drop(lambda_drop)
  );

  bonito_lambda_store u_lambda_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_request(store_write),
    .write_ready(store_ready),
    .write_index(store_index),
    .write_line(store_line),
    .write_vz(store_vz),
    .write_daughter(store_daughter),
    .read(store_read),
    .read_index(store_read_index),
    .read_valid(store_read_valid),
    .read_line(store_read_line),
    .read_vz(store_read_vz),
    .read_daughter(store_read_daughter)
  );

  // results and chain
  bonito_result_buffer u_result_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lambda_valid(lambda_valid),
    .lambda_record(lambda_record),
    .lambda_ready(lambda_ready),
    .xi_valid(xi_valid),
    .xi_record(xi_record),
    .end_valid(end_valid),
    .end_record(end_record),
    .end_ready(end_ready),
    .almost_full(result_almost_full),
    .out_valid(local_valid),
    .out_record(local_record),
    .out_ready(local_ready)
  );

  bonito_chain_merge u_chain_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data),
    .chain_in_credit(chain_in_credit),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data),
    .chain_out_credit(chain_out_credit),
    .local_valid(local_valid),
    .local_record(local_record),
    .local_ready(local_ready)
  );

  // register interface
  bonito_axi_slave u_axi_slave (
    .aclk(aclk),
    .axi_rst_n(axi_rst_n),
    .core_early_rst_n(core_early_rst_n),
    .core_rst_n(core_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata)
  );

  bonito_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_early_rst_n(core_early_rst_n),
    .axi_rst_n(axi_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .config_load(config_load),
    .sector(sector),
    .lam_dca2(lam_dca2),
    .lam_zlo(lam_zlo),
    .lam_zhi(lam_zhi),
    .lam_m2lo(lam_m2lo),
    .lam_m2hi(lam_m2hi),
    .xi_dca2(xi_dca2),
    .xi_zlo(xi_zlo),
    .xi_zhi(xi_zhi),
    .xi_m2lo(xi_m2lo),
    .xi_m2hi(xi_m2hi),
    .event_done(event_done),
    .other_drop(other_drop),
    .overflow_drop(overflow_drop),
    .lambda_drop(lambda_drop),
    .lambda_kept(lambda_kept),
    .xi_found(xi_found),
    .finder_busy(finder_busy),
    .bank_full(bank_full)
  );

endmodule
