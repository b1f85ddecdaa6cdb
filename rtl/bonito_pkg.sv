// Bonito-HCF shared constants

package bonito_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int MULT_STAGES = 3;
  localparam int LANE_DEPTH = 9;
  localparam int MASS_DEPTH = 7;
  localparam int CHAIN_CREDITS = 8;
  localparam int MAX_LAMBDAS = 64;

  // track kinds
  localparam logic [1:0] KIND_PROTON = 2'd0;
  localparam logic [1:0] KIND_PION = 2'd1;
  localparam logic [1:0] KIND_OTHER = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  // record types
  localparam logic [1:0] RECORD_LAMBDA = 2'd0;
  localparam logic [1:0] RECORD_XI = 2'd1;
  localparam logic [1:0] RECORD_END = 2'd2;

  // register addresses (byte address bits 7:2)
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_SECTOR = 6'h03;
  localparam logic [5:0] REG_LAM_DCA2 = 6'h04;
  localparam logic [5:0] REG_LAM_ZLO = 6'h05;
  localparam logic [5:0] REG_LAM_ZHI = 6'h06;
  localparam logic [5:0] REG_LAM_M2LO = 6'h07;
  localparam logic [5:0] REG_LAM_M2HI = 6'h08;
  localparam logic [5:0] REG_XI_DCA2 = 6'h09;
  localparam logic [5:0] REG_XI_ZLO = 6'h0A;
  localparam logic [5:0] REG_XI_ZHI = 6'h0B;
  localparam logic [5:0] REG_XI_M2LO = 6'h0C;
  localparam logic [5:0] REG_XI_M2HI = 6'h0D;
  localparam logic [5:0] REG_EVENTS = 6'h10;
  localparam logic [5:0] REG_OTHER = 6'h11;
  localparam logic [5:0] REG_OVERFLOW = 6'h12;
  localparam logic [5:0] REG_LAMBDA_DROPPED = 6'h13;
  localparam logic [5:0] REG_LAMBDAS = 6'h14;
  localparam logic [5:0] REG_XIS = 6'h15;

  localparam logic [31:0] BLOCK_ID = 32'h4243_0001;

endpackage
