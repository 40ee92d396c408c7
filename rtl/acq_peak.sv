// ---------------------------------------------------------------------------
// acq_peak.sv: two largest lags and window sum
// ---------------------------------------------------------------------------

module acq_peak (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        nc_valid,
  input  logic [8:0]  nc_lag,
  input  logic [23:0] nc_value,

  output logic [8:0]  peak1_lag,
  output logic [23:0] peak1_value,
  output logic [8:0]  peak2_lag,
  output logic [23:0] peak2_value,
  output logic [31:0] window_sum
);

  logic        above_first;
  logic        above_second;
  logic [32:0] window_total;
  logic [31:0] window_next;

  // Comparisons
  // Lags arrive in ascending order, so a strict compare keeps the lower lag
  // of two equal values.
  always_comb begin
    above_first  = nc_value > peak1_value;
    above_second = nc_value > peak2_value;
  end

  // Saturating window sum
  always_comb begin
    window_total = {1'b0, window_sum} + {9'd0, nc_value};
    window_next  = window_total[32] ? 32'hFFFF_FFFF : window_total[31:0];
  end

  // Peak registers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      peak1_lag   <= '0;
      peak1_value <= '0;
      peak2_lag   <= '0;
      peak2_value <= '0;
    end else if (nc_valid) begin
      if (above_first) begin
        peak2_lag   <= peak1_lag;
        peak2_value <= peak1_value;
        peak1_lag   <= nc_lag;
        peak1_value <= nc_value;
      end else if (above_second) begin
        peak2_lag   <= nc_lag;
        peak2_value <= nc_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      window_sum <= '0;
    end else if (nc_valid) begin
      window_sum <= window_next;
    end
  end

endmodule
