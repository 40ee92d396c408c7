// ---------------------------------------------------------------------------
// fft_tb.sv: FFT engine unit testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module fft_tb #(
  parameter int BUTTERFLIES = 2
);

  localparam int WORDS       = 512;
  localparam int IMAGES      = 14;
  localparam int IMAGE_TABLE = 13;

  // Request to write request of the engine, in cycles
  localparam int LATENCY = 8;

  localparam int BUFFER_A = 0;
  localparam int BUFFER_B = 1;
  localparam int BUFFER_C = 2;

  // Start to done. With one butterfly every stage drains before the next
  // one reads, with two only the last stage drains.
  localparam int SLOTS          = 3 - BUTTERFLIES;
  localparam int DRAINS         = (BUTTERFLIES == 1) ? 10 : 1;
  localparam int CYCLES_FFT     = 10 * 256 * SLOTS + DRAINS * LATENCY + 1;
  localparam int CYCLES_READS   = 10 * 256 * SLOTS + (DRAINS - 1) * LATENCY;
  localparam int CYCLES_PRODUCT = 512 * SLOTS + LATENCY + 1;

  // ---------------------------------------------------------------------------
  // Clock, reset, engine controls
  // ---------------------------------------------------------------------------

  logic clk;
  logic rst_n;
  logic start;
  logic abort;
  logic done;
  logic reads_done;
  logic [1:0] pass;

  initial begin
    clk = 1'b0;
    forever #4.255 clk = !clk;
  end

  // ---------------------------------------------------------------------------
  // Buffers: engine bus, client bus, port, two SRAMs each
  // ---------------------------------------------------------------------------

  logic [2:0]             select;
  logic [2:0][1:0]        engine_enable;
  logic [2:0][1:0]        engine_write;
  logic [2:0][1:0][7:0]   engine_address;
  logic [2:0][1:0][63:0]  engine_write_data;
  logic [2:0][1:0][63:0]  engine_write_mask;
  logic [2:0][1:0][63:0]  read_data;

  logic [2:0][1:0]        client_enable;
  logic [2:0][1:0]        client_write;
  logic [2:0][1:0][7:0]   client_address;
  logic [2:0][1:0][63:0]  client_write_data;
  logic [2:0][1:0][63:0]  client_write_mask;

  logic [2:0][1:0]        sram_enable;
  logic [2:0][1:0]        sram_write;
  logic [2:0][1:0]        sram_read;
  logic [2:0][1:0][7:0]   sram_address;
  logic [2:0][1:0][63:0]  sram_write_data;
  logic [2:0][1:0][63:0]  sram_write_mask;
  logic [2:0][1:0][63:0]  sram_read_data;

  for (genvar k = 0; k < 3; k++) begin : g_buffer
    acq_bufport u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .select            (select[k]),
      .engine_enable     (engine_enable[k]),
      .engine_write      (engine_write[k]),
      .engine_address    (engine_address[k]),
      .engine_write_data (engine_write_data[k]),
      .engine_write_mask (engine_write_mask[k]),
      .client_enable     (client_enable[k]),
      .client_write      (client_write[k]),
      .client_address    (client_address[k]),
      .client_write_data (client_write_data[k]),
      .client_write_mask (client_write_mask[k]),
      .read_data         (read_data[k]),
      .sram_enable       (sram_enable[k]),
      .sram_write        (sram_write[k]),
      .sram_read         (sram_read[k]),
      .sram_address      (sram_address[k]),
      .sram_write_data   (sram_write_data[k]),
      .sram_write_mask   (sram_write_mask[k]),
      .sram_read_data    (sram_read_data[k])
    );

    for (genvar m = 0; m < 2; m++) begin : g_macro
      acq_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable[k][m]),
        .write      (sram_write[k][m]),
        .read       (sram_read[k][m]),
        .address    (sram_address[k][m]),
        .write_data (sram_write_data[k][m]),
        .write_mask (sram_write_mask[k][m]),
        .read_data  (sram_read_data[k][m])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Table: port and u_lt
  // ---------------------------------------------------------------------------

  logic        ring_write;
  logic [8:0]  ring_address;
  logic [63:0] ring_write_data;
  logic        twiddle_read;
  logic [8:0]  twiddle_address;
  logic [63:0] twiddle_data;

  logic        table_enable;
  logic        table_write;
  logic        table_read;
  logic [8:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;
  logic [63:0] table_read_data;

  acq_tableport u_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_write_data (ring_write_data),
    .replica_read    (1'b0),
    .replica_address (9'd0),
    .engine_read     (twiddle_read),
    .engine_address  (twiddle_address),
    .read_data       (twiddle_data),
    .sram_enable     (table_enable),
    .sram_write      (table_write),
    .sram_read       (table_read),
    .sram_address    (table_address),
    .sram_write_data (table_write_data),
    .sram_write_mask (table_write_mask),
    .sram_read_data  (table_read_data)
  );

  acq_sram_512x64 u_lt (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .read       (table_read),
    .address    (table_address),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (table_read_data)
  );

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------

  acq_fft #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_fft (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .pass            (pass),
    .abort           (abort),
    .done            (done),
    .reads_done      (reads_done),
    .a_enable        (engine_enable[BUFFER_A]),
    .a_write         (engine_write[BUFFER_A]),
    .a_address       (engine_address[BUFFER_A]),
    .a_write_data    (engine_write_data[BUFFER_A]),
    .a_write_mask    (engine_write_mask[BUFFER_A]),
    .a_read_data     (read_data[BUFFER_A]),
    .b_enable        (engine_enable[BUFFER_B]),
    .b_write         (engine_write[BUFFER_B]),
    .b_address       (engine_address[BUFFER_B]),
    .b_write_data    (engine_write_data[BUFFER_B]),
    .b_write_mask    (engine_write_mask[BUFFER_B]),
    .b_read_data     (read_data[BUFFER_B]),
    .c_enable        (engine_enable[BUFFER_C]),
    .c_write         (engine_write[BUFFER_C]),
    .c_address       (engine_address[BUFFER_C]),
    .c_write_data    (engine_write_data[BUFFER_C]),
    .c_write_mask    (engine_write_mask[BUFFER_C]),
    .c_read_data     (read_data[BUFFER_C]),
    .twiddle_read    (twiddle_read),
    .twiddle_address (twiddle_address),
    .twiddle_data    (twiddle_data)
  );

  // ---------------------------------------------------------------------------
  // Bus monitor
  // ---------------------------------------------------------------------------

  // Buffers that the running pass may read and write
  logic       active;
  logic [2:0] may_read;
  logic [2:0] may_write;
  logic [2:0] drain_write;
  int         monitor_errors;
  int         engine_accesses;

  always_comb begin
    case (pass)
      2'd0: begin
        may_read  = 3'b110;
        may_write = 3'b110;
      end
      2'd1: begin
        may_read  = 3'b101;
        may_write = 3'b101;
      end
      2'd2: begin
        may_read  = 3'b011;
        may_write = 3'b100;
      end
      default: begin
        may_read  = 3'b101;
        may_write = 3'b101;
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({engine_enable, engine_write, twiddle_read, done})) begin
        $display("ERROR: unknown engine control output");
        monitor_errors++;
      end
      for (int k = 0; k < 3; k++) begin
        for (int m = 0; m < 2; m++) begin
          if (engine_enable[k][m]) begin
            engine_accesses++;
            if (!active && !done) begin
              $display("ERROR: engine access to buffer %0d macro %0d outside a pass", k, m);
              monitor_errors++;
            end else if (engine_write[k][m] && !may_write[k] && !drain_write[k]) begin
              $display("ERROR: pass %0d writes buffer %0d", pass, k);
              monitor_errors++;
            end else if (!engine_write[k][m] && !may_read[k]) begin
              $display("ERROR: pass %0d reads buffer %0d", pass, k);
              monitor_errors++;
            end
            if (engine_write[k][m] && engine_write_mask[k][m] != '1) begin
              $display("ERROR: partial engine write on buffer %0d", k);
              monitor_errors++;
            end
          end
        end
      end
      if (twiddle_read && ((!active && !done) || pass == 2'd2)) begin
        $display("ERROR: twiddle read outside a transform");
        monitor_errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Images and results
  // ---------------------------------------------------------------------------

  logic [63:0] images [IMAGES * WORDS + 1];
  string       vector_file;
  int          passed;
  int          failed;

  function automatic int image_line(int image, int word);
    return image * WORDS + word;
  endfunction

  function automatic logic word_macro(int word);
    return word[0] ^ word[8];
  endfunction

  task automatic idle_clients();
    select            = '0;
    client_enable     = '0;
    client_write      = '0;
    client_address    = '0;
    client_write_data = '0;
    client_write_mask = '0;
    ring_write        = 1'b0;
    ring_address      = '0;
    ring_write_data   = '0;
  endtask

  task automatic load_table();
    for (int w = 0; w < WORDS; w++) begin
      ring_write      = 1'b1;
      ring_address    = 9'(w);
      ring_write_data = images[image_line(IMAGE_TABLE, w)];
      @(posedge clk);
      #1;
    end
    ring_write = 1'b0;
    repeat (2) @(posedge clk);
    #1;
  endtask

  task automatic load_buffer(int buffer, int image);
    select[buffer] = 1'b1;
    for (int w = 0; w < WORDS; w++) begin
      client_enable[buffer]                      = '0;
      client_enable[buffer][word_macro(w)]       = 1'b1;
      client_write[buffer]                       = 2'b11;
      client_address[buffer][word_macro(w)]      = 8'(w >> 1);
      client_write_data[buffer][word_macro(w)]   = images[image_line(image, w)];
      client_write_mask[buffer][word_macro(w)]   = '1;
      @(posedge clk);
      #1;
    end
    client_enable[buffer] = '0;
    client_write[buffer]  = '0;
    repeat (2) @(posedge clk);
    #1;
    select[buffer] = 1'b0;
  endtask

  // Reads every word through the client bus, three cycles a read
  task automatic check_buffer(int buffer, int image, string name);
    int mismatches;
    mismatches = 0;
    select[buffer] = 1'b1;
    for (int n = 0; n < WORDS + 2; n++) begin
      client_enable[buffer] = '0;
      client_write[buffer]  = '0;
      if (n < WORDS) begin
        client_enable[buffer][word_macro(n)]  = 1'b1;
        client_address[buffer][word_macro(n)] = 8'(n >> 1);
      end
      @(posedge clk);
      #1;
      if (n >= 2) begin
        logic [63:0] expected;
        logic [63:0] actual;
        expected = images[image_line(image, n - 2)];
        actual   = read_data[buffer][word_macro(n - 2)];
        if (actual !== expected) begin
          if (mismatches < 6) begin
            $display("ERROR: %s word %0d: %016h, expected %016h", name, n - 2, actual, expected);
          end
          mismatches++;
        end
      end
    end
    client_enable[buffer] = '0;
    select[buffer] = 1'b0;
    if (mismatches == 0) begin
      $display("check %s: 512 words match", name);
      passed++;
    end else begin
      $display("ERROR: check %s: %0d of 512 words differ", name, mismatches);
      failed++;
    end
  endtask

  task automatic run_pass(logic [1:0] number, int expected_cycles, string name);
    int cycles;
    int errors_before;
    errors_before = monitor_errors;
    pass   = number;
    active = 1'b1;
    start  = 1'b1;
    @(posedge clk);
    #1;
    start  = 1'b0;
    cycles = 1;
    while (!done && cycles < 4 * CYCLES_FFT) begin
      @(posedge clk);
      #1;
      cycles++;
    end

    // The last write is on the bus in the done cycle, nothing after it
    active = 1'b0;
    if (!(|(engine_enable & engine_write))) begin
      $display("ERROR: %s: no write in the done cycle", name);
      monitor_errors++;
    end
    repeat (5) @(posedge clk);
    #1;
    $display("pass %0d (%s): %0d cycles from start to done", number, name, cycles);
    if (cycles == expected_cycles && monitor_errors == errors_before) begin
      passed++;
    end else begin
      $display("ERROR: %s: %0d cycles, expected %0d, %0d bus errors", name, cycles,
               expected_cycles, monitor_errors - errors_before);
      failed++;
    end
  endtask

  // Forward B, then forward A started in the cycle of B's last read, as the
  // sequencer links them: A's reads overlap B's last writes
  task automatic run_linked();
    int cycles;
    int errors_before;
    errors_before = monitor_errors;
    pass   = 2'd0;
    active = 1'b1;
    start  = 1'b1;
    @(posedge clk);
    #1;
    start  = 1'b0;
    cycles = 1;
    while (!reads_done && cycles < 4 * CYCLES_FFT) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    $display("linked: forward B issues its last read %0d cycles after its start", cycles);
    if (cycles != CYCLES_READS) begin
      $display("ERROR: linked: last read of forward B after %0d cycles, expected %0d", cycles, CYCLES_READS);
      monitor_errors++;
    end

    pass        = 2'd1;
    drain_write = 3'b010;
    start       = 1'b1;
    @(posedge clk);
    #1;
    start  = 1'b0;
    cycles = 1;
    while (!done && cycles < 4 * CYCLES_FFT) begin
      if (cycles > LATENCY + 1) begin
        drain_write = '0;
      end
      @(posedge clk);
      #1;
      cycles++;
    end
    active = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    $display("linked: forward A done %0d cycles after its start", cycles);
    if (cycles == CYCLES_FFT && monitor_errors == errors_before) begin
      passed++;
    end else begin
      $display("ERROR: linked: forward A %0d cycles, expected %0d, %0d bus errors", cycles,
               CYCLES_FFT, monitor_errors - errors_before);
      failed++;
    end
  endtask

  // Abort in mid-pass: the engine must fall silent at once
  task automatic abort_pass(logic [1:0] number, int after);
    int accesses;
    pass   = number;
    active = 1'b1;
    start  = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (after) @(posedge clk);
    #1;
    abort = 1'b1;
    @(posedge clk);
    #1;
    abort  = 1'b0;
    active = 1'b0;
    accesses = engine_accesses;
    repeat (3 * CYCLES_PRODUCT) begin
      @(posedge clk);
      #1;
      if (done) begin
        $display("ERROR: done after abort");
        monitor_errors++;
      end
    end
    if (engine_accesses == accesses) begin
      $display("abort of pass %0d after %0d cycles: engine silent", number, after);
      passed++;
    end else begin
      $display("ERROR: %0d engine accesses after abort", engine_accesses - accesses);
      failed++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    passed          = 0;
    failed          = 0;
    monitor_errors  = 0;
    engine_accesses = 0;
    active          = 1'b0;
    drain_write     = '0;
    rst_n           = 1'b0;
    start           = 1'b0;
    abort           = 1'b0;
    pass            = 2'd0;
    idle_clients();
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/unit_fft.hex";
    end
    $readmemh(vector_file, images);

    // A missing or cut vector file must fail, not compare zeros with zeros
    if (images[IMAGES * WORDS] !== 64'(IMAGES * WORDS)) begin
      $fatal(1, "fft_tb FAIL: vector file %s missing or incomplete", vector_file);
    end
    $display("fft_tb: BUTTERFLIES = %0d, vectors %s", BUTTERFLIES, vector_file);
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    load_table();

    // Chain of one block
    load_buffer(BUFFER_A, 0);
    load_buffer(BUFFER_B, 1);
    run_pass(2'd0, CYCLES_FFT, "forward B");
    check_buffer(BUFFER_B, 2, "chain B forward");
    check_buffer(BUFFER_A, 0, "chain A untouched");
    run_pass(2'd1, CYCLES_FFT, "forward A");
    check_buffer(BUFFER_A, 3, "chain A forward");
    check_buffer(BUFFER_B, 2, "chain B untouched");
    run_pass(2'd2, CYCLES_PRODUCT, "product");
    check_buffer(BUFFER_C, 4, "chain product");
    run_pass(2'd3, CYCLES_FFT, "inverse");
    check_buffer(BUFFER_C, 5, "chain inverse");

    // Both forward transforms linked
    load_buffer(BUFFER_A, 0);
    load_buffer(BUFFER_B, 1);
    run_linked();
    check_buffer(BUFFER_B, 2, "linked B forward");
    check_buffer(BUFFER_A, 3, "linked A forward");

    // Each pass on full-scale inputs
    load_buffer(BUFFER_B, 6);
    run_pass(2'd0, CYCLES_FFT, "forward B");
    check_buffer(BUFFER_B, 7, "stress B forward");
    load_buffer(BUFFER_A, 6);
    run_pass(2'd1, CYCLES_FFT, "forward A");
    check_buffer(BUFFER_A, 7, "stress A forward");
    load_buffer(BUFFER_C, 8);
    run_pass(2'd3, CYCLES_FFT, "inverse");
    check_buffer(BUFFER_C, 9, "stress inverse");
    load_buffer(BUFFER_A, 10);
    load_buffer(BUFFER_B, 11);
    run_pass(2'd2, CYCLES_PRODUCT, "product");
    check_buffer(BUFFER_C, 12, "stress product");

    // Abort, then a whole pass from a fresh load
    load_buffer(BUFFER_C, 8);
    abort_pass(2'd3, 1000);
    load_buffer(BUFFER_C, 8);
    run_pass(2'd3, CYCLES_FFT, "inverse after abort");
    check_buffer(BUFFER_C, 9, "inverse after abort");

    if (monitor_errors != 0) begin
      $display("ERROR: %0d bus monitor errors", monitor_errors);
      failed++;
    end
    $display("fft_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fft_tb FAIL");
    end
    $finish;
  end

endmodule
