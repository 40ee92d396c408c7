// ---------------------------------------------------------------------------
// regs_tb.sv: register map, start and stop rules, sticky flags
// ---------------------------------------------------------------------------

module regs_tb;

  logic clk = 1'b0;
  int   errors = 0;

  logic        rst_n;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [7:0]  reg_read_address;
  logic [31:0] reg_read_data;
  logic        busy;
  logic        search_done;
  logic        search_stopped;
  logic        search_error;
  logic        load_refused;
  logic [15:0] blocks_completed;
  logic [15:0] block_cycles;
  logic [15:0] transform_cycles;
  logic [10:0] product_cycles;
  logic [8:0]  peak1_lag;
  logic [23:0] peak1_value;
  logic [8:0]  peak2_lag;
  logic [23:0] peak2_value;
  logic [31:0] window_sum;
  logic        start;
  logic        stop;
  logic        signal;
  logic [2:0]  average;
  logic [7:0]  coherent;
  logic [7:0]  dumps;
  logic [31:0] doppler_step;
  logic [31:0] doppler_phase;
  logic [31:0] code_step;
  logic [14:0] code_phase;
  logic [13:0] b1c_phase_difference;
  logic [13:0] b1c_truncation_point;
  logic [12:0] b3i_g2_init;

  int starts = 0;
  int stops = 0;

  always #5 clk = ~clk;

  acq_regs u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .copy_id              (2'd2),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read_address     (reg_read_address),
    .reg_read_data        (reg_read_data),
    .busy                 (busy),
    .search_done          (search_done),
    .search_stopped       (search_stopped),
    .search_error         (search_error),
    .load_refused         (load_refused),
    .blocks_completed     (blocks_completed),
    .block_cycles         (block_cycles),
    .transform_cycles     (transform_cycles),
    .product_cycles       (product_cycles),
    .peak1_lag            (peak1_lag),
    .peak1_value          (peak1_value),
    .peak2_lag            (peak2_lag),
    .peak2_value          (peak2_value),
    .window_sum           (window_sum),
    .start                (start),
    .stop                 (stop),
    .signal               (signal),
    .average              (average),
    .coherent             (coherent),
    .dumps                (dumps),
    .doppler_step         (doppler_step),
    .doppler_phase        (doppler_phase),
    .code_step            (code_step),
    .code_phase           (code_phase),
    .b1c_phase_difference (b1c_phase_difference),
    .b1c_truncation_point (b1c_truncation_point),
    .b3i_g2_init          (b3i_g2_init)
  );

  // Start and stop are single-cycle pulses
  always @(posedge clk) begin
    if (rst_n === 1'b1 && $isunknown({start, stop, reg_read_data})) begin
      errors++;
      $error("control output unknown after reset");
    end
    if (start === 1'b1) begin
      starts++;
    end
    if (stop === 1'b1) begin
      stops++;
    end
  end

  // =========================================================================
  // Access tasks
  // =========================================================================

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    reg_write      = 1'b1;
    reg_address    = address;
    reg_write_data = data;
    @(negedge clk);
    reg_write      = 1'b0;
    reg_write_data = 32'hX;
    @(negedge clk);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    reg_read_address = address;
    #1;
    if (reg_read_data !== expected) begin
      errors++;
      $error("%s: register %h reads %h, expected %h", what, address, reg_read_data, expected);
    end
    @(negedge clk);
  endtask

  task automatic pulse_event(ref logic event_signal);
    event_signal = 1'b1;
    @(negedge clk);
    event_signal = 1'b0;
    @(negedge clk);
  endtask

  task automatic check_count(input int seen, input int expected, input string what);
    if (seen != expected) begin
      errors++;
      $error("%s: %0d pulses, expected %0d", what, seen, expected);
    end
  endtask

  // STATUS flags [5:0]
  task automatic check_flags(input logic [5:0] expected, input string what);
    reg_read_address = 8'h08;
    #1;
    if (reg_read_data[5:0] !== expected) begin
      errors++;
      $error("%s: STATUS flags %b, expected %b", what, reg_read_data[5:0], expected);
    end
    @(negedge clk);
  endtask

  task automatic check_shadow(input logic [31:0] config_word, input logic [31:0] value, input string what);
    if (signal !== config_word[0] || average !== config_word[3:1]
        || coherent !== config_word[15:8] || dumps !== config_word[23:16]
        || doppler_step !== value || doppler_phase !== ~value || code_step !== value + 1
        || code_phase !== value[14:0] || b1c_phase_difference !== value[13:0]
        || b1c_truncation_point !== value[29:16] || b3i_g2_init !== value[12:0]) begin
      errors++;
      $error("%s: shadow configuration does not match", what);
    end
  endtask

  task automatic check_reset_shadow(input string what);
    if (signal !== 1'b0 || average !== 3'd5 || coherent !== 8'd1 || dumps !== 8'd1
        || doppler_step !== '0 || doppler_phase !== '0 || code_step !== '0
        || code_phase !== '0 || b1c_phase_difference !== '0
        || b1c_truncation_point !== '0 || b3i_g2_init !== '0) begin
      errors++;
      $error("%s: shadow configuration is not at its reset value", what);
    end
  endtask

  task automatic write_configuration(input logic [31:0] config_word, input logic [31:0] value);
    write(8'h01, config_word);
    write(8'h02, value);
    write(8'h03, ~value);
    write(8'h04, value + 1);
    write(8'h05, value);
    write(8'h06, value);
    write(8'h07, value);
  endtask

  // =========================================================================
  // Test sequence
  // =========================================================================

  initial begin
    logic [31:0] config_word;

    rst_n            = 1'b0;
    reg_write        = 1'b0;
    reg_address      = 8'h00;
    reg_write_data   = 32'h0;
    reg_read_address = 8'h00;
    busy             = 1'b0;
    search_done      = 1'b0;
    search_stopped   = 1'b0;
    search_error     = 1'b0;
    load_refused     = 1'b0;
    blocks_completed = 16'h1234;
    block_cycles     = 16'h2345;
    transform_cycles = 16'h3456;
    product_cycles   = 11'h567;
    peak1_lag        = 9'h1AA;
    peak1_value      = 24'hABCDEF;
    peak2_lag        = 9'h055;
    peak2_value      = 24'h123456;
    window_sum       = 32'hFEDC_BA98;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Reset values and read-only registers
    check_read(8'h00, 32'h0, "reset");
    check_read(8'h01, 32'h0001_010A, "reset");
    for (int address = 2; address <= 7; address++) begin
      check_read(8'(address), 32'h0, "reset");
    end
    check_read(8'h08, 32'h1234_0000, "reset");
    for (int address = 9; address <= 13; address++) begin
      check_read(8'(address), 32'h0, "reset");
    end
    check_read(8'h0E, 32'hAC01_0202, "reset");
    check_read(8'h0F, 32'h0000_2345, "reset");
    check_read(8'h10, 32'h0000_3456, "reset");
    check_read(8'h11, 32'h0000_0567, "reset");
    check_reset_shadow("reset");

    // Field masks; unlisted and read-only addresses ignore writes
    for (int address = 0; address < 256; address++) begin
      if (address != 0) begin
        write(8'(address), 32'hFFFF_FFFF);
      end
    end
    check_read(8'h00, 32'h0, "all ones");
    check_read(8'h01, 32'h00FF_FF0F, "all ones");
    check_read(8'h02, 32'hFFFF_FFFF, "all ones");
    check_read(8'h03, 32'hFFFF_FFFF, "all ones");
    check_read(8'h04, 32'hFFFF_FFFF, "all ones");
    check_read(8'h05, 32'h0000_7FFF, "all ones");
    check_read(8'h06, 32'h3FFF_3FFF, "all ones");
    check_read(8'h07, 32'h0000_1FFF, "all ones");
    check_read(8'h08, 32'h1234_0000, "all ones");
    check_read(8'h09, 32'h0, "all ones");
    check_read(8'h0E, 32'hAC01_0202, "all ones");
    check_read(8'h0F, 32'h0000_2345, "all ones");
    check_read(8'h11, 32'h0000_0567, "all ones");
    for (int address = 18; address < 256; address++) begin
      check_read(8'(address), 32'h0, "unlisted");
    end
    check_reset_shadow("writes without START");
    check_count(starts, 0, "writes without START");

    // Reset returns the gated bank to its reset values
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check_read(8'h01, 32'h0001_010A, "second reset");
    check_read(8'h02, 32'h0, "second reset");

    // START with a bad CONFIG is refused
    for (int bad = 0; bad < 5; bad++) begin
      case (bad)
        0:       config_word = 32'h0001_0100;
        1:       config_word = 32'h0001_010C;
        2:       config_word = 32'h0001_010E;
        3:       config_word = 32'h0001_000A;
        default: config_word = 32'h0000_010A;
      endcase
      write(8'h01, config_word);
      write(8'h00, 32'h0000_0004);
      write(8'h00, 32'h0000_0001);
      check_flags(6'b010000, "bad CONFIG");
    end
    check_count(starts, 0, "bad CONFIG");

    // Accepted START takes the shadow copies and pulses start once
    config_word = 32'h00FF_0203;
    write_configuration(config_word, 32'h1357_9BDF);
    write(8'h00, 32'h0000_0005);
    check_count(starts, 1, "START");
    check_flags(6'b000000, "START with CLEAR");
    check_shadow(config_word, 32'h1357_9BDF, "START");
    busy = 1'b1;

    // Writes during a search change the bank, not the shadow copies
    write_configuration(32'h0003_0405, 32'h2468_ACE0);
    check_read(8'h01, 32'h0003_0405, "write while busy");
    check_read(8'h02, 32'h2468_ACE0, "write while busy");
    check_shadow(config_word, 32'h1357_9BDF, "write while busy");

    // START while busy is refused, and STOP wins over START
    write(8'h00, 32'h0000_0001);
    check_count(starts, 1, "START while busy");
    check_flags(6'b010001, "START while busy");
    write(8'h00, 32'h0000_0004);
    write(8'h00, 32'h0000_0003);
    check_count(starts, 1, "START and STOP while busy");
    check_count(stops, 1, "START and STOP while busy");
    check_flags(6'b000001, "START and STOP while busy");
    pulse_event(search_stopped);
    busy = 1'b0;
    check_flags(6'b100000, "stopped");
    check_read(8'h09, 32'h0, "stopped search keeps results");

    // STOP and START with STOP when idle do nothing
    write(8'h00, 32'h0000_0002);
    write(8'h00, 32'h0000_0003);
    check_count(stops, 1, "STOP while idle");
    check_count(starts, 1, "START and STOP while idle");

    // A search that ends normally sets DONE and takes the results
    write(8'h00, 32'h0000_0001);
    check_count(starts, 2, "second START");
    check_shadow(32'h0003_0405, 32'h2468_ACE0, "second START");
    busy = 1'b1;
    pulse_event(search_done);
    busy = 1'b0;
    check_flags(6'b100010, "done");
    check_read(8'h09, 32'h0000_01AA, "results");
    check_read(8'h0A, 32'h00AB_CDEF, "results");
    check_read(8'h0B, 32'h0000_0055, "results");
    check_read(8'h0C, 32'h0012_3456, "results");
    check_read(8'h0D, 32'hFEDC_BA98, "results");

    // Block error, load refusal, and CLEAR, which leaves DONE
    peak1_lag = 9'h000;
    busy = 1'b1;
    pulse_event(search_error);
    pulse_event(load_refused);
    busy = 1'b0;
    check_flags(6'b101110, "error and refusal");
    check_read(8'h09, 32'h0000_01AA, "error keeps results");
    write(8'h00, 32'h0000_0004);
    check_flags(6'b000010, "CLEAR");

    // An event in the same cycle as CLEAR is kept
    reg_write      = 1'b1;
    reg_address    = 8'h00;
    reg_write_data = 32'h0000_0004;
    load_refused   = 1'b1;
    @(negedge clk);
    reg_write    = 1'b0;
    load_refused = 1'b0;
    @(negedge clk);
    check_flags(6'b001010, "refusal with CLEAR");

    // START clears DONE
    write(8'h00, 32'h0000_0001);
    check_flags(6'b001000, "START clears DONE");
    check_count(starts, 3, "third START");

    if (errors != 0) begin
      $fatal(1, "regs_tb: FAIL, %0d errors", errors);
    end
    $display("regs_tb: PASS");
    $finish;
  end

endmodule
