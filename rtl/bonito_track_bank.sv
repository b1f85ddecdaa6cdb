// Track bank

module bonito_track_bank (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic write,
  input logic [7:0] write_addr,
  input logic [127:0] write_data,
  input logic read,
  input logic [7:0] read_addr,
  output logic [127:0] read_data,
  output logic read_valid
);

  logic access_enable;
  logic access_write;
  logic [7:0] access_addr;
  logic [127:0] access_data;
  logic read_at_output;
  logic data_clk;
  logic output_clk;
  logic [63:0] sram_lo_data;
  logic [63:0] sram_hi_data;

  // register the access beside the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_enable <= write | read;
      access_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write | read) begin
      access_addr <= write ? write_addr : read_addr;
    end
  end

  bonito_clock_gate u_data_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data <= write_data;
  end

  // Enable each SRAM only in a cycle that carries an access, so that a read is never repeated.
  bonito_sram_256x64 u_sram_lo (
    .clk(clk),
    .enable(access_enable),
    .write(access_write),
    .addr(access_addr),
    .wdata(access_data[63:0]),
    .rdata(sram_lo_data)
  );

  bonito_sram_256x64 u_sram_hi (
    .clk(clk),
    .enable(access_enable),
    .write(access_write),
    .addr(access_addr),
    .wdata(access_data[127:64]),
    .rdata(sram_hi_data)
  );

  // track a read to the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_output <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_at_output <= access_enable & ~access_write;
      read_valid <= read_at_output;
    end
  end

  // register the read data beside the SRAM pins
  bonito_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_at_output),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= {sram_hi_data, sram_lo_data};
  end

endmodule
