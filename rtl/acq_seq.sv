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
  input  logic        fft_reads_done,
  input  logic        fft_done,

  // Buffer ports
  output logic        select_a,
  output logic        select_b,
  output logic        select_c,

  // Counters
  output logic [15:0] blocks_completed,
  output logic [15:0] block_cycles,
  output logic [15:0] transform_cycles,
  output logic [10:0] product_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    GATHER,
    TRANSFORM,
    FINAL
  } state_t;

  localparam logic [1:0] PASS_FORWARD_B = 2'd0;
  localparam logic [1:0] PASS_PRODUCT   = 2'd2;
  localparam logic [1:0] PASS_INVERSE   = 2'd3;

  state_t      state;
  logic [7:0]  coherent_index;
  logic [7:0]  dump_index;
  logic        first_start;
  logic [1:0]  pass_q;
  logic        capture_pending;
  logic        replica_pending;
  logic        accum_pending;
  logic        client_phase;
  logic [15:0] block_timer;
  logic [15:0] transform_timer;
  logic [10:0] product_timer;
  logic        product_phase;

  // =========================================================================
  // Block position
  // =========================================================================

  logic coherent_last;
  logic dump_last;
  logic search_last;
  logic next_last;

  // next_last tells whether the block after this one ends the search
  always_comb begin
    coherent_last = coherent_index + 8'd1 == coherent;
    dump_last     = dump_index + 8'd1 == dumps;
    search_last   = coherent_last && dump_last;
    if (coherent_last) begin
      next_last = coherent == 8'd1 && dump_index + 8'd2 == dumps;
    end else begin
      next_last = coherent_index + 8'd2 == coherent && dump_last;
    end
  end

  // =========================================================================
  // Phase events
  // =========================================================================

  logic launch;
  logic ending;
  logic halt;
  logic gather_complete;
  logic pass_complete;
  logic pass_next;
  logic inverse_complete;
  logic inverse_landed;
  logic block_next;
  logic final_next;

  // Stop wins over a framing error that arrives in the same cycle. A unit's
  // done in the abort cycle reports work that landed before the halt, so the
  // counters still take it.
  always_comb begin
    launch           = start && !busy;
    ending           = search_done || search_stopped || search_error;
    halt             = state != IDLE && (stop || block_error);
    gather_complete  = state == GATHER
                    && (!capture_pending || capture_done)
                    && (!replica_pending || replica_done)
                    && (!accum_pending || accum_done);
    pass_complete    = state == TRANSFORM
                    && (pass_q == PASS_FORWARD_B ? fft_reads_done : fft_done);
    pass_next        = pass_complete && pass_q != PASS_INVERSE;
    inverse_complete = pass_complete && pass_q == PASS_INVERSE;
    inverse_landed   = abort && fft_done && pass_q == PASS_INVERSE;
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
  // Search begin and end
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_begin   <= 1'b0;
      first_start    <= 1'b0;
      search_done    <= 1'b0;
      search_stopped <= 1'b0;
      search_error   <= 1'b0;
      abort          <= 1'b0;
    end else begin
      search_begin   <= launch;
      first_start    <= state == LAUNCH && !halt;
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

  // The hold flag keeps the beat that waits between blocks. It drops as the
  // last block's capture starts, so that no beat is held after it, and a
  // search of one block never raises it.
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      capture_hold <= 1'b0;
    end else if (launch) begin
      capture_hold <= coherent != 8'd1 || dumps != 8'd1;
    end else if (block_next && next_last) begin
      capture_hold <= 1'b0;
    end
  end

  // =========================================================================
  // Unit starts
  // =========================================================================

  // A phase starts in the cycle in which the one before it reports done.
  // The input transform starts as the replica transform issues its last
  // read, because the two use other buffers.
  // Block 0's capture starts with the launch instead, two cycles ahead of its
  // replica, so that the capture seeks from the next cycle and a marked beat
  // that reaches the tap then is taken without a hold. The shadow registers
  // are loaded by the launch cycle.
  always_comb begin
    capture_start = !halt && (launch || block_next);
    capture_first = launch;
    replica_start = !halt && (first_start || block_next);
    accum_start   = !halt && inverse_complete;
    peak_clear    = !halt && final_next;
    fft_start     = !halt && (gather_complete || pass_next);
  end

  always_comb begin
    if (gather_complete) begin
      fft_pass = 2'd0;
    end else if (pass_next) begin
      fft_pass = pass_q + 2'd1;
    end else begin
      fft_pass = pass_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= '0;
    end else begin
      pass_q <= fft_pass;
    end
  end

  // The flags describe the block that has just left the inverse transform.
  // They are valid in the accum_start cycle, where accumulation takes them.
  always_comb begin
    accum_first_block = coherent_index == 8'd0;
    accum_last_block  = coherent_last;
    accum_first_dump  = dump_index == 8'd0;
    accum_final_pass  = search_last;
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
  // accumulation always own their buffers together. The engine issues its
  // first read, and a client its first request, in the cycle after its start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_phase <= 1'b1;
    end else if (gather_complete) begin
      client_phase <= 1'b0;
    end else if (inverse_complete || launch) begin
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
    end else if ((state == GATHER || state == FINAL || abort) && accum_done) begin
      blocks_completed <= blocks_completed + 16'd1;
    end
  end

  // A block runs from its phase 1 start to the next block's, or to the
  // final pass. The product pass runs from its start to the inverse
  // transform's start, and the three transforms take the rest of phases 2 to
  // 5, so block_cycles is phase 1 plus transform_cycles plus product_cycles.
  // The timers saturate, because a stalled stream can stretch a block
  // without limit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_timer  <= '0;
      block_cycles <= '0;
    end else begin
      if (state == LAUNCH) begin
        block_timer <= '0;
      end else if (inverse_complete) begin
        block_timer <= 16'd1;
      end else if (busy && block_timer != 16'hFFFF) begin
        block_timer <= block_timer + 16'd1;
      end
      if (inverse_complete || inverse_landed) begin
        block_cycles <= block_timer;
      end
    end
  end

  assign product_phase = state == TRANSFORM && pass_q == PASS_PRODUCT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_timer  <= '0;
      transform_cycles <= '0;
    end else if (gather_complete) begin
      transform_timer <= 16'd1;
    end else if (inverse_complete || inverse_landed) begin
      transform_cycles <= transform_timer;
    end else if (busy && transform_timer != 16'hFFFF && !product_phase) begin
      transform_timer <= transform_timer + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_timer  <= '0;
      product_cycles <= '0;
    end else begin
      if (pass_next && fft_pass == PASS_PRODUCT) begin
        product_timer <= '0;
      end else if (product_phase) begin
        product_timer <= product_timer + 11'd1;
      end
      if (inverse_complete || inverse_landed) begin
        product_cycles <= product_timer;
      end
    end
  end

endmodule
