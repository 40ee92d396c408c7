// ---------------------------------------------------------------------------
// scan_flush_tb.sv: shift a pattern through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS      = 8;
  localparam int LENGTH_CAP  = 4096;
  localparam int SHIFT_CAP   = 3 * LENGTH_CAP;
  localparam int PREAMBLE    = 64;
  localparam int WALK        = 160;
  localparam int TAIL        = 96;

  // Shift clock, 40 ns as in mode shift
  logic clk = 1'b0;

  always #20 clk = !clk;

  // =========================================================================
  // Macro or four-copy top, in scan shift with reset inactive
  // =========================================================================

  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] e_smp_data;
  logic        e_smp_valid;
  logic        e_smp_first;
  logic        w_smp_ready;
  logic [7:0]  e_ring_data;
  logic        e_ring_valid;

`ifdef SCAN_QUAD
  acq_quad dut (
`else
  acq dut (
    .copy_id      (2'd1),
`endif
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .w_smp_data   (32'd0),
    .w_smp_valid  (1'b0),
    .w_smp_first  (1'b0),
    .w_smp_ready  (w_smp_ready),
    .w_ring_data  (8'd0),
    .w_ring_valid (1'b0),
    .e_smp_data   (e_smp_data),
    .e_smp_valid  (e_smp_valid),
    .e_smp_first  (e_smp_first),
    .e_smp_ready  (1'b1),
    .e_ring_data  (e_ring_data),
    .e_ring_valid (e_ring_valid)
  );

  // =========================================================================
  // Chain lengths and patterns
  // =========================================================================

  // +chainK=N gives the flops of chain K in one copy, +copies=C the copies
  // that a chain runs through.
  int lengths [CHAINS];
  int copies;
  int longest;
  int shortest;
  int pattern_length;
  int shifts;

  bit pattern  [CHAINS][SHIFT_CAP];
  bit received [CHAINS][SHIFT_CAP];

  // Each chain gets a pattern of its own, so that crossed chains show.
  // A run of 0011 tries every transition, a lone one walks with a gap that
  // grows by one, and a maximal-length sequence fills the rest.
  task automatic make_pattern(int k);
    logic [15:0] state;
    int          next_one;
    int          gap;
    state    = 16'hACE1 ^ 16'(k * 16'h1357);
    next_one = PREAMBLE + k;
    gap      = 1;
    for (int n = 0; n < pattern_length; n++) begin
      if (n < PREAMBLE) begin
        pattern[k][n] = n % 4 >= 2;
      end else if (n < PREAMBLE + WALK) begin
        pattern[k][n] = n == next_one;
        if (n == next_one) begin
          next_one += gap + 1;
          gap++;
        end
      end else begin
        pattern[k][n] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // =========================================================================
  // Shift and compare
  // =========================================================================

  // Before rising edge m the chain output shows the bit that entered at edge
  // m - length, so the pattern returns exactly after the chain's length.
  function automatic int mismatches(int k, int delay);
    int count = 0;
    for (int m = delay; m < shifts && m - delay < pattern_length; m++) begin
      count += int'(received[k][m] != pattern[k][m - delay]);
    end
    return count;
  endfunction

  function automatic int first_mismatch(int k, int delay);
    for (int m = delay; m < shifts && m - delay < pattern_length; m++) begin
      if (received[k][m] != pattern[k][m - delay]) begin
        return m;
      end
    end
    return -1;
  endfunction

  int errors;
  int unknowns;

  initial begin
    errors   = 0;
    unknowns = 0;
    scan_in  = 8'd0;

    if (!$value$plusargs("copies=%d", copies)) begin
      copies = 1;
    end
    longest  = 0;
    shortest = LENGTH_CAP * 4;
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length) || length < 1) begin
        $fatal(1, "scan flush: no length for chain %0d (+chain%0d=N)", k, k);
      end
      lengths[k] = length * copies;
      longest  = lengths[k] > longest ? lengths[k] : longest;
      shortest = lengths[k] < shortest ? lengths[k] : shortest;
    end
    if (longest > LENGTH_CAP) begin
      $fatal(1, "scan flush: chain of %0d flops, the bench takes %0d", longest, LENGTH_CAP);
    end
    pattern_length = longest + PREAMBLE + WALK + TAIL;
    shifts         = pattern_length + longest;
    for (int k = 0; k < CHAINS; k++) begin
      make_pattern(k);
    end
    $display("scan flush: %0d copies, chains of %0d to %0d flops, %0d shifts",
             copies, shortest, longest, shifts);

    for (int m = 0; m < shifts; m++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if ($isunknown(scan_out[k]) && m >= lengths[k]) begin
          unknowns++;
        end
        received[k][m] = scan_out[k] === 1'b1;
        scan_in[k]     = m < pattern_length ? pattern[k][m] : 1'b0;
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      wrong = mismatches(k, lengths[k]);
      if (wrong == 0) begin
        $display("chain %0d: pass, %0d bits back after %0d shifts", k, pattern_length, lengths[k]);
      end else begin
        int found;
        found = -1;
        for (int delay = 1; delay < shifts - PREAMBLE && found < 0; delay++) begin
          if (mismatches(k, delay) == 0) begin
            found = delay;
          end
        end
        if (found >= 0) begin
          $display("chain %0d: FAIL, the pattern returns after %0d shifts, expected %0d",
                   k, found, lengths[k]);
        end else begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong from shift %0d, at no delay does the pattern return",
                   k, wrong, pattern_length, first_mismatch(k, lengths[k]));
        end
        errors++;
      end
    end
    if (unknowns != 0) begin
      $display("scan flush: FAIL, %0d unknown bits on scan_out", unknowns);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "scan flush: FAIL, %0d of %0d chains wrong", errors, CHAINS);
    end
    $display("scan flush: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
