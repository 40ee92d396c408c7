// ---------------------------------------------------------------------------
// acq_smoke_tb.sv: whole-macro smoke run of one search
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module acq_smoke_tb;

  localparam int TABLE_WORDS = 512;
  localparam int BEAT_LIMIT  = 131072;
  localparam int RUN_LIMIT   = 2000000;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // =========================================================================
  // Macro
  // =========================================================================

  logic [7:0]  scan_out;
  logic [31:0] w_smp_data;
  logic        w_smp_valid;
  logic        w_smp_first;
  logic        w_smp_ready;
  logic [7:0]  w_ring_data;
  logic        w_ring_valid;
  logic [31:0] e_smp_data;
  logic        e_smp_valid;
  logic        e_smp_first;
  logic [7:0]  e_ring_data;
  logic        e_ring_valid;

  acq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .copy_id      (2'd0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .w_smp_data   (w_smp_data),
    .w_smp_valid  (w_smp_valid),
    .w_smp_first  (w_smp_first),
    .w_smp_ready  (w_smp_ready),
    .w_ring_data  (w_ring_data),
    .w_ring_valid (w_ring_valid),
    .e_smp_data   (e_smp_data),
    .e_smp_valid  (e_smp_valid),
    .e_smp_first  (e_smp_first),
    .e_smp_ready  (1'b1),
    .e_ring_data  (e_ring_data),
    .e_ring_valid (e_ring_valid)
  );

  int errors;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // =========================================================================
  // Ring
  // =========================================================================

  // Every packet leaves on the east side, so the last one seen there holds
  // the answer of a read.
  logic [7:0] east_packet [16];
  logic [7:0] east_last [16];
  int         east_length;
  int         east_packets;
  int         sent_packets;

  always @(posedge clk) begin
    if (e_ring_valid) begin
      east_packet[east_length] <= e_ring_data;
      east_length              <= east_length + 1;
    end else if (east_length != 0) begin
      east_last    <= east_packet;
      east_length  <= 0;
      east_packets <= east_packets + 1;
    end
  end

  task automatic send_packet(logic [7:0] bytes [16], int length);
    for (int k = 0; k < length; k++) begin
      w_ring_data  = bytes[k];
      w_ring_valid = 1'b1;
      @(posedge clk);
      #1;
    end
    w_ring_valid = 1'b0;
    w_ring_data  = 8'h00;
    @(posedge clk);
    #1;
    sent_packets++;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    logic [7:0] bytes [16];
    bytes[0] = 8'h00;
    bytes[1] = address;
    for (int k = 0; k < 4; k++) begin
      bytes[2 + k] = value[8*k +: 8];
    end
    send_packet(bytes, 6);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [7:0] bytes [16];
    int waited;
    bytes[0] = 8'h40;
    bytes[1] = address;
    for (int k = 2; k < 6; k++) begin
      bytes[k] = 8'h00;
    end
    send_packet(bytes, 6);
    waited = 0;
    while (east_packets < sent_packets && waited < 20) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (east_packets != sent_packets) begin
      $error("read of register %02h: %0d packets sent, %0d seen on the east side",
             address, sent_packets, east_packets);
      errors++;
    end
    value = {east_last[5], east_last[4], east_last[3], east_last[2]};
  endtask

  task automatic write_table(int address, logic [63:0] word);
    logic [7:0] bytes [16];
    bytes[0] = 8'h80;
    bytes[1] = address[7:0];
    bytes[2] = {7'd0, address[8]};
    for (int k = 0; k < 8; k++) begin
      bytes[3 + k] = word[8*k +: 8];
    end
    send_packet(bytes, 11);
  endtask

  // =========================================================================
  // Sample stream, copy 0 rule: a beat moves when valid and ready meet
  // =========================================================================

  logic [32:0] beats [BEAT_LIMIT];
  int          beat_count;
  int          beat_index;
  logic        streaming;

  always @(posedge clk) begin
    if (streaming && w_smp_valid && w_smp_ready) begin
      beat_index <= beat_index + 1;
    end
  end

  always_comb begin
    w_smp_valid = streaming && beat_index < beat_count;
    w_smp_first = w_smp_valid && beats[beat_index][32];
    w_smp_data  = w_smp_valid ? beats[beat_index][31:0] : 32'd0;
  end

  // =========================================================================
  // Run
  // =========================================================================

  logic [63:0] table_words [TABLE_WORDS];
  logic [31:0] config_words [15];
  logic [31:0] status;
  logic [31:0] value;
  string       case_name;
  int          waited;

  task automatic expect_register(string name, logic [7:0] address, logic [31:0] expected);
    logic [31:0] actual;
    read_register(address, actual);
    if (actual != expected) begin
      $error("%s: %08h, expected %08h", name, actual, expected);
      errors++;
    end else begin
      $display("%s: %08h", name, actual);
    end
  endtask

  // One search of a case, optionally cut by STOP after stop_after cycles
  task automatic run_case(string name, int stop_after);
    $readmemh({"tests/cases/", name, ".cfg.hex"}, config_words);
    $readmemh({"tests/cases/", name, ".beats.hex"}, beats);
    streaming  = 1'b0;
    beat_index = 0;
    beat_count = int'(config_words[7]);
    for (int r = 0; r < 7; r++) begin
      write_register(8'(r + 1), config_words[r]);
    end
    expect_register("CONFIG", 8'h01, config_words[0]);
    write_register(8'h00, 32'h0000_0001);
    streaming = 1'b1;
    $display("%s: search started at cycle %0d", name, cycle);

    if (stop_after > 0) begin
      repeat (stop_after) @(posedge clk);
      #1;
      write_register(8'h00, 32'h0000_0002);
      repeat (4) @(posedge clk);
      #1;
      read_register(8'h08, status);
      $display("%s: STATUS %08h after STOP at cycle %0d", name, status, cycle);
      if (status[5:0] != 6'h20) begin
        $error("STATUS flags %02h after STOP, expected 20", status[5:0]);
        errors++;
      end
      write_register(8'h00, 32'h0000_0004);
      expect_register("STATUS after CLEAR", 8'h08, {status[31:16], 16'h0000});
      return;
    end

    waited = 0;
    status = 32'd1;
    while (status[0] && waited < RUN_LIMIT) begin
      repeat (500) @(posedge clk);
      #1;
      waited += 500;
      read_register(8'h08, status);
    end
    $display("%s: search ended at cycle %0d, STATUS %08h, %0d of %0d beats sent",
             name, cycle, status, beat_index, beat_count);
    if (status[5:0] != config_words[14][5:0]) begin
      $error("STATUS flags %02h, expected %02h", status[5:0], config_words[14][5:0]);
      errors++;
    end
    if (32'(status[31:16]) != config_words[13]) begin
      $error("blocks completed %0d, expected %0d", status[31:16], config_words[13]);
      errors++;
    end

    expect_register("PEAK1_LAG", 8'h09, config_words[8]);
    expect_register("PEAK1_VALUE", 8'h0A, config_words[9]);
    expect_register("PEAK2_LAG", 8'h0B, config_words[10]);
    expect_register("PEAK2_VALUE", 8'h0C, config_words[11]);
    expect_register("WINDOW_SUM", 8'h0D, config_words[12]);
    read_register(8'h0F, value);
    $display("BLOCK_CYCLES: %0d", value[15:0]);
    read_register(8'h10, value);
    $display("TRANSFORM_CYCLES: %0d", value[15:0]);
  endtask

  string second_name;
  int    stop_after;

  initial begin
    errors       = 0;
    cycle        = 0;
    rst_n        = 1'b0;
    w_ring_valid = 1'b0;
    w_ring_data  = 8'h00;
    streaming    = 1'b0;
    beat_index   = 0;
    beat_count   = 0;
    east_length  = 0;
    east_packets = 0;
    sent_packets = 0;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "avg1";
    end
    if (!$value$plusargs("case2=%s", second_name)) begin
      second_name = "";
    end
    if (!$value$plusargs("stop=%d", stop_after)) begin
      stop_after = 0;
    end
    $readmemh("tests/cases/table.hex", table_words);
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;

    // Edge outputs are known once reset has ended
    if ($isunknown({w_smp_ready, e_smp_valid, e_ring_valid, scan_out})) begin
      $error("unknown edge output after reset");
      errors++;
    end
    repeat (2) @(posedge clk);
    #1;

    // Identity and table load
    expect_register("IDENT", 8'h0E, 32'hAC01_0200);
    for (int w = 0; w < TABLE_WORDS; w++) begin
      write_table(w, table_words[w]);
    end
    $display("table loaded at cycle %0d", cycle);

    // Searches
    if (stop_after > 0) begin
      run_case(case_name, stop_after);
    end
    run_case(case_name, 0);
    if (second_name != "") begin
      run_case(second_name, 0);
    end

    if (errors == 0) begin
      $display("acq_smoke_tb PASS");
    end else begin
      $fatal(1, "acq_smoke_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
