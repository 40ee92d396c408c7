// ---------------------------------------------------------------------------
// acq_peak_tb.sv: peak unit test, hand and model cases
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module acq_peak_tb;

  localparam int LAGS       = 512;
  localparam int CASE_LINES = 1 + 8 * (LAGS + 5);

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  logic        clear;
  logic        nc_valid;
  logic [8:0]  nc_lag;
  logic [23:0] nc_value;
  logic [8:0]  peak1_lag;
  logic [23:0] peak1_value;
  logic [8:0]  peak2_lag;
  logic [23:0] peak2_value;
  logic [31:0] window_sum;

  acq_peak dut (.*);

  int errors;

  // =========================================================================
  // Helpers
  // =========================================================================

  task automatic send(int lag, int value, int gap);
    nc_valid = 1'b1;
    nc_lag   = 9'(lag);
    nc_value = 24'(value);
    @(posedge clk);
    #1;
    nc_valid = 1'b0;
    nc_lag   = 9'h1FF;
    nc_value = 24'hFFFFFF;
    repeat (gap) @(posedge clk);
    #1;
  endtask

  task automatic pulse_clear();
    clear = 1'b1;
    @(posedge clk);
    #1;
    clear = 1'b0;
  endtask

  task automatic expect_peaks(string name, int lag1, int value1, int lag2, int value2,
                              logic [31:0] window);
    if (peak1_lag != 9'(lag1) || peak1_value != 24'(value1)
        || peak2_lag != 9'(lag2) || peak2_value != 24'(value2) || window_sum != window) begin
      $error("%s: peak1 (%0d, %0d) peak2 (%0d, %0d) window %0d, expected (%0d, %0d) (%0d, %0d) %0d",
             name, peak1_lag, peak1_value, peak2_lag, peak2_value, window_sum,
             lag1, value1, lag2, value2, window);
      errors++;
    end
  endtask

  // =========================================================================
  // Cases
  // =========================================================================

  logic [63:0] cases [CASE_LINES];
  string case_file;
  int line;

  initial begin
    errors   = 0;
    rst_n    = 1'b0;
    clear    = 1'b0;
    nc_valid = 1'b0;
    nc_lag   = '0;
    nc_value = '0;
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/unit_peak.hex";
    end
    $readmemh(case_file, cases);
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expect_peaks("after reset", 0, 0, 0, 0, 0);

    // Equal values keep the lower lag in both places
    pulse_clear();
    send(0, 5, 0);
    send(1, 5, 0);
    send(2, 5, 3);
    expect_peaks("ties", 0, 5, 1, 5, 15);

    // A new largest value moves the old one down
    pulse_clear();
    send(10, 100, 1);
    send(11, 300, 0);
    send(12, 200, 2);
    send(13, 300, 0);
    send(14, 250, 0);
    expect_peaks("second place", 11, 300, 13, 300, 1150);

    // Zero values never replace the start values
    pulse_clear();
    send(3, 0, 0);
    send(4, 0, 0);
    expect_peaks("zeros", 0, 0, 0, 0, 0);

    // Values arriving without the valid flag are ignored
    pulse_clear();
    send(7, 40, 0);
    nc_lag   = 9'd8;
    nc_value = 24'd900;
    repeat (3) @(posedge clk);
    #1;
    expect_peaks("invalid", 7, 40, 0, 0, 40);

    // The window sum saturates and stays there
    pulse_clear();
    for (int m = 0; m < 300; m++) begin
      send(m, 24'hFFFFFF, 0);
    end
    expect_peaks("saturation", 0, 24'hFFFFFF, 1, 24'hFFFFFF, 32'hFFFF_FFFF);
    send(300, 1, 0);
    expect_peaks("saturation held", 0, 24'hFFFFFF, 1, 24'hFFFFFF, 32'hFFFF_FFFF);

    // Clear in the cycle of a value wins
    clear    = 1'b1;
    nc_valid = 1'b1;
    nc_lag   = 9'd5;
    nc_value = 24'd77;
    @(posedge clk);
    #1;
    clear    = 1'b0;
    nc_valid = 1'b0;
    expect_peaks("clear", 0, 0, 0, 0, 0);

    // Model cases, one value a cycle as the final pass sends them
    line = 1;
    for (int k = 0; k < int'(cases[0]); k++) begin
      pulse_clear();
      for (int m = 0; m < LAGS; m++) begin
        send(m, int'(cases[line + m]), 0);
      end
      line += LAGS;
      expect_peaks($sformatf("model case %0d", k), int'(cases[line]), int'(cases[line + 1]),
                   int'(cases[line + 2]), int'(cases[line + 3]), cases[line + 4][31:0]);
      line += 5;
    end

    if (errors == 0) begin
      $display("acq_peak_tb PASS");
    end else begin
      $fatal(1, "acq_peak_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
