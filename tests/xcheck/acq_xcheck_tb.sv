// ---------------------------------------------------------------------------
// acq_xcheck_tb.sv: no unknown control output after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module acq_xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES  = 300;
  localparam int BEATS        = 8;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;

  always #4.255 clk = !clk;

  // =========================================================================
  // Macro, every register unknown at the start
  // =========================================================================

  logic        rst_n;
  logic [1:0]  copy_id;
  logic [7:0]  revision;
  logic [7:0]  scan_out;
  logic [31:0] w_smp_data;
  logic        w_smp_valid;
  logic        w_smp_first;
  logic        w_smp_ready;
  logic [7:0]  w_ring_data;
  logic        w_ring_valid;
  logic [31:0] e_smp_data;
  logic        e_smp_valid;
  logic        e_smp_first;
  logic [7:0]  e_ring_data;
  logic        e_ring_valid;

  acq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .copy_id      (copy_id),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .w_smp_data   (w_smp_data),
    .w_smp_valid  (w_smp_valid),
    .w_smp_first  (w_smp_first),
    .w_smp_ready  (w_smp_ready),
    .w_ring_data  (w_ring_data),
    .w_ring_valid (w_ring_valid),
    .e_smp_data   (e_smp_data),
    .e_smp_valid  (e_smp_valid),
    .e_smp_first  (e_smp_first),
    .e_smp_ready  (1'b1),
    .e_ring_data  (e_ring_data),
    .e_ring_valid (e_ring_valid)
  );

  // =========================================================================
  // Unknown outputs
  // =========================================================================

  // Control outputs are judged in every cycle from the first in which the
  // internal reset has acted. Data outputs, e_smp_first among them, are
  // judged while their valid is 1, as the interface defines them. Cycles in
  // which e_smp_first is unknown with its valid low are counted and shown.
  int  cycle;
  int  unknowns;
  int  idle_first_unknowns;
  int  failures;
  bit  judging;

  // In a netlist scan_out comes from the last flop of each chain, which may
  // hold unknown data, and it has no meaning in mode func. +scan_out_free
  // leaves it unjudged there.
  bit  scan_out_free;

  task automatic report_unknown(string port, logic [31:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("cycle %0d: %s is %0b", cycle, port, value);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (judging) begin
      if ($isunknown(w_smp_ready))  report_unknown("w_smp_ready", 32'(w_smp_ready));
      if ($isunknown(e_smp_valid))  report_unknown("e_smp_valid", 32'(e_smp_valid));
      if ($isunknown(e_ring_valid)) report_unknown("e_ring_valid", 32'(e_ring_valid));
      if ($isunknown(scan_out) && !scan_out_free) begin
        report_unknown("scan_out", 32'(scan_out));
      end
      if (e_smp_valid === 1'b1 && $isunknown(e_smp_data)) begin
        report_unknown("e_smp_data", e_smp_data);
      end
      if (e_smp_valid === 1'b1 && $isunknown(e_smp_first)) begin
        report_unknown("e_smp_first", 32'(e_smp_first));
      end
      if (e_smp_valid === 1'b0 && $isunknown(e_smp_first)) begin
        if (idle_first_unknowns == 0) begin
          $display("note: e_smp_first unknown with e_smp_valid low from cycle %0d", cycle);
        end
        idle_first_unknowns++;
      end
      if (e_ring_valid === 1'b1 && $isunknown(e_ring_data)) begin
        report_unknown("e_ring_data", 32'(e_ring_data));
      end
    end
  end

  // =========================================================================
  // Ring and stream
  // =========================================================================

  logic [7:0] east_bytes [$];

  always @(posedge clk) begin
    if (judging && e_ring_valid === 1'b1) begin
      east_bytes.push_back(e_ring_data);
    end
  end

  task automatic send_packet(logic [7:0] bytes [$]);
    foreach (bytes[k]) begin
      w_ring_data  <= bytes[k];
      w_ring_valid <= 1'b1;
      @(posedge clk);
    end
    w_ring_data  <= 8'd0;
    w_ring_valid <= 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    east_bytes.delete();
    send_packet('{{6'b01_0_000, copy_id}, address, 8'd0, 8'd0, 8'd0, 8'd0});
    if (east_bytes.size() != 6) begin
      $error("read of register %02h: %0d bytes came back, expected 6", address, east_bytes.size());
      failures++;
      value = 'x;
    end else begin
      value = {east_bytes[5], east_bytes[4], east_bytes[3], east_bytes[2]};
    end
  endtask

  task automatic expect_register(string name, logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $error("%s reads %h, expected %h", name, value, expected);
      failures++;
    end else begin
      $display("%s: %h", name, value);
    end
  endtask

  logic [31:0] beats_out [$];

  always @(posedge clk) begin
    if (judging && e_smp_valid === 1'b1) begin
      beats_out.push_back(e_smp_data);
    end
  end

  // A copy that is not running passes every beat on. Ready stays high with
  // the east side always ready, so one beat is sent in every cycle.
  task automatic send_beats();
    logic [31:0] sent [BEATS];
    beats_out.delete();
    for (int k = 0; k < BEATS; k++) begin
      sent[k]      = 32'h1357_9BDF + 32'(k) * 32'h1111_1111;
      w_smp_data  <= sent[k];
      w_smp_valid <= 1'b1;
      w_smp_first <= k == 0;
      @(posedge clk);
      if (w_smp_ready !== 1'b1) begin
        $error("beat %0d sent while w_smp_ready is %b", k, w_smp_ready);
        failures++;
      end
    end
    w_smp_valid <= 1'b0;
    w_smp_first <= 1'b0;
    w_smp_data  <= 32'd0;
    repeat (10) @(posedge clk);
    if (beats_out.size() != BEATS) begin
      $error("%0d beats passed on, expected %0d", beats_out.size(), BEATS);
      failures++;
    end else begin
      foreach (sent[k]) begin
        if (beats_out[k] !== sent[k]) begin
          $error("beat %0d passed on as %h, sent %h", k, beats_out[k], sent[k]);
          failures++;
        end
      end
      $display("%0d beats passed on", BEATS);
    end
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    bit no_reset;
    no_reset      = $test$plusargs("no_reset");
    scan_out_free = $test$plusargs("scan_out_free");
    copy_id      = 2'd2;
    void'($value$plusargs("copy_id=%d", copy_id));
    revision     = 8'd0;
    void'($value$plusargs("revision=%d", revision));
    judging      = 1'b0;
    unknowns     = 0;
    failures     = 0;
    cycle        = 1;
    w_smp_data   = 32'd0;
    w_smp_valid  = 1'b0;
    w_smp_first  = 1'b0;
    w_ring_data  = 8'd0;
    w_ring_valid = 1'b0;
    idle_first_unknowns = 0;

    // Reset low in cycles 1 to RESET_CYCLES. The internal reset acts from
    // edge 3, so outputs are judged from cycle 4.
    rst_n = no_reset;
    repeat (3) @(posedge clk);
    judging <= 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk);
    rst_n <= 1'b1;
    $display("judging from cycle 4%s", no_reset ? ", reset never applied" : "");
    if (scan_out_free) begin
      $display("note: scan_out not judged");
    end

    repeat (IDLE_CYCLES) @(posedge clk);

    expect_register("IDENT", 8'h0E, {16'hAC01, revision, 6'd0, copy_id});
    expect_register("STATUS", 8'h08, 32'd0);
    expect_register("CONFIG after reset", 8'h01, 32'h0001_010A);
    send_packet('{{6'b00_0_000, copy_id}, 8'h01, 8'h06, 8'h02, 8'h03, 8'h00});
    expect_register("CONFIG written", 8'h01, 32'h0003_0206);
    send_beats();
    repeat (50) @(posedge clk);
    if (idle_first_unknowns != 0) begin
      $display("note: e_smp_first unknown with e_smp_valid low in %0d cycles", idle_first_unknowns);
    end

    if (unknowns != 0 || failures != 0) begin
      $fatal(1, "xcheck: FAIL, %0d unknown output values and %0d other failures in %0d cycles",
             unknowns, failures, cycle);
    end
    $display("xcheck: PASS, no unknown output in %0d cycles", cycle);
    $finish;
  end

endmodule
