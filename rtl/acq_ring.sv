// ---------------------------------------------------------------------------
// acq_ring.sv: byte ring stages and packet decode
// ---------------------------------------------------------------------------

module acq_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  copy_id,

  input  logic [7:0]  w_ring_data,
  input  logic        w_ring_valid,
  output logic [7:0]  e_ring_data,
  output logic        e_ring_valid,

  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  output logic [7:0]  reg_read_address,
  input  logic [31:0] reg_read_data,

  output logic        table_write,
  output logic [8:0]  table_address,
  output logic [63:0] table_write_data,

  input  logic        busy,
  output logic        load_refused
);

  localparam logic [1:0] OP_WRITE = 2'b00;
  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_TABLE = 2'b10;

  logic        ring_synced;
  logic [7:0]  stage1_data;
  logic        stage1_valid;
  logic [3:0]  stage1_index;
  logic [7:0]  stage2_data;
  logic        stage2_valid;

  logic        header;
  logic        header_match;
  logic        header_addressed;
  logic        write_selected;
  logic        read_selected;
  logic        table_selected;
  logic        replace;
  logic [7:0]  read_byte;
  logic [31:0] read_value;
  logic [63:0] payload;
  logic        table_high;

  // Stage 1, west input register
  // After reset, bytes are dropped until an idle cycle has been seen at the
  // west input, so the tail of a packet cut by the reset never reaches a copy
  // as a header. An idle cycle in the last reset cycle counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_synced <= !w_ring_valid;
    end else begin
      ring_synced <= ring_synced | !w_ring_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= w_ring_valid & ring_synced;
    end
    stage1_data <= w_ring_data;
  end

  // Byte index in the packet, held at 15
  always_ff @(posedge clk) begin
    if (!stage1_valid) begin
      stage1_index <= 4'd0;
    end else if (stage1_index != 4'd15) begin
      stage1_index <= stage1_index + 4'd1;
    end
  end

  // Header decode
  always_comb begin
    header           = stage1_valid & (stage1_index == 4'd0);
    header_match     = stage1_data[1:0] == copy_id;
    header_addressed = stage1_data[5] | header_match;
  end

  always_ff @(posedge clk) begin
    if (header) begin
      write_selected <= (stage1_data[7:6] == OP_WRITE) & header_addressed;
      read_selected  <= (stage1_data[7:6] == OP_READ) & !stage1_data[5] & header_match;
      table_selected <= (stage1_data[7:6] == OP_TABLE) & header_addressed;
    end
  end

  // Address and payload capture
  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_index == 4'd1) begin
      reg_address <= stage1_data;
    end
    if (stage1_valid && stage1_index == 4'd2) begin
      table_high <= stage1_data[0];
    end
    if (stage1_valid) begin
      payload <= {stage1_data, payload[63:8]};
    end
  end

  always_comb begin
    reg_write_data   = payload[63:32];
    table_address    = {table_high, reg_address};
    table_write_data = payload;
    reg_read_address = stage1_data;
  end

  // Write and load pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write    <= 1'b0;
      table_write  <= 1'b0;
      load_refused <= 1'b0;
    end else begin
      reg_write    <= stage1_valid & (stage1_index == 4'd5) & write_selected;
      table_write  <= stage1_valid & (stage1_index == 4'd10) & table_selected & !busy;
      load_refused <= stage1_valid & (stage1_index == 4'd10) & table_selected & busy;
    end
  end

  // Register read
  // The value is sampled with the address byte in stage 1 and replaces
  // payload bytes 2 to 5 on their way into stage 2.
  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_index == 4'd1 && read_selected) begin
      read_value <= reg_read_data;
    end
  end

  always_comb begin
    replace = read_selected & (stage1_index >= 4'd2) & (stage1_index <= 4'd5);
    case (stage1_index[1:0])
      2'd2:    read_byte = read_value[7:0];
      2'd3:    read_byte = read_value[15:8];
      2'd0:    read_byte = read_value[23:16];
      default: read_byte = read_value[31:24];
    endcase
  end

  // Stages 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      e_ring_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      e_ring_valid <= stage2_valid;
    end
    stage2_data <= replace ? read_byte : stage1_data;
    e_ring_data <= stage2_data;
  end

endmodule
