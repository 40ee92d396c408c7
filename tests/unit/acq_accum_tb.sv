// ---------------------------------------------------------------------------
// acq_accum_tb.sv: accumulation unit test against the model
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module acq_accum_tb;

  localparam int LAGS        = 512;
  localparam int CASE_LINES  = 1 + LAGS + 8 * (1 + 2 * LAGS);
  localparam int PASS_LIMIT  = 1100;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // =========================================================================
  // Unit and u_acc
  // =========================================================================

  logic             start;
  logic             first_block;
  logic             last_block;
  logic             first_dump;
  logic             final_pass;
  logic             abort;
  logic             done;
  logic [1:0]       c_enable;
  logic [1:0]       c_write;
  logic [1:0][7:0]  c_address;
  logic [1:0][63:0] c_write_data;
  logic [1:0][63:0] c_write_mask;
  logic [1:0][63:0] c_read_data;
  logic             acc_enable;
  logic             acc_write;
  logic             acc_read;
  logic [8:0]       acc_address;
  logic [63:0]      acc_write_data;
  logic [63:0]      acc_write_mask;
  logic [63:0]      acc_read_data;
  logic             nc_valid;
  logic [8:0]       nc_lag;
  logic [23:0]      nc_value;
  // STATUS[6] SATURATED and STATUS[7] POWER_SATURATED: connected here only;
  // the block bench compares them with the model on every STATUS read, and
  // the flags' mutants are drawn from their lines
  logic             saturated;
  logic             power_saturated;

  acq_accum dut (.*);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_acc (
    .A_CLK       (clk),
    .A_MEN       (acc_enable),
    .A_WEN       (acc_write),
    .A_REN       (acc_read),
    .A_ADDR      (acc_address),
    .A_DIN       (acc_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (acc_read_data),
    .A_BM        (acc_write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // =========================================================================
  // Buffer C, read latency of three cycles
  // =========================================================================

  // The high halves hold the inverted lag so that a wrong half shows.
  logic [31:0] lag_words [LAGS];
  logic [1:0]       request_enable [2];
  logic [1:0][7:0]  request_row [2];

  always @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      request_enable[0][m] <= c_enable[m] && !c_write[m];
      request_row[0][m]    <= c_address[m];
    end
    request_enable[1] <= request_enable[0];
    request_row[1]    <= request_row[0];
    for (int m = 0; m < 2; m++) begin
      if (request_enable[1][m]) begin
        c_read_data[m] <= {~lag_words[word_of(m, request_row[1][m])],
                           lag_words[word_of(m, request_row[1][m])]};
      end
    end
  end

  function automatic int word_of(int macro, logic [7:0] row);
    return int'({row, 1'(macro) ^ row[7]});
  endfunction

  // =========================================================================
  // Access checks
  // =========================================================================

  int errors;
  int c_reads;
  int acc_reads;
  int acc_writes;
  int nc_count;
  int expected_c_word;
  logic [63:0] expected_words [LAGS];
  logic [3:0]  pass_flags;

  always @(posedge clk) begin
    if (rst_n) begin
      if (c_write != 2'b00) begin
        $error("buffer C written");
        errors++;
      end
      if (c_enable == 2'b11) begin
        $error("both buffer C macros read in one cycle");
        errors++;
      end
      for (int m = 0; m < 2; m++) begin
        if (c_enable[m]) begin
          if (word_of(m, c_address[m]) != expected_c_word) begin
            $error("buffer C word %0d read, expected %0d", word_of(m, c_address[m]), expected_c_word);
            errors++;
          end
          expected_c_word++;
          c_reads++;
        end
      end
      if (acc_enable && acc_write) begin
        acc_writes++;
      end
      if (acc_enable && acc_read && !acc_write) begin
        acc_reads++;
      end
      if (nc_valid) begin
        if (!pass_flags[3]) begin
          $error("non-coherent value sent outside the final pass");
          errors++;
        end else if (nc_lag != 9'(nc_count) || nc_value != expected_words[nc_count][63:40]) begin
          $error("non-coherent stream: lag %0d value %h, expected lag %0d value %h",
                 nc_lag, nc_value, nc_count, expected_words[nc_count][63:40]);
          errors++;
        end
        nc_count++;
      end
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  logic [63:0] cases [CASE_LINES];
  string case_file;
  int pass_count;
  int line;

  task automatic clear_counts();
    c_reads         = 0;
    acc_reads       = 0;
    acc_writes      = 0;
    nc_count        = 0;
    expected_c_word = 0;
  endtask

  task automatic load_pass(int base);
    pass_flags = cases[base][3:0];
    {final_pass, first_dump, last_block, first_block} = pass_flags;
    for (int m = 0; m < LAGS; m++) begin
      lag_words[m]      = cases[base + 1 + m][31:0];
      expected_words[m] = cases[base + 1 + LAGS + m];
    end
  endtask

  task automatic run_pass(int number);
    int cycles;
    int done_count;
    clear_counts();
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    // the flags count only in the start cycle
    start      = 1'b0;
    {final_pass, first_dump, last_block, first_block} = ~pass_flags;
    cycles     = 1;
    done_count = 0;
    while (done_count == 0 && cycles < PASS_LIMIT) begin
      @(posedge clk);
      #1;
      cycles++;
      if (done) begin
        done_count++;
      end
    end
    repeat (4) begin
      @(posedge clk);
      #1;
      if (done) begin
        done_count++;
      end
    end
    if (done_count != 1) begin
      $error("pass %0d: %0d done pulses", number, done_count);
      errors++;
    end
    if (c_reads != LAGS || acc_reads != LAGS || acc_writes != LAGS) begin
      $error("pass %0d: %0d C reads, %0d u_acc reads, %0d u_acc writes",
             number, c_reads, acc_reads, acc_writes);
      errors++;
    end
    if (pass_flags[3] && nc_count != LAGS) begin
      $error("pass %0d: %0d non-coherent values sent", number, nc_count);
      errors++;
    end
    for (int m = 0; m < LAGS; m++) begin
      if (u_acc.i_SRAM_1P_behavioral_bm_bist.memory[m] != expected_words[m]) begin
        if (errors < 20) begin
          $error("pass %0d lag %0d: u_acc %h, expected %h", number, m,
                 u_acc.i_SRAM_1P_behavioral_bm_bist.memory[m], expected_words[m]);
        end
        errors++;
      end
    end
    $display("pass %0d flags %b: done after %0d cycles", number, pass_flags, cycles);
  endtask

  initial begin
    errors      = 0;
    rst_n       = 1'b0;
    start       = 1'b0;
    abort       = 1'b0;
    first_block = 1'b0;
    last_block  = 1'b0;
    first_dump  = 1'b0;
    final_pass  = 1'b0;
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/unit_accum.hex";
    end
    $readmemh(case_file, cases);
    pass_count = int'(cases[0]);
    for (int m = 0; m < LAGS; m++) begin
      u_acc.i_SRAM_1P_behavioral_bm_bist.memory[m] = cases[1 + m];
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Passes of the case file
    line = 1 + LAGS;
    for (int p = 0; p < pass_count; p++) begin
      load_pass(line);
      run_pass(p);
      line += 1 + 2 * LAGS;
    end

    // Abort in mid-pass, then a write-first pass over the partial result
    load_pass(1 + LAGS + 1 * (1 + 2 * LAGS));
    clear_counts();
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (300) @(posedge clk);
    #1;
    abort = 1'b1;
    @(posedge clk);
    #1;
    abort = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    c_reads    = 0;
    acc_reads  = 0;
    acc_writes = 0;
    repeat (1200) begin
      @(posedge clk);
      #1;
      if (done) begin
        $error("done after abort");
        errors++;
      end
    end
    if (c_reads != 0 || acc_reads != 0 || acc_writes != 0) begin
      $error("accesses after abort: %0d C reads, %0d u_acc reads, %0d u_acc writes",
             c_reads, acc_reads, acc_writes);
      errors++;
    end
    load_pass(1 + LAGS + 6 * (1 + 2 * LAGS));
    run_pass(pass_count);

    if (errors == 0) begin
      $display("acq_accum_tb PASS");
    end else begin
      $fatal(1, "acq_accum_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
