// ---------------------------------------------------------------------------
// stream_tb.sv: sample stream unit test, both west link rules
// ---------------------------------------------------------------------------

module stream_tb;

  localparam int COPIES = 2;

  logic clk = 1'b0;
  logic rst_n;
  logic rst_q1;
  logic rst_q2;
  logic ready_enable;
  int   cycle = 0;
  int   errors = 0;

  // Traffic settings, in percent
  int   valid_percent;
  int   hold_percent;
  int   ready_percent;
  logic check_latency;
  logic check_rate;

  // Reset tracking, by the first cycle out of reset
  int   reset_end_cycle = 0;
  int   delivered [COPIES];
  int   dropped [COPIES];

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle  <= cycle + 1;
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
    if (rst_q2 === 1'b0) begin
      reset_end_cycle <= cycle + 1;
    end
  end

  assign ready_enable = rst_n & rst_q1 & rst_q2;

  // =========================================================================
  // Copy 0 (capture memory to the west) and copy 1 (a copy to the west)
  // =========================================================================

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy

    logic [31:0] w_data;
    logic        w_valid = 1'b0;
    logic        w_first;
    logic        w_ready;
    logic [31:0] e_data;
    logic        e_valid;
    logic        e_first;
    logic        e_ready;
    logic        tap_valid;
    logic [31:0] tap_data;
    logic        tap_first;
    logic        tap_hold;
    logic        source_ready_q;
    logic        sink_ready_q;
    logic        accept;
    logic        sent;
    logic        tap_take;
    logic        first_accept_pending = 1'b0;

    logic [32:0] sent_queue [$];
    int          accept_cycle [$];
    logic [32:0] tap_queue [$];

    acq_stream u_dut (
      .clk          (clk),
      .rst_n        (rst_q2),
      .ready_enable (ready_enable),
      .copy_zero    (copy == 0),
      .w_smp_data   (w_data),
      .w_smp_valid  (w_valid),
      .w_smp_first  (w_first),
      .w_smp_ready  (w_ready),
      .e_smp_data   (e_data),
      .e_smp_valid  (e_valid),
      .e_smp_first  (e_first),
      .e_smp_ready  (e_ready),
      .tap_valid    (tap_valid),
      .tap_data     (tap_data),
      .tap_first    (tap_first),
      .tap_hold     (tap_hold)
    );

    // The west side of copy 1 is a copy's east stage, which sees ready through
    // its own register. The east side of both is such a copy.
    assign accept   = w_valid & ((copy == 0) ? w_ready : source_ready_q);
    assign sent     = e_valid & sink_ready_q;
    assign tap_take = tap_valid & !tap_hold;

    // Source, sink and tap hold
    always @(posedge clk) begin
      source_ready_q <= w_ready;
      sink_ready_q   <= e_ready;
      e_ready        <= $urandom_range(99) < ready_percent;
      tap_hold       <= $urandom_range(99) < hold_percent;
      if (!w_valid || accept) begin
        w_valid <= $urandom_range(99) < valid_percent;
        w_data  <= $urandom;
        w_first <= 1'($urandom_range(1));
      end
    end

    // Scoreboard
    always @(posedge clk) begin
      logic [32:0] expected;
      int          taken;

      if (sent) begin
        if (sent_queue.size() == 0) begin
          errors++;
          $error("copy %0d: beat %h sent east that was never taken", copy, {e_first, e_data});
        end else begin
          expected = sent_queue.pop_front();
          taken    = accept_cycle.pop_front();
          delivered[copy]++;
          if ({e_first, e_data} !== expected) begin
            errors++;
            $error("copy %0d: east beat %h, expected %h", copy, {e_first, e_data}, expected);
          end
          if (check_latency && cycle - taken != 3) begin
            errors++;
            $error("copy %0d: beat crossed in %0d cycles unstalled", copy, cycle - taken);
          end
        end
      end

      if (tap_take) begin
        if (tap_queue.size() == 0) begin
          errors++;
          $error("copy %0d: tap beat that was never taken", copy);
        end else begin
          expected = tap_queue.pop_front();
          if ({tap_first, tap_data} !== expected) begin
            errors++;
            $error("copy %0d: tap beat %h, expected %h", copy, {tap_first, tap_data}, expected);
          end
        end
      end

      if (accept) begin
        if (!rst_q2) begin
          errors++;
          $error("copy %0d: beat taken while the logic is in reset", copy);
        end
        if (first_accept_pending && cycle != reset_end_cycle + 1 + copy) begin
          errors++;
          $error("copy %0d: first beat after reset taken %0d cycles after the logic left reset",
                 copy, cycle - reset_end_cycle);
        end
        first_accept_pending = 1'b0;
        sent_queue.push_back({w_first, w_data});
        accept_cycle.push_back(cycle);
        tap_queue.push_back({w_first, w_data});
      end

      if (cycle >= 4 && $isunknown({w_ready, e_valid, tap_valid})) begin
        errors++;
        $error("copy %0d: control output unknown after reset", copy);
      end

      if (check_rate && !(accept && sent && tap_take)) begin
        errors++;
        $error("copy %0d: unstalled stream lost a cycle", copy);
      end

      // Beats inside the copy are dropped at the end of a reset cycle. The
      // first beat after reset must be taken as soon as ready allows.
      if (rst_q2 === 1'b0) begin
        first_accept_pending = 1'b1;
        dropped[copy] += sent_queue.size();
        sent_queue.delete();
        accept_cycle.delete();
        tap_queue.delete();
      end
    end

  end

  // =========================================================================
  // Test sequence
  // =========================================================================

  task automatic traffic(input int valid, input int hold, input int ready, input int cycles);
    valid_percent = valid;
    hold_percent  = hold;
    ready_percent = ready;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check_empty(input string where);
    if (g_copy[0].sent_queue.size() != 0 || g_copy[1].sent_queue.size() != 0) begin
      errors++;
      $error("%s: beats left inside the stream (%0d, %0d)", where,
             g_copy[0].sent_queue.size(), g_copy[1].sent_queue.size());
    end
  endtask

  // Unstalled streaming from an empty stream: three cycles and one beat a cycle
  task automatic unstalled(input int cycles);
    traffic(100, 0, 100, 8);
    check_latency = 1'b1;
    traffic(100, 0, 100, 8);
    check_rate = 1'b1;
    traffic(100, 0, 100, cycles);
    check_rate = 1'b0;
    traffic(0, 0, 100, 8);
    check_latency = 1'b0;
    check_empty("unstalled run");
  endtask

  // Stalls with valid held high, then no stall while valid stays high: after
  // a ready gap drains the stages, beats cross in three cycles again
  task automatic recovery(input int hold, input int ready);
    traffic(100, hold, ready, 300);
    traffic(100, 0, 100, 20);
    check_latency = 1'b1;
    traffic(100, 0, 100, 100);
    check_latency = 1'b0;
  endtask

  // Reset in mid-traffic, then a beat offered in the first cycle after it
  task automatic reset_in_traffic(input int length);
    traffic(100, 25, 75, 20 + $urandom_range(15));
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    traffic(100, 0, 100, 3);
    check_latency = 1'b1;
    traffic(100, 0, 100, 20);
    check_latency = 1'b0;
    if (g_copy[0].first_accept_pending || g_copy[1].first_accept_pending) begin
      errors++;
      $error("no beat taken after reset");
    end
    traffic(0, 0, 100, 12);
    check_empty("reset run");
  endtask

  initial begin
    rst_n         = 1'b0;
    check_latency = 1'b0;
    check_rate    = 1'b0;
    delivered     = '{default: 0};
    dropped       = '{default: 0};
    traffic(100, 0, 100, 6);
    rst_n = 1'b1;
    traffic(100, 0, 100, 3);
    check_latency = 1'b1;
    traffic(100, 0, 100, 20);
    check_latency = 1'b0;
    traffic(0, 0, 100, 8);
    unstalled(300);

    // Random stalls with valid held high (R1), then mixed traffic
    traffic(100, 0, 50, 3000);
    traffic(100, 30, 100, 3000);
    traffic(100, 40, 40, 3000);
    traffic(70, 20, 70, 3000);
    traffic(100, 90, 10, 1000);
    traffic(100, 5, 95, 3000);
    traffic(0, 0, 100, 20);
    check_empty("random stalls");
    unstalled(100);
    recovery(50, 50);
    recovery(80, 100);
    recovery(0, 20);
    traffic(0, 0, 100, 20);
    check_empty("recovery");

    // Resets of one to four cycles in mid-traffic (R8)
    for (int length = 1; length <= 4; length++) begin
      reset_in_traffic(length);
    end
    unstalled(50);

    $display("stream_tb: copy 0 delivered %0d, dropped in reset %0d", delivered[0], dropped[0]);
    $display("stream_tb: copy 1 delivered %0d, dropped in reset %0d", delivered[1], dropped[1]);
    if (errors != 0) begin
      $fatal(1, "stream_tb: FAIL, %0d errors", errors);
    end
    $display("stream_tb: PASS");
    $finish;
  end

endmodule
