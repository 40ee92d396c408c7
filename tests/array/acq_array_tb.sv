// ---------------------------------------------------------------------------
// acq_array_tb.sv: four copies with separate resets
// ---------------------------------------------------------------------------

module acq_array_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam int COPIES      = 4;
  localparam int BEAT_LIMIT  = 8192;
  localparam int QUEUE_SIZE  = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int LOST_LIMIT  = 7;
  localparam int QUIET       = 16;

  // register addresses
  localparam logic [7:0] CONTROL       = 8'h00;
  localparam logic [7:0] CONFIG        = 8'h01;
  localparam logic [7:0] DOPPLER_STEP  = 8'h02;
  localparam logic [7:0] DOPPLER_PHASE = 8'h03;
  localparam logic [7:0] CODE_STEP     = 8'h04;
  localparam logic [7:0] STATUS        = 8'h08;
  localparam logic [7:0] PEAK1_LAG     = 8'h09;
  localparam logic [7:0] PEAK1_VALUE   = 8'h0A;
  localparam logic [7:0] PEAK2_LAG     = 8'h0B;
  localparam logic [7:0] PEAK2_VALUE   = 8'h0C;
  localparam logic [7:0] WINDOW_SUM    = 8'h0D;
  localparam logic [7:0] IDENT         = 8'h0E;

  // CONTROL bits
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP  = 32'h2;
  localparam logic [31:0] CLEAR = 32'h4;

  // STATUS flags
  localparam logic [5:0] BUSY        = 6'h01;
  localparam logic [5:0] DONE        = 6'h02;
  localparam logic [5:0] BLOCK_ERROR = 6'h04;
  localparam logic [5:0] STOPPED     = 6'h20;

  // packet operations
  localparam logic [1:0] OP_WRITE = 2'b00;
  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_TABLE = 2'b10;

  localparam logic [31:0] CONFIG_RESET = 32'h0001_010A;

  // =========================================================================
  // Clock, watchdog and failure reporting
  // =========================================================================
  real   period_ns = 8.51;
  logic  clk       = 1'b0;
  int    cycle     = 0;
  int    errors    = 0;
  int    watchdog_cycles = 300000;
  string test      = "reset_copy1";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.51;
    end
    forever begin
      #(period_ns * 1ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog expired in test %s", cycle, test);
      $finish;
    end
  end

  function automatic void fail(input string reason);
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    errors = errors + 1;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // =========================================================================
  // Four copies, west to east
  // =========================================================================
  // Hop h is the west edge of copy h and the east edge of copy h - 1. Hop 0
  // is driven by the capture memory model, hop 4 ends in the bench's sink.
  logic [COPIES-1:0] copy_rst_n = '0;

  wire  [4:0][31:0] smp_data;
  wire  [4:0]       smp_valid;
  wire  [4:0]       smp_first;
  wire  [4:0]       smp_ready;
  wire  [4:0][7:0]  ring_data;
  wire  [4:0]       ring_valid;
  wire  [4:0][7:0]  scan_chain;

  logic [31:0] source_data  = '0;
  logic        source_valid = 1'b0;
  logic        source_first = 1'b0;
  logic        sink_ready   = 1'b1;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;

  assign smp_data[0]   = source_data;
  assign smp_valid[0]  = source_valid;
  assign smp_first[0]  = source_first;
  assign smp_ready[4]  = sink_ready;
  assign ring_data[0]  = ring_in_data;
  assign ring_valid[0] = ring_in_valid;
  assign scan_chain[0] = 8'h00;

  for (genvar c = 0; c < COPIES; c++) begin : copies
    acq u_copy (
      .clk          (clk),
      .rst_n        (copy_rst_n[c]),
      .copy_id      (2'(c)),
      .scan_en      (1'b0),
      .scan_in      (scan_chain[c]),
      .scan_out     (scan_chain[c + 1]),
      .w_smp_data   (smp_data[c]),
      .w_smp_valid  (smp_valid[c]),
      .w_smp_first  (smp_first[c]),
      .w_smp_ready  (smp_ready[c]),
      .w_ring_data  (ring_data[c]),
      .w_ring_valid (ring_valid[c]),
      .e_smp_data   (smp_data[c + 1]),
      .e_smp_valid  (smp_valid[c + 1]),
      .e_smp_first  (smp_first[c + 1]),
      .e_smp_ready  (smp_ready[c + 1]),
      .e_ring_data  (ring_data[c + 1]),
      .e_ring_valid (ring_valid[c + 1])
    );
  end

  // =========================================================================
  // Reset windows
  // =========================================================================
  // Bit i of reset_history[c] is set when rst_n of copy c was low in cycle
  // t - 1 - i, seen from a check made in cycle t. The windows below are the
  // cycles k to k + n - 1 of rst_n low moved by the delays of the interface
  // reset table.
  // Checks start after the first edge at which the logic takes its reset
  // state, so that nothing is judged from the start state of a netlist.
  logic [7:0]        reset_history [COPIES];
  logic [COPIES-1:0] checks_on = '0;

  initial begin
    for (int c = 0; c < COPIES; c++) begin
      reset_history[c] = '0;
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      reset_history[c] <= {reset_history[c][6:0], !copy_rst_n[c]};
      if (reset_history[c][1]) begin
        checks_on[c] <= 1'b1;
      end
    end
  end

  // logic takes its reset state at the end of this cycle
  function automatic logic reset_edge(input int c);
    return reset_history[c][1];
  endfunction

  // w_smp_ready low in cycles k + 1 to k + n + 2
  function automatic logic ready_blocked(input int c);
    return |reset_history[c][2:0];
  endfunction

  // w_smp_ready high again in cycle k + n + 3
  function automatic logic ready_due(input int c);
    return reset_history[c][3:0] == 4'b1000;
  endfunction

  // copy 0 accepts no beat in k + 1 to k + n + 2, the others in k + 2 to k + n + 3
  function automatic logic accept_blocked(input int c);
    return (c == 0) ? |reset_history[c][2:0] : |reset_history[c][3:1];
  endfunction

  // e_smp_valid low in k + 3 to k + n + 5
  function automatic logic east_beat_blocked(input int c);
    return |reset_history[c][5:2];
  endfunction

  // e_ring_valid low in k + 3 to k + n + 4
  function automatic logic east_byte_blocked(input int c);
    return |reset_history[c][4:2];
  endfunction

  // =========================================================================
  // Random numbers
  // =========================================================================
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_next();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  // =========================================================================
  // Capture memory model and east sink
  // =========================================================================
  logic [35:0] beats [BEAT_LIMIT];
  int          source_count   = 0;
  int          source_index   = 0;
  int          source_restart = 0;
  int          source_restart_seen = 0;
  logic        source_enable  = 1'b0;
  int          source_gap_pct = 0;
  int          source_blocked = 0;

  int          stall_pct      = 0;
  int          stall_long     = 0;
  int          stall_left     = 0;

  always @(posedge clk) begin : source
    logic        take;
    int          next_index;
    logic [35:0] beat;

    // copy 0 takes a beat on valid and ready in the same cycle
    take = source_valid && (smp_ready[0] === 1'b1);
    next_index = take ? source_index + 1 : source_index;
    if (source_restart != source_restart_seen) begin
      source_restart_seen <= source_restart;
      next_index = 0;
    end
    source_index <= next_index;
    source_blocked <= (source_valid && !take) ? source_blocked + 1 : 0;

    if (source_valid && !take) begin
      source_valid <= 1'b1;
    end else if (source_enable && next_index < source_count
                 && (source_gap_pct == 0 || random_next() % 100 >= source_gap_pct)) begin
      beat = beats[next_index];
      source_valid <= 1'b1;
      source_first <= beat[32];
      source_data  <= beat[31:0];
    end else begin
      source_valid <= 1'b0;
      source_first <= 1'b0;
    end

    // east ready: single-cycle drops and bursts of up to 40 cycles
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      sink_ready <= 1'b0;
    end else if (stall_long > 0 && random_next() % 1000 < stall_long) begin
      stall_left <= 2 + random_next() % 40;
      sink_ready <= 1'b0;
    end else if (stall_pct > 0) begin
      sink_ready <= (random_next() % 100 >= stall_pct);
    end else begin
      sink_ready <= 1'b1;
    end
  end

  // =========================================================================
  // Stream checks at every hop
  // =========================================================================
  // Each copy keeps a queue of the beats that it accepted and not yet sent.
  // A beat moves on hop 0 on valid and ready, and on hops 1 to 4 on valid and
  // the previous cycle's ready.
  logic [32:0]       queue_beat  [COPIES][QUEUE_SIZE];
  int                queue_cycle [COPIES][QUEUE_SIZE];
  int                queue_head  [COPIES];
  int                queue_tail  [COPIES];
  logic [4:0]        ready_last = '0;
  logic [4:0]        hold_last  = '0;
  logic [32:0]       hold_beat  [5];
  logic              queue_empty [COPIES][QUEUE_SIZE];
  logic [COPIES-1:0] running    = '0;
  int                ready_low_last [COPIES];
  int                busy_last      [COPIES];
  int                latency_last   [COPIES];
  int                exact_crossings = 0;

  int hop_beats      [5];
  int lost_beats     [COPIES];
  int last_reset     [COPIES];
  int first_transfer [COPIES];
  int longest        [COPIES];

  initial begin
    for (int c = 0; c < COPIES; c++) begin
      queue_head[c]     = 0;
      queue_tail[c]     = 0;
      ready_low_last[c] = -100;
      busy_last[c]      = -100;
      latency_last[c]   = 0;
      lost_beats[c]     = 0;
      last_reset[c]     = -100;
      first_transfer[c] = -1;
      longest[c]        = 0;
    end
    for (int h = 0; h < 5; h++) begin
      hop_beats[h] = 0;
    end
  end

  function automatic logic beat_on_hop(input int h);
    return smp_valid[h] === 1'b1;
  endfunction

  always @(posedge clk) begin : stream_check
    logic [4:0]  transfer;
    logic [32:0] beat;
    int          latency;
    int          count;

    for (int h = 0; h < 5; h++) begin
      transfer[h] = checks_on[(h == 0) ? 0 : h - 1] && beat_on_hop(h)
                    && ((h == 0) ? (smp_ready[0] === 1'b1) : ready_last[h]);
    end

    // unknown values and reset windows
    for (int c = 0; c < COPIES; c++) begin
      if (checks_on[c]) begin
        if ($isunknown({smp_ready[c], smp_valid[c + 1], ring_valid[c + 1]})) begin
          fail($sformatf("copy %0d: unknown ready or valid", c));
        end
        if (smp_valid[c + 1] === 1'b1 && $isunknown({smp_data[c + 1], smp_first[c + 1]})) begin
          fail($sformatf("copy %0d: unknown beat on the east side", c));
        end
        if (ready_blocked(c) && smp_ready[c] !== 1'b0) begin
          fail($sformatf("copy %0d: w_smp_ready high within its reset window", c));
        end
        if (ready_due(c) && smp_ready[c] !== 1'b1) begin
          fail($sformatf("copy %0d: w_smp_ready low in the third cycle after reset", c));
        end
        if (accept_blocked(c) && transfer[c]) begin
          fail($sformatf("copy %0d: beat accepted while its logic is in reset", c));
        end
        if (east_beat_blocked(c) && smp_valid[c + 1] !== 1'b0) begin
          fail($sformatf("copy %0d: e_smp_valid high within its reset window", c));
        end
        if (east_byte_blocked(c) && ring_valid[c + 1] !== 1'b0) begin
          fail($sformatf("copy %0d: e_ring_valid high within its reset window", c));
        end
      end
    end

    // a sent-out beat stays on the wires until it is taken
    for (int h = 1; h < 5; h++) begin
      if (checks_on[h - 1] && hold_last[h] && !east_beat_blocked(h - 1)
          && (!beat_on_hop(h) || {smp_first[h], smp_data[h]} !== hold_beat[h])) begin
        fail($sformatf("copy %0d: east beat changed or dropped before it was taken", h - 1));
      end
      hold_last[h] <= beat_on_hop(h) && !transfer[h];
      hold_beat[h] <= {smp_first[h], smp_data[h]};
    end

    for (int c = 0; c < COPIES; c++) begin
      if (running[c] || reset_history[c] != '0) begin
        busy_last[c] = cycle;
      end

      // beats leaving copy c, in order
      if (transfer[c + 1]) begin
        hop_beats[c + 1]++;
        beat = {smp_first[c + 1], smp_data[c + 1]};
        if (queue_head[c] == queue_tail[c]) begin
          fail($sformatf("copy %0d sent beat %h that it never accepted", c, beat));
        end else begin
          latency = cycle - queue_cycle[c][queue_head[c] % QUEUE_SIZE];
          if (beat !== queue_beat[c][queue_head[c] % QUEUE_SIZE]) begin
            fail($sformatf("copy %0d sent beat %h, expected %h (accepted in cycle %0d)",
                           c, beat, queue_beat[c][queue_head[c] % QUEUE_SIZE],
                           queue_cycle[c][queue_head[c] % QUEUE_SIZE]));
          end
          if (latency < 3) begin
            fail($sformatf("copy %0d: beat crossed in %0d cycles", c, latency));
          end

          // A beat crosses a copy in exactly three cycles when no beat is
          // held ahead of it. That holds when the copy was empty or the beat
          // before crossed in three, with the copy idle and its east side
          // ready since well before the beat came in.
          if (busy_last[c] < queue_cycle[c][queue_head[c] % QUEUE_SIZE] - QUIET
              && ready_low_last[c] < queue_cycle[c][queue_head[c] % QUEUE_SIZE] - QUIET
              && (queue_empty[c][queue_head[c] % QUEUE_SIZE] || latency_last[c] == 3)) begin
            exact_crossings++;
            if (latency != 3) begin
              fail($sformatf("copy %0d: unheld beat %h crossed in %0d cycles, not 3", c, beat, latency));
            end
          end
          latency_last[c] = latency;
          if (latency > longest[c]) begin
            longest[c] = latency;
          end
          queue_head[c]++;
        end
      end

      // beats entering copy c
      if (transfer[c]) begin
        hop_beats[c]++;
        if (first_transfer[c] < 0) begin
          first_transfer[c] = cycle;
        end
        if (queue_tail[c] - queue_head[c] >= QUEUE_SIZE) begin
          fail($sformatf("copy %0d holds more than %0d beats", c, QUEUE_SIZE));
        end else begin
          queue_beat[c][queue_tail[c] % QUEUE_SIZE]  = {smp_first[c], smp_data[c]};
          queue_cycle[c][queue_tail[c] % QUEUE_SIZE] = cycle;
          queue_empty[c][queue_tail[c] % QUEUE_SIZE] = queue_head[c] == queue_tail[c];
          queue_tail[c]++;
        end
      end

      // the beats inside a copy at its reset edge are lost
      if (reset_edge(c)) begin
        count = queue_tail[c] - queue_head[c];
        if (checks_on[c] && count > LOST_LIMIT) begin
          fail($sformatf("copy %0d lost %0d beats in reset, at most %0d allowed", c, count, LOST_LIMIT));
        end
        lost_beats[c] += count;
        queue_head[c]     = queue_tail[c];
        last_reset[c]     = cycle;
        first_transfer[c] = -1;
      end
    end

    for (int c = 0; c < COPIES; c++) begin
      if (smp_ready[c + 1] !== 1'b1) begin
        ready_low_last[c] = cycle;
      end
    end
    ready_last <= {sink_ready, smp_ready[3:0]};
  end

  // =========================================================================
  // Ring reference
  // =========================================================================
  // Each copy is three stages with the packet decode of its west input. A
  // byte that a copy replaces in a read is taken from the wires of the next
  // hop and followed from there on. After reset a copy forwards nothing
  // until it has seen an idle cycle at its west input.
  logic [COPIES-1:0] ring_synced      = '0;
  logic [COPIES-1:0] ring_accept_last = '0;
  int                ring_index  [COPIES];
  logic [7:0]        ring_header [COPIES];
  logic [2:0]        stage_valid [COPIES];
  logic [7:0]        stage_data  [COPIES][3];
  int                stage_from  [COPIES][3];
  int                stage_index [COPIES][3];
  int                first_byte  [COPIES];

  logic [31:0] reply_value = '0;
  int          reply_bytes = 0;
  int          reply_copy  = -1;
  int          ring_bytes  = 0;

  initial begin
    for (int c = 0; c < COPIES; c++) begin
      ring_index[c]  = 0;
      ring_header[c] = '0;
      stage_valid[c] = '0;
      first_byte[c]  = -1;
      for (int s = 0; s < 3; s++) begin
        stage_data[c][s]  = '0;
        stage_from[c][s]  = -1;
        stage_index[c][s] = 0;
      end
    end
  end

  always @(posedge clk) begin : ring_reference
    logic       in_valid;
    logic [7:0] in_data;
    int         in_from;
    logic       accept;
    int         index;
    logic [7:0] header;
    logic       replace;

    // east side of every copy against the reference
    for (int c = 0; c < COPIES; c++) begin
      if (checks_on[c] && ring_valid[c + 1] !== stage_valid[c][2]) begin
        fail($sformatf("copy %0d: e_ring_valid %b, expected %b", c, ring_valid[c + 1], stage_valid[c][2]));
      end else if (checks_on[c] && stage_valid[c][2] && stage_from[c][2] != c
                   && ring_data[c + 1] !== stage_data[c][2]) begin
        fail($sformatf("copy %0d: e_ring_data %h, expected %h", c, ring_data[c + 1], stage_data[c][2]));
      end
    end
    if (checks_on[3] && ring_valid[4] === 1'b1) begin
      ring_bytes <= ring_bytes + 1;
    end
    if (checks_on[3] && ring_valid[4] === 1'b1 && stage_valid[3][2] && stage_from[3][2] >= 0) begin
      reply_value[8 * (stage_index[3][2] - 2) +: 8] <= ring_data[4];
      reply_copy  <= stage_from[3][2];
      reply_bytes <= reply_bytes + 1;
    end

    // advance the reference
    for (int c = 0; c < COPIES; c++) begin
      if (c == 0) begin
        in_valid = ring_valid[0] === 1'b1;
        in_data  = ring_data[0];
        in_from  = -1;
      end else begin
        in_valid = stage_valid[c - 1][2];
        in_from  = stage_from[c - 1][2];
        in_data  = (in_from == c - 1) ? ring_data[c] : stage_data[c - 1][2];
      end
      accept  = in_valid && ring_synced[c];
      index   = ring_accept_last[c] ? ring_index[c] + 1 : 0;
      header  = (index == 0) ? in_data : ring_header[c];
      replace = accept && index >= 2 && index <= 5 && header[7:6] == OP_READ
                && !header[5] && header[1:0] == 2'(c);

      if (reset_edge(c)) begin
        ring_synced[c]      <= !in_valid;
        ring_accept_last[c] <= 1'b0;
        stage_valid[c]      <= '0;
        first_byte[c]       <= -1;
      end else begin
        ring_synced[c]      <= ring_synced[c] | !in_valid;
        ring_accept_last[c] <= accept;
        stage_valid[c]      <= {stage_valid[c][1:0], accept};
        if (accept && first_byte[c] < 0) begin
          first_byte[c] <= cycle;
        end
      end
      if (accept) begin
        ring_index[c]  <= index;
        ring_header[c] <= header;
      end
      stage_data[c][0]  <= in_data;
      stage_data[c][1]  <= stage_data[c][0];
      stage_data[c][2]  <= stage_data[c][1];
      stage_from[c][0]  <= replace ? c : in_from;
      stage_from[c][1]  <= stage_from[c][0];
      stage_from[c][2]  <= stage_from[c][1];
      stage_index[c][0] <= index;
      stage_index[c][1] <= stage_index[c][0];
      stage_index[c][2] <= stage_index[c][1];
    end
  end

  // =========================================================================
  // Ring packets
  // =========================================================================
  logic [7:0] packet [32];

  function automatic logic [7:0] header_byte(input logic [1:0] op, input logic broadcast,
                                             input logic [1:0] id);
    return {op, broadcast, 3'b000, id};
  endfunction

  // Bench tasks act at falling edges. Bytes are presented from the current
  // cycle on, followed by one idle cycle.
  task automatic send_packet(input int length);
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = packet[i];
      @(negedge clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    @(negedge clk);
  endtask

  task automatic write_packet(input logic broadcast, input int copy, input logic [7:0] address,
                              input logic [31:0] value);
    packet[0] = header_byte(OP_WRITE, broadcast, 2'(copy));
    packet[1] = address;
    for (int i = 0; i < 4; i++) begin
      packet[2 + i] = value[8 * i +: 8];
    end
  endtask

  task automatic register_write(input int copy, input logic [7:0] address, input logic [31:0] value);
    write_packet(1'b0, copy, address, value);
    send_packet(6);
  endtask

  task automatic register_write_all(input logic [7:0] address, input logic [31:0] value);
    write_packet(1'b1, 0, address, value);
    send_packet(6);
  endtask

  // The answer leaves the east end of copy 3 twelve cycles after each byte.
  task automatic register_read(input int copy, input logic [7:0] address, output logic [31:0] value);
    int replies;
    replies = reply_bytes;
    packet[0] = header_byte(OP_READ, 1'b0, 2'(copy));
    packet[1] = address;
    for (int i = 2; i < 6; i++) begin
      packet[i] = 8'h00;
    end
    send_packet(6);
    repeat (12) @(negedge clk);
    if (reply_bytes != replies + 4 || reply_copy != copy) begin
      fail($sformatf("read of copy %0d register %h: %0d bytes answered, last by copy %0d",
                     copy, address, reply_bytes - replies, reply_copy));
    end
    value = reply_value;
  endtask

  task automatic expect_register(input int copy, input logic [7:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    register_read(copy, address, value);
    if (value !== expected) begin
      fail($sformatf("copy %0d %s: register %h reads %h, expected %h", copy, what, address, value, expected));
    end
  endtask

  task automatic table_write(input logic [8:0] address, input logic [63:0] word);
    packet[0] = header_byte(OP_TABLE, 1'b1, 2'd0);
    packet[1] = address[7:0];
    packet[2] = {7'b0, address[8]};
    for (int i = 0; i < 8; i++) begin
      packet[3 + i] = word[8 * i +: 8];
    end
    send_packet(11);
  endtask

  // =========================================================================
  // Test case files
  // =========================================================================
  logic [64:0] table_words [512];
  logic [32:0] case_words  [16];
  logic [31:0] expected    [COPIES][15];
  string       case_names  [COPIES];
  string       inject = "";

  task automatic load_table();
    for (int i = 0; i < 512; i++) begin
      table_words[i] = {1'b1, 64'h0};
    end
    $readmemh("tests/cases/table.hex", table_words);
    for (int i = 0; i < 512; i++) begin
      if (table_words[i][64]) begin
        fail($sformatf("tests/cases/table.hex has no word %0d", i));
        $finish;
      end
    end
    for (int i = 0; i < 512; i++) begin
      table_write(9'(i), table_words[i][63:0]);
    end
    $display("bench: table loaded by cycle %0d", cycle);
  endtask

  task automatic load_case(input int copy, input string name);
    string path;
    for (int i = 0; i < 16; i++) begin
      case_words[i] = {1'b1, 32'h0};
    end
    path = {"tests/cases/", name, ".cfg.hex"};
    $readmemh(path, case_words);
    for (int i = 0; i < 15; i++) begin
      if (case_words[i][32]) begin
        fail($sformatf("%s has no word %0d", path, i));
        $finish;
      end
      expected[copy][i] = case_words[i][31:0];
    end
    if (!case_words[15][32]) begin
      fail($sformatf("%s has more than 15 words", path));
      $finish;
    end
    // deliberate wrong expectation, to see the runner fail
    if (inject == "expectation") begin
      expected[copy][8] = expected[copy][8] ^ 32'h1;
    end
    case_names[copy] = name;
  endtask

  task automatic load_stream(input string name);
    string path;
    int    count;
    for (int i = 0; i < 16; i++) begin
      case_words[i] = {1'b1, 32'h0};
    end
    path = {"tests/cases/", name, ".cfg.hex"};
    $readmemh(path, case_words);
    count = int'(case_words[7][31:0]);
    if (case_words[7][32] || count < 1 || count >= BEAT_LIMIT) begin
      fail($sformatf("%s gives no usable beat count", path));
      $finish;
    end
    for (int i = 0; i <= count; i++) begin
      beats[i] = {4'h8, 32'h0};
    end
    path = {"tests/cases/", name, ".beats.hex"};
    $readmemh(path, beats);
    for (int i = 0; i < count; i++) begin
      if (beats[i][35]) begin
        fail($sformatf("%s has no beat %0d", path, i));
        $finish;
      end
    end
    if (!beats[count][35]) begin
      fail($sformatf("%s has more than %0d beats", path, count));
      $finish;
    end
    source_count = count;
    $display("bench: stream %s, %0d beats", name, count);
  endtask

  // =========================================================================
  // Search steps
  // =========================================================================
  task automatic configure(input int copy);
    for (int i = 0; i < 7; i++) begin
      register_write(copy, CONFIG + 8'(i), expected[copy][i]);
    end
    for (int i = 0; i < 7; i++) begin
      expect_register(copy, CONFIG + 8'(i), expected[copy][i], "configuration read back");
    end
  endtask

  task automatic start_search(input int copy);
    logic [31:0] status;
    running[copy] = 1'b1;
    register_write(copy, CONTROL, CLEAR);
    register_write(copy, CONTROL, START);
    register_read(copy, STATUS, status);
    if (status[1:0] !== 2'b01) begin
      fail($sformatf("copy %0d: STATUS %h after START, expected BUSY set and DONE clear", copy, status));
    end
  endtask

  task automatic wait_search_end(input int copy, input int limit, output logic [31:0] status);
    int start;
    start  = cycle;
    status = 32'h1;
    while (status[0]) begin
      repeat (250) @(negedge clk);
      register_read(copy, STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("copy %0d still busy after %0d cycles", copy, cycle - start));
        $finish;
      end
    end
    running[copy] = 1'b0;
    $display("bench: copy %0d search ended by cycle %0d, STATUS %h", copy, cycle, status);
  endtask

  task automatic check_results(input int copy);
    logic [31:0] status;
    wait_search_end(copy, 100000, status);
    if (status !== {expected[copy][13][15:0], 10'b0, expected[copy][14][5:0]}) begin
      fail($sformatf("copy %0d %s: STATUS %h, expected blocks %0d flags %h", copy, case_names[copy],
                     status, expected[copy][13], expected[copy][14]));
    end
    expect_register(copy, PEAK1_LAG,   expected[copy][8],  {case_names[copy], " PEAK1_LAG"});
    expect_register(copy, PEAK1_VALUE, expected[copy][9],  {case_names[copy], " PEAK1_VALUE"});
    expect_register(copy, PEAK2_LAG,   expected[copy][10], {case_names[copy], " PEAK2_LAG"});
    expect_register(copy, PEAK2_VALUE, expected[copy][11], {case_names[copy], " PEAK2_VALUE"});
    expect_register(copy, WINDOW_SUM,  expected[copy][12], {case_names[copy], " WINDOW_SUM"});
  endtask

  task automatic check_reset_values(input int copy);
    expect_register(copy, IDENT,  {16'hAC01, 8'h02, 6'b0, 2'(copy)}, "IDENT");
    expect_register(copy, CONFIG, CONFIG_RESET, "CONFIG after reset");
    expect_register(copy, STATUS, 32'h0, "STATUS after reset");
    for (int i = 2; i < 8; i++) begin
      expect_register(copy, 8'(i), 32'h0, "configuration after reset");
    end
  endtask

  task automatic source_begin();
    while (source_valid) begin
      @(negedge clk);
    end
    source_restart = source_restart + 1;
    source_enable  = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_hop_beats(input int hop, input int count);
    int start;
    start = cycle;
    while (hop_beats[hop] < count) begin
      @(negedge clk);
      if (cycle - start > 50000) begin
        fail($sformatf("only %0d beats crossed hop %0d, waiting for %0d", hop_beats[hop], hop, count));
        $finish;
      end
    end
  endtask

  function automatic int chain_beats();
    int total;
    total = 0;
    for (int c = 0; c < COPIES; c++) begin
      total += queue_tail[c] - queue_head[c];
    end
    return total;
  endfunction

  // Every offered beat leaves the east end, except those lost in resets.
  task automatic drain_stream();
    int start;
    start = cycle;
    while (source_index < source_count || source_valid || chain_beats() != 0) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("stream not drained: %0d of %0d beats offered, %0d in the chain",
                       source_index, source_count, chain_beats()));
        $finish;
      end
    end
    repeat (4) @(negedge clk);
    source_enable = 1'b0;
  endtask

  // rst_n of one copy low for the given cycles, from the next falling edge
  task automatic reset_copy(input int copy, input int cycles);
    copy_rst_n[copy] = 1'b0;
    repeat (cycles) @(negedge clk);
    copy_rst_n[copy] = 1'b1;
    running[copy] = 1'b0;
  endtask

  function automatic int total_lost();
    int total;
    total = 0;
    for (int c = 0; c < COPIES; c++) begin
      total += lost_beats[c];
    end
    return total;
  endfunction

  task automatic check_totals();
    if (hop_beats[4] + total_lost() != hop_beats[0]) begin
      fail($sformatf("%0d beats in, %0d out, %0d lost in resets", hop_beats[0], hop_beats[4], total_lost()));
    end
  endtask

  // The copy's west side takes its first beat after reset in the first cycle
  // its rule allows (k + n + 4), because copy 0 has one waiting.
  task automatic check_first_transfer(input int copy);
    if (first_transfer[copy] != last_reset[copy] + 3) begin
      fail($sformatf("copy %0d: first beat after reset in cycle %0d, expected %0d",
                     copy, first_transfer[copy], last_reset[copy] + 3));
    end
  endtask

  // =========================================================================
  // Tests
  // =========================================================================
  localparam string CASE_TWO_BLOCKS = "b1c_delay";

  // Every copy searches two blocks at averaging 5 and copy 1 alone is reset
  // in mid-block. Copy 0 stalls and ends right, copies 2 and 3 meet a marked
  // beat inside the block and end with BLOCK_ERROR. A new search on copies 1
  // to 3 is then right.
  task automatic test_reset_copy1();
    logic [31:0] status;

    load_table();
    load_stream(CASE_TWO_BLOCKS);
    for (int c = 0; c < COPIES; c++) begin
      load_case(c, CASE_TWO_BLOCKS);
    end
    for (int i = 0; i < 7; i++) begin
      register_write_all(CONFIG + 8'(i), expected[0][i]);
    end
    for (int c = 0; c < COPIES; c++) begin
      expect_register(c, CONFIG, expected[c][0], "broadcast CONFIG");
      start_search(c);
    end
    stall_pct  = 10;
    stall_long = 3;
    source_begin();

    // mid-block 0 of every copy
    wait_hop_beats(2, 600);
    reset_copy(1, 4);
    repeat (12) @(negedge clk);
    check_first_transfer(1);
    if (lost_beats[1] == 0) begin
      fail("the reset of copy 1 lost no beat, the case is not reached");
    end
    $display("bench: copy 1 reset in cycle %0d, %0d beats lost", last_reset[1], lost_beats[1]);
    check_reset_values(1);

    // copies 2 and 3 end on the framing error, copy 0 is right
    for (int c = 2; c < COPIES; c++) begin
      wait_search_end(c, 100000, status);
      if (status !== {16'h0, 10'b0, BLOCK_ERROR}) begin
        fail($sformatf("copy %0d after a loss in block 0: STATUS %h, expected BLOCK_ERROR only", c, status));
      end
      expect_register(c, PEAK1_VALUE, 32'h0, "PEAK1_VALUE after BLOCK_ERROR");
      expect_register(c, WINDOW_SUM,  32'h0, "WINDOW_SUM after BLOCK_ERROR");
    end
    check_results(0);
    drain_stream();
    check_totals();

    // STOP while idle sets nothing, then a new search on copies 1 to 3
    for (int c = 2; c < COPIES; c++) begin
      register_write(c, CONTROL, STOP);
      expect_register(c, STATUS, {26'b0, BLOCK_ERROR}, "STATUS after STOP while idle");
    end
    configure(1);
    for (int c = 1; c < COPIES; c++) begin
      start_search(c);
    end
    stall_pct  = 0;
    stall_long = 0;
    source_begin();
    for (int c = 1; c < COPIES; c++) begin
      check_results(c);
    end
    drain_stream();
    check_totals();
    check_results(0);
  endtask

  // Copy 2 holds the next block's marked beat while it transforms, so copies
  // 1 and 0 and the source stall. Copy 1 is reset twice in that stall: once
  // across a broadcast write whose tail holds a complete write, and once with
  // a packet and a beat in the first cycles its rules allow after reset.
  task automatic test_ready_reset();
    logic [31:0] status;
    int          start;
    int          edge_cycle;

    load_table();
    load_stream(CASE_TWO_BLOCKS);
    load_case(2, CASE_TWO_BLOCKS);
    configure(2);
    start_search(2);
    source_begin();
    wait_hop_beats(2, 1281);
    start = cycle;
    while (source_blocked < 64) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("the chain never stalled back to the source");
        $finish;
      end
    end
    if (smp_valid[1] !== 1'b1 || smp_ready[1] !== 1'b0) begin
      fail("copy 0 is not stalled by copy 1");
    end

    // Reset of four cycles. The packet reaches copy 1 three cycles before
    // rst_n falls and runs on past the reset, with a second broadcast write
    // that begins in the first cycle after it.
    write_packet(1'b1, 0, CODE_STEP, 32'hC0DE_57E9);
    for (int i = 6; i < 9; i++) begin
      packet[i] = 8'hA5;
    end
    packet[9]  = header_byte(OP_WRITE, 1'b1, 2'd0);
    packet[10] = DOPPLER_STEP;
    packet[11] = 8'h44;
    packet[12] = 8'h33;
    packet[13] = 8'h22;
    packet[14] = 8'h11;
    for (int i = 0; i < 15; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = packet[i];
      if (i == 6) begin
        copy_rst_n[1] = 1'b0;
      end
      if (i == 10) begin
        copy_rst_n[1] = 1'b1;
      end
      @(negedge clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    running[1] = 1'b0;
    repeat (12) @(negedge clk);
    check_first_transfer(1);
    $display("bench: copy 1 reset across a packet in cycle %0d, %0d beats lost", last_reset[1], lost_beats[1]);

    // Reset of three cycles. The idle cycle at copy 1's west falls in its
    // last reset cycle and a write to copy 1 follows at once.
    repeat (40) @(negedge clk);
    write_packet(1'b0, 1, DOPPLER_PHASE, 32'h1357_9BDF);
    copy_rst_n[1] = 1'b0;
    for (int i = 0; i < 9; i++) begin
      if (i == 3) begin
        copy_rst_n[1] = 1'b1;
      end
      if (i >= 2 && i < 8) begin
        ring_in_valid = 1'b1;
        ring_in_data  = packet[i - 2];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data  = 8'h00;
      end
      // rst_n fell in cycle k, so the first cycle after reset is k + 5
      if (i == 4 && ring_valid[1] !== 1'b0) begin
        fail("copy 1 west input not idle in its last reset cycle");
      end
      if (i == 5 && (ring_valid[1] !== 1'b1 || ring_data[1] !== packet[0])) begin
        fail("packet header not at copy 1 in the first cycle after reset");
      end
      @(negedge clk);
    end
    edge_cycle = cycle;
    repeat (12) @(negedge clk);
    check_first_transfer(1);
    if (first_byte[1] != last_reset[1] + 1) begin
      fail($sformatf("copy 1 took its first byte after reset in cycle %0d, expected %0d",
                     first_byte[1], last_reset[1] + 1));
    end
    $display("bench: copy 1 reset with accesses right after it, cycle %0d, %0d beats lost in all",
             last_reset[1], lost_beats[1]);

    // register effects: copy 0 saw one long write, copies 2 and 3 a short one
    expect_register(0, CODE_STEP,     32'hC0DE_57E9, "long packet through copy 0");
    expect_register(0, DOPPLER_STEP,  32'h0, "write inside a long packet");
    expect_register(1, DOPPLER_PHASE, 32'h1357_9BDF, "write in the first cycle after reset");
    expect_register(1, CODE_STEP,     32'h0, "write cut by reset");
    expect_register(1, DOPPLER_STEP,  32'h0, "write in the tail of a cut packet");
    expect_register(1, CONFIG,        CONFIG_RESET, "CONFIG after reset");
    expect_register(2, CODE_STEP,    expected[2][3], "short packet east of a reset");
    expect_register(2, DOPPLER_STEP, expected[2][1], "tail of a cut packet");
    expect_register(3, CODE_STEP,    32'h0, "short packet east of a reset");
    expect_register(3, DOPPLER_STEP, 32'h0, "tail of a cut packet");

    // Copy 2 lost beats of its last block and nothing follows it, so it
    // waits for them until stopped.
    drain_stream();
    check_totals();
    repeat (20000) @(negedge clk);
    register_read(2, STATUS, status);
    if (status[5:0] !== BUSY) begin
      fail($sformatf("copy 2 after a loss in its last block: STATUS %h, expected BUSY", status));
    end
    register_write(2, CONTROL, STOP);
    repeat (4) @(negedge clk);
    register_read(2, STATUS, status);
    if (status[5:0] !== STOPPED) begin
      fail($sformatf("copy 2 after STOP: STATUS %h, expected STOPPED", status));
    end
    running[2] = 1'b0;
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================
  initial begin : main
    int seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "reset_copy1";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    end
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    $display("bench: test %s, period %.3f ns", test, period_ns);

    copy_rst_n = '0;
    repeat (6) @(negedge clk);
    copy_rst_n = '1;
    repeat (6) @(negedge clk);

    case (test)
      "reset_copy1": test_reset_copy1();
      "ready_reset": test_ready_reset();
      default:       fail({"unknown test ", test});
    endcase

    repeat (10) @(negedge clk);
    if (chain_beats() != 0) begin
      fail($sformatf("%0d beats still in the chain at the end", chain_beats()));
    end
    $display("bench: %0d cycles, %0d beats in, %0d out, %0d lost, %0d exact crossings, longest %0d %0d %0d %0d, %0d ring bytes",
             cycle, hop_beats[0], hop_beats[4], total_lost(), exact_crossings, longest[0], longest[1],
             longest[2], longest[3], ring_bytes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
