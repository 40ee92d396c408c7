// ---------------------------------------------------------------------------
// acq_seq.sv: block sequencer, phases and dwell counts
// ---------------------------------------------------------------------------

module acq_seq (
  input  logic        clk,
  input  logic        rst_n,

  // Search control
  input  logic        start,
  input  logic        stop,
  input  logic [7:0]  coherent,
  input  logic [7:0]  dumps,
  output logic        busy,
  output logic        search_begin,
  output logic        search_done,
  output logic        search_stopped,
  output logic        search_error,
  output logic        abort,

  // Capture
  input  logic        block_error,
  output logic        capture_start,
  output logic        capture_first,
  output logic        capture_hold,
  input  logic        capture_done,

  // Replica
  output logic        replica_start,
  input  logic        replica_done,

  // Accumulation and peak
  output logic        accum_start,
  output logic        accum_first_block,
  output logic        accum_last_block,
  output logic        accum_first_dump,
  output logic        accum_final_pass,
  input  logic        accum_done,
  output logic        peak_clear,

  // Transforms
  output logic        fft_start,
  output logic [1:0]  fft_pass,
  input  logic        fft_done,

  // Buffer ports
  output logic        select_a,
  output logic        select_b,
  output logic        select_c,

  // Counters
  output logic [15:0] blocks_completed,
  output logic [15:0] block_cycles,
  output logic [15:0] transform_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    GATHER,
    TRANSFORM,
    FINAL
  } state_t;

  localparam logic [1:0] PASS_INVERSE = 2'd3;

  state_t     state;
  logic [7:0] coherent_index;
  logic [7:0] dump_index;
  logic       capture_pending;
  logic       replica_pending;
  logic       accum_pending;
  logic       client_phase;
  logic       block_start;
  logic [15:0] block_timer;
  logic [15:0] transform_timer;

  // =========================================================================
  // Block position
  // =========================================================================

  logic coherent_last;
  logic dump_last;
  logic search_last;

  always_comb begin
    coherent_last = coherent_index + 8'd1 == coherent;
    dump_last     = dump_index + 8'd1 == dumps;
    search_last   = coherent_last && dump_last;
  end

  // =========================================================================
  // Phase events
  // =========================================================================

  logic launch;
  logic ending;
  logic halt;
  logic gather_complete;
  logic inverse_complete;
  logic block_next;
  logic final_next;

  // Stop wins over a framing error that arrives in the same cycle.
  always_comb begin
    launch           = start && !busy;
    ending           = search_done || search_stopped || search_error;
    halt             = state != IDLE && (stop || block_error);
    gather_complete  = state == GATHER
                    && (!capture_pending || capture_done)
                    && (!replica_pending || replica_done)
                    && (!accum_pending || accum_done);
    inverse_complete = state == TRANSFORM && fft_done && fft_pass == PASS_INVERSE;
    block_next       = inverse_complete && !search_last;
    final_next       = inverse_complete && search_last;
  end

  // =========================================================================
  // State
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= GATHER;
        end
        GATHER: begin
          if (gather_complete) begin
            state <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (block_next) begin
            state <= GATHER;
          end else if (final_next) begin
            state <= FINAL;
          end
        end
        FINAL: begin
          if (accum_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
    end else if (ending) begin
      busy <= 1'b0;
    end
  end

  // =========================================================================
  // End of search
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_begin   <= 1'b0;
      search_done    <= 1'b0;
      search_stopped <= 1'b0;
      search_error   <= 1'b0;
      abort          <= 1'b0;
    end else begin
      search_begin   <= launch;
      search_done    <= !halt && state == FINAL && accum_done;
      search_stopped <= halt && stop;
      search_error   <= halt && !stop;
      abort          <= halt;
    end
  end

  // =========================================================================
  // Block position and capture flags
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coherent_index <= '0;
      dump_index     <= '0;
    end else if (state == LAUNCH) begin
      coherent_index <= '0;
      dump_index     <= '0;
    end else if (block_next) begin
      if (coherent_last) begin
        coherent_index <= '0;
        dump_index     <= dump_index + 8'd1;
      end else begin
        coherent_index <= coherent_index + 8'd1;
      end
    end
  end

  // The first-block flag covers block 0's capture only, and the hold flag
  // stays up until the last block has been captured.
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      capture_first <= 1'b0;
      capture_hold  <= 1'b0;
    end else if (state == LAUNCH) begin
      capture_first <= 1'b1;
      capture_hold  <= 1'b1;
    end else if (capture_done) begin
      capture_first <= 1'b0;
      if (search_last) begin
        capture_hold <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Unit starts
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      block_start   <= 1'b0;
      accum_start   <= 1'b0;
      peak_clear    <= 1'b0;
      fft_start     <= 1'b0;
    end else begin
      block_start   <= state == LAUNCH || block_next;
      accum_start   <= inverse_complete;
      peak_clear    <= final_next;
      fft_start     <= gather_complete || (state == TRANSFORM && fft_done && fft_pass != PASS_INVERSE);
    end
  end

  always_comb begin
    capture_start = block_start;
    replica_start = block_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_pass <= '0;
    end else if (gather_complete) begin
      fft_pass <= '0;
    end else if (state == TRANSFORM && fft_done && fft_pass != PASS_INVERSE) begin
      fft_pass <= fft_pass + 2'd1;
    end
  end

  // The flags describe the block that has just left the inverse transform
  // and hold until the next accumulation starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum_first_block <= 1'b0;
      accum_last_block  <= 1'b0;
      accum_first_dump  <= 1'b0;
      accum_final_pass  <= 1'b0;
    end else if (inverse_complete) begin
      accum_first_block <= coherent_index == 8'd0;
      accum_last_block  <= coherent_last;
      accum_first_dump  <= dump_index == 8'd0;
      accum_final_pass  <= search_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      capture_pending <= 1'b0;
      replica_pending <= 1'b0;
      accum_pending   <= 1'b0;
    end else if (state == LAUNCH || block_next) begin
      capture_pending <= 1'b1;
      replica_pending <= 1'b1;
      accum_pending   <= block_next;
    end else if (state == GATHER) begin
      if (capture_done) begin
        capture_pending <= 1'b0;
      end
      if (replica_done) begin
        replica_pending <= 1'b0;
      end
      if (accum_done) begin
        accum_pending <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Buffer port selects
  // =========================================================================

  // One register drives all three selects, because capture, replica and
  // accumulation always own their buffers together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_phase <= 1'b1;
    end else if (gather_complete) begin
      client_phase <= 1'b0;
    end else if (inverse_complete || state == LAUNCH) begin
      client_phase <= 1'b1;
    end
  end

  always_comb begin
    select_a = client_phase;
    select_b = client_phase;
    select_c = client_phase;
  end

  // =========================================================================
  // Counters
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_completed <= '0;
    end else if (launch) begin
      blocks_completed <= '0;
    end else if ((state == GATHER || state == FINAL) && accum_done) begin
      blocks_completed <= blocks_completed + 16'd1;
    end
  end

  // Both timers saturate, because a stalled stream can stretch a block
  // without limit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_timer  <= '0;
      block_cycles <= '0;
    end else if (state == LAUNCH) begin
      block_timer <= '0;
    end else if (inverse_complete) begin
      block_timer  <= '0;
      block_cycles <= block_timer == 16'hFFFF ? block_timer : block_timer + 16'd1;
    end else if (block_timer != 16'hFFFF) begin
      block_timer <= block_timer + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_timer  <= '0;
      transform_cycles <= '0;
    end else if (gather_complete) begin
      transform_timer <= '0;
    end else if (inverse_complete) begin
      transform_cycles <= transform_timer == 16'hFFFF ? transform_timer : transform_timer + 16'd1;
    end else if (transform_timer != 16'hFFFF) begin
      transform_timer <= transform_timer + 16'd1;
    end
  end

endmodule
