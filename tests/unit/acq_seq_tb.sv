// ---------------------------------------------------------------------------
// acq_seq_tb.sv: sequencer test with stub units
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module acq_seq_tb;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // =========================================================================
  // Sequencer
  // =========================================================================

  logic        start;
  logic        stop;
  logic [7:0]  coherent;
  logic [7:0]  dumps;
  logic        busy;
  logic        search_begin;
  logic        search_done;
  logic        search_stopped;
  logic        search_error;
  logic        abort;
  logic        block_error;
  logic        capture_start;
  logic        capture_first;
  logic        capture_hold;
  logic        capture_done;
  logic        replica_start;
  logic        replica_done;
  logic        accum_start;
  logic        accum_first_block;
  logic        accum_last_block;
  logic        accum_first_dump;
  logic        accum_final_pass;
  logic        accum_done;
  logic        peak_clear;
  logic        fft_start;
  logic [1:0]  fft_pass;
  logic        fft_reads_done;
  logic        fft_done;
  logic        select_a;
  logic        select_b;
  logic        select_c;
  logic [15:0] blocks_completed;
  logic [15:0] block_cycles;
  logic [15:0] transform_cycles;
  logic [10:0] product_cycles;

  acq_seq dut (.*);

  // =========================================================================
  // Stub units
  // =========================================================================

  // A stub answers its start with done after a random delay. The delays are
  // drawn from a short list now and then, so that dones meet in one cycle.
  // The engine stub reports its last read nine cycles before done, and a
  // start drops the done of the pass before it, as the engine does.
  int capture_left;
  int replica_left;
  int accum_left;
  int fft_left;
  int reads_left;
  int fft_draw;
  int error_block;
  int captures;
  int replicas;

  function automatic int delay(int low, int high);
    if ($urandom_range(3) == 0) begin
      return 4 * $urandom_range(1, 3);
    end
    return $urandom_range(low, high);
  endfunction

  always @(posedge clk) begin
    if (!rst_n || abort) begin
      capture_left <= 0;
      replica_left <= 0;
      accum_left   <= 0;
      fft_left     <= 0;
      reads_left   <= 0;
      fft_reads_done <= 1'b0;
      capture_done <= 1'b0;
      replica_done <= 1'b0;
      accum_done   <= 1'b0;
      fft_done     <= 1'b0;
      block_error  <= 1'b0;
    end else begin
      capture_done <= capture_left == 1 && captures - 1 != error_block;
      block_error  <= capture_left == 1 && captures - 1 == error_block;
      replica_done <= replica_left == 1;
      accum_done   <= accum_left == 1;
      fft_done     <= fft_left == 1;
      fft_reads_done <= reads_left == 1;
      capture_left <= capture_start ? delay(20, 90) : (capture_left > 0 ? capture_left - 1 : 0);
      replica_left <= replica_start ? delay(8, 60) : (replica_left > 0 ? replica_left - 1 : 0);
      accum_left   <= accum_start ? delay(8, 80) : (accum_left > 0 ? accum_left - 1 : 0);
      fft_draw      = delay(4, 40);
      fft_left     <= fft_start ? fft_draw + 9 : (fft_left > 0 ? fft_left - 1 : 0);
      reads_left   <= fft_start ? fft_draw : (reads_left > 0 ? reads_left - 1 : 0);
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int errors;
  int cycle;
  int first_capture_cycle;
  int phase1_end_cycle;
  int fft_done_cycle;
  int fft_done_pass;
  int reads_done_cycle;
  int reads_done_pass;
  int running_pass;
  int accum_passes;
  int peak_clears;
  int done_pulses;
  int begin_pulses;
  int stopped_pulses;
  int error_pulses;
  int abort_pulses;
  int end_cycle;
  int block_start_cycle;
  int measured_block;
  int transform_start_cycle;
  int measured_transform;
  int product_start_cycle;
  int measured_product;

  task automatic fail(string message);
    if (errors < 30) begin
      $error("cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // Pending phase-1 work, as the sequencer must see it in this cycle
  logic phase1_busy;
  logic phase1_ends;

  always_comb begin
    phase1_busy = capture_left > 0 || replica_left > 0 || accum_left > 0;
    phase1_ends = (capture_done || replica_done || accum_done)
               && capture_left == 0 && replica_left == 0 && accum_left == 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (phase1_ends && busy) begin
        phase1_end_cycle = cycle;
      end
      if (fft_done) begin
        fft_done_cycle = cycle;
        fft_done_pass  = running_pass;
      end
      if (fft_reads_done) begin
        reads_done_cycle = cycle;
        reads_done_pass  = running_pass;
      end

      // Search begin and end
      if (search_begin) begin
        begin_pulses++;
        if (!busy) fail("search_begin while not busy");
        if (!capture_hold && int'(coherent) * int'(dumps) > 1) fail("hold flag low at search_begin");
        if (capture_hold && int'(coherent) * int'(dumps) == 1) fail("hold flag raised for a search of one block");
        if (first_capture_cycle != cycle - 1) fail("block 0's capture not started in the cycle before search_begin");
      end
      if (search_done) begin
        done_pulses++;
        end_cycle <= cycle;
        if (!busy) fail("busy low in the done cycle");
      end
      if (search_stopped) stopped_pulses++;
      if (search_error) error_pulses++;
      if (abort) abort_pulses++;
      if ((search_stopped || search_error) && !abort) fail("end pulse without abort");

      if (capture_hold && captures == int'(coherent) * int'(dumps) && capture_left > 0) fail("hold flag high during the last capture");

      // Phase 1 start
      // Block 0's capture starts with the launch and its replica two cycles
      // later. Every later block starts both together.
      if (capture_start && captures > 0 && !replica_start) fail("capture and replica start apart");
      if (replica_start) begin
        if (replicas == 0 && first_capture_cycle != cycle - 2) fail("block 0's replica not started two cycles after its capture");
        if (replicas > 0 && !capture_start) fail("capture and replica start apart");
        block_start_cycle <= cycle;
        replicas++;
      end
      if (capture_start) begin
        if (captures == 0 && !(start && !busy)) fail("block 0's capture not started with the launch");
        if (captures > 0 && !(fft_done_cycle == cycle && fft_done_pass == 3)) fail("block not started in the cycle the inverse transform ended");
        if (accum_start != (captures > 0)) fail("accumulation start wrong at phase 1");
        if (capture_first != (captures == 0)) fail("first-block flag wrong");
        if (captures > 0 && !capture_hold) fail("hold flag low during a search");
        if (fft_left > 0) fail("phase 1 while the engine runs");
        if (captures > 0) begin
          measured_block = cycle - block_start_cycle;
        end
        if (captures == 0) begin
          first_capture_cycle <= cycle;
        end
        captures++;
      end

      // Transforms
      if (fft_start) begin
        if (phase1_busy) fail("engine started during phase 1");
        if (fft_pass == 2'd0 && phase1_end_cycle != cycle) fail("phase 2 not started in the cycle phase 1 ended");
        if (fft_pass == 2'd1 && !(reads_done_cycle == cycle && reads_done_pass == 0)) fail("input transform not started at the replica transform's last read");
        if (fft_pass > 2'd1 && !(fft_done_cycle == cycle && fft_done_pass == int'(fft_pass) - 1)) fail("engine pass out of order");
        if (fft_pass == 2'd0) begin
          transform_start_cycle <= cycle;
        end
        if (fft_pass == 2'd2) begin
          product_start_cycle <= cycle;
        end
        if (fft_pass == 2'd3) begin
          measured_product = cycle - product_start_cycle;
        end
        running_pass <= int'(fft_pass);
      end
      if (fft_done && running_pass == 3) begin
        measured_transform = cycle - transform_start_cycle - measured_product;
      end
      if (fft_done && running_pass == 0) fail("done of a pass that the next one was linked to");
      if (reads_left > 0 && fft_pass != 2'(running_pass)) fail("pass changed while the engine reads");
      if (fft_left > 0 && (select_a || select_b || select_c)) fail("buffer selected for a client while the engine runs");
      if (phase1_busy && !(select_a && select_b && select_c)) fail("buffer selected for the engine during phase 1");

      // Accumulation flags
      if (accum_start) begin
        check_flags(accum_passes);
        if (peak_clear != accum_final_pass) fail("peak clear apart from the final pass");
        if (accum_final_pass && !(fft_done_cycle == cycle && fft_done_pass == 3)) fail("final pass not in the cycle the inverse transform ended");
        if (accum_final_pass) begin
          measured_block = cycle - block_start_cycle;
        end
        accum_passes++;
      end
      if (peak_clear) peak_clears++;
    end
  end

  task automatic check_flags(int block);
    int c;
    int d;
    c = block % int'(coherent);
    d = block / int'(coherent);
    if (accum_first_block != (c == 0) || accum_last_block != (c == int'(coherent) - 1)
        || accum_first_dump != (d == 0)
        || accum_final_pass != (block == int'(coherent) * int'(dumps) - 1)) begin
      fail($sformatf("block %0d accumulation flags %b%b%b%b", block, accum_final_pass,
                     accum_first_dump, accum_last_block, accum_first_block));
    end
  endtask

  // =========================================================================
  // Scenarios
  // =========================================================================

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(posedge clk);
    #1;
    signal = 1'b0;
  endtask

  task automatic reset_counts();
    captures       = 0;
    replicas       = 0;
    accum_passes   = 0;
    peak_clears    = 0;
    done_pulses    = 0;
    begin_pulses   = 0;
    stopped_pulses = 0;
    error_pulses   = 0;
    abort_pulses   = 0;
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (busy && waited < limit) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (busy) fail("search did not end");
    repeat (3) @(posedge clk);
    #1;
  endtask

  task automatic run_search(int coherent_blocks, int dump_count);
    int total;
    total = coherent_blocks * dump_count;
    reset_counts();
    error_block = -1;
    coherent    = 8'(coherent_blocks);
    dumps       = 8'(dump_count);
    pulse(start);
    if (!busy) fail("busy not raised after start");
    // a second start while busy is ignored
    repeat (5) @(posedge clk);
    #1;
    pulse(start);
    wait_idle(200000);
    if (captures != total || accum_passes != total) fail($sformatf("%0d captures and %0d accumulations for %0d blocks", captures, accum_passes, total));
    if (done_pulses != 1 || stopped_pulses != 0 || error_pulses != 0 || abort_pulses != 0) fail("wrong end pulses");
    if (begin_pulses != 1) fail($sformatf("%0d search_begin pulses", begin_pulses));
    if (peak_clears != 1) fail("peak clear count");
    if (int'(blocks_completed) != total) fail($sformatf("blocks_completed %0d", blocks_completed));
    if (int'(block_cycles) != measured_block) fail($sformatf("block_cycles %0d, measured %0d", block_cycles, measured_block));
    if (int'(transform_cycles) != measured_transform) fail($sformatf("transform_cycles %0d, measured %0d", transform_cycles, measured_transform));
    if (int'(product_cycles) != measured_product) fail($sformatf("product_cycles %0d, measured %0d", product_cycles, measured_product));
    if (capture_hold || capture_first) fail("capture flags left high");
    $display("search %0d x %0d: %0d blocks, block_cycles %0d, transform_cycles %0d, product_cycles %0d",
             coherent_blocks, dump_count, captures, block_cycles, transform_cycles, product_cycles);
  endtask

  task automatic run_stopped(int coherent_blocks, int dump_count, int stop_after, logic by_error);
    reset_counts();
    coherent    = 8'(coherent_blocks);
    dumps       = 8'(dump_count);
    error_block = by_error ? stop_after : -1;
    pulse(start);
    if (!by_error) begin
      repeat (stop_after) @(posedge clk);
      #1;
      if (!busy || search_done) fail("stop comes after the search ended");
      stop = 1'b1;
      @(posedge clk);
      #1;
      stop = 1'b0;
      if (!(abort && search_stopped && busy)) fail("stop not answered the next cycle");
    end
    wait_idle(200000);
    if (by_error && (error_pulses != 1 || stopped_pulses != 0)) fail("framing error not reported once");
    if (!by_error && (stopped_pulses != 1 || error_pulses != 0)) fail("stop not reported once");
    if (abort_pulses != 1 || done_pulses != 0) fail("abort or done count after an early end");
    if (begin_pulses != 1) fail($sformatf("%0d search_begin pulses", begin_pulses));
    if (capture_hold || capture_first) fail("capture flags left high after an early end");
    // nothing starts after the end
    repeat (200) begin
      @(posedge clk);
      #1;
      if (capture_start || replica_start || accum_start || fft_start) fail("unit started after the end");
    end
    $display("search %0d x %0d ended early by %s after %0d blocks captured, blocks_completed %0d",
             coherent_blocks, dump_count, by_error ? "a framing error" : "stop", captures, blocks_completed);
  endtask

  initial begin
    errors      = 0;
    cycle       = 0;
    rst_n       = 1'b0;
    start       = 1'b0;
    stop        = 1'b0;
    coherent    = 8'd1;
    dumps       = 8'd1;
    error_block = -1;
    reset_counts();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    // Stop while idle does nothing
    pulse(stop);
    repeat (3) @(posedge clk);
    #1;
    if (abort_pulses != 0 || stopped_pulses != 0) fail("stop while idle answered");

    // Dwell counts
    run_search(1, 1);
    run_search(3, 2);
    run_search(2, 3);
    run_search(1, 4);
    run_search(4, 1);
    for (int k = 0; k < 4; k++) begin
      run_search($urandom_range(1, 4), $urandom_range(1, 4));
    end

    // Stop and framing error at several points
    run_stopped(3, 2, 40, 1'b0);
    run_stopped(3, 3, 300, 1'b0);
    run_stopped(3, 3, 500, 1'b0);
    run_stopped(2, 3, 0, 1'b1);
    run_stopped(2, 3, 3, 1'b1);
    run_search(2, 2);

    if (errors == 0) begin
      $display("acq_seq_tb PASS");
    end else begin
      $fatal(1, "acq_seq_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
