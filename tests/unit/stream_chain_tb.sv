// ---------------------------------------------------------------------------
// stream_chain_tb.sv: four abutted sample streams, stalls and reset
// ---------------------------------------------------------------------------

module stream_chain_tb;

  localparam int COPIES = 4;

  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  // Link k enters copy k; link COPIES leaves the last copy
  logic [COPIES:0][31:0] link_data;
  logic [COPIES:0]       link_valid;
  logic [COPIES:0]       link_first;
  logic [COPIES:0]       link_ready;
  logic [COPIES:0]       link_ready_q;
  logic [COPIES:0]       link_transfer;
  logic [31:0]           source_data;
  logic                  source_valid = 1'b0;
  logic                  source_first;
  logic                  sink_ready;

  // Per copy reset, taps and traffic settings
  logic [COPIES-1:0] rst_n;
  logic [COPIES-1:0] rst_q1;
  logic [COPIES-1:0] rst_q2;
  int   hold_percent [COPIES];
  int   valid_percent;
  int   ready_percent;
  logic check_latency;
  int   reset_end_cycle [COPIES];
  int   delivered;
  int   skipped;
  int   dropped [COPIES];

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle        <= cycle + 1;
    rst_q1       <= rst_n;
    rst_q2       <= rst_q1;
    link_ready_q <= link_ready;
  end

  // Copy 0 takes a beat on the ready of the same cycle, every other copy and
  // the sink on the ready of the previous cycle.
  always_comb begin
    link_transfer    = link_valid & link_ready_q;
    link_transfer[0] = link_valid[0] & link_ready[0];
  end

  // =========================================================================
  // Capture memory and east sink
  // =========================================================================

  logic [32:0] source_beats [$];
  int          source_cycle [$];

  assign link_data[0]       = source_data;
  assign link_valid[0]      = source_valid;
  assign link_first[0]      = source_first;
  assign link_ready[COPIES] = sink_ready;

  always @(posedge clk) begin
    if (!source_valid || link_transfer[0]) begin
      source_valid <= $urandom_range(99) < valid_percent;
      source_data  <= $urandom;
      source_first <= 1'($urandom_range(1));
    end
    sink_ready <= $urandom_range(99) < ready_percent;
  end

  // =========================================================================
  // Copies
  // =========================================================================

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy

    logic        tap_valid;
    logic [31:0] tap_data;
    logic        tap_first;
    logic        tap_hold;
    logic        ready_enable;
    logic        first_accept_pending = 1'b0;
    logic [32:0] held_beats [$];
    int          taken_cycle [$];
    logic [32:0] tap_queue [$];

    assign ready_enable = rst_n[copy] & rst_q1[copy] & rst_q2[copy];

    acq_stream u_dut (
      .clk          (clk),
      .rst_n        (rst_q2[copy]),
      .ready_enable (ready_enable),
      .copy_zero    (copy == 0),
      .w_smp_data   (link_data[copy]),
      .w_smp_valid  (link_valid[copy]),
      .w_smp_first  (link_first[copy]),
      .w_smp_ready  (link_ready[copy]),
      .e_smp_data   (link_data[copy+1]),
      .e_smp_valid  (link_valid[copy+1]),
      .e_smp_first  (link_first[copy+1]),
      .e_smp_ready  (link_ready[copy+1]),
      .tap_valid    (tap_valid),
      .tap_data     (tap_data),
      .tap_first    (tap_first),
      .tap_hold     (tap_hold)
    );

    // Staggered holds: each copy holds in bursts of its own length
    always @(posedge clk) begin
      if (hold_percent[copy] == 0) begin
        tap_hold <= 1'b0;
      end else if ((cycle + 37 * copy) % (16 + 8 * copy) == 0) begin
        tap_hold <= $urandom_range(99) < hold_percent[copy];
      end
    end

    always @(posedge clk) begin
      logic [32:0] expected;
      int          taken;

      // Both ends of each link must agree on every transfer
      if (u_dut.accept !== link_transfer[copy]) begin
        errors++;
        $error("copy %0d: west acceptance %b, link transfer %b",
               copy, u_dut.accept, link_transfer[copy]);
      end
      if (u_dut.east_sent !== link_transfer[copy+1] && rst_q2[copy] !== 1'bx) begin
        errors++;
        $error("copy %0d: east send %b, link transfer %b",
               copy, u_dut.east_sent, link_transfer[copy+1]);
      end

      if (link_transfer[copy+1]) begin
        if (held_beats.size() == 0) begin
          errors++;
          $error("copy %0d: beat sent east that was never taken", copy);
        end else begin
          expected = held_beats.pop_front();
          taken    = taken_cycle.pop_front();
          if ({link_first[copy+1], link_data[copy+1]} !== expected) begin
            errors++;
            $error("copy %0d: east beat %h, expected %h",
                   copy, {link_first[copy+1], link_data[copy+1]}, expected);
          end
          if (check_latency && cycle - taken != 3) begin
            errors++;
            $error("copy %0d: beat crossed in %0d cycles unstalled", copy, cycle - taken);
          end
        end
      end

      if (tap_valid && !tap_hold) begin
        expected = tap_queue.pop_front();
        if ({tap_first, tap_data} !== expected) begin
          errors++;
          $error("copy %0d: tap beat %h, expected %h", copy, {tap_first, tap_data}, expected);
        end
      end

      // A beat waiting at the west port is taken as soon as ready allows
      if (first_accept_pending) begin
        if (link_transfer[copy] && cycle < reset_end_cycle[copy] + 1 + (copy != 0)) begin
          errors++;
          $error("copy %0d: beat taken %0d cycles after the logic left reset",
                 copy, cycle - reset_end_cycle[copy]);
        end
        if (cycle == reset_end_cycle[copy] + 1 + (copy != 0)) begin
          if (link_valid[copy] && !link_transfer[copy]) begin
            errors++;
            $error("copy %0d: waiting beat not taken when ready first allowed it", copy);
          end
          first_accept_pending = 1'b0;
        end
      end

      if (link_transfer[copy]) begin
        if (rst_q2[copy] !== 1'b1) begin
          errors++;
          $error("copy %0d: beat taken while the logic is in reset", copy);
        end
        held_beats.push_back({link_first[copy], link_data[copy]});
        taken_cycle.push_back(cycle);
        tap_queue.push_back({link_first[copy], link_data[copy]});
      end

      // Beats inside a copy are lost at the end of its reset cycles
      if (rst_q2[copy] === 1'b0) begin
        first_accept_pending = 1'b1;
        reset_end_cycle[copy] = cycle + 1;
        dropped[copy] += held_beats.size();
        held_beats.delete();
        taken_cycle.delete();
        tap_queue.delete();
      end
    end

  end

  // End to end: beats leave the chain in the order they entered it
  always @(posedge clk) begin
    int entered;

    if (link_transfer[0]) begin
      source_beats.push_back({link_first[0], link_data[0]});
      source_cycle.push_back(cycle);
    end
    if (link_transfer[COPIES]) begin
      delivered++;
      while (source_beats.size() != 0
             && source_beats[0] !== {link_first[COPIES], link_data[COPIES]}) begin
        void'(source_beats.pop_front());
        void'(source_cycle.pop_front());
        skipped++;
      end
      if (source_beats.size() == 0) begin
        errors++;
        $error("chain: beat %h left the chain out of order", {link_first[COPIES], link_data[COPIES]});
      end else begin
        void'(source_beats.pop_front());
        entered = source_cycle.pop_front();
        if (check_latency && cycle - entered != 3 * COPIES) begin
          errors++;
          $error("chain: beat crossed the chain in the wrong number of cycles");
        end
      end
    end
  end

  // =========================================================================
  // Test sequence
  // =========================================================================

  task automatic traffic(input int valid, input int hold, input int ready, input int cycles);
    valid_percent = valid;
    ready_percent = ready;
    for (int copy = 0; copy < COPIES; copy++) begin
      hold_percent[copy] = hold;
    end
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain(input string where);
    traffic(0, 0, 100, 40);
    if (g_copy[0].held_beats.size() + g_copy[1].held_beats.size()
        + g_copy[2].held_beats.size() + g_copy[3].held_beats.size() != 0) begin
      errors++;
      $error("%s: beats left inside the chain", where);
    end
    skipped += source_beats.size();
    source_beats.delete();
    source_cycle.delete();
  endtask

  task automatic unstalled(input int cycles);
    traffic(100, 0, 100, 4);
    check_latency = 1'b1;
    traffic(100, 0, 100, cycles);
    traffic(0, 0, 100, 16);
    check_latency = 1'b0;
    drain("unstalled run");
  endtask

  // Copy 1 alone reset in mid-traffic, with a beat waiting at its west port
  task automatic reset_copy_one(input int length, input int hold, input int ready);
    int lost;
    traffic(100, hold, ready, 200 + $urandom_range(100));
    lost = dropped[1];
    rst_n[1] = 1'b0;
    traffic(100, hold, ready, length);
    rst_n[1] = 1'b1;
    traffic(100, hold, ready, 400);
    $display("stream_chain_tb: reset of %0d cycles dropped %0d beats inside copy 1",
             length, dropped[1] - lost);
    drain("copy 1 reset");
  endtask

  initial begin
    rst_n         = '0;
    check_latency = 1'b0;
    delivered     = 0;
    skipped       = 0;
    dropped       = '{default: 0};
    traffic(100, 0, 100, 6);
    rst_n = '1;
    traffic(0, 0, 100, 8);
    unstalled(200);

    // Staggered random stalls with valid held high (R1)
    for (int copy = 0; copy < COPIES; copy++) begin
      hold_percent[copy] = 40;
    end
    traffic(100, 40, 100, 4000);
    traffic(100, 60, 30, 4000);
    traffic(80, 20, 70, 4000);
    traffic(100, 40, 100, 2000);

    // With valid held high, beats cross each copy in three cycles again once
    // the stalls end
    traffic(100, 0, 100, 40);
    check_latency = 1'b1;
    traffic(100, 0, 100, 200);
    check_latency = 1'b0;
    drain("stalls");
    unstalled(100);

    // Copy 1 alone reset in mid-traffic (R8)
    for (int length = 1; length <= 5; length++) begin
      reset_copy_one(length, 30, 80);
    end
    reset_copy_one(3, 0, 100);
    unstalled(100);

    if (dropped[0] + dropped[2] + dropped[3] != 0 || skipped != dropped[1]) begin
      errors++;
      $error("beats lost outside the reset copy (%0d missing at the east end, %0d dropped in copy 1)",
             skipped, dropped[1]);
    end
    $display("stream_chain_tb: delivered %0d, dropped inside copy 1 %0d", delivered, dropped[1]);
    if (errors != 0) begin
      $fatal(1, "stream_chain_tb: FAIL, %0d errors", errors);
    end
    $display("stream_chain_tb: PASS");
    $finish;
  end

endmodule
