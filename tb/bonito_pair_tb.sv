// Bonito-HCF two-copy testbench

module bonito_pair_tb;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_SECTOR = 8'h0C;
  localparam int CONFIG_FIRST = 3;
  localparam int CONFIG_LAST = 13;
  localparam int COUNTER_FIRST = 16;
  localparam int COUNTER_LAST = 21;
  localparam logic [31:0] ID_VALUE = 32'h4243_0001;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // copies, sectors and link
  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam logic [3:0] WEST_SECTOR = 4'd5;
  localparam logic [3:0] EAST_SECTOR = 4'd10;
  localparam logic [3:0] CHAIN_SECTOR = 4'd15;
  localparam int LINK_CREDITS = 8;
  localparam int PAIR_LATENCY = 6;

  // STATUS probes during traffic
  localparam int PROBE_INTERVAL = 300;
  localparam int PROBE_SETTLE = 20;

  // case storage, one slot a copy
  localparam int SLOT_LINES = 8192;
  localparam int SLOT_EVENTS = 2048;
  localparam int REQUEST_LIMIT = 512;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;

  // Reset timing at the pins. Each reset takes two synchronizer stages and the core reset three delay
  // stages more, so outputs may still change for five clk edges after a pin falls or rises.
  localparam int RESET_SETTLE = 6;
  localparam int RESET_LIMIT = 40000;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic chain_in_valid;
  logic [111:0] chain_in_data;
  logic chain_in_credit;
  logic chain_out_valid;
  logic [111:0] chain_out_data;
  logic chain_out_credit;

  // track inputs and AXI ports, indexed by copy
  logic trk_in_valid [0:1];
  logic trk_in_ready [0:1];
  logic [127:0] trk_in_data [0:1];
  logic [1:0] trk_in_kind [0:1];
  logic trk_in_last [0:1];
  logic axi_awvalid [0:1];
  logic axi_awready [0:1];
  logic [7:0] axi_awaddr [0:1];
  logic axi_wvalid [0:1];
  logic axi_wready [0:1];
  logic [31:0] axi_wdata [0:1];
  logic [3:0] axi_wstrb [0:1];
  logic axi_bvalid [0:1];
  logic axi_bready [0:1];
  logic [1:0] axi_bresp [0:1];
  logic axi_arvalid [0:1];
  logic axi_arready [0:1];
  logic [7:0] axi_araddr [0:1];
  logic axi_rvalid [0:1];
  logic axi_rready [0:1];
  logic [31:0] axi_rdata [0:1];
  logic [1:0] axi_rresp [0:1];

  bonito_pair dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data),
    .chain_in_credit(chain_in_credit),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data),
    .chain_out_credit(chain_out_credit),
    .west_trk_in_valid(trk_in_valid[WEST]),
    .west_trk_in_ready(trk_in_ready[WEST]),
    .west_trk_in_data(trk_in_data[WEST]),
    .west_trk_in_kind(trk_in_kind[WEST]),
    .west_trk_in_last(trk_in_last[WEST]),
    .east_trk_in_valid(trk_in_valid[EAST]),
    .east_trk_in_ready(trk_in_ready[EAST]),
    .east_trk_in_data(trk_in_data[EAST]),
    .east_trk_in_kind(trk_in_kind[EAST]),
    .east_trk_in_last(trk_in_last[EAST]),
    .west_axi_awvalid(axi_awvalid[WEST]),
    .west_axi_awready(axi_awready[WEST]),
    .west_axi_awaddr(axi_awaddr[WEST]),
    .west_axi_wvalid(axi_wvalid[WEST]),
    .west_axi_wready(axi_wready[WEST]),
    .west_axi_wdata(axi_wdata[WEST]),
    .west_axi_wstrb(axi_wstrb[WEST]),
    .west_axi_bvalid(axi_bvalid[WEST]),
    .west_axi_bready(axi_bready[WEST]),
    .west_axi_bresp(axi_bresp[WEST]),
    .west_axi_arvalid(axi_arvalid[WEST]),
    .west_axi_arready(axi_arready[WEST]),
    .west_axi_araddr(axi_araddr[WEST]),
    .west_axi_rvalid(axi_rvalid[WEST]),
    .west_axi_rready(axi_rready[WEST]),
    .west_axi_rdata(axi_rdata[WEST]),
    .west_axi_rresp(axi_rresp[WEST]),
    .east_axi_awvalid(axi_awvalid[EAST]),
    .east_axi_awready(axi_awready[EAST]),
    .east_axi_awaddr(axi_awaddr[EAST]),
    .east_axi_wvalid(axi_wvalid[EAST]),
    .east_axi_wready(axi_wready[EAST]),
    .east_axi_wdata(axi_wdata[EAST]),
    .east_axi_wstrb(axi_wstrb[EAST]),
    .east_axi_bvalid(axi_bvalid[EAST]),
    .east_axi_bready(axi_bready[EAST]),
    .east_axi_bresp(axi_bresp[EAST]),
    .east_axi_arvalid(axi_arvalid[EAST]),
    .east_axi_arready(axi_arready[EAST]),
    .east_axi_araddr(axi_araddr[EAST]),
    .east_axi_rvalid(axi_rvalid[EAST]),
    .east_axi_rready(axi_rready[EAST]),
    .east_axi_rdata(axi_rdata[EAST]),
    .east_axi_rresp(axi_rresp[EAST])
  );

  // time base
  real period_ns;
  int cycle;
  int watchdog_limit;
  int errors;
  string run_name;
  string copy_name [0:1];
  logic [3:0] copy_sector [0:1];

  // cases
  logic [130:0] track_mem [0:2*SLOT_LINES-1];
  logic [47:0] config_mem [0:2*SLOT_LINES-1];
  logic [111:0] expect_mem [0:2*SLOT_LINES-1];
  int track_total [0:1];
  int config_total [0:1];
  int expect_total [0:1];
  int event_total [0:1];
  string case_name [0:1];

  // expected records of each copy by type, each with its event
  int lambda_line [0:2*SLOT_LINES-1];
  int lambda_event [0:2*SLOT_LINES-1];
  int xi_line [0:2*SLOT_LINES-1];
  int xi_event [0:2*SLOT_LINES-1];
  int end_line [0:2*SLOT_EVENTS-1];
  int lambda_total [0:1];
  int xi_total [0:1];
  int lambda_head [0:1];
  int xi_head [0:1];
  int end_head [0:1];

  // track feed
  bit feed_enable;
  bit feed_cut;
  int feed_line [0:1];
  int feed_gap_percent;
  int event_records_fed [0:1];
  int event_pions_fed [0:1];
  int pion_fed_cycle [0:1];

  // west neighbour
  bit links_live;
  int west_credits;
  int chain_budget;
  int chain_rate_percent;
  int chain_number;
  logic [111:0] chain_flight [$];
  int chain_flight_edge [$];
  bit chain_flight_timed [$];
  bit chain_timed_next;
  int chain_passed;
  int chain_timed;

  // east neighbour
  bit credits_held;
  int east_outstanding;
  int credit_due [$];
  int credit_delay_max;
  int credit_hold_period;
  int credit_hold_length;
  int east_records;

  // AXI master, one request queue a copy
  bit request_write [0:2*REQUEST_LIMIT-1];
  logic [7:0] request_address [0:2*REQUEST_LIMIT-1];
  logic [31:0] request_data [0:2*REQUEST_LIMIT-1];
  logic [1:0] response_code [0:2*REQUEST_LIMIT-1];
  logic [31:0] response_data [0:2*REQUEST_LIMIT-1];
  int request_count [0:1];
  int request_done [0:1];
  int access_state [0:1];
  int access_wait [0:1];
  int access_issue [0:2*REQUEST_LIMIT-1];
  int access_answer [0:2*REQUEST_LIMIT-1];
  bit request_abandoned [0:2*REQUEST_LIMIT-1];

  // outputs that must stay at rest while a reset holds the logic behind them
  bit core_quiet;
  bit axi_quiet;

  // register model of each copy, indexed by word address
  logic [31:0] shadow_value [0:1][CONFIG_FIRST:CONFIG_LAST];
  longint counter_value [0:1][COUNTER_FIRST:COUNTER_LAST];
  longint counter_total [0:1][COUNTER_FIRST:COUNTER_LAST];

  // event times seen at the ports
  int close_cycle [0:2*SLOT_EVENTS-1];
  int end_cycle [0:2*SLOT_EVENTS-1];
  int closed_total [0:1];

  // STATUS probes
  bit probe_enable;
  int probe_margin;
  int probe_index [$];
  int probe_copy [$];
  int probes_busy;
  int probes_both;
  int probes_idle;

  // ---------------------------------------------------------------------------------------------
  // reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == 30) begin
      $display("%s: stopping after %0d errors", run_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("%s: %0d errors", run_name, errors);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void progress(input string message);
    $display("[%0d] %s: %s", cycle, run_name, message);
  endfunction

  function automatic string describe_record(input logic [111:0] record);
    case (record[111:110])
      2'd0: return $sformatf("Lambda sector %0d event %0d index %0d proton %0d pion %0d vz %0d mass %0d",
        record[109:106], record[105:90], record[89:84], record[83:76], record[75:68], record[67:52], record[19:0]);
      2'd1: return $sformatf("Xi sector %0d event %0d lambda %0d pion %0d mass %0d", record[109:106], record[105:90],
        record[89:84], record[75:68], record[19:0]);
      2'd2: return $sformatf("end sector %0d event %0d protons %0d pions %0d lambdas %0d xis %0d", record[109:106],
        record[105:90], record[89:81], record[80:72], record[71:65], record[64:50]);
      default: return $sformatf("type 3 record %h", record);
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clocks and watchdog

  initial begin
    period_ns = 7.14;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cycle >= watchdog_limit) begin
      fatal($sformatf("watchdog: run did not finish within %0d clk cycles", watchdog_limit));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // case files

  task automatic load_case(input int copy, input string name);
    int base;
    int events;
    int lambdas;
    int xis;
    int stored;
    logic [111:0] record;
    string path;
    base = copy * SLOT_LINES;
    case_name[copy] = name;
    for (int line = 0; line < SLOT_LINES; line++) begin
      track_mem[base + line] = '1;
      config_mem[base + line] = '1;
      expect_mem[base + line] = '1;
    end
    path = {"tests/cases/", name, ".trk"};
    $readmemh(path, track_mem, base);
    path = {"tests/cases/", name, ".cfg"};
    $readmemh(path, config_mem, base);
    path = {"tests/cases/", name, ".exp"};
    $readmemh(path, expect_mem, base);
    if (track_mem[base] === '1 || track_mem[base] >= 131'(SLOT_LINES)) begin
      fatal($sformatf("case file tests/cases/%s.trk is missing, unreadable or too long", name));
    end
    if (config_mem[base] === '1 || config_mem[base] >= 48'(SLOT_LINES)) begin
      fatal($sformatf("case file tests/cases/%s.cfg is missing, unreadable or too long", name));
    end
    if (expect_mem[base] === '1 || expect_mem[base] >= 112'(SLOT_LINES)) begin
      fatal($sformatf("case file tests/cases/%s.exp is missing, unreadable or too long", name));
    end
    track_total[copy] = int'(track_mem[base]);
    config_total[copy] = int'(config_mem[base]);
    expect_total[copy] = int'(expect_mem[base]);

    // count the events of the track stream
    events = 0;
    for (int line = 1; line <= track_total[copy]; line++) begin
      if (track_mem[base + line] === '1) begin
        fatal($sformatf("%s.trk ends before record %0d", name, line));
      end
      if (track_mem[base + line][130]) begin
        events++;
      end
    end
    if (!track_mem[base + track_total[copy]][130]) begin
      fatal($sformatf("%s.trk has records after its last event", name));
    end
    event_total[copy] = events;
    if (events > SLOT_EVENTS) begin
      fatal($sformatf("%s.trk has %0d events, more than the bench holds", name, events));
    end

    // Split the expected records by type. Each copy counts its events from 0 after reset and carries its own
    // sector, so both fields are set here.
    events = 0;
    lambdas = 0;
    xis = 0;
    for (int line = 1; line <= expect_total[copy]; line++) begin
      record = expect_mem[base + line];
      if (record === '1) begin
        fatal($sformatf("%s.exp ends before record %0d", name, line));
      end
      record[109:106] = copy_sector[copy];
      record[105:90] = 16'(events);
      expect_mem[base + line] = record;
      case (record[111:110])
        2'd0: begin
          lambda_line[base + lambdas] = base + line;
          lambda_event[base + lambdas] = events;
          lambdas++;
        end
        2'd1: begin
          xi_line[base + xis] = base + line;
          xi_event[base + xis] = events;
          xis++;
        end
        2'd2: begin
          end_line[copy * SLOT_EVENTS + events] = base + line;
          events++;
        end
        default: fatal($sformatf("%s.exp record %0d has type 3", name, line));
      endcase
    end
    if (events != event_total[copy]) begin
      fatal($sformatf("%s.exp closes %0d events, %s.trk %0d", name, events, name, event_total[copy]));
    end
    lambda_total[copy] = lambdas;
    xi_total[copy] = xis;

    // add up the counters expected at the end of the case
    for (int word = COUNTER_FIRST; word <= COUNTER_LAST; word++) begin
      counter_total[copy][word] = 0;
    end
    counter_total[copy][COUNTER_FIRST] = event_total[copy];
    for (int line = 1; line <= expect_total[copy]; line++) begin
      record = expect_mem[base + line];
      if (record[111:110] == 2'd2) begin
        counter_total[copy][COUNTER_FIRST + 3] += record[31:17];
        counter_total[copy][COUNTER_FIRST + 4] += record[71:65];
        counter_total[copy][COUNTER_FIRST + 5] += record[64:50];
      end
    end

    // Count other tracks and overflow from the track stream, because the end record saturates both.
    stored = 0;
    for (int line = 1; line <= track_total[copy]; line++) begin
      case (track_mem[base + line][129:128])
        2'd0, 2'd1: begin
          if (stored < 256) begin
            stored++;
          end else begin
            counter_total[copy][COUNTER_FIRST + 2]++;
          end
        end
        2'd2: counter_total[copy][COUNTER_FIRST + 1]++;
        default: ;
      endcase
      if (track_mem[base + line][130]) begin
        stored = 0;
      end
    end

    // only configurations that apply from the first event
    for (int line = 1; line <= config_total[copy]; line++) begin
      if (config_mem[base + line] === '1) begin
        fatal($sformatf("%s.cfg ends before write %0d", name, line));
      end
      if (config_mem[base + line][47:40] != 8'd0) begin
        fatal($sformatf("%s.cfg changes the configuration after the first event, which this bench does not do", name));
      end
    end
    progress($sformatf("%s copy takes case %s: %0d records in %0d events, %0d expected records, %0d register writes",
      copy_name[copy], name, track_total[copy], event_total[copy], expect_total[copy], config_total[copy]));
  endtask

  // ---------------------------------------------------------------------------------------------
  // scoreboard

  function automatic void check_local(input int copy, input logic [111:0] record);
    int base;
    int current;
    logic [111:0] expected;
    base = copy * SLOT_LINES;
    current = end_head[copy];
    case (record[111:110])
      2'd0: begin
        if (lambda_head[copy] >= lambda_total[copy] || lambda_event[base + lambda_head[copy]] != current) begin
          fail($sformatf("%s copy: Lambda record not expected in event %0d: %s", copy_name[copy], current,
            describe_record(record)));
          return;
        end
        expected = expect_mem[lambda_line[base + lambda_head[copy]]];
        lambda_head[copy]++;
      end
      2'd1: begin
        if (xi_head[copy] >= xi_total[copy] || xi_event[base + xi_head[copy]] != current) begin
          fail($sformatf("%s copy: Xi record not expected in event %0d: %s", copy_name[copy], current,
            describe_record(record)));
          return;
        end
        expected = expect_mem[xi_line[base + xi_head[copy]]];
        xi_head[copy]++;
      end
      2'd2: begin
        if (current >= event_total[copy]) begin
          fail($sformatf("%s copy: end record beyond the last event: %s", copy_name[copy], describe_record(record)));
          return;
        end
        if ((lambda_head[copy] < lambda_total[copy] && lambda_event[base + lambda_head[copy]] == current) ||
            (xi_head[copy] < xi_total[copy] && xi_event[base + xi_head[copy]] == current)) begin
          fail($sformatf("%s copy: end record of event %0d before all its Lambda and Xi records", copy_name[copy],
            current));
        end
        expected = expect_mem[end_line[copy * SLOT_EVENTS + current]];
        end_cycle[copy * SLOT_EVENTS + current] = cycle;
        end_head[copy]++;
      end
      default: begin
        fail($sformatf("%s copy: record of type 3 %h", copy_name[copy], record));
        return;
      end
    endcase
    if (record !== expected) begin
      fail($sformatf("%s copy, case %s event %0d: record differs\n  got      %s\n  expected %s", copy_name[copy],
        case_name[copy], current, describe_record(record), describe_record(expected)));
    end
  endfunction

  function automatic bit copy_finished(input int copy);
    return lambda_head[copy] == lambda_total[copy] && xi_head[copy] == xi_total[copy] &&
      end_head[copy] == event_total[copy];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // track feeds

  always @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      if (trk_in_valid[copy] && trk_in_ready[copy]) begin
        feed_line[copy]++;
        event_records_fed[copy]++;
        if (trk_in_kind[copy] == 2'd1) begin
          event_pions_fed[copy]++;
          pion_fed_cycle[copy] = cycle;
        end
        if (trk_in_last[copy]) begin
          close_cycle[copy * SLOT_EVENTS + closed_total[copy]] = cycle;
          closed_total[copy]++;
          event_records_fed[copy] = 0;
          event_pions_fed[copy] = 0;
        end
      end

      // The fitter is reset with the row, so it withdraws a record that has not moved.
      if (feed_cut) begin
        trk_in_valid[copy] <= 1'b0;
      end else if (!trk_in_valid[copy] || trk_in_ready[copy]) begin
        if (feed_enable && feed_line[copy] <= track_total[copy] && $urandom_range(99, 0) >= feed_gap_percent) begin
          trk_in_valid[copy] <= 1'b1;
          trk_in_last[copy] <= track_mem[copy * SLOT_LINES + feed_line[copy]][130];
          trk_in_kind[copy] <= track_mem[copy * SLOT_LINES + feed_line[copy]][129:128];
          trk_in_data[copy] <= track_mem[copy * SLOT_LINES + feed_line[copy]][127:0];
        end else begin
          trk_in_valid[copy] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // chain neighbours

  function automatic logic [111:0] make_chain_record(input int number);
    logic [127:0] random_bits;
    logic [111:0] record;
    random_bits = {$urandom, $urandom, $urandom, $urandom};
    record = random_bits[111:0];
    record[111:110] = 2'(number % 3);
    record[109:106] = CHAIN_SECTOR;
    record[31:0] = number;
    return record;
  endfunction

  task automatic take_chain_record();
    int latency;
    if (chain_flight.size() == 0) begin
      fail($sformatf("chain record that was never sent: %h", chain_out_data));
      return;
    end
    if (chain_out_data !== chain_flight[0]) begin
      fail($sformatf("chain record changed or out of order\n  got      %h\n  expected %h (taken at cycle %0d)",
        chain_out_data, chain_flight[0], chain_flight_edge[0]));
    end
    latency = cycle - chain_flight_edge[0];
    if (chain_flight_timed[0]) begin
      chain_timed++;
      if (latency != PAIR_LATENCY) begin
        fail($sformatf("chain record through an idle pair took %0d cycles, not %0d", latency, PAIR_LATENCY));
      end
    end
    void'(chain_flight.pop_front());
    void'(chain_flight_edge.pop_front());
    void'(chain_flight_timed.pop_front());
    chain_passed++;
  endtask

  // Both neighbours are judged only once the resets have acted, because the chain outputs are unknown before.
  always @(posedge clk) begin
    if (links_live) begin
      chain_edge();
    end else begin
      chain_in_valid <= 1'b0;
      chain_out_credit <= 1'b0;
    end
  end

  task automatic chain_edge();
    // west: credits returned and records taken
    if (chain_in_credit) begin
      west_credits++;
      if (west_credits > LINK_CREDITS) begin
        fail("chain_in_credit returned more credits than records sent");
      end
    end
    if (chain_in_valid) begin
      chain_flight.push_back(chain_in_data);
      chain_flight_edge.push_back(cycle);
      chain_flight_timed.push_back(chain_timed_next);
    end

    // east: records received and credits taken back
    if (chain_out_credit) begin
      east_outstanding--;
    end
    if (chain_out_valid) begin
      if (east_outstanding >= LINK_CREDITS) begin
        fail($sformatf("chain_out_valid with %0d records outstanding and no credit", east_outstanding));
      end
      east_outstanding++;
      east_records++;
      credit_due.push_back(cycle + ((credit_delay_max > 0) ? $urandom_range(credit_delay_max, 0) : 0));
      case (chain_out_data[109:106])
        CHAIN_SECTOR: take_chain_record();
        WEST_SECTOR: check_local(WEST, chain_out_data);
        EAST_SECTOR: check_local(EAST, chain_out_data);
        default: fail($sformatf("record of an unknown sector: %s", describe_record(chain_out_data)));
      endcase
    end

    // Return one credit a cycle when due. A hold period stops the returns for a stretch, which backs the link up
    // through both copies.
    if (credit_due.size() > 0 && credit_due[0] <= cycle && !credits_held &&
        !(credit_hold_period > 0 && cycle % credit_hold_period < credit_hold_length)) begin
      chain_out_credit <= 1'b1;
      void'(credit_due.pop_front());
    end else begin
      chain_out_credit <= 1'b0;
    end

    // send a chain record
    if (chain_budget > 0 && west_credits > 0 && $urandom_range(99, 0) < chain_rate_percent) begin
      chain_in_valid <= 1'b1;
      chain_in_data <= make_chain_record(chain_number);
      chain_number++;
      chain_budget--;
      west_credits--;
    end else begin
      chain_in_valid <= 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI master

  always @(posedge aclk) begin
    int index;
    for (int copy = 0; copy < 2; copy++) begin
      index = copy * REQUEST_LIMIT + request_done[copy];
      access_wait[copy]++;

      // The master is reset with the slave. It drops its valids and abandons the access in progress.
      if (!aresetn) begin
        axi_awvalid[copy] <= 1'b0;
        axi_wvalid[copy] <= 1'b0;
        axi_arvalid[copy] <= 1'b0;
        access_wait[copy] = 0;
        if (access_state[copy] != 0) begin
          request_abandoned[index] = 1'b1;
          access_answer[index] = cycle;
          request_done[copy]++;
          access_state[copy] = 0;
        end
      end else case (access_state[copy])
        // issue the next request
        0: begin
          if (aresetn && request_done[copy] < request_count[copy]) begin
            access_wait[copy] = 0;
            access_issue[index] = cycle;
            if (request_write[index]) begin
              axi_awvalid[copy] <= 1'b1;
              axi_awaddr[copy] <= request_address[index];
              axi_wvalid[copy] <= 1'b1;
              axi_wdata[copy] <= request_data[index];
              axi_wstrb[copy] <= 4'hF;
            end else begin
              axi_arvalid[copy] <= 1'b1;
              axi_araddr[copy] <= request_address[index];
            end
            access_state[copy] = 1;
          end
        end

        // address and data accepted
        1: begin
          if (request_write[index] ? (axi_awvalid[copy] && axi_awready[copy] && axi_wvalid[copy] && axi_wready[copy]) :
                                     (axi_arvalid[copy] && axi_arready[copy])) begin
            axi_awvalid[copy] <= 1'b0;
            axi_wvalid[copy] <= 1'b0;
            axi_arvalid[copy] <= 1'b0;
            access_state[copy] = 2;
          end
        end

        // response
        default: begin
          if (request_write[index] && axi_bvalid[copy] && axi_bready[copy]) begin
            response_code[index] = axi_bresp[copy];
            access_answer[index] = cycle;
            request_done[copy]++;
            access_state[copy] = 0;
          end else if (!request_write[index] && axi_rvalid[copy] && axi_rready[copy]) begin
            response_code[index] = axi_rresp[copy];
            response_data[index] = axi_rdata[copy];
            access_answer[index] = cycle;
            request_done[copy]++;
            access_state[copy] = 0;
          end
        end
      endcase
      if (access_state[copy] != 0 && access_wait[copy] > 400) begin
        fatal($sformatf("%s copy: AXI access to 0x%02h not answered", copy_name[copy], request_address[index]));
      end
    end
  end

  function automatic int queue_access(input int copy, input bit is_write, input logic [7:0] address,
                                      input logic [31:0] data);
    int index;
    if (request_count[copy] >= REQUEST_LIMIT) begin
      fatal("too many AXI accesses in one run");
    end
    index = copy * REQUEST_LIMIT + request_count[copy];
    request_write[index] = is_write;
    request_address[index] = address;
    request_data[index] = data;
    request_abandoned[index] = 1'b0;
    request_count[copy]++;
    return index;
  endfunction

  task automatic wait_accesses();
    while (request_done[WEST] < request_count[WEST] || request_done[EAST] < request_count[EAST]) begin
      @(posedge clk);
    end
  endtask

  task automatic configure_both();
    configure(WEST);
    configure(EAST);
    wait_accesses();
    check_responses("configuration");
    progress("both copies configured");
    check_registers("configured, commit pending", 32'h1);
  endtask

  // Write the case's configuration with the copy's own sector, and commit it for the first event.
  task automatic configure(input int copy);
    int base;
    logic [7:0] address;
    logic [31:0] data;
    base = copy * SLOT_LINES;
    void'(queue_access(copy, 1'b0, REG_ID, 32'h0));
    write_register(copy, REG_SECTOR, 32'(copy_sector[copy]));
    for (int line = 1; line <= config_total[copy]; line++) begin
      address = config_mem[base + line][39:32];
      data = config_mem[base + line][31:0];
      if ({address[7:2], 2'b00} == REG_SECTOR) begin
        data = 32'(copy_sector[copy]);
      end
      write_register(copy, address, data);
    end
    write_register(copy, REG_CTRL, 32'h1);
  endtask

  task automatic check_responses(input string what);
    int index;
    for (int copy = 0; copy < 2; copy++) begin
      for (int number = 0; number < request_count[copy]; number++) begin
        index = copy * REQUEST_LIMIT + number;
        if (request_abandoned[index]) begin
          continue;
        end
        if (response_code[index] !== RESP_OKAY) begin
          fail($sformatf("%s copy, %s: access to 0x%02h answered %b", copy_name[copy], what, request_address[index],
            response_code[index]));
        end
        if (!request_write[index] && request_address[index] == REG_ID && response_data[index] !== ID_VALUE) begin
          fail($sformatf("%s copy: ID reads 0x%08h", copy_name[copy], response_data[index]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // register model

  function automatic logic [31:0] config_reset(input int word);
    case (word)
      3: return 32'h0;
      4: return 32'h0400;
      5: return 32'h0028;
      6: return 32'h1000;
      7: return 32'd1200000;
      8: return 32'd1290000;
      9: return 32'h0400;
      10: return 32'h0008;
      11: return 32'h1000;
      12: return 32'd1700000;
      default: return 32'd1795000;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input int word);
    if (word == 3) begin
      return 32'h0000_000F;
    end
    if (word == 7 || word == 8 || word == 12 || word == 13) begin
      return 32'hFFFF_FFFF;
    end
    return 32'h0000_FFFF;
  endfunction

  function automatic void model_write(input int copy, input logic [7:0] address, input logic [31:0] data);
    int word;
    word = int'(address[7:2]);
    if (word >= CONFIG_FIRST && word <= CONFIG_LAST) begin
      shadow_value[copy][word] = data & config_mask(word);
    end else if (word >= COUNTER_FIRST && word <= COUNTER_LAST) begin
      counter_value[copy][word] = 0;
    end
  endfunction

  function automatic void write_register(input int copy, input logic [7:0] address, input logic [31:0] data);
    void'(queue_access(copy, 1'b1, address, data));
    model_write(copy, address, data);
  endfunction

  function automatic logic [31:0] model_read(input int copy, input logic [7:0] address, input logic [31:0] status);
    int word;
    word = int'(address[7:2]);
    if (word == 0) begin
      return ID_VALUE;
    end
    if (word == 2) begin
      return status;
    end
    if (word >= CONFIG_FIRST && word <= CONFIG_LAST) begin
      return shadow_value[copy][word];
    end
    if (word >= COUNTER_FIRST && word <= COUNTER_LAST) begin
      return counter_value[copy][word][31:0];
    end
    return 32'h0;
  endfunction

  // wait for the reads of each copy from its request first on, and compare them with the model
  task automatic compare_reads(input string what, input int first [0:1], input logic [31:0] status);
    int index;
    logic [31:0] expected;
    wait_accesses();
    check_responses(what);
    for (int copy = 0; copy < 2; copy++) begin
      for (int number = first[copy]; number < request_count[copy]; number++) begin
        index = copy * REQUEST_LIMIT + number;
        expected = model_read(copy, request_address[index], status);
        if (response_data[index] !== expected) begin
          fail($sformatf("%s copy, %s: register 0x%02h reads 0x%08h, expected 0x%08h", copy_name[copy], what,
            request_address[index], response_data[index], expected));
        end
      end
    end
  endtask

  // Read the whole map of both copies, a few unmapped words included, and compare it with the model. The
  // low two address bits are ignored, so 0x5B reads the unmapped word 0x58.
  task automatic check_registers(input string what, input logic [31:0] status);
    int first [0:1];
    logic [7:0] extra [0:3];
    extra[0] = 8'h80;
    extra[1] = 8'hA4;
    extra[2] = 8'hFC;
    extra[3] = 8'h5B;
    for (int copy = 0; copy < 2; copy++) begin
      first[copy] = request_count[copy];
      for (int word = 0; word <= COUNTER_LAST + 2; word++) begin
        void'(queue_access(copy, 1'b0, 8'(4 * word), 32'h0));
      end
      for (int number = 0; number < 4; number++) begin
        void'(queue_access(copy, 1'b0, extra[number], 32'h0));
      end
    end
    compare_reads(what, first, status);
    progress($sformatf("%s: register map of both copies checked", what));
  endtask

  // read the ID and the shadow registers of both copies while they run
  task automatic check_configuration(input string what);
    int first [0:1];
    for (int copy = 0; copy < 2; copy++) begin
      first[copy] = request_count[copy];
      void'(queue_access(copy, 1'b0, REG_ID, 32'h0));
      for (int word = CONFIG_FIRST; word <= CONFIG_LAST; word++) begin
        void'(queue_access(copy, 1'b0, 8'(4 * word), 32'h0));
      end
    end
    compare_reads(what, first, 32'h0);
    progress($sformatf("%s: configuration of both copies checked", what));
  endtask

  // rewrite the shadows and try the read-only and unmapped words
  task automatic rewrite_registers();
    for (int copy = 0; copy < 2; copy++) begin
      for (int word = CONFIG_FIRST; word <= CONFIG_LAST; word++) begin
        write_register(copy, 8'(4 * word), $urandom);
      end
      write_register(copy, REG_ID, $urandom);
      write_register(copy, REG_STATUS, $urandom);
      write_register(copy, 8'h38, $urandom);
      write_register(copy, 8'h80, $urandom);
    end
    wait_accesses();
    check_responses("register writes");
  endtask

  // clear every counter with any value
  task automatic clear_counters();
    for (int copy = 0; copy < 2; copy++) begin
      for (int word = COUNTER_FIRST; word <= COUNTER_LAST; word++) begin
        write_register(copy, 8'(4 * word), $urandom);
      end
    end
    wait_accesses();
    check_responses("counter clears");
  endtask

  // ---------------------------------------------------------------------------------------------
  // STATUS probes

  always @(posedge clk) begin
    if (probe_enable && cycle % PROBE_INTERVAL == 0) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (request_done[copy] == request_count[copy] && request_count[copy] < REQUEST_LIMIT - 64) begin
          probe_index.push_back(queue_access(copy, 1'b0, REG_STATUS, 32'h0));
          probe_copy.push_back(copy);
        end
      end
    end
  end

  // Judge each probe against the events around it. The finder is surely busy when an event closed well before
  // the read and its end record left long after it, and surely idle when every closed event had ended before.
  task automatic check_probes();
    int index;
    int copy;
    int issue;
    int answer;
    int running;
    int base;
    bit idle;
    logic [31:0] value;
    while (probe_index.size() > 0) begin
      index = probe_index.pop_front();
      copy = probe_copy.pop_front();
      base = copy * SLOT_EVENTS;
      if (request_abandoned[index]) begin
        continue;
      end
      value = response_data[index];
      issue = access_issue[index];
      answer = access_answer[index];
      if (value[31:4] != 28'h0) begin
        fail($sformatf("%s copy: STATUS 0x%08h has unused bits set", copy_name[copy], value));
      end
      if (value[0] && end_cycle[base] != 0 && end_cycle[base] < issue) begin
        fail($sformatf("%s copy: STATUS 0x%08h at cycle %0d shows a commit pending after the first event ended",
          copy_name[copy], value, answer));
      end
      running = -1;
      idle = 1'b1;
      for (int event_number = 0; event_number < closed_total[copy]; event_number++) begin
        if (close_cycle[base + event_number] <= answer &&
            (end_cycle[base + event_number] == 0 || end_cycle[base + event_number] >= issue)) begin
          idle = 1'b0;
        end
        if (running < 0 && close_cycle[base + event_number] + PROBE_SETTLE <= issue &&
            end_cycle[base + event_number] > answer + probe_margin) begin
          running = event_number;
        end
      end
      if (running >= 0) begin
        probes_busy++;
        if (!value[1] || !(value[2] || value[3])) begin
          fail($sformatf("%s copy: STATUS 0x%08h at cycle %0d while event %0d ran, busy and a bank expected",
            copy_name[copy], value, answer, running));
        end
        if (running + 1 < closed_total[copy] && close_cycle[base + running + 1] + PROBE_SETTLE <= issue) begin
          probes_both++;
          if (!value[2] || !value[3]) begin
            fail($sformatf("%s copy: STATUS 0x%08h at cycle %0d while event %0d ran and event %0d waited",
              copy_name[copy], value, answer, running, running + 1));
          end
        end
      end
      if (idle) begin
        probes_idle++;
        if (value[1]) begin
          fail($sformatf("%s copy: STATUS 0x%08h at cycle %0d shows the finder busy with every event ended",
            copy_name[copy], value, answer));
        end
      end
    end
    progress($sformatf("STATUS probes: %0d while busy, %0d of them with both banks loaded, %0d while idle",
      probes_busy, probes_both, probes_idle));
  endtask

  // ---------------------------------------------------------------------------------------------
  // main sequence

  task automatic wait_traffic(input int limit);
    int start;
    start = cycle;
    while (!copy_finished(WEST) || !copy_finished(EAST) || chain_budget > 0 || chain_flight.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fatal($sformatf("traffic not finished within %0d cycles: west %0d of %0d events, east %0d of %0d, %0d chain records in flight",
          limit, end_head[WEST], event_total[WEST], end_head[EAST], event_total[EAST], chain_flight.size()));
      end
    end
  endtask

  // Send single chain records through the idle pair with credits returned at once, each timed from chain_in to
  // chain_out.
  task automatic time_idle_chain(input int count);
    credit_delay_max = 0;
    credit_hold_period = 0;
    repeat (20) @(posedge clk);
    chain_timed_next = 1'b1;
    for (int number = 0; number < count; number++) begin
      chain_rate_percent = 100;
      chain_budget = 1;
      repeat (PAIR_LATENCY + 14) @(posedge clk);
    end
    chain_timed_next = 1'b0;
    if (chain_flight.size() > 0) begin
      fail($sformatf("%0d timed chain records did not arrive", chain_flight.size()));
    end
    if (chain_timed != count) begin
      fail($sformatf("%0d of %0d timed chain records arrived", chain_timed, count));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets in mid-traffic

  // Nothing moves at a port while the logic behind it is held in reset.
  always @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      if (core_quiet && trk_in_ready[copy] !== 1'b0) begin
        fail($sformatf("%s copy: trk_in_ready is %b during the core reset", copy_name[copy], trk_in_ready[copy]));
      end
      if (core_quiet && (axi_awready[copy] !== 1'b0 || axi_wready[copy] !== 1'b0 || axi_arready[copy] !== 1'b0)) begin
        fail($sformatf("%s copy: an AXI ready is high during the core reset", copy_name[copy]));
      end
    end
    if (core_quiet && (chain_out_valid !== 1'b0 || chain_in_credit !== 1'b0)) begin
      fail($sformatf("chain_out_valid %b, chain_in_credit %b during the core reset", chain_out_valid, chain_in_credit));
    end
  end

  always @(posedge aclk) begin
    for (int copy = 0; copy < 2; copy++) begin
      if (axi_quiet && (axi_awready[copy] !== 1'b0 || axi_wready[copy] !== 1'b0 || axi_arready[copy] !== 1'b0 ||
                        axi_bvalid[copy] !== 1'b0 || axi_rvalid[copy] !== 1'b0)) begin
        fail($sformatf("%s copy: AXI outputs not at rest during the AXI reset", copy_name[copy]));
      end
    end
  end

  // Start both cases again from their first record, as the copies do after a core reset.
  task automatic restart_cases();
    for (int copy = 0; copy < 2; copy++) begin
      feed_line[copy] = 1;
      event_records_fed[copy] = 0;
      event_pions_fed[copy] = 0;
      lambda_head[copy] = 0;
      xi_head[copy] = 0;
      end_head[copy] = 0;
      closed_total[copy] = 0;
      for (int word = CONFIG_FIRST; word <= CONFIG_LAST; word++) begin
        shadow_value[copy][word] = config_reset(word);
      end
      for (int word = COUNTER_FIRST; word <= COUNTER_LAST; word++) begin
        counter_value[copy][word] = 0;
      end
    end
    for (int number = 0; number < 2 * SLOT_EVENTS; number++) begin
      close_cycle[number] = 0;
      end_cycle[number] = 0;
    end
  endtask

  // Wait until both copies are loading an event with pions in it, the copy with the long events while it
  // still finds an earlier one.
  task automatic wait_reset_point(input int long_copy);
    int start;
    int short_copy;
    start = cycle;
    short_copy = 1 - long_copy;
    while (!(closed_total[long_copy] >= 2 && event_records_fed[long_copy] >= 40 &&
             event_pions_fed[short_copy] >= 1 && cycle - pion_fed_cycle[short_copy] >= 3)) begin
      @(posedge clk);
      if (cycle - start > RESET_LIMIT) begin
        fatal("no cycle with both copies loading pions came for the core reset");
      end
    end
    progress($sformatf("core reset with the %s copy %0d records and the %s copy %0d pions into their events",
      copy_name[long_copy], event_records_fed[long_copy], copy_name[short_copy], event_pions_fed[short_copy]));
  endtask

  // Hold rst_n low for its minimum length in mid-traffic, with aresetn high. The row's neighbours are reset
  // with it: the fitter withdraws its records, the west neighbour stops sending and the east one stops
  // returning credits. Records that leave before the core reset acts are still checked. An AXI read is issued
  // during the reset and another in the first cycle after it, and both must wait for the core.
  task automatic core_reset_mid_traffic();
    feed_enable = 1'b0;
    feed_cut = 1'b1;
    chain_budget = 0;
    credits_held = 1'b1;
    #0.001;
    rst_n = 1'b0;
    repeat (RESET_SETTLE) @(posedge clk);
    links_live = 1'b0;
    core_quiet = 1'b1;
    for (int copy = 0; copy < 2; copy++) begin
      void'(queue_access(copy, 1'b0, REG_ID, 32'h0));
    end
    repeat (CORE_RESET_CYCLES - RESET_SETTLE) @(posedge clk);
    #0.001;
    rst_n = 1'b1;
    for (int copy = 0; copy < 2; copy++) begin
      void'(queue_access(copy, 1'b0, REG_ID, 32'h0));
    end
    repeat (RESET_SETTLE - 1) @(posedge clk);
    core_quiet = 1'b0;
    progress($sformatf("core reset released, %0d west and %0d east events ended before it", end_head[WEST],
      end_head[EAST]));

    // both neighbours start again from reset
    restart_cases();
    west_credits = LINK_CREDITS;
    chain_flight.delete();
    chain_flight_edge.delete();
    chain_flight_timed.delete();
    east_outstanding = 0;
    credit_due.delete();
    credits_held = 1'b0;
    feed_cut = 1'b0;
    @(posedge clk);
    links_live = 1'b1;
    wait_accesses();
    check_responses("reads across the core reset");
  endtask

  // Hold aresetn low for its minimum length while both copies find events and an AXI read is in progress.
  // The core goes on, keeps its configuration and counters, and the read is abandoned.
  task automatic axi_reset_mid_traffic();
    int first [0:1];
    probe_enable = 1'b0;
    wait_accesses();
    for (int copy = 0; copy < 2; copy++) begin
      first[copy] = queue_access(copy, 1'b0, REG_ID, 32'h0);
    end
    while (access_state[WEST] == 0 || access_state[EAST] == 0) begin
      @(posedge clk);
    end
    @(posedge aclk);
    #0.001;
    aresetn = 1'b0;
    repeat (3) @(posedge aclk);
    axi_quiet = 1'b1;
    repeat (AXI_RESET_CYCLES - 3) @(posedge aclk);
    #0.001;
    aresetn = 1'b1;
    for (int copy = 0; copy < 2; copy++) begin
      void'(queue_access(copy, 1'b0, REG_ID, 32'h0));
    end
    repeat (2) @(posedge aclk);
    axi_quiet = 1'b0;
    for (int copy = 0; copy < 2; copy++) begin
      if (!request_abandoned[first[copy]]) begin
        fail($sformatf("%s copy: the read in progress at the AXI reset was answered", copy_name[copy]));
      end
    end
    wait_accesses();
    check_responses("reads across the AXI reset");
    check_configuration("after the AXI reset");
    progress($sformatf("AXI reset in mid-traffic, %0d west and %0d east events ended so far", end_head[WEST],
      end_head[EAST]));
    probe_enable = 1'b1;
  endtask

  task automatic choose_run(input string west_case, input string east_case, input int chain_rate,
                            input int credit_delay, input int feed_gap);
    load_case(WEST, west_case);
    load_case(EAST, east_case);
    chain_rate_percent = chain_rate;
    credit_delay_max = credit_delay;
    feed_gap_percent = feed_gap;
  endtask

  initial begin
    run_name = "workload";
    void'($value$plusargs("test=%s", run_name));
    errors = 0;
    watchdog_limit = 100000;
    copy_name[WEST] = "west";
    copy_name[EAST] = "east";
    copy_sector[WEST] = WEST_SECTOR;
    copy_sector[EAST] = EAST_SECTOR;
    feed_enable = 1'b0;
    feed_cut = 1'b0;
    feed_gap_percent = 0;
    links_live = 1'b0;
    credits_held = 1'b0;
    core_quiet = 1'b0;
    axi_quiet = 1'b0;
    west_credits = LINK_CREDITS;
    chain_budget = 0;
    chain_rate_percent = 0;
    chain_number = 0;
    chain_timed_next = 1'b0;
    chain_passed = 0;
    chain_timed = 0;
    east_outstanding = 0;
    credit_delay_max = 0;
    credit_hold_period = 0;
    credit_hold_length = 0;
    east_records = 0;
    restart_cases();
    for (int copy = 0; copy < 2; copy++) begin
      request_count[copy] = 0;
      request_done[copy] = 0;
      access_state[copy] = 0;
      access_wait[copy] = 0;
    end
    probe_enable = 1'b0;
    probe_margin = 400;
    probes_busy = 0;
    probes_both = 0;
    probes_idle = 0;

    // inputs at rest, both resets asserted
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    chain_in_valid = 1'b0;
    chain_in_data = '0;
    chain_out_credit = 1'b0;
    for (int copy = 0; copy < 2; copy++) begin
      trk_in_valid[copy] = 1'b0;
      trk_in_data[copy] = '0;
      trk_in_kind[copy] = 2'd0;
      trk_in_last[copy] = 1'b0;
      axi_awvalid[copy] = 1'b0;
      axi_awaddr[copy] = 8'h0;
      axi_wvalid[copy] = 1'b0;
      axi_wdata[copy] = 32'h0;
      axi_wstrb[copy] = 4'h0;
      axi_bready[copy] = 1'b1;
      axi_arvalid[copy] = 1'b0;
      axi_araddr[copy] = 8'h0;
      axi_rready[copy] = 1'b1;
    end

    // choose the cases and the link behaviour of the run
    case (run_name)
      "workload": choose_run("reference", "random", 10, 3, 0);
      "stall": begin
        choose_run("dense", "directed", 40, 6, 20);
        credit_hold_period = 1500;
        credit_hold_length = 600;
        probe_margin = 1200;
      end
      "swap": choose_run("directed", "dense", 25, 8, 10);
      "vertex": choose_run("vertex", "vertex", 20, 4, 5);
      "crowd": choose_run("crowd", "crowd", 30, 6, 5);
      "reset": choose_run("random", "reference", 15, 5, 10);
      default: fatal($sformatf("unknown test %s", run_name));
    endcase

    // release both resets together after an aclk edge, well past their minimum lengths
    repeat (2 * CORE_RESET_CYCLES + 1) @(posedge clk);
    #0.001;
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (12) @(posedge clk);
    links_live = 1'b1;
    progress("out of reset");

    // check the reset values, then configure both copies
    check_registers("after reset", 32'h0);
    configure_both();

    // Interrupt the first pass with a core reset, then run both cases again from their start.
    if (run_name == "reset") begin
      chain_budget = 300;
      feed_enable = 1'b1;
      wait_reset_point(EAST);
      core_reset_mid_traffic();
      check_registers("after the core reset", 32'h0);
      configure_both();
    end

    // run both cases with chain traffic from the west, probing STATUS
    chain_budget = 300;
    feed_enable = 1'b1;
    probe_enable = 1'b1;
    if (run_name == "reset") begin
      repeat (3000) @(posedge clk);
      axi_reset_mid_traffic();
    end
    wait_traffic(watchdog_limit);
    probe_enable = 1'b0;
    wait_accesses();
    progress($sformatf("west %0d events, east %0d events and %0d chain records arrived, %0d records in all",
      end_head[WEST], end_head[EAST], chain_passed, east_records));
    check_probes();
    if (probes_busy == 0) begin
      fail("no STATUS probe fell inside a running event");
    end

    // pass-through of the idle pair
    time_idle_chain(8);
    progress($sformatf("%0d chain records through the idle pair took %0d cycles each", chain_timed, PAIR_LATENCY));

    // check the counters of the idle copies, then clear them
    for (int copy = 0; copy < 2; copy++) begin
      for (int word = COUNTER_FIRST; word <= COUNTER_LAST; word++) begin
        counter_value[copy][word] = counter_total[copy][word];
      end
    end
    check_registers("after traffic", 32'h0);
    rewrite_registers();
    check_registers("shadows rewritten, counters kept", 32'h0);
    clear_counters();
    check_registers("counters cleared", 32'h0);

    // commit with no event to take it, so it stays pending
    for (int copy = 0; copy < 2; copy++) begin
      write_register(copy, REG_CTRL, 32'h1);
    end
    wait_accesses();
    check_registers("commit with the block idle", 32'h1);

    // nothing more may arrive
    repeat (100) @(posedge clk);
    if (east_outstanding != 0 || credit_due.size() != 0) begin
      fail($sformatf("%0d records still hold a credit at the end", east_outstanding));
    end
    if (west_credits != LINK_CREDITS) begin
      fail($sformatf("west link ends with %0d of %0d credits", west_credits, LINK_CREDITS));
    end
    $display("%s: finished at cycle %0d with %0d errors", run_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
