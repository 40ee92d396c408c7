// ---------------------------------------------------------------------------
// acq_wipeoff.sv: Doppler wipe-off, averaging and block capture
// ---------------------------------------------------------------------------

module acq_wipeoff (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              search_begin,
  input  logic [31:0]       doppler_step,
  input  logic [31:0]       doppler_phase,
  input  logic [2:0]        average,

  input  logic              capture_start,
  input  logic              first_block,
  input  logic              hold_enable,
  input  logic              abort,
  output logic              capture_done,
  output logic              block_error,

  input  logic              tap_valid,
  input  logic [31:0]       tap_data,
  input  logic              tap_first,
  output logic              tap_hold,

  output logic [1:0]        a_enable,
  output logic [1:0]        a_write,
  output logic [1:0][7:0]   a_address,
  output logic [1:0][63:0]  a_write_data,
  output logic [1:0][63:0]  a_write_mask
);

  typedef enum logic [1:0] {
    IDLE,
    SEEK,
    CAPTURE
  } capture_state_t;

  capture_state_t state;
  logic           block_seen;
  logic           took;
  logic [10:0]    beat_count;
  logic [10:0]    last_beat;
  logic [10:0]    save_beat;
  logic           average_one;
  logic           take;
  logic           framing_fault;

  logic           lanes_enable;
  logic           lanes_clk;

  logic [31:0]    phase;
  logic [31:0]    saved_phase;
  logic [31:0]    step_three;
  logic [31:0]    lane_phase_one;
  logic [31:0]    lane_phase_two;
  logic [31:0]    lane_phase_three;

  logic                   lanes_valid;
  logic [31:0]            lane_samples;
  logic [3:0][5:0]        lane_index;
  logic signed [12:0]     lane_i [4];
  logic signed [12:0]     lane_q [4];

  logic                   rotated_valid;
  logic                   second_half;
  logic signed [12:0]     rotated_i [4];
  logic signed [12:0]     rotated_q [4];

  logic                   averager_active;
  logic [3:0][12:0]       term_i;
  logic [3:0][12:0]       term_q;
  logic [2:0]             group_position;
  logic [2:0]             next_group_position;
  logic [3:0]             group_end;
  logic [1:0]             end_count;
  logic [1:0]             first_end;
  logic [1:0]             second_end;
  logic [1:0]             last_end;
  logic signed [15:0]     carry_i;
  logic signed [15:0]     carry_q;
  logic signed [15:0]     first_sum_i;
  logic signed [15:0]     first_sum_q;
  logic signed [15:0]     second_sum_i;
  logic signed [15:0]     second_sum_q;
  logic signed [15:0]     next_carry_i;
  logic signed [15:0]     next_carry_q;

  logic                   pending_full;
  logic [31:0]            pending_point;
  logic                   pair_ready;
  logic [31:0]            even_point;
  logic [31:0]            odd_point;
  logic [8:0]             pair_count;
  logic                   write_valid;
  logic [7:0]             write_row;
  logic                   write_upper;
  logic [1:0][31:0]       write_point;

  // ---------------------------------------------------------------------------
  // Block framing
  // ---------------------------------------------------------------------------

  assign average_one = average == 3'd1;
  assign last_beat = {average, 8'd0} - 11'd1;
  assign save_beat = {1'b0, average, 7'd0};

  // The hold never looks at tap_valid. Before block 0 only a marked beat is held.
  // hold_enable falls only at the edge after the sequencer sees block_error,
  // so the error itself releases the beat behind the offending one.
  always_comb begin
    case (state)
      SEEK:    tap_hold = 1'b0;
      CAPTURE: tap_hold = average_one & took;
      default: tap_hold = hold_enable & !block_error & (block_seen | tap_first);
    endcase
  end

  assign take = tap_valid & !tap_hold & ((state == CAPTURE) | ((state == SEEK) & tap_first));
  assign framing_fault = take & (state == CAPTURE) & (tap_first != (beat_count == 11'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      block_seen <= 1'b0;
      took <= 1'b0;
      beat_count <= 11'd0;
      block_error <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      block_seen <= 1'b0;
      took <= 1'b0;
      block_error <= 1'b0;
    end else begin
      block_error <= framing_fault;
      took <= take;
      if (search_begin) begin
        block_seen <= 1'b0;
      end else if (take) begin
        block_seen <= 1'b1;
      end
      if (capture_start) begin
        state <= first_block ? SEEK : CAPTURE;
        beat_count <= 11'd0;
      end else if (take) begin
        beat_count <= beat_count + 11'd1;
        if (framing_fault | (beat_count == last_beat)) begin
          state <= IDLE;
        end else begin
          state <= CAPTURE;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane clock gate
  // ---------------------------------------------------------------------------

  assign lanes_enable = search_begin | capture_start | (state != IDLE) | lanes_valid | rotated_valid | second_half;

  acq_clkgate u_clkgate (
    .clk         (clk),
    .enable      (lanes_enable),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  // ---------------------------------------------------------------------------
  // Doppler NCO
  // ---------------------------------------------------------------------------

  // Each block restarts from the phase saved at its input sample 512 N.
  always_ff @(posedge lanes_clk) begin
    if (search_begin) begin
      phase <= doppler_phase;
      step_three <= doppler_step + {doppler_step[30:0], 1'b0};
    end else if (capture_start & !first_block) begin
      phase <= saved_phase;
    end else if (take) begin
      phase <= phase + {doppler_step[29:0], 2'b00};
    end
    if (take & (beat_count == save_beat)) begin
      saved_phase <= phase;
    end
  end

  assign lane_phase_one = phase + doppler_step;
  assign lane_phase_two = phase + {doppler_step[30:0], 1'b0};
  assign lane_phase_three = phase + step_three;

  // lane phases of the taken beat
  always_ff @(posedge lanes_clk) begin
    if (take) begin
      lane_samples <= tap_data;
      lane_index[0] <= phase[31:26];
      lane_index[1] <= lane_phase_one[31:26];
      lane_index[2] <= lane_phase_two[31:26];
      lane_index[3] <= lane_phase_three[31:26];
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_lane
    acq_rotator u_rotator (
      .sample    (lane_samples[8*k +: 8]),
      .index     (lane_index[k]),
      .rotated_i (lane_i[k]),
      .rotated_q (lane_q[k])
    );
  end

  always_ff @(posedge lanes_clk) begin
    if (lanes_valid) begin
      for (int k = 0; k < 4; k++) begin
        rotated_i[k] <= lane_i[k];
        rotated_q[k] <= lane_q[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Averaging
  // ---------------------------------------------------------------------------

  // At averaging 1 a beat is split over two cycles, lanes 0 and 1 first.
  assign averager_active = rotated_valid | second_half;

  always_comb begin
    term_i[0] = second_half ? rotated_i[2] : rotated_i[0];
    term_q[0] = second_half ? rotated_q[2] : rotated_q[0];
    term_i[1] = second_half ? rotated_i[3] : rotated_i[1];
    term_q[1] = second_half ? rotated_q[3] : rotated_q[1];
    term_i[2] = rotated_i[2];
    term_q[2] = rotated_q[2];
    term_i[3] = rotated_i[3];
    term_q[3] = rotated_q[3];
  end

  // group ends within the beat
  always_comb begin
    logic [3:0] position;
    position = 4'd0;
    group_end = 4'b0000;
    if (average_one) begin
      group_end = 4'b0011;
    end else begin
      for (int k = 0; k < 4; k++) begin
        position = {1'b0, group_position} + 4'(k);
        if (position >= {1'b0, average}) begin
          position = position - {1'b0, average};
        end
        group_end[k] = position == ({1'b0, average} - 4'd1);
      end
    end
  end

  // lanes that close the first and the second group
  always_comb begin
    end_count = 2'd0;
    first_end = 2'd0;
    second_end = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (group_end[k]) begin
        second_end = first_end;
        first_end = 2'(k);
      end
    end
    for (int k = 0; k < 4; k++) begin
      end_count = end_count + 2'(group_end[k]);
    end
    last_end = (end_count == 2'd2) ? second_end : first_end;
  end

  acq_group_sums u_sums_i (
    .term       (term_i),
    .carry      (carry_i),
    .first_end  (first_end),
    .second_end (second_end),
    .last_end   (last_end),
    .no_end     (end_count == 2'd0),
    .drop_carry (average_one),
    .first_sum  (first_sum_i),
    .second_sum (second_sum_i),
    .next_carry (next_carry_i)
  );

  acq_group_sums u_sums_q (
    .term       (term_q),
    .carry      (carry_q),
    .first_end  (first_end),
    .second_end (second_end),
    .last_end   (last_end),
    .no_end     (end_count == 2'd0),
    .drop_carry (average_one),
    .first_sum  (first_sum_q),
    .second_sum (second_sum_q),
    .next_carry (next_carry_q)
  );

  always_comb begin
    case (average)
      3'd3:    next_group_position = (group_position == 3'd2) ? 3'd0 : group_position + 3'd1;
      3'd5:    next_group_position = (group_position == 3'd0) ? 3'd4 : group_position - 3'd1;
      default: next_group_position = 3'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Pair assembly
  // ---------------------------------------------------------------------------

  always_comb begin
    pair_ready = 1'b0;
    even_point = {first_sum_q, first_sum_i};
    odd_point = {second_sum_q, second_sum_i};
    if (pending_full) begin
      pair_ready = end_count != 2'd0;
      even_point = pending_point;
      odd_point = {first_sum_q, first_sum_i};
    end else begin
      pair_ready = end_count == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_valid <= 1'b0;
      rotated_valid <= 1'b0;
      second_half <= 1'b0;
      group_position <= 3'd0;
      pending_full <= 1'b0;
      pair_count <= 9'd0;
      write_valid <= 1'b0;
      capture_done <= 1'b0;
    end else if (abort) begin
      lanes_valid <= 1'b0;
      rotated_valid <= 1'b0;
      second_half <= 1'b0;
      pending_full <= 1'b0;
      write_valid <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      lanes_valid <= take;
      rotated_valid <= lanes_valid;
      second_half <= rotated_valid & average_one;
      write_valid <= averager_active & pair_ready;
      capture_done <= write_valid & write_upper & (write_row == 8'd255);
      if (capture_start) begin
        group_position <= 3'd0;
        pending_full <= 1'b0;
        pair_count <= 9'd0;
      end else if (averager_active) begin
        if (!second_half) begin
          group_position <= next_group_position;
        end
        if (pair_ready) begin
          pair_count <= pair_count + 9'd1;
        end
        if (end_count == 2'd1) begin
          pending_full <= !pending_full;
        end
      end
    end
  end

  // Points 2k and 2k+1 share a row and sit in different macros.
  always_ff @(posedge lanes_clk) begin
    if (capture_start) begin
      carry_i <= 16'sd0;
      carry_q <= 16'sd0;
    end else if (averager_active) begin
      carry_i <= next_carry_i;
      carry_q <= next_carry_q;
      if (pending_full ? (end_count == 2'd2) : (end_count == 2'd1)) begin
        pending_point <= pending_full ? {second_sum_q, second_sum_i} : {first_sum_q, first_sum_i};
      end
      if (pair_ready) begin
        write_row <= pair_count[7:0];
        write_upper <= pair_count[8];
        write_point[pair_count[7]] <= even_point;
        write_point[!pair_count[7]] <= odd_point;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer A writes
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign a_enable[m] = write_valid;
    assign a_write[m] = 1'b1;
    assign a_address[m] = write_row;
    assign a_write_data[m] = {write_point[m], write_point[m]};
    assign a_write_mask[m] = write_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

endmodule
