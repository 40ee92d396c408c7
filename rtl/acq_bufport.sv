// ---------------------------------------------------------------------------
// acq_bufport.sv: work-buffer port of one SRAM pair
// ---------------------------------------------------------------------------

module acq_bufport (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             select,

  input  logic [1:0]       engine_enable,
  input  logic [1:0]       engine_write,
  input  logic [1:0][7:0]  engine_address,
  input  logic [1:0][63:0] engine_write_data,
  input  logic [1:0][63:0] engine_write_mask,

  input  logic [1:0]       client_enable,
  input  logic [1:0]       client_write,
  input  logic [1:0][7:0]  client_address,
  input  logic [1:0][63:0] client_write_data,
  input  logic [1:0][63:0] client_write_mask,

  output logic [1:0][63:0] read_data,

  output logic [1:0]       sram_enable,
  output logic [1:0]       sram_write,
  output logic [1:0]       sram_read,
  output logic [1:0][7:0]  sram_address,
  output logic [1:0][63:0] sram_write_data,
  output logic [1:0][63:0] sram_write_mask,
  input  logic [1:0][63:0] sram_read_data
);

  logic [1:0] read_done;

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write  <= '0;
      sram_read   <= '0;
    end else if (select) begin
      sram_enable <= client_enable;
      sram_write  <= client_enable & client_write;
      sram_read   <= client_enable & ~client_write;
    end else begin
      sram_enable <= engine_enable;
      sram_write  <= engine_enable & engine_write;
      sram_read   <= engine_enable & ~engine_write;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      sram_address    <= client_address;
      sram_write_data <= client_write_data;
      sram_write_mask <= client_write_mask;
    end else begin
      sram_address    <= engine_address;
      sram_write_data <= engine_write_data;
      sram_write_mask <= engine_write_mask;
    end
  end

  // Read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (read_done[m]) begin
        read_data[m] <= sram_read_data[m];
      end
    end
  end

endmodule
