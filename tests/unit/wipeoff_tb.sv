// ---------------------------------------------------------------------------
// wipeoff_tb.sv: wipe-off and capture unit test against the model
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module wipeoff_tb;

  localparam int VECTOR_WORDS = 32768;
  localparam int POINTS       = 1024;
  localparam int PAIRS        = 512;
  localparam int NO_ERROR     = 16'hFFFF;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // =========================================================================
  // Unit
  // =========================================================================

  logic              scan_en;
  logic              search_begin;
  logic [31:0]       doppler_step;
  logic [31:0]       doppler_phase;
  logic [2:0]        average;
  logic              capture_start;
  logic              first_block;
  logic              hold_enable;
  logic              abort;
  logic              capture_done;
  logic              block_error;
  logic              tap_valid;
  logic [31:0]       tap_data;
  logic              tap_first;
  logic              tap_hold;
  logic [1:0]        a_enable;
  logic [1:0]        a_write;
  logic [1:0][7:0]   a_address;
  logic [1:0][63:0]  a_write_data;
  logic [1:0][63:0]  a_write_mask;

  acq_wipeoff dut (.*);

  // =========================================================================
  // Middle stage of the stream
  // =========================================================================

  // The beat at the head is offered with random gaps, and it leaves when it
  // is offered and not held.
  logic [63:0] vectors [VECTOR_WORDS];
  int          beat_base;
  int          beat_total;
  int          head;
  int          gap_percent;
  logic        offered;
  logic        left_before;
  int          errors;
  int          leaves;
  int          back_to_back;
  logic        streaming;
  logic        seeking;

  assign tap_valid = offered && streaming && (head < beat_total);
  assign tap_data = vectors[beat_base + head][31:0];
  assign tap_first = vectors[beat_base + head][32];

  always @(posedge clk) begin
    offered <= ($urandom % 100) >= gap_percent;
    left_before <= tap_valid && !tap_hold;
    if (seeking && tap_valid && tap_hold) begin
      $error("beat %0d held before block 0", head);
      errors++;
    end
    if (tap_valid && !tap_hold && tap_first) begin
      seeking <= 1'b0;
    end
    if (tap_valid && !tap_hold) begin
      head <= head + 1;
      leaves <= leaves + 1;
      if (left_before && average == 3'd1 && dut.state == dut.CAPTURE) begin
        back_to_back <= back_to_back + 1;
      end
    end
  end

  // =========================================================================
  // Buffer A writes
  // =========================================================================

  logic [31:0]       points [POINTS];
  logic [POINTS-1:0] written;
  int                write_count;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({capture_done, block_error, tap_hold, a_enable})) begin
        $error("unknown control output");
        errors++;
      end
      if (a_enable == 2'b01 || a_enable == 2'b10) begin
        $error("capture writes one macro of a pair");
        errors++;
      end
      for (int m = 0; m < 2; m++) begin
        if (a_enable[m]) begin
          automatic logic [8:0] word = {a_address[m], 1'(m) ^ a_address[m][7]};
          automatic logic       upper = a_write_mask[m] == {{32{1'b1}}, 32'd0};
          automatic int         point = int'(word) + (upper ? 512 : 0);
          if (!a_write[m] || (!upper && a_write_mask[m] != {32'd0, {32{1'b1}}})) begin
            $error("bad capture write, mask %h", a_write_mask[m]);
            errors++;
          end
          if (written[point]) begin
            $error("point %0d written twice", point);
            errors++;
          end
          written[point] <= 1'b1;
          points[point] <= upper ? a_write_data[m][63:32] : a_write_data[m][31:0];
          write_count++;
        end
      end
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  // Inputs change on the falling edge, away from the sampling edge.
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  int    position;
  int    cases;
  int    blocks;
  int    leading;
  int    trailing;
  int    error_block;
  int    error_kind;
  int    expected_head;
  int    cycles;
  int    mismatches;
  int    failed_cases;
  int    case_errors;
  int    errors_seen;
  int    slowest;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_wipeoff.hex";
    end
    $readmemh(path, vectors);

    scan_en = 1'b0;
    streaming = 1'b0;
    seeking = 1'b0;
    search_begin = 1'b0;
    capture_start = 1'b0;
    first_block = 1'b0;
    hold_enable = 1'b0;
    abort = 1'b0;
    doppler_step = '0;
    doppler_phase = '0;
    average = 3'd1;
    beat_base = 0;
    beat_total = 0;
    head = 0;
    gap_percent = 0;
    errors = 0;
    leaves = 0;
    back_to_back = 0;
    write_count = 0;
    written = '0;
    failed_cases = 0;
    errors_seen = 0;
    slowest = 0;
    cases = int'(vectors[0]);
    position = 1;

    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(2);

    for (int c = 0; c < cases; c++) begin
      case_errors = errors;
      average = vectors[position][2:0];
      doppler_step = vectors[position + 1][31:0];
      doppler_phase = vectors[position + 2][31:0];
      blocks = int'(vectors[position + 3]);
      leading = int'(vectors[position + 4]);
      trailing = int'(vectors[position + 5]);
      error_block = int'(vectors[position + 6]);
      error_kind = int'(vectors[position + 7]);
      beat_total = int'(vectors[position + 8]);
      beat_base = position + 9;
      position = beat_base + beat_total;
      head = 0;
      gap_percent = (c % 3) * 20;

      // Even cases take the sequencer's order, which begins the search and
      // block 0's capture in one cycle and raises the hold in the next. No
      // beat may then be held before block 0. The beats start after that
      // cycle, because a marked beat at the tap in it may be passed on.
      streaming = 1'b0;
      if (c % 2 == 0) begin
        search_begin = 1'b1;
        capture_start = 1'b1;
        first_block = 1'b1;
        idle(1);
        search_begin = 1'b0;
        capture_start = 1'b0;
        hold_enable = 1'b1;
        streaming = 1'b1;
        seeking = 1'b1;
      end

      // Odd cases begin with the hold raised and start block 0 later. The
      // leading beats pass and the marked one is held.
      if (c % 2 == 1) begin
        search_begin = 1'b1;
        first_block = 1'b1;
        hold_enable = 1'b1;
        streaming = 1'b1;
        idle(1);
        search_begin = 1'b0;
        cycles = 0;
        while (head < leading && cycles < 400) begin
          idle(1);
          cycles++;
        end
        idle(3);
        if (head != leading) begin
          $error("case %0d: %0d beats passed before block 0, %0d expected", c, head, leading);
          errors++;
        end
      end

      for (int b = 0; b < blocks; b++) begin
        written = '0;
        write_count = 0;
        if (b > 0) begin
          idle($urandom % 200);
          if (head != expected_head) begin
            $error("case %0d: %0d beats left between blocks, %0d expected", c, head, expected_head);
            errors++;
          end
        end
        if (b > 0 || c % 2 == 1) begin
          capture_start = 1'b1;
          idle(1);
          capture_start = 1'b0;
        end
        if (b == blocks - 1) begin
          hold_enable = 1'b0;
        end
        cycles = 1;
        while (!capture_done && !block_error && cycles < 20000) begin
          idle(1);
          cycles++;
        end
        expected_head = leading + 256 * int'(average) * (b + 1);

        // a framing error ends the search as the sequencer does it
        if (b == error_block) begin
          if (!block_error) begin
            $error("case %0d block %0d: no framing error", c, b);
            errors++;
          end else begin
            errors_seen++;
          end
          abort = 1'b1;
          first_block = 1'b0;
          hold_enable = 1'b0;
          idle(1);
          abort = 1'b0;
          break;
        end

        if (!capture_done) begin
          $error("case %0d block %0d: no capture_done after %0d cycles", c, b, cycles);
          errors++;
        end
        if (cycles > slowest) begin
          slowest = cycles;
        end
        first_block = 1'b0;
        idle(1);
        if (capture_done) begin
          $error("case %0d block %0d: capture_done longer than one cycle", c, b);
          errors++;
        end
        if (head != expected_head && b != blocks - 1) begin
          $error("case %0d block %0d: %0d beats left, %0d expected", c, b, head, expected_head);
          errors++;
        end
        if (write_count != 2 * PAIRS || written != '1) begin
          $error("case %0d block %0d: %0d points written", c, b, write_count);
          errors++;
        end
        mismatches = 0;
        for (int k = 0; k < PAIRS; k++) begin
          if (points[2 * k] !== vectors[position + k][31:0] || points[2 * k + 1] !== vectors[position + k][63:32]) begin
            if (mismatches < 4) begin
              $error("case %0d block %0d pair %0d: got %h %h, model %h %h", c, b, k,
                     points[2 * k + 1], points[2 * k], vectors[position + k][63:32], vectors[position + k][31:0]);
            end
            mismatches++;
          end
        end
        errors += mismatches;
        position += PAIRS;
        $display("case %0d block %0d: average %0d, %0d cycles, %0d mismatches", c, b, average, cycles, mismatches);
      end

      // after the last block every remaining beat passes and nothing is written
      write_count = 0;
      cycles = 0;
      while (head < beat_total && cycles < 2000) begin
        idle(1);
        cycles++;
      end
      idle(8);
      if (head != beat_total || write_count != 0) begin
        $error("case %0d: %0d of %0d beats passed, %0d points written after the search", c, head, beat_total, write_count);
        errors++;
      end
      if (errors != case_errors) begin
        failed_cases++;
      end
    end

    $display("coverage: %0d beats left the middle stage, %0d framing errors, %0d back-to-back takes at averaging 1",
             leaves, errors_seen, back_to_back);
    $display("slowest capture %0d cycles", slowest);
    if (back_to_back != 0) begin
      $error("beats taken in consecutive cycles at averaging 1");
      errors++;
      failed_cases++;
    end
    $display("wipeoff_tb: %0d passed, %0d failed", cases - failed_cases, failed_cases);
    if (errors == 0) begin
      $display("wipeoff_tb PASS");
    end else begin
      $display("wipeoff_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
