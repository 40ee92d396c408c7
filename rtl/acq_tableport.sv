// ---------------------------------------------------------------------------
// acq_tableport.sv: port of the Legendre and twiddle SRAM
// ---------------------------------------------------------------------------

module acq_tableport (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_write,
  input  logic [8:0]  ring_address,
  input  logic [63:0] ring_write_data,
  input  logic        replica_read,
  input  logic [8:0]  replica_address,
  input  logic        engine_read,
  input  logic [8:0]  engine_address,

  output logic [63:0] read_data,

  output logic        sram_enable,
  output logic        sram_write,
  output logic        sram_read,
  output logic [8:0]  sram_address,
  output logic [63:0] sram_write_data,
  output logic [63:0] sram_write_mask,
  input  logic [63:0] sram_read_data
);

  logic read_done;

  // Request registers, ring first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_read   <= 1'b0;
    end else begin
      sram_enable <= ring_write | replica_read | engine_read;
      sram_write  <= ring_write;
      sram_read   <= !ring_write & (replica_read | engine_read);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write) begin
      sram_address <= ring_address;
    end else if (replica_read) begin
      sram_address <= replica_address;
    end else begin
      sram_address <= engine_address;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write) begin
      sram_write_data <= ring_write_data;
    end
  end

  // Every table write is a whole word
  assign sram_write_mask = '1;

  // Read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= sram_read_data;
    end
  end

  // Requests never meet, by schedule
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(ring_write && (replica_read || engine_read)))
    else $error("table port: ring write meets a read");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(replica_read && engine_read))
    else $error("table port: replica read meets engine read");

endmodule
