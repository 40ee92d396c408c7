// ---------------------------------------------------------------------------
// replica_b3i_tb.sv: B3I replica against the interface control document
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module replica_b3i_tb;

  localparam int CODE_LENGTH = 10230;
  localparam int SAMPLES     = 512;
  localparam int BLOCK_LIMIT = 12000;
  localparam int WALK_LIMIT  = 12000;
  localparam int PRNS        = 3;
  localparam int CASES       = 3;

  // ===========================================================================
  // Figures of the B3I interface control document
  // ===========================================================================

  // "BeiDou Navigation Satellite System Signal In Space Interface Control
  // Document, Open Service Signal B3I", section Ranging Code Characteristics.
  // Start states are written stage 1 first.
  localparam int    G1_TERMS [4] = '{1, 3, 4, 13};
  localparam int    G2_TERMS [8] = '{1, 5, 6, 7, 9, 10, 12, 13};
  localparam string G1_START     = "1111111111111";
  localparam int    G1_LAST_CHIP = 8189;
  localparam int    PRN_NUMBER [PRNS] = '{1, 2, 30};
  localparam string G2_START [PRNS]   = '{"1010111111111", "1111000101011", "0111111111111"};

  // Cases per PRN: start chip, code step and blocks
  localparam int          CASE_PHASE  [CASES] = '{0, 8100, 10100};
  localparam logic [31:0] CASE_STEP   [CASES] = '{32'hFFFFFFFF, 32'h80000000, 32'hC0000000};
  localparam int          CASE_BLOCKS [CASES] = '{21, 1, 1};

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // ===========================================================================
  // Unit
  // ===========================================================================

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

  // ===========================================================================
  // Reference generator, stages 1 to 13 at indices 1 to 13
  // ===========================================================================

  typedef logic stages_t [1:13];

  logic expected_code [CODE_LENGTH];

  function automatic stages_t from_text(string text);
    stages_t stages;
    for (int stage = 1; stage <= 13; stage++) begin
      stages[stage] = (text[stage - 1] == "1");
    end
    return stages;
  endfunction

  function automatic logic [12:0] register_value(string text);
    stages_t     stages = from_text(text);
    logic [12:0] value;
    for (int stage = 1; stage <= 13; stage++) begin
      value[13 - stage] = stages[stage];
    end
    return value;
  endfunction

  task automatic make_code(string g2_start);
    stages_t g1 = from_text(G1_START);
    stages_t g2 = from_text(g2_start);
    logic    g1_feedback;
    logic    g2_feedback;
    for (int chip = 0; chip < CODE_LENGTH; chip++) begin
      expected_code[chip] = g1[13] ^ g2[13];
      g1_feedback = 1'b0;
      g2_feedback = 1'b0;
      foreach (G1_TERMS[t]) g1_feedback ^= g1[G1_TERMS[t]];
      foreach (G2_TERMS[t]) g2_feedback ^= g2[G2_TERMS[t]];
      for (int stage = 13; stage > 1; stage--) begin
        g1[stage] = g1[stage - 1];
        g2[stage] = g2[stage - 1];
      end
      g1[1] = g1_feedback;
      g2[1] = g2_feedback;
      if (chip == G1_LAST_CHIP) begin
        g1 = from_text(G1_START);
      end
    end
  endtask

  // ===========================================================================
  // Buffer B writes and table reads
  // ===========================================================================

  logic [SAMPLES-1:0] written;
  logic [SAMPLES-1:0] negative;
  int                 write_count;
  int                 errors;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({done, table_read, b_enable})) begin
        $error("unknown control output");
        errors++;
      end
      if (table_read) begin
        $error("table read of word %0d in B3I", table_address);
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
          written[word] <= 1'b1;
          negative[word] <= b_write_data[m][15];
          write_count <= write_count + 1;
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus and comparison
  // ===========================================================================

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  int          failed_cases;
  int          case_errors;
  int          cycles;
  int          mismatches;
  int          compared;
  int          g1_resets_seen;
  int          period_ends_seen;
  longint      sample;
  int          chip;
  int          previous_chip;

  initial begin
    scan_en = 1'b0;
    search_begin = 1'b0;
    start = 1'b0;
    abort = 1'b0;
    signal = 1'b1;
    code_step = '0;
    code_phase = '0;
    b1c_phase_difference = '0;
    b1c_truncation_point = '0;
    b3i_g2_init = '0;
    table_data = '0;
    errors = 0;
    failed_cases = 0;
    compared = 0;
    g1_resets_seen = 0;
    period_ends_seen = 0;
    written = '0;
    write_count = 0;

    rst_n = 1'b0;
    idle(4);
    rst_n <= 1'b1;
    idle(2);

    for (int p = 0; p < PRNS; p++) begin
      make_code(G2_START[p]);
      for (int c = 0; c < CASES; c++) begin
        case_errors = errors;
        code_step <= CASE_STEP[c];
        code_phase <= 15'(CASE_PHASE[c]);
        b3i_g2_init <= register_value(G2_START[p]);
        @(negedge clk);
        search_begin <= 1'b1;
        @(negedge clk);
        search_begin <= 1'b0;
        cycles = 0;
        while (dut.state != dut.READY && cycles < WALK_LIMIT) begin
          @(negedge clk);
          cycles++;
        end

        sample = 0;
        previous_chip = CASE_PHASE[c];
        for (int b = 0; b < CASE_BLOCKS[c]; b++) begin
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
            $error("PRN %0d case %0d block %0d: no done after %0d cycles", PRN_NUMBER[p], c, b, cycles);
            errors++;
          end
          @(negedge clk);
          if (write_count != SAMPLES || written != '1) begin
            $error("PRN %0d case %0d block %0d: %0d words written", PRN_NUMBER[p], c, b, write_count);
            errors++;
          end

          // Sample s of the search takes chip start + floor(s * step / 2^32)
          mismatches = 0;
          for (int n = 0; n < SAMPLES; n++) begin
            chip = int'((longint'(CASE_PHASE[c]) + ((sample * longint'(CASE_STEP[c])) >> 32)) % CODE_LENGTH);
            if (previous_chip == G1_LAST_CHIP && chip == G1_LAST_CHIP + 1) begin
              g1_resets_seen++;
            end
            if (previous_chip == CODE_LENGTH - 1 && chip == 0) begin
              period_ends_seen++;
            end
            previous_chip = chip;
            if (negative[n] !== expected_code[chip]) begin
              if (mismatches < 4) begin
                $error("PRN %0d case %0d block %0d sample %0d chip %0d: got %0d, expected %0d",
                       PRN_NUMBER[p], c, b, n, chip, negative[n], expected_code[chip]);
              end
              mismatches++;
            end
            sample++;
            compared++;
          end
          errors += mismatches;
        end
        $display("PRN %0d case %0d: start chip %0d, step %h, %0d samples, %0d errors",
                 PRN_NUMBER[p], c, CASE_PHASE[c], CASE_STEP[c], sample, errors - case_errors);
        if (errors != case_errors) begin
          failed_cases++;
        end
      end
    end

    // Each PRN passes the G1 reset in cases 0 and 1 and the period end in cases 0 and 2
    $display("samples compared %0d, G1 resets passed %0d, period ends passed %0d",
             compared, g1_resets_seen, period_ends_seen);
    if (g1_resets_seen != 2 * PRNS || period_ends_seen != 2 * PRNS) begin
      $error("the G1 reset or the period end was not reached");
      errors++;
      failed_cases++;
    end
    $display("replica_b3i_tb: %0d passed, %0d failed", PRNS * CASES - failed_cases, failed_cases);
    if (errors == 0) begin
      $display("replica_b3i_tb PASS");
    end else begin
      $display("replica_b3i_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
