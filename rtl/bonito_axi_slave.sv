// AXI4-Lite slave

module bonito_axi_slave (
  input logic aclk,
  input logic axi_rst_n,
  input logic core_early_rst_n,
  input logic core_rst_n,
  input logic axi_awvalid,
  output logic axi_awready,
  // the two low address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [7:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic axi_wvalid,
  output logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input logic axi_bready,
  output logic [1:0] axi_bresp,
  input logic axi_arvalid,
  output logic axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [7:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic req_toggle,
  output logic req_write,
  output logic [5:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0] req_wstrb,
  input logic ack_toggle,
  input logic [31:0] ack_rdata
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_ADDRESS,
    WAIT_CORE,
    RESPOND
  } state_e;

  state_e state;
  logic core_live;
  logic response_taken;
  logic handshake;

  // The core resets come from clk registers and are sampled here directly, because aclk is a
  // synchronous half-rate clock.
  assign core_live = core_early_rst_n & core_rst_n;
  assign response_taken = (axi_rvalid & axi_rready) | (axi_bvalid & axi_bready);

  // A master that is reset drops its valid before the slave's own reset arrives, so an access acts
  // only when valid is still high at the edge where ready is.
  assign handshake = (state == READ_ADDRESS) ? axi_arvalid : (axi_awvalid & axi_wvalid);

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
      axi_rdata <= 32'd0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
    end else begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;

      case (state)
        // accept one access, a read ahead of a write
        IDLE: begin
          if (core_live && axi_arvalid) begin
            axi_arready <= 1'b1;
            state <= READ_ADDRESS;
          end else if (core_live && axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state <= WRITE_ADDRESS;
          end
        end

        // Complete the handshake at this edge. An access that meets the early core reset here is
        // answered at once and never sent to the core.
        READ_ADDRESS,
        WRITE_ADDRESS: begin
          req_write <= state == WRITE_ADDRESS;
          if (!handshake) begin
            state <= IDLE;
          end else if (!core_early_rst_n) begin
            axi_rvalid <= state == READ_ADDRESS;
            axi_bvalid <= state == WRITE_ADDRESS;
            axi_rresp <= RESPONSE_SLVERR;
            axi_bresp <= RESPONSE_SLVERR;
            axi_rdata <= 32'd0;
            state <= RESPOND;
          end else begin
            req_toggle <= ~req_toggle;
            state <= WAIT_CORE;
          end
        end

        // wait for the acknowledge, or fail the access when the core enters reset
        WAIT_CORE: begin
          if (!core_early_rst_n) begin
            axi_rvalid <= ~req_write;
            axi_bvalid <= req_write;
            axi_rresp <= RESPONSE_SLVERR;
            axi_bresp <= RESPONSE_SLVERR;
            axi_rdata <= 32'd0;
            state <= RESPOND;
          end else if (ack_toggle == req_toggle) begin
            axi_rvalid <= ~req_write;
            axi_bvalid <= req_write;
            axi_rresp <= RESPONSE_OKAY;
            axi_bresp <= RESPONSE_OKAY;
            axi_rdata <= req_write ? 32'd0 : ack_rdata;
            state <= RESPOND;
          end
        end

        // hold the response until the master takes it
        RESPOND: begin
          if (response_taken) begin
            axi_rvalid <= 1'b0;
            axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Clear the request toggle while the core is in early reset, because the core side clears its
      // copy then too.
      if (!core_early_rst_n) begin
        req_toggle <= 1'b0;
      end
    end
  end

  // hold the request until its response
  always_ff @(posedge aclk) begin
    if (state == READ_ADDRESS) begin
      req_addr <= axi_araddr[7:2];
    end else if (state == WRITE_ADDRESS) begin
      req_addr <= axi_awaddr[7:2];
      req_wdata <= axi_wdata;
      req_wstrb <= axi_wstrb;
    end
  end

endmodule
