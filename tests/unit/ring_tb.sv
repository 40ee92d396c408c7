// ---------------------------------------------------------------------------
// ring_tb.sv: four abutted byte rings, packets and resets
// ---------------------------------------------------------------------------

module ring_tb;

  localparam int COPIES = 4;
  localparam int CYCLES = 4000;

  typedef logic [7:0] byte_list [$];

  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  // Link k enters copy k; link COPIES leaves the last copy
  logic [7:0] link_data [COPIES+1];
  logic       link_valid [COPIES+1];

  // Stimulus by cycle
  logic [7:0]        schedule_data [CYCLES];
  logic              schedule_valid [CYCLES];
  logic [COPIES-1:0] schedule_reset [CYCLES];
  logic [COPIES-1:0] schedule_busy [CYCLES];

  logic [COPIES-1:0] rst_n;
  logic [COPIES-1:0] rst_q1;
  logic [COPIES-1:0] rst_q2;
  logic [COPIES-1:0] busy;

  // Register files and tables seen through the ring, and their expected state
  logic [31:0] registers [COPIES][256];
  logic [63:0] tables [COPIES][512];
  int          refused [COPIES];
  logic [31:0] expected_registers [COPIES][256];
  logic [63:0] expected_tables [COPIES][512];
  int          expected_refused [COPIES];

  // Packets leaving the last copy
  byte_list    east_packet;
  byte_list    east_packets [$];
  int          east_start [$];
  int          east_first_cycle;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle  <= cycle + 1;
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
  end

  always @(negedge clk) begin
    link_valid[0] = schedule_valid[cycle];
    link_data[0]  = schedule_data[cycle];
    rst_n         = ~schedule_reset[cycle];
    busy          = schedule_busy[cycle];
  end

  // =========================================================================
  // Copies and their reference model
  // =========================================================================

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy

    logic        reg_write;
    logic [7:0]  reg_address;
    logic [31:0] reg_write_data;
    logic [7:0]  reg_read_address;
    logic [31:0] reg_read_data;
    logic        table_write;
    logic [8:0]  table_address;
    logic [63:0] table_write_data;
    logic        load_refused;

    acq_ring u_dut (
      .clk              (clk),
      .rst_n            (rst_q2[copy]),
      .copy_id          (2'(copy)),
      .w_ring_data      (link_data[copy]),
      .w_ring_valid     (link_valid[copy]),
      .e_ring_data      (link_data[copy+1]),
      .e_ring_valid     (link_valid[copy+1]),
      .reg_write        (reg_write),
      .reg_address      (reg_address),
      .reg_write_data   (reg_write_data),
      .reg_read_address (reg_read_address),
      .reg_read_data    (reg_read_data),
      .table_write      (table_write),
      .table_address    (table_address),
      .table_write_data (table_write_data),
      .busy             (busy[copy]),
      .load_refused     (load_refused)
    );

    assign reg_read_data = registers[copy][reg_read_address];

    always @(posedge clk) begin
      if (reg_write === 1'b1) begin
        registers[copy][reg_address] <= reg_write_data;
      end
      if (table_write === 1'b1) begin
        tables[copy][table_address] <= table_write_data;
      end
      if (load_refused === 1'b1) begin
        refused[copy]++;
      end
    end

    // Reference model, written from the packet rules
    logic        seen_idle = 1'b0;
    logic        previous_taken = 1'b0;
    int          index;
    logic [7:0]  header;
    logic [7:0]  address;
    logic        address_high;
    logic [63:0] payload;
    logic [31:0] read_value;
    logic        read_pending = 1'b0;
    logic [2:0]  pipe_valid = '0;
    logic [7:0]  pipe_data [3];
    logic [1:0]  write_due = '0;
    logic [1:0]  table_due = '0;
    logic [1:0]  refuse_due = '0;
    logic        table_pending = 1'b0;
    logic [31:0] write_data_due [2];
    logic [7:0]  write_address_due [2];
    logic [63:0] table_data_due [2];
    logic [8:0]  table_address_due [2];
    logic        table_due_next = 1'b0;

    always @(posedge clk) begin
      logic       in_reset;
      logic       taken;
      logic       match;
      logic       addressed;
      logic [7:0] forwarded;

      in_reset = rst_q2[copy] !== 1'b1;

      // East output and pulses against the model, from the first reset on
      if (cycle >= 4 && pipe_valid[2] !== link_valid[copy+1]
          || (pipe_valid[2] && pipe_data[2] !== link_data[copy+1])) begin
        errors++;
        $error("copy %0d: east byte %b/%h, expected %b/%h", copy,
               link_valid[copy+1], link_data[copy+1], pipe_valid[2], pipe_data[2]);
      end
      if (write_due[1] !== (reg_write === 1'b1)
          || (write_due[1] && (reg_address !== write_address_due[1]
                               || reg_write_data !== write_data_due[1]))) begin
        errors++;
        $error("copy %0d: register write %b %h %h, expected %b %h %h", copy,
               reg_write, reg_address, reg_write_data,
               write_due[1], write_address_due[1], write_data_due[1]);
      end
      if (table_due[1] !== (table_write === 1'b1) || refuse_due[1] !== (load_refused === 1'b1)
          || (table_due[1] && (table_address !== table_address_due[1]
                               || table_write_data !== table_data_due[1]))) begin
        errors++;
        $error("copy %0d: table write %b refused %b, expected %b %b", copy,
               table_write, load_refused, table_due[1], refuse_due[1]);
      end

      if (cycle >= 4 && $isunknown({link_valid[copy+1], reg_write, table_write, load_refused})) begin
        errors++;
        $error("copy %0d: control output unknown after reset", copy);
      end

      // A read samples the register in the cycle after its address byte
      if (read_pending) begin
        read_value = registers[copy][address];
      end

      taken     = link_valid[copy] === 1'b1 && !in_reset && seen_idle;
      forwarded = link_data[copy];
      table_pending = 1'b0;
      write_due = {write_due[0], 1'b0};
      table_due = {table_due[0], 1'b0};
      refuse_due = {refuse_due[0], 1'b0};
      write_data_due[1]    = write_data_due[0];
      write_address_due[1] = write_address_due[0];
      table_data_due[1]    = table_data_due[0];
      table_address_due[1] = table_address_due[0];

      if (taken) begin
        index = previous_taken ? ((index < 15) ? index + 1 : 15) : 0;
        if (index == 0) begin
          header = link_data[copy];
        end
        if (index == 1) begin
          address = link_data[copy];
        end
        if (index == 2) begin
          address_high = link_data[copy][0];
        end
        payload = {link_data[copy], payload[63:8]};
        match     = header[1:0] == copy;
        addressed = header[5] || match;
        if (header[7:6] == 2'b01 && !header[5] && match && index >= 2 && index <= 5) begin
          forwarded = read_value[8 * (index - 2) +: 8];
        end
        if (header[7:6] == 2'b00 && addressed && index == 5) begin
          write_due[0]         = 1'b1;
          write_address_due[0] = address;
          write_data_due[0]    = payload[63:32];
        end
        if (header[7:6] == 2'b10 && addressed && index == 10) begin
          table_pending        = 1'b1;
          table_address_due[0] = {address_high, address};
          table_data_due[0]    = payload;
        end
      end
      read_pending = taken && index == 1 && header[7:6] == 2'b01 && !header[5] && header[1:0] == copy;

      // The table write or refusal follows busy in the cycle after the last byte
      if (table_due_next) begin
        table_due[1]  = !busy[copy];
        refuse_due[1] = busy[copy];
      end
      table_due_next <= table_pending;

      previous_taken = taken;
      seen_idle      = in_reset ? link_valid[copy] !== 1'b1 : seen_idle || link_valid[copy] !== 1'b1;

      // Three register stages, all cleared by a reset cycle
      if (in_reset) begin
        pipe_valid = '0;
        write_due  = '0;
        table_due  = '0;
        refuse_due = '0;
      end else begin
        pipe_valid   = {pipe_valid[1:0], taken};
        pipe_data[2] = pipe_data[1];
        pipe_data[1] = pipe_data[0];
        pipe_data[0] = forwarded;
      end
    end

  end

  // Packets at the east end of the chain
  always @(posedge clk) begin
    if (link_valid[COPIES] === 1'b1) begin
      if (east_packet.size() == 0) begin
        east_first_cycle = cycle;
      end
      east_packet.push_back(link_data[COPIES]);
    end else if (east_packet.size() != 0) begin
      east_packets.push_back(east_packet);
      east_start.push_back(east_first_cycle);
      east_packet = {};
    end
  end

  // =========================================================================
  // Packets and checks
  // =========================================================================

  function automatic byte_list write_packet(input logic broadcast, input logic [1:0] id,
                                            input logic [7:0] address, input logic [31:0] data);
    return '{{2'b00, broadcast, 3'b000, id}, address,
             data[7:0], data[15:8], data[23:16], data[31:24]};
  endfunction

  function automatic byte_list read_packet(input logic broadcast, input logic [1:0] id,
                                           input logic [7:0] address);
    return '{{2'b01, broadcast, 3'b000, id}, address, 8'h00, 8'h00, 8'h00, 8'h00};
  endfunction

  function automatic byte_list table_packet(input logic broadcast, input logic [1:0] id,
                                            input logic [8:0] address, input logic [63:0] data);
    byte_list bytes;
    bytes = '{{2'b10, broadcast, 3'b000, id}, address[7:0], {7'h55, address[8]}};
    for (int k = 0; k < 8; k++) begin
      bytes.push_back(data[8 * k +: 8]);
    end
    return bytes;
  endfunction

  task automatic put_packet(input int start, input byte_list bytes);
    if (start <= cycle + 1) begin
      errors++;
      $error("packet scheduled for cycle %0d, already past", start);
    end
    foreach (bytes[k]) begin
      schedule_valid[start + k] = 1'b1;
      schedule_data[start + k]  = bytes[k];
    end
  endtask

  task automatic put_reset(input int copy, input int low, input int high);
    for (int c = low; c < high; c++) begin
      schedule_reset[c][copy] = 1'b1;
    end
  endtask

  task automatic put_busy(input int copy, input int low, input int high);
    for (int c = low; c < high; c++) begin
      schedule_busy[c][copy] = 1'b1;
    end
  endtask

  task automatic run_until(input int last_cycle);
    while (cycle < last_cycle) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_write(input int copy, input logic [7:0] address, input logic [31:0] data);
    expected_registers[copy][address] = data;
  endtask

  task automatic check_state(input string step);
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int address = 0; address < 256; address++) begin
        if (registers[copy][address] !== expected_registers[copy][address]) begin
          errors++;
          $error("%s: copy %0d register %h is %h, expected %h", step, copy, address,
                 registers[copy][address], expected_registers[copy][address]);
        end
      end
      for (int address = 0; address < 512; address++) begin
        if (tables[copy][address] !== expected_tables[copy][address]) begin
          errors++;
          $error("%s: copy %0d table word %h is %h, expected %h", step, copy, address,
                 tables[copy][address], expected_tables[copy][address]);
        end
      end
      if (refused[copy] != expected_refused[copy]) begin
        errors++;
        $error("%s: copy %0d refused %0d loads, expected %0d", step, copy,
               refused[copy], expected_refused[copy]);
      end
    end
  endtask

  // The last packet out of the chain, and the cycle it started in
  task automatic check_east(input string step, input int start, input byte_list bytes);
    byte_list seen;
    if (east_packets.size() == 0) begin
      errors++;
      $error("%s: no packet left the chain", step);
      return;
    end
    seen = east_packets[$];
    if (seen != bytes || east_start[$] != start + 3 * COPIES) begin
      errors++;
      $error("%s: packet %p at cycle %0d, expected %p at cycle %0d", step,
             seen, east_start[$], bytes, start + 3 * COPIES);
    end
  endtask

  // =========================================================================
  // Test sequence
  // =========================================================================

  initial begin
    int         start;
    int         low;
    int         high;
    byte_list   bytes;
    logic [31:0] value;

    for (int c = 0; c < CYCLES; c++) begin
      schedule_valid[c] = 1'b0;
      schedule_data[c]  = 8'h00;
      schedule_reset[c] = '0;
      schedule_busy[c]  = '0;
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int address = 0; address < 256; address++) begin
        registers[copy][address]          = 32'h0;
        expected_registers[copy][address] = 32'h0;
      end
      for (int address = 0; address < 512; address++) begin
        tables[copy][address]          = 64'h0;
        expected_tables[copy][address] = 64'h0;
      end
      refused[copy]          = 0;
      expected_refused[copy] = 0;
    end

    // Reset of every copy and a packet in the first cycle after it
    for (int copy = 0; copy < COPIES; copy++) begin
      put_reset(copy, 0, 6);
    end
    put_packet(8, write_packet(1'b1, 2'd0, 8'h05, 32'h1234_5678));
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_write(copy, 8'h05, 32'h1234_5678);
    end
    run_until(40);
    check_state("first packet after reset");

    // Addressed writes, back to back with one idle cycle
    start = cycle + 4;
    for (int copy = 0; copy < COPIES; copy++) begin
      put_packet(start, write_packet(1'b0, 2'(copy), 8'h02, 32'hA000_0000 + copy));
      expect_write(copy, 8'h02, 32'hA000_0000 + copy);
      start += 7;
    end
    run_until(start + 20);
    check_state("addressed writes");

    // Addressed reads replace the payload, broadcast reads pass unchanged
    start = cycle + 4;
    for (int copy = 0; copy < COPIES; copy++) begin
      put_packet(start, read_packet(1'b0, 2'(copy), 8'h02));
      run_until(start + 20);
      value = 32'hA000_0000 + copy;
      check_east("addressed read", start,
                 '{{6'b010000, 2'(copy)}, 8'h02, value[7:0], value[15:8], value[23:16], value[31:24]});
      start = cycle + 4;
    end
    bytes = '{8'h61, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44};
    put_packet(start, bytes);
    run_until(start + 20);
    check_east("broadcast read", start, bytes);
    start = cycle + 4;

    // Write then read of one register with a single idle cycle between
    put_packet(start, write_packet(1'b0, 2'd2, 8'h07, 32'h0BAD_F00D));
    put_packet(start + 7, read_packet(1'b0, 2'd2, 8'h07));
    expect_write(2, 8'h07, 32'h0BAD_F00D);
    run_until(start + 30);
    check_east("write then read", start + 7, '{8'h42, 8'h07, 8'h0D, 8'hF0, 8'hAD, 8'h0B});
    check_state("write then read");
    start = cycle + 4;

    // Bytes after byte 5 are forwarded and ignored
    bytes = write_packet(1'b1, 2'd0, 8'h09, 32'h0102_0304);
    bytes.push_back(8'hEE);
    bytes.push_back(8'hEE);
    put_packet(start, bytes);
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_write(copy, 8'h09, 32'h0102_0304);
    end
    run_until(start + 30);
    check_east("long write", start, bytes);
    check_state("long write");
    start = cycle + 4;

    // Cut packets change nothing; a cut read keeps what was replaced
    for (int length = 1; length <= 5; length++) begin
      bytes = write_packet(1'b1, 2'd0, 8'h05, 32'hDEAD_0000 + length);
      bytes = bytes[0:length-1];
      put_packet(start, bytes);
      start += length + 2;
    end
    for (int length = 1; length <= 10; length++) begin
      bytes = table_packet(1'b1, 2'd0, 9'(256 + length), 64'hFEED_0000_0000_0000 + 64'(length));
      bytes = bytes[0:length-1];
      put_packet(start, bytes);
      start += length + 2;
    end
    run_until(start + 20);
    check_state("cut packets");
    start = cycle + 4;
    bytes = read_packet(1'b0, 2'd1, 8'h02);
    put_packet(start, bytes[0:3]);
    run_until(start + 20);
    check_east("cut read", start, '{8'h41, 8'h02, 8'h01, 8'h00});
    start = cycle + 4;

    // Table writes, broadcast and addressed, and a refusal while busy
    put_packet(start, table_packet(1'b1, 2'd0, 9'h1A5, 64'h0123_4567_89AB_CDEF));
    for (int copy = 0; copy < COPIES; copy++) begin
      expected_tables[copy][9'h1A5] = 64'h0123_4567_89AB_CDEF;
    end
    start += 13;
    put_packet(start, table_packet(1'b0, 2'd2, 9'h0A0, 64'h1111_2222_3333_4444));
    expected_tables[2][9'h0A0] = 64'h1111_2222_3333_4444;
    start += 13;
    put_packet(start, table_packet(1'b1, 2'd0, 9'h0A1, 64'h5555_6666_7777_8888));
    put_busy(1, start, start + 40);
    for (int copy = 0; copy < COPIES; copy++) begin
      if (copy == 1) begin
        expected_refused[copy]++;
      end else begin
        expected_tables[copy][9'h0A1] = 64'h5555_6666_7777_8888;
      end
    end
    start += 13;
    run_until(start + 40);
    check_state("table writes");
    start = cycle + 4;

    // Reserved operation, forwarded and ignored
    put_packet(start, '{8'hE0, 8'h05, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09});
    run_until(start + 30);
    check_state("reserved operation");
    start = cycle + 4;

    // Copy 1 reset while a long packet passes (R7). Every tail byte looks
    // like a broadcast write header, so a copy that decoded the tail would
    // write register 0x20.
    bytes = '{8'hE0};
    for (int k = 0; k < 24; k++) begin
      bytes.push_back(8'h20);
    end
    put_packet(start, bytes);
    put_reset(1, start + 8, start + 11);
    run_until(start + 50);
    check_state("reset under a long packet");
    start = cycle + 4;
    put_packet(start, write_packet(1'b1, 2'd0, 8'h06, 32'h600D_0001));
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_write(copy, 8'h06, 32'h600D_0001);
    end
    run_until(start + 30);
    check_state("packet after a reset under a long packet");
    start = cycle + 4;

    // Copy 1 reset cuts a write to copy 3, and a broadcast write reaches
    // copy 1 in the first cycle after its reset
    low  = start + 10;
    high = low + 3;
    put_reset(1, low, high);
    put_packet(low - 6, write_packet(1'b0, 2'd3, 8'h06, 32'hBAD0_0003));
    put_packet(high - 1, write_packet(1'b1, 2'd0, 8'h04, 32'h600D_0002));
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_write(copy, 8'h04, 32'h600D_0002);
    end
    run_until(start + 50);
    check_state("packet in the first cycle after reset");
    start = cycle + 4;

    // A packet whose header reaches copy 1 in its last reset cycle is
    // dropped there and never reaches copies 2 and 3
    low  = start + 10;
    high = low + 3;
    put_reset(1, low, high);
    put_packet(high - 2, write_packet(1'b1, 2'd0, 8'h03, 32'h0000_C0DE));
    expect_write(0, 8'h03, 32'h0000_C0DE);
    run_until(start + 50);
    check_state("packet in the last reset cycle");
    start = cycle + 4;

    // Reset of copy 2 in the middle of a read from copy 3
    put_packet(start, read_packet(1'b0, 2'd3, 8'h02));
    put_reset(2, start + 7, start + 8);
    run_until(start + 40);
    check_state("reset during a read");
    start = cycle + 4;

    $display("ring_tb: %0d packets left the chain", east_packets.size());
    if (errors != 0) begin
      $fatal(1, "ring_tb: FAIL, %0d errors", errors);
    end
    $display("ring_tb: PASS");
    $finish;
  end

endmodule
