// ---------------------------------------------------------------------------
// acq_regs.sv: configuration, status and result registers
// ---------------------------------------------------------------------------

module acq_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  copy_id,

  // Ring access
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  input  logic [7:0]  reg_read_address,
  output logic [31:0] reg_read_data,

  // Search state
  input  logic        busy,
  input  logic        search_done,
  input  logic        search_stopped,
  input  logic        search_error,
  input  logic        load_refused,
  input  logic        saturated,
  input  logic        power_saturated,
  input  logic [15:0] blocks_completed,
  input  logic [15:0] block_cycles,
  input  logic [15:0] transform_cycles,
  input  logic [10:0] product_cycles,

  // Peak unit
  input  logic [8:0]  peak1_lag,
  input  logic [23:0] peak1_value,
  input  logic [8:0]  peak2_lag,
  input  logic [23:0] peak2_value,
  input  logic [31:0] window_sum,

  // Search control
  output logic        start,
  output logic        stop,

  // Shadow configuration
  output logic        signal,
  output logic [2:0]  average,
  output logic [7:0]  coherent,
  output logic [7:0]  dumps,
  output logic [31:0] doppler_step,
  output logic [31:0] doppler_phase,
  output logic [31:0] code_step,
  output logic [14:0] code_phase,
  output logic [13:0] b1c_phase_difference,
  output logic [13:0] b1c_truncation_point,
  output logic [12:0] b3i_g2_init
);

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [7:0] ADDRESS_CONTROL          = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG           = 8'h01;
  localparam logic [7:0] ADDRESS_DOPPLER_STEP     = 8'h02;
  localparam logic [7:0] ADDRESS_DOPPLER_PHASE    = 8'h03;
  localparam logic [7:0] ADDRESS_CODE_STEP        = 8'h04;
  localparam logic [7:0] ADDRESS_CODE_PHASE       = 8'h05;
  localparam logic [7:0] ADDRESS_B1C_CODE         = 8'h06;
  localparam logic [7:0] ADDRESS_B3I_CODE         = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS           = 8'h08;
  localparam logic [7:0] ADDRESS_PEAK1_LAG        = 8'h09;
  localparam logic [7:0] ADDRESS_PEAK1_VALUE      = 8'h0A;
  localparam logic [7:0] ADDRESS_PEAK2_LAG        = 8'h0B;
  localparam logic [7:0] ADDRESS_PEAK2_VALUE      = 8'h0C;
  localparam logic [7:0] ADDRESS_WINDOW_SUM       = 8'h0D;
  localparam logic [7:0] ADDRESS_IDENT            = 8'h0E;
  localparam logic [7:0] ADDRESS_BLOCK_CYCLES     = 8'h0F;
  localparam logic [7:0] ADDRESS_TRANSFORM_CYCLES = 8'h10;
  localparam logic [7:0] ADDRESS_PRODUCT_CYCLES   = 8'h11;

  localparam logic [15:0] IDENT_CODE = 16'hAC01;
  localparam logic [7:0]  REVISION   = 8'h02;

  // Configuration bank
  logic        config_signal;
  logic [2:0]  config_average;
  logic [7:0]  config_coherent;
  logic [7:0]  config_dumps;
  logic [31:0] config_doppler_step;
  logic [31:0] config_doppler_phase;
  logic [31:0] config_code_step;
  logic [14:0] config_code_phase;
  logic [13:0] config_phase_difference;
  logic [13:0] config_truncation_point;
  logic [12:0] config_g2_init;

  // Status and results
  logic        status_done;
  logic        status_block_error;
  logic        status_load_refused;
  logic        status_start_refused;
  logic        status_stopped;
  logic        status_saturated;
  logic        status_power_saturated;
  logic [8:0]  result_peak1_lag;
  logic [23:0] result_peak1_value;
  logic [8:0]  result_peak2_lag;
  logic [23:0] result_peak2_value;
  logic [31:0] result_window_sum;

  logic        bank_clk;
  logic        control_write;
  logic        start_request;
  logic        stop_request;
  logic        clear_request;
  logic        config_valid;
  logic        start_accepted;
  logic        start_refused;

  // =========================================================================
  // Control decode
  // =========================================================================

  // STOP wins over START in the same write. A START is refused while a search
  // runs or when CONFIG holds an average outside 1 to 5 or a zero count.
  always_comb begin
    control_write  = reg_write & (reg_address == ADDRESS_CONTROL);
    start_request  = control_write & reg_write_data[0] & !reg_write_data[1];
    stop_request   = control_write & reg_write_data[1];
    clear_request  = control_write & reg_write_data[2];
    config_valid   = (config_average >= 3'd1)
                   & (config_average <= 3'd5)
                   & (config_coherent != 8'd0)
                   & (config_dumps != 8'd0);
    start_accepted = start_request & !busy & config_valid;
    start_refused  = start_request & !start_accepted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      stop  <= 1'b0;
    end else begin
      start <= start_accepted;
      stop  <= stop_request & busy;
    end
  end

  // =========================================================================
  // Configuration bank and shadow copies
  // =========================================================================

  // Every bank register changes only on a ring write, so the gate opens on
  // reg_write. It also opens in reset, because the reset is synchronous.
  acq_clkgate u_bank_gate (
    .clk         (clk),
    .enable      (reg_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      config_signal           <= 1'b0;
      config_average          <= 3'd5;
      config_coherent         <= 8'd1;
      config_dumps            <= 8'd1;
      config_doppler_step     <= '0;
      config_doppler_phase    <= '0;
      config_code_step        <= '0;
      config_code_phase       <= '0;
      config_phase_difference <= '0;
      config_truncation_point <= '0;
      config_g2_init          <= '0;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_CONFIG: begin
          config_signal   <= reg_write_data[0];
          config_average  <= reg_write_data[3:1];
          config_coherent <= reg_write_data[15:8];
          config_dumps    <= reg_write_data[23:16];
        end
        ADDRESS_DOPPLER_STEP: begin
          config_doppler_step <= reg_write_data;
        end
        ADDRESS_DOPPLER_PHASE: begin
          config_doppler_phase <= reg_write_data;
        end
        ADDRESS_CODE_STEP: begin
          config_code_step <= reg_write_data;
        end
        ADDRESS_CODE_PHASE: begin
          config_code_phase <= reg_write_data[14:0];
        end
        ADDRESS_B1C_CODE: begin
          config_phase_difference <= reg_write_data[13:0];
          config_truncation_point <= reg_write_data[29:16];
        end
        ADDRESS_B3I_CODE: begin
          config_g2_init <= reg_write_data[12:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Shadow copies are taken in the cycle the START is accepted
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      signal               <= 1'b0;
      average              <= 3'd5;
      coherent             <= 8'd1;
      dumps                <= 8'd1;
      doppler_step         <= '0;
      doppler_phase        <= '0;
      code_step            <= '0;
      code_phase           <= '0;
      b1c_phase_difference <= '0;
      b1c_truncation_point <= '0;
      b3i_g2_init          <= '0;
    end else if (start_accepted) begin
      signal               <= config_signal;
      average              <= config_average;
      coherent             <= config_coherent;
      dumps                <= config_dumps;
      doppler_step         <= config_doppler_step;
      doppler_phase        <= config_doppler_phase;
      code_step            <= config_code_step;
      code_phase           <= config_code_phase;
      b1c_phase_difference <= config_phase_difference;
      b1c_truncation_point <= config_truncation_point;
      b3i_g2_init          <= config_g2_init;
    end
  end

  // =========================================================================
  // Status flags
  // =========================================================================

  // An event in the same cycle as CLEAR sets its flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done          <= 1'b0;
      status_block_error   <= 1'b0;
      status_load_refused  <= 1'b0;
      status_start_refused <= 1'b0;
      status_stopped       <= 1'b0;
      status_saturated     <= 1'b0;
      status_power_saturated <= 1'b0;
    end else begin
      status_done          <= search_done | (status_done & !start_accepted);
      status_block_error   <= search_error | (status_block_error & !clear_request);
      status_load_refused  <= load_refused | (status_load_refused & !clear_request);
      status_start_refused <= start_refused | (status_start_refused & !clear_request);
      status_stopped       <= search_stopped | (status_stopped & !clear_request);
      status_saturated     <= saturated | (status_saturated & !clear_request);
      status_power_saturated <= power_saturated | (status_power_saturated & !clear_request);
    end
  end

  // =========================================================================
  // Results
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_peak1_lag   <= '0;
      result_peak1_value <= '0;
      result_peak2_lag   <= '0;
      result_peak2_value <= '0;
      result_window_sum  <= '0;
    end else if (search_done) begin
      result_peak1_lag   <= peak1_lag;
      result_peak1_value <= peak1_value;
      result_peak2_lag   <= peak2_lag;
      result_peak2_value <= peak2_value;
      result_window_sum  <= window_sum;
    end
  end

  // =========================================================================
  // Read multiplexer
  // =========================================================================

  always_comb begin
    reg_read_data = '0;
    case (reg_read_address)
      ADDRESS_CONFIG: begin
        reg_read_data[0]     = config_signal;
        reg_read_data[3:1]   = config_average;
        reg_read_data[15:8]  = config_coherent;
        reg_read_data[23:16] = config_dumps;
      end
      ADDRESS_DOPPLER_STEP: begin
        reg_read_data = config_doppler_step;
      end
      ADDRESS_DOPPLER_PHASE: begin
        reg_read_data = config_doppler_phase;
      end
      ADDRESS_CODE_STEP: begin
        reg_read_data = config_code_step;
      end
      ADDRESS_CODE_PHASE: begin
        reg_read_data[14:0] = config_code_phase;
      end
      ADDRESS_B1C_CODE: begin
        reg_read_data[13:0]  = config_phase_difference;
        reg_read_data[29:16] = config_truncation_point;
      end
      ADDRESS_B3I_CODE: begin
        reg_read_data[12:0] = config_g2_init;
      end
      ADDRESS_STATUS: begin
        reg_read_data[0]     = busy;
        reg_read_data[1]     = status_done;
        reg_read_data[2]     = status_block_error;
        reg_read_data[3]     = status_load_refused;
        reg_read_data[4]     = status_start_refused;
        reg_read_data[5]     = status_stopped;
        reg_read_data[6]     = status_saturated;
        reg_read_data[7]     = status_power_saturated;
        reg_read_data[31:16] = blocks_completed;
      end
      ADDRESS_PEAK1_LAG: begin
        reg_read_data[8:0] = result_peak1_lag;
      end
      ADDRESS_PEAK1_VALUE: begin
        reg_read_data[23:0] = result_peak1_value;
      end
      ADDRESS_PEAK2_LAG: begin
        reg_read_data[8:0] = result_peak2_lag;
      end
      ADDRESS_PEAK2_VALUE: begin
        reg_read_data[23:0] = result_peak2_value;
      end
      ADDRESS_WINDOW_SUM: begin
        reg_read_data = result_window_sum;
      end
      ADDRESS_IDENT: begin
        reg_read_data[1:0]   = copy_id;
        reg_read_data[15:8]  = REVISION;
        reg_read_data[31:16] = IDENT_CODE;
      end
      ADDRESS_BLOCK_CYCLES: begin
        reg_read_data[15:0] = block_cycles;
      end
      ADDRESS_TRANSFORM_CYCLES: begin
        reg_read_data[15:0] = transform_cycles;
      end
      ADDRESS_PRODUCT_CYCLES: begin
        reg_read_data[10:0] = product_cycles;
      end
      default: begin
      end
    endcase
  end

endmodule
