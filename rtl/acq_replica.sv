// ---------------------------------------------------------------------------
// acq_replica.sv: B1C and B3I code replica into buffer B
// ---------------------------------------------------------------------------

module acq_replica (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              search_begin,
  input  logic              signal,
  input  logic [31:0]       code_step,
  input  logic [14:0]       code_phase,
  input  logic [13:0]       b1c_phase_difference,
  input  logic [13:0]       b1c_truncation_point,
  input  logic [12:0]       b3i_g2_init,

  input  logic              start,
  input  logic              abort,
  output logic              done,

  output logic              table_read,
  output logic [8:0]        table_address,
  input  logic [63:0]       table_data,

  output logic [1:0]        b_enable,
  output logic [1:0]        b_write,
  output logic [1:0][7:0]   b_address,
  output logic [1:0][63:0]  b_write_data,
  output logic [1:0][63:0]  b_write_mask
);

  localparam logic [13:0] CODE_LENGTH     = 14'd10230;
  localparam logic [13:0] LAST_CHIP       = 14'd10229;
  localparam logic [13:0] G1_LAST_CHIP    = 14'd8189;
  localparam logic [13:0] LAST_BIT        = 14'd10242;
  localparam logic [13:0] LEGENDRE_MINUS  = 14'd10242;
  localparam logic [15:0] LEGENDRE_LENGTH = 16'd10243;
  localparam logic [7:0]  LAST_WORD       = 8'd160;
  localparam logic [12:0] G1_INIT         = 13'b1111111111111;
  localparam logic [15:0] PLUS_ONE        = 16'h4000;
  localparam logic [15:0] MINUS_ONE       = 16'hC000;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    WALK,
    READY,
    RUN
  } replica_state_t;

  replica_state_t state;
  logic [3:0]     setup_step;
  logic           start_pending;
  logic [8:0]     sample_count;

  logic           datapath_enable;
  logic           datapath_clk;

  logic [31:0]    fraction;
  logic [32:0]    fraction_sum;
  logic           carry;
  logic           half;
  logic [13:0]    chip;
  logic [13:0]    start_chip;
  logic           chip_at_end;
  logic [12:0]    g1;
  logic [12:0]    g2;
  logic [12:0]    g1_shifted;
  logic [12:0]    g2_shifted;

  logic           generate_sample;
  logic           advance;
  logic           walk_step;
  logic           chip_step;

  logic [13:0]    addend_a;
  logic [13:0]    addend_b;
  logic [15:0]    raw_sum;
  logic [15:0]    reduced_sum;
  logic [13:0]    modulo_sum;

  logic [1:0][13:0] pointer;
  logic [1:0][13:0] following;
  logic [1:0][13:0] restart;
  logic [1:0][13:0] restart_following;
  logic [1:0][13:0] last;
  logic [1:0][63:0] current_word;
  logic [1:0][63:0] next_word;
  logic [1:0]       current_ready;
  logic [1:0]       next_ready;
  logic [1:0]       current_wanted;
  logic [1:0]       next_wanted;
  logic [1:0]       word_end;
  logic [1:0]       jump_changes_word;
  logic [1:0]       leaving;
  logic [1:0]       need;
  logic [1:0]       wrap_first;
  logic [1:0][7:0]  next_target;
  logic [1:0]       legendre_bit;

  logic           fetch_issue;
  logic           fetch_current;
  logic           fetch_id;
  logic [7:0]     fetch_word;
  logic [3:1]     return_valid;
  logic [3:0]     return_current;
  logic [3:0]     return_id;
  logic           request_current;
  logic           request_id;

  logic           output_valid;
  logic [8:0]     output_index;
  logic           output_negative;
  logic           output_macro;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      setup_step <= 4'd0;
      start_pending <= 1'b0;
      sample_count <= 9'd0;
    end else if (abort) begin
      state <= IDLE;
      start_pending <= 1'b0;
    end else if (search_begin) begin
      state <= signal ? WALK : SETUP;
      setup_step <= 4'd0;
      start_pending <= 1'b0;
      sample_count <= 9'd0;
    end else begin
      case (state)
        SETUP: begin
          setup_step <= setup_step + 4'd1;
          if (setup_step == 4'd9) begin
            state <= READY;
          end
          if (start) begin
            start_pending <= 1'b1;
          end
        end
        WALK: begin
          if (!walk_step) begin
            state <= READY;
          end
          if (start) begin
            start_pending <= 1'b1;
          end
        end
        READY: begin
          if (start | start_pending) begin
            state <= RUN;
            start_pending <= 1'b0;
          end
        end
        RUN: begin
          if (generate_sample) begin
            sample_count <= sample_count + 9'd1;
            if (sample_count == 9'd511) begin
              state <= READY;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Replica clock gate
  // ---------------------------------------------------------------------------

  assign datapath_enable = search_begin | (state == SETUP) | (state == WALK) | (state == RUN) | return_valid[3];

  acq_clkgate u_clkgate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ---------------------------------------------------------------------------
  // Code NCO and chip counter
  // ---------------------------------------------------------------------------

  assign fraction_sum = {1'b0, fraction} + {1'b0, code_step};
  assign carry = fraction_sum[32];
  assign chip_at_end = chip == LAST_CHIP;

  // A B1C sample may stall while a Legendre word it may cross into is missing.
  assign generate_sample = (state == RUN) & (signal | ((&current_ready) & !(|(need & ~next_ready))));
  assign advance = generate_sample & carry & (signal | half);

  // The start chip is taken modulo 10,230. B3I starts from chip 0 and steps to it.
  assign start_chip = (code_phase[13:0] >= CODE_LENGTH) ? code_phase[13:0] - CODE_LENGTH : code_phase[13:0];
  assign walk_step = (state == WALK) & (chip != start_chip);
  assign chip_step = advance | walk_step;

  // Stage k of a register is bit 13 - k. The output is stage 13 and the feedback enters stage 1.
  // G1 taps stages 1, 3, 4, 13 and G2 taps stages 1, 5, 6, 7, 9, 10, 12, 13.
  assign g1_shifted = {g1[12] ^ g1[10] ^ g1[9] ^ g1[0], g1[12:1]};
  assign g2_shifted = {g2[12] ^ g2[8] ^ g2[7] ^ g2[6] ^ g2[4] ^ g2[3] ^ g2[1] ^ g2[0], g2[12:1]};

  always_ff @(posedge datapath_clk) begin
    if (search_begin) begin
      fraction <= 32'd0;
      half <= !signal & code_phase[14];
      chip <= signal ? 14'd0 : start_chip;
      g1 <= G1_INIT;
      g2 <= b3i_g2_init;
    end else begin
      if (generate_sample) begin
        fraction <= fraction_sum[31:0];
        if (carry & !signal) begin
          half <= !half;
        end
      end
      if (chip_step) begin
        chip <= chip_at_end ? 14'd0 : chip + 14'd1;
      end
      if (chip_step & signal) begin
        g1 <= (chip_at_end | (chip == G1_LAST_CHIP)) ? G1_INIT : g1_shifted;
        g2 <= chip_at_end ? b3i_g2_init : g2_shifted;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Legendre pointer setup
  // ---------------------------------------------------------------------------

  // One modulo-10,243 adder serves the ten setup steps. The truncation point
  // and phase difference are reduced first, so that any register value works.
  always_comb begin
    case (setup_step)
      4'd0: begin
        addend_a = b1c_truncation_point;
        addend_b = 14'd0;
      end
      4'd1: begin
        addend_a = restart[0];
        addend_b = LEGENDRE_MINUS;
      end
      4'd2: begin
        addend_a = b1c_phase_difference;
        addend_b = 14'd0;
      end
      4'd3: begin
        addend_a = restart[1];
        addend_b = restart[0];
      end
      4'd4: begin
        addend_a = restart[0];
        addend_b = chip;
      end
      4'd5: begin
        addend_a = restart[1];
        addend_b = chip;
      end
      4'd6: begin
        addend_a = restart[0];
        addend_b = LAST_CHIP;
      end
      4'd7: begin
        addend_a = restart[1];
        addend_b = LAST_CHIP;
      end
      4'd8: begin
        addend_a = pointer[0];
        addend_b = 14'd1;
      end
      default: begin
        addend_a = pointer[1];
        addend_b = 14'd1;
      end
    endcase
  end

  assign raw_sum = {2'b00, addend_a} + {2'b00, addend_b};
  assign reduced_sum = raw_sum - LEGENDRE_LENGTH;
  assign modulo_sum = reduced_sum[15] ? raw_sum[13:0] : reduced_sum[13:0];

  // ---------------------------------------------------------------------------
  // Legendre pointers
  // ---------------------------------------------------------------------------

  for (genvar x = 0; x < 2; x++) begin : g_pointer
    assign restart_following[x] = (restart[x] == LAST_BIT) ? 14'd0 : restart[x] + 14'd1;
    assign jump_changes_word[x] = restart[x][13:6] != last[x][13:6];
    assign word_end[x] = following[x][5:0] == 6'd0;
    assign leaving[x] = chip_at_end ? jump_changes_word[x] : word_end[x];
    assign need[x] = half & leaving[x];
    assign legendre_bit[x] = current_word[x][pointer[x][5:0]];

    // The word after the current one, or the restart word when the code wraps first.
    assign wrap_first[x] = (pointer[x][13:6] == last[x][13:6]) & (pointer[x][5:0] <= last[x][5:0]);
    always_comb begin
      if (wrap_first[x] & jump_changes_word[x]) begin
        next_target[x] = restart[x][13:6];
      end else if (pointer[x][13:6] == LAST_WORD) begin
        next_target[x] = 8'd0;
      end else begin
        next_target[x] = pointer[x][13:6] + 8'd1;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (state == SETUP) begin
      case (setup_step)
        4'd0:    restart[0] <= modulo_sum;
        4'd1:    restart[0] <= modulo_sum;
        4'd2:    restart[1] <= modulo_sum;
        4'd3:    restart[1] <= modulo_sum;
        4'd4:    pointer[0] <= modulo_sum;
        4'd5:    pointer[1] <= modulo_sum;
        4'd6:    last[0] <= modulo_sum;
        4'd7:    last[1] <= modulo_sum;
        4'd8:    following[0] <= modulo_sum;
        default: following[1] <= modulo_sum;
      endcase
    end else if (advance & !signal) begin
      for (int x = 0; x < 2; x++) begin
        if (chip_at_end) begin
          pointer[x] <= restart[x];
          following[x] <= restart_following[x];
        end else begin
          pointer[x] <= following[x];
          following[x] <= (following[x] == LAST_BIT) ? 14'd0 : following[x] + 14'd1;
        end
        if (leaving[x]) begin
          current_word[x] <= next_word[x];
        end
      end
    end
    if (return_valid[3]) begin
      if (return_current[3]) begin
        current_word[return_id[3]] <= table_data;
      end else begin
        next_word[return_id[3]] <= table_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table reads
  // ---------------------------------------------------------------------------

  // Current words first, then the prefetches, one read a cycle. Stage k of the
  // return pipeline lags table_read by k cycles, and the data comes with stage 3.
  always_comb begin
    request_current = |current_wanted;
    if (request_current) begin
      request_id = !current_wanted[0];
    end else begin
      request_id = !next_wanted[0];
    end
    fetch_issue = |(current_wanted | next_wanted);
    fetch_current = request_current;
    fetch_id = request_id;
    fetch_word = request_current ? pointer[request_id][13:6] : next_target[request_id];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_ready <= 2'b00;
      next_ready <= 2'b00;
      current_wanted <= 2'b00;
      next_wanted <= 2'b00;
      table_read <= 1'b0;
      return_valid <= 3'b000;
    end else if (abort | search_begin) begin
      current_ready <= 2'b00;
      next_ready <= 2'b00;
      current_wanted <= 2'b00;
      next_wanted <= 2'b00;
      table_read <= 1'b0;
      return_valid <= 3'b000;
    end else begin
      table_read <= fetch_issue;
      return_valid <= {return_valid[2:1], table_read};
      if ((state == SETUP) & (setup_step == 4'd9)) begin
        current_wanted <= 2'b11;
        next_wanted <= 2'b11;
      end else if (fetch_issue) begin
        if (fetch_current) begin
          current_wanted[fetch_id] <= 1'b0;
        end else begin
          next_wanted[fetch_id] <= 1'b0;
        end
      end
      for (int x = 0; x < 2; x++) begin
        if (advance & !signal & leaving[x]) begin
          next_ready[x] <= 1'b0;
          next_wanted[x] <= 1'b1;
        end
      end
      if (return_valid[3]) begin
        if (return_current[3]) begin
          current_ready[return_id[3]] <= 1'b1;
        end else begin
          next_ready[return_id[3]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      table_address <= {1'b0, fetch_word};
    end
    return_current <= {return_current[2:0], fetch_current};
    return_id <= {return_id[2:0], fetch_id};
  end

  // ---------------------------------------------------------------------------
  // Replica samples to buffer B
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      output_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      output_valid <= generate_sample;
      done <= output_valid & (output_index == 9'd511);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (generate_sample) begin
      output_index <= sample_count;
      if (signal) begin
        output_negative <= g1[0] ^ g2[0];
      end else begin
        output_negative <= legendre_bit[0] ^ legendre_bit[1] ^ half;
      end
    end
  end

  // Word n holds point n in its low half, and point n + 512 is zero.
  assign output_macro = output_index[0] ^ output_index[8];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign b_enable[m] = output_valid & (output_macro == 1'(m));
    assign b_write[m] = 1'b1;
    assign b_address[m] = output_index[8:1];
    assign b_write_data[m] = {48'd0, output_negative ? MINUS_ONE : PLUS_ONE};
    assign b_write_mask[m] = {64{1'b1}};
  end

endmodule
