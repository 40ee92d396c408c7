// ---------------------------------------------------------------------------
// replica_tb.sv: code replica unit test against the model
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module replica_tb;

  localparam int VECTOR_WORDS   = 4096;
  localparam int LEGENDRE_WORDS = 161;
  localparam int SAMPLES        = 512;
  localparam int BLOCK_LIMIT    = 12000;
  localparam int RATE_LIMIT     = 600;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // =========================================================================
  // Unit
  // =========================================================================

  logic              scan_en;
  logic              search_begin;
  logic              signal;
  logic [31:0]       code_step;
  logic [14:0]       code_phase;
  logic [13:0]       b1c_phase_difference;
  logic [13:0]       b1c_truncation_point;
  logic [12:0]       b3i_g2_init;
  logic              start;
  logic              abort;
  logic              done;
  logic              table_read;
  logic [8:0]        table_address;
  logic [63:0]       table_data;
  logic [1:0]        b_enable;
  logic [1:0]        b_write;
  logic [1:0][7:0]   b_address;
  logic [1:0][63:0]  b_write_data;
  logic [1:0][63:0]  b_write_mask;

  acq_replica dut (.*);

  // =========================================================================
  // Table port, read latency of three cycles
  // =========================================================================

  logic [63:0] vectors [VECTOR_WORDS];
  logic [63:0] table_memory [512];
  logic [1:0]  table_stage_valid;
  logic [63:0] table_stage_data [2];
  int          table_reads;
  int          errors;

  always @(posedge clk) begin
    table_stage_valid[0] <= table_read;
    table_stage_data[0] <= table_memory[table_address];
    table_stage_valid[1] <= table_stage_valid[0];
    table_stage_data[1] <= table_stage_data[0];
    if (table_stage_valid[1]) begin
      table_data <= table_stage_data[1];
    end
    if (rst_n && table_read) begin
      table_reads <= table_reads + 1;
      if (signal || table_address >= 9'(LEGENDRE_WORDS)) begin
        $error("table read of word %0d (signal %0d)", table_address, signal);
        errors++;
      end
    end
  end

  // =========================================================================
  // Buffer B writes
  // =========================================================================

  logic [SAMPLES-1:0] written;
  logic [SAMPLES-1:0] negative;
  int                 write_count;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({done, table_read, b_enable}) || (table_read && $isunknown(table_address))) begin
        $error("unknown control output");
        errors++;
      end
      if (b_enable[0] && b_enable[1]) begin
        $error("replica writes both macros in one cycle");
        errors++;
      end
      for (int m = 0; m < 2; m++) begin
        if (b_enable[m]) begin
          automatic logic [8:0] word = {b_address[m], 1'(m) ^ b_address[m][7]};
          if (!b_write[m] || b_write_mask[m] != '1 || b_write_data[m][63:16] != 48'd0
              || (b_write_data[m][15:0] != 16'h4000 && b_write_data[m][15:0] != 16'hC000)) begin
            $error("bad replica write %h mask %h", b_write_data[m], b_write_mask[m]);
            errors++;
          end
          if (written[word]) begin
            $error("replica word %0d written twice", word);
            errors++;
          end
          written[word] <= 1'b1;
          negative[word] <= b_write_data[m][15];
          write_count <= write_count + 1;
        end
      end
    end
  end

  // =========================================================================
  // Coverage of the wraps and stalls
  // =========================================================================

  int chip_wraps;
  int pointer_wraps;
  int same_word_jumps;
  int stalls;
  int double_requests;
  int g1_returns;

  always @(posedge clk) begin
    if (rst_n && dut.advance) begin
      if (dut.chip_at_end) begin
        chip_wraps <= chip_wraps + 1;
      end
      if (!signal && dut.chip_at_end && !dut.jump_changes_word[0]) begin
        same_word_jumps <= same_word_jumps + 1;
      end
      if (!signal && !dut.chip_at_end && (dut.pointer[0] == 14'd10242 || dut.pointer[1] == 14'd10242)) begin
        pointer_wraps <= pointer_wraps + 1;
      end
      if (signal && dut.chip == 14'd8189) begin
        g1_returns <= g1_returns + 1;
      end
    end
    if (rst_n && dut.state == dut.RUN && !dut.generate_sample && dut.current_ready == 2'b11) begin
      stalls <= stalls + 1;
    end
    if (rst_n && dut.next_wanted == 2'b11) begin
      double_requests <= double_requests + 1;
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
  int    abort_after;
  int    cycles;
  int    slowest;
  int    mismatches;
  int    failed_cases;
  int    case_errors;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_replica.hex";
    end
    $readmemh(path, vectors);

    scan_en = 1'b0;
    search_begin = 1'b0;
    start = 1'b0;
    abort = 1'b0;
    signal = 1'b0;
    code_step = '0;
    code_phase = '0;
    b1c_phase_difference = '0;
    b1c_truncation_point = '0;
    b3i_g2_init = '0;
    table_data = '0;
    errors = 0;
    table_reads = 0;
    write_count = 0;
    written = '0;
    chip_wraps = 0;
    pointer_wraps = 0;
    same_word_jumps = 0;
    stalls = 0;
    double_requests = 0;
    g1_returns = 0;
    failed_cases = 0;
    slowest = 0;

    for (int w = 0; w < 512; w++) begin
      table_memory[w] = {32'hDEAD0000 | 32'(w), 32'hBAD0BAD0};
    end
    for (int w = 0; w < LEGENDRE_WORDS; w++) begin
      table_memory[w] = vectors[1 + w];
    end
    cases = int'(vectors[0]);
    position = 1 + LEGENDRE_WORDS;

    rst_n = 1'b0;
    idle(4);
    rst_n <= 1'b1;
    idle(2);

    for (int c = 0; c < cases; c++) begin
      case_errors = errors;
      signal <= vectors[position][0];
      code_step <= vectors[position + 1][31:0];
      code_phase <= vectors[position + 2][14:0];
      b1c_phase_difference <= vectors[position + 3][13:0];
      b1c_truncation_point <= vectors[position + 4][13:0];
      b3i_g2_init <= vectors[position + 5][12:0];
      blocks = int'(vectors[position + 6]);
      abort_after = int'(vectors[position + 7]);
      position += 8;
      @(negedge clk);
      search_begin <= 1'b1;
        @(negedge clk);
        search_begin <= 1'b0;

      // a block cut short by an abort leaves nothing behind
      if (abort_after != 0) begin
        written <= '0;
        start <= 1'b1;
        @(negedge clk);
        start <= 1'b0;
        idle(abort_after);
        abort <= 1'b1;
        @(negedge clk);
        abort <= 1'b0;
        idle(5);
        if (done) begin
          $error("case %0d: done after abort", c);
          errors++;
        end
        search_begin <= 1'b1;
        @(negedge clk);
        search_begin <= 1'b0;
      end

      for (int b = 0; b < blocks; b++) begin
        idle((b == 0) ? 0 : ($urandom % 20));
        written <= '0;
        write_count <= 0;
        @(negedge clk);
        start <= 1'b1;
        @(negedge clk);
        start <= 1'b0;
        cycles = 1;
        while (!done && cycles < BLOCK_LIMIT) begin
          @(negedge clk);
          cycles++;
        end
        if (!done) begin
          $error("case %0d block %0d: no done after %0d cycles", c, b, cycles);
          errors++;
        end
        @(negedge clk);
        if (done) begin
          $error("case %0d block %0d: done longer than one cycle", c, b);
          errors++;
        end
        if (write_count != SAMPLES || written != '1) begin
          $error("case %0d block %0d: %0d words written", c, b, write_count);
          errors++;
        end
        mismatches = 0;
        for (int line = 0; line < SAMPLES / 64; line++) begin
          for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (negative[64 * line + bit_index] !== vectors[position + line][bit_index]) begin
              if (mismatches < 4) begin
                $error("case %0d block %0d sample %0d: got %0d, model %0d", c, b,
                       64 * line + bit_index, negative[64 * line + bit_index],
                       vectors[position + line][bit_index]);
              end
              mismatches++;
            end
          end
        end
        errors += mismatches;
        position += SAMPLES / 64;
        // the first block includes the pointer setup and, for B3I, the walk to the start chip
        if (b > 0) begin
          if (cycles > slowest) begin
            slowest = cycles;
          end
          if (cycles > RATE_LIMIT) begin
            $error("case %0d block %0d: %0d cycles", c, b, cycles);
            errors++;
          end
        end
        $display("case %0d block %0d: %0d cycles, %0d mismatches", c, b, cycles, mismatches);
      end
      if (errors != case_errors) begin
        failed_cases++;
      end
    end

    $display("coverage: chip wraps %0d, pointer wraps %0d, jumps inside a word %0d, prefetch stalls %0d, double requests %0d, G1 returns %0d",
             chip_wraps, pointer_wraps, same_word_jumps, stalls, double_requests, g1_returns);
    $display("table reads %0d, slowest later block %0d cycles", table_reads, slowest);
    if (chip_wraps == 0 || pointer_wraps == 0 || same_word_jumps == 0 || stalls == 0
        || double_requests == 0 || g1_returns == 0) begin
      $error("a wrap, stall or request case was not reached");
      errors++;
      failed_cases++;
    end
    $display("replica_tb: %0d passed, %0d failed", cases - failed_cases, failed_cases);
    if (errors == 0) begin
      $display("replica_tb PASS");
    end else begin
      $display("replica_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
