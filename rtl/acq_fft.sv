// ---------------------------------------------------------------------------
// acq_fft.sv: FFT engine, address generator and product pass
// ---------------------------------------------------------------------------

module acq_fft #(
  parameter int BUTTERFLIES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [1:0]       pass,
  input  logic             abort,
  output logic             done,
  output logic             reads_done,

  output logic [1:0]       a_enable,
  output logic [1:0]       a_write,
  output logic [1:0][7:0]  a_address,
  output logic [1:0][63:0] a_write_data,
  output logic [1:0][63:0] a_write_mask,
  input  logic [1:0][63:0] a_read_data,

  output logic [1:0]       b_enable,
  output logic [1:0]       b_write,
  output logic [1:0][7:0]  b_address,
  output logic [1:0][63:0] b_write_data,
  output logic [1:0][63:0] b_write_mask,
  input  logic [1:0][63:0] b_read_data,

  output logic [1:0]       c_enable,
  output logic [1:0]       c_write,
  output logic [1:0][7:0]  c_address,
  output logic [1:0][63:0] c_write_data,
  output logic [1:0][63:0] c_write_mask,
  input  logic [1:0][63:0] c_read_data,

  output logic             twiddle_read,
  output logic [8:0]       twiddle_address,
  input  logic [63:0]      twiddle_data
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [1:0] PASS_FORWARD_B = 2'd0;
  localparam logic [1:0] PASS_FORWARD_A = 2'd1;
  localparam logic [1:0] PASS_PRODUCT   = 2'd2;
  localparam logic [1:0] PASS_INVERSE   = 2'd3;

  localparam logic [1:0] MODE_DIF     = 2'd0;
  localparam logic [1:0] MODE_DIT     = 2'd1;
  localparam logic [1:0] MODE_PRODUCT = 2'd2;

  localparam logic [1:0] BUFFER_A = 2'd0;
  localparam logic [1:0] BUFFER_B = 2'd1;
  localparam logic [1:0] BUFFER_C = 2'd2;
  localparam logic [1:0] BOTH_AB  = 2'd3;

  // With one butterfly each pair of butterflies takes two slots
  localparam bit SINGLE = (BUTTERFLIES == 1);

  // With two butterflies a stage follows the one before it with no drain.
  // Its first LATENCY slots read nothing and take their words from the
  // results of the last LATENCY slots of the stage before.
  localparam bit LINKED = !SINGLE;

  // Request on the bus to write request on the bus
  localparam int LATENCY = 8;

  localparam logic [9:0] LAST_FFT     = SINGLE ? 10'd511 : 10'd255;
  localparam logic [9:0] LAST_PRODUCT = SINGLE ? 10'd1023 : 10'd511;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic                    pipeline_clk;

  logic                    running;
  logic                    issuing;
  logic [1:0]              pass_q;
  logic [3:0]              stage;
  logic [9:0]              count;

  logic                    forward;
  logic                    inverse;
  logic                    product;
  logic                    final_stage;
  logic                    unity;
  logic [1:0]              mode;

  logic                    source_a;
  logic                    source_b;
  logic                    source_c;
  logic                    destination_a;
  logic                    destination_b;
  logic                    destination_c;
  logic [1:0]              source;
  logic [1:0]              destination;

  logic                    issue;
  logic                    issue_last;
  logic                    issue_final;
  logic [8:0]              pair;
  logic [7:0]              position;
  logic [7:0]              index;
  logic                    slot;
  logic                    forwarded;
  logic [3:0]              mask_shift;
  logic [7:0]              exponent;
  logic [1:0]              read_enable;
  logic [1:0][7:0]         read_row;
  logic                    read_swap;

  logic [LATENCY-1:0]      pipe_valid;
  logic [LATENCY-1:0]      pipe_last;
  logic [LATENCY-1:0]      pipe_final;
  logic [LATENCY-1:0]      pipe_slot;
  logic [3:0]              pipe_swap;
  logic [3:0]              pipe_head;
  logic [3:0][1:0]         pipe_source;
  logic [4:0]              pipe_unity;
  logic [LATENCY-1:0][8:0] pipe_index;
  logic [LATENCY-1:0][1:0] pipe_destination;

  logic [63:0]             word0_next;
  logic [63:0]             word1_next;
  logic [63:0]             word0_q;
  logic [63:0]             word1_q;
  logic [63:0]             forward_word0;
  logic [63:0]             forward_word1;
  logic [31:0]             twiddle_q;
  logic                    load_words;
  logic                    load_twiddle;

  logic signed [15:0]      twiddle_re;
  logic signed [15:0]      twiddle_im;
  logic [BUTTERFLIES-1:0]       high_half;
  logic [BUTTERFLIES-1:0][31:0] operand_a;
  logic [BUTTERFLIES-1:0][31:0] operand_b;
  logic [BUTTERFLIES-1:0][31:0] operand_w;
  logic [BUTTERFLIES-1:0][31:0] result_x;
  logic [BUTTERFLIES-1:0][31:0] result_y;

  logic [31:0]             low_x;
  logic [31:0]             low_y;
  logic [31:0]             high_x;
  logic [31:0]             high_y;
  logic [7:0]              twiddle_exponent;

  logic                    write_now;
  logic                    write_last;
  logic                    write_final;
  logic [8:0]              write_index;
  logic [7:0]              write_pair;
  logic                    write_macro;
  logic                    write_a;
  logic                    write_b;
  logic                    write_c;
  logic [1:0]              write_enable;
  logic [1:0][7:0]         write_row;
  logic [1:0][63:0]        write_word;
  logic [1:0][63:0]        write_data_q;

  // ---------------------------------------------------------------------------
  // Pipeline clock gate
  // ---------------------------------------------------------------------------

  acq_clkgate u_clkgate (
    .clk         (clk),
    .enable      (running | start),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // ---------------------------------------------------------------------------
  // Pass and stage sequence
  // ---------------------------------------------------------------------------

  assign product     = (pass_q == PASS_PRODUCT);
  assign inverse     = (pass_q == PASS_INVERSE);
  assign forward     = !product && !inverse;
  assign final_stage = product || (stage == 4'd9);

  assign issue       = issuing && !abort;
  assign issue_last  = issue && (count == (product ? LAST_PRODUCT : LAST_FFT));
  assign issue_final = issue_last && final_stage;
  assign reads_done  = issue_final;
  assign write_now   = pipe_valid[LATENCY-1] && (!SINGLE || pipe_slot[LATENCY-1]) && !abort;
  assign write_last  = pipe_valid[LATENCY-1] && pipe_last[LATENCY-1] && !abort;
  assign write_final = pipe_valid[LATENCY-1] && pipe_final[LATENCY-1] && !abort;

  // A start in the reads_done cycle links the new pass to this one, which
  // drains while the new pass reads. Only a pass on other buffers may be
  // linked. With one butterfly a stage reads only after the last write of
  // the stage before it is on the bus, because both use every port of the
  // same macros.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      running <= 1'b0;
      issuing <= 1'b0;
      stage   <= '0;
      count   <= '0;
    end else if (start) begin
      running <= 1'b1;
      issuing <= 1'b1;
      stage   <= '0;
      count   <= '0;
    end else begin
      if (issue_last) begin
        count <= '0;
        if (LINKED && !final_stage) begin
          stage <= stage + 4'd1;
        end else begin
          issuing <= 1'b0;
        end
      end else if (issue) begin
        count <= count + 10'd1;
      end
      if (write_final) begin
        running <= 1'b0;
      end else if (SINGLE && write_last) begin
        issuing <= 1'b1;
        stage   <= stage + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= '0;
    end else if (start) begin
      pass_q <= pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= write_final;
    end
  end

  // Buffer roles by pass and stage parity
  always_comb begin
    source_a      = 1'b0;
    source_b      = 1'b0;
    source_c      = 1'b0;
    destination_a = 1'b0;
    destination_b = 1'b0;
    destination_c = 1'b0;
    case (pass_q)
      PASS_FORWARD_B: begin
        source_b      = !stage[0];
        source_c      = stage[0];
        destination_c = !stage[0];
        destination_b = stage[0];
      end
      PASS_FORWARD_A: begin
        source_a      = !stage[0];
        source_c      = stage[0];
        destination_c = !stage[0];
        destination_a = stage[0];
      end
      PASS_PRODUCT: begin
        source_a      = 1'b1;
        source_b      = 1'b1;
        destination_c = 1'b1;
      end
      default: begin
        source_c      = !stage[0];
        source_a      = stage[0];
        destination_a = !stage[0];
        destination_c = stage[0];
      end
    endcase
  end

  always_comb begin
    if (product) begin
      source = BOTH_AB;
    end else if (source_a) begin
      source = BUFFER_A;
    end else if (source_b) begin
      source = BUFFER_B;
    end else begin
      source = BUFFER_C;
    end
    if (destination_a) begin
      destination = BUFFER_A;
    end else if (destination_b) begin
      destination = BUFFER_B;
    end else begin
      destination = BUFFER_C;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot order of a stage
  // ---------------------------------------------------------------------------

  // The first eight slots of a stage are the ones whose words the last eight
  // slots of the stage before it write. In a forward stage slot i writes
  // words 2i and 2i + 1, which slots 2i and 2i + 1 of the next stage read
  // with words 2i + 256 and 2i + 257 from slot i + 128. So a forward stage
  // ends with slots m and m + 128 and the next one starts with slots 2m and
  // 2m + 1, for four m. The inverse is the mirror. Head and tail alternate
  // between two sets with the stage parity, so that they never meet.
  function automatic logic [7:0] slot_order(input logic [7:0] place, input logic odd, input logic dit);
    logic [7:0] adjacent;
    logic [7:0] split;
    adjacent = {{5{!odd}}, place[2:0]};
    split    = {place[0], {5{odd}}, place[2:1]};
    if (place < 8'd8) begin
      return dit ? split : adjacent;
    end else if (place >= 8'd248) begin
      return dit ? adjacent : split;
    end else if (odd) begin
      return (place < 8'd124) ? place : place + 8'd4;
    end else begin
      return (place < 8'd132) ? place - 8'd4 : place;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Read address generator
  // ---------------------------------------------------------------------------

  assign pair      = SINGLE ? count[9:1] : count[8:0];
  assign slot      = SINGLE ? count[0] : 1'b0;
  assign position  = pair[7:0];
  assign index     = product ? pair[7:0] : slot_order(position, stage[0], inverse);
  assign forwarded = LINKED && !product && stage != 4'd0 && position < 8'd8;

  always_comb begin
    read_enable = '0;
    read_row    = '0;
    read_swap   = 1'b0;
    if (forward) begin
      for (int m = 0; m < 2; m++) begin
        read_enable[m] = !SINGLE || (m[0] == (index[0] ^ slot));
        read_row[m]    = {m[0] ^ index[0], index[7:1]};
      end
      read_swap = index[0] ^ slot;
    end else if (inverse) begin
      read_enable = {2{!slot}};
      read_row    = {index, index};
      read_swap   = index[7];
    end else begin
      read_enable[pair[0] ^ pair[8]] = !slot;
      read_row                       = {pair[8:1], pair[8:1]};
      read_swap                      = pair[0] ^ pair[8];
    end
    read_enable = read_enable & {2{issue && !forwarded}};
  end

  // Exponent of butterfly index: low bits cleared, stage dependent
  assign mask_shift = forward ? stage : 4'd9 - stage;
  assign exponent   = index & (8'hff << mask_shift);

  // Stage in which every butterfly uses W^0
  assign unity = forward ? (stage == 4'd9) : (stage == 4'd0);

  // ---------------------------------------------------------------------------
  // Control pipeline, one entry a cycle after the request
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LATENCY-2:0], issue};
    end
  end

  // A linked start drops the end marks of the pass that drains, so that
  // only the new pass reports done
  always_ff @(posedge pipeline_clk) begin
    if (start) begin
      pipe_last  <= '0;
      pipe_final <= '0;
    end else begin
      pipe_last  <= {pipe_last[LATENCY-2:0], issue_last};
      pipe_final <= {pipe_final[LATENCY-2:0], issue_final};
    end
  end

  // Buffer roles travel with each slot, because a stage and the next, or
  // two linked passes, share the pipeline
  always_ff @(posedge pipeline_clk) begin
    pipe_swap        <= {pipe_swap[2:0], read_swap};
    pipe_head        <= {pipe_head[2:0], forwarded};
    pipe_source      <= {pipe_source[2:0], source};
    pipe_unity       <= {pipe_unity[3:0], unity};
    pipe_index       <= {pipe_index[LATENCY-2:0], product ? pair : {1'b0, index}};
    pipe_destination <= {pipe_destination[LATENCY-2:0], destination};
  end

  if (SINGLE) begin : g_slot
    always_ff @(posedge pipeline_clk) begin
      pipe_slot <= {pipe_slot[LATENCY-2:0], slot};
    end
  end else begin : g_no_slot
    assign pipe_slot = '0;
  end

  // ---------------------------------------------------------------------------
  // Read data registers, near the engine
  // ---------------------------------------------------------------------------

  always_comb begin
    word0_next = '0;
    word1_next = '0;
    case (pipe_source[3])
      BOTH_AB: begin
        word0_next = a_read_data[pipe_swap[3]];
        word1_next = b_read_data[pipe_swap[3]];
      end
      BUFFER_A: begin
        word0_next = a_read_data[pipe_swap[3]];
        word1_next = a_read_data[!pipe_swap[3]];
      end
      BUFFER_B: begin
        word0_next = b_read_data[pipe_swap[3]];
        word1_next = b_read_data[!pipe_swap[3]];
      end
      default: begin
        word0_next = c_read_data[pipe_swap[3]];
        word1_next = c_read_data[!pipe_swap[3]];
      end
    endcase
    if (pipe_head[3]) begin
      word0_next = forward_word0;
      word1_next = forward_word1;
    end
  end

  // With one butterfly the second slot of an inverse or product pair reads
  // nothing and works on the words held from the first slot.
  assign load_words   = !SINGLE || forward || !pipe_slot[3];
  assign load_twiddle = !SINGLE || !pipe_slot[3];

  always_ff @(posedge pipeline_clk) begin
    if (load_words) begin
      word0_q <= word0_next;
      word1_q <= word1_next;
    end
    if (load_twiddle) begin
      twiddle_q <= twiddle_data[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Butterflies
  // ---------------------------------------------------------------------------

  assign mode       = forward ? MODE_DIF : (inverse ? MODE_DIT : MODE_PRODUCT);
  assign twiddle_re = twiddle_q[15:0];
  assign twiddle_im = twiddle_q[31:16];

  // The high butterfly of a pair uses W^(e+256) = -j W^e, except in the
  // stage in which every butterfly uses W^0
  always_comb begin
    for (int u = 0; u < BUTTERFLIES; u++) begin
      high_half[u] = SINGLE ? pipe_slot[4] : u[0];
      if (forward) begin
        operand_a[u] = (SINGLE || u == 0) ? word0_q[31:0] : word1_q[31:0];
        operand_b[u] = (SINGLE || u == 0) ? word0_q[63:32] : word1_q[63:32];
      end else begin
        operand_a[u] = high_half[u] ? word0_q[63:32] : word0_q[31:0];
        operand_b[u] = high_half[u] ? word1_q[63:32] : word1_q[31:0];
      end
      if (high_half[u] && !pipe_unity[4]) begin
        operand_w[u] = {-twiddle_re, twiddle_im};
      end else begin
        operand_w[u] = {twiddle_im, twiddle_re};
      end
    end
  end

  for (genvar u = 0; u < BUTTERFLIES; u++) begin : g_butterfly
    acq_butterfly u_butterfly (
      .clk  (pipeline_clk),
      .mode (mode),
      .a_re (operand_a[u][15:0]),
      .a_im (operand_a[u][31:16]),
      .b_re (operand_b[u][15:0]),
      .b_im (operand_b[u][31:16]),
      .w_re (operand_w[u][15:0]),
      .w_im (operand_w[u][31:16]),
      .x_re (result_x[u][15:0]),
      .x_im (result_x[u][31:16]),
      .y_re (result_y[u][15:0]),
      .y_im (result_y[u][31:16])
    );
  end

  // Results of the low butterfly wait one slot with one butterfly
  if (SINGLE) begin : g_hold
    logic [31:0] hold_x;
    logic [31:0] hold_y;

    always_ff @(posedge pipeline_clk) begin
      if (!pipe_slot[LATENCY-1]) begin
        hold_x <= result_x[0];
        hold_y <= result_y[0];
      end
    end

    assign low_x = hold_x;
    assign low_y = hold_y;
  end else begin : g_no_hold
    assign low_x = result_x[0];
    assign low_y = result_y[0];
  end

  assign high_x = result_x[BUTTERFLIES-1];
  assign high_y = result_y[BUTTERFLIES-1];

  // ---------------------------------------------------------------------------
  // Write address generator
  // ---------------------------------------------------------------------------

  assign write_index = pipe_index[LATENCY-1];
  assign write_pair  = write_index[7:0];
  assign write_macro = write_index[0] ^ write_index[8];
  assign write_a     = (pipe_destination[LATENCY-1] == BUFFER_A);
  assign write_b     = (pipe_destination[LATENCY-1] == BUFFER_B);
  assign write_c     = (pipe_destination[LATENCY-1] == BUFFER_C);

  always_comb begin
    write_enable = '0;
    write_row    = '0;
    write_word   = '0;
    if (forward) begin
      write_enable = 2'b11;
      for (int m = 0; m < 2; m++) begin
        write_row[m]  = write_pair;
        write_word[m] = (m[0] == write_pair[7]) ? {high_x, low_x} : {high_y, low_y};
      end
    end else if (inverse) begin
      write_enable = 2'b11;
      for (int m = 0; m < 2; m++) begin
        write_row[m]  = {m[0] ^ write_pair[0], write_pair[7:1]};
        write_word[m] = (m[0] == write_pair[0]) ? {low_y, low_x} : {high_y, high_x};
      end
    end else begin
      write_enable[write_macro] = 1'b1;
      write_row                 = {write_index[8:1], write_index[8:1]};
      write_word                = {{high_x, low_x}, {high_x, low_x}};
    end
    write_enable = write_enable & {2{write_now}};
  end

  // ---------------------------------------------------------------------------
  // Forwarded words
  // ---------------------------------------------------------------------------

  // A slot's results form two words: word 0 (forward: both x, inverse: the
  // low butterfly's) and word 1. Head slot 2j of the next stage takes word 0
  // of tail slots 2j and 2j + 1, head slot 2j + 1 takes their word 1. Head
  // slot k loads the results of tail slot p k + 4 - p cycles after they
  // leave the butterflies, which is 3 to 5 cycles, so the results wait in a
  // short shift register behind the write data.
  if (LINKED) begin : g_forward
    logic             forward_clk;
    logic             word0_macro;
    logic             word0_macro_q;
    logic [1:0][63:0] result_2;
    logic [1:0][63:0] result_3;
    logic [1:0][63:0] result_4;
    logic [63:0]      result_5;

    // The shift register is clocked only from the first tail write to the
    // last head load, 11 cycles of each 256. Head slots are in the pipeline
    // exactly then.
    acq_clkgate u_forward_clkgate (
      .clk         (clk),
      .enable      (|pipe_head),
      .test_enable (scan_en),
      .gated_clk   (forward_clk)
    );

    assign word0_macro = forward ? write_pair[7] : write_pair[0];

    always_ff @(posedge pipeline_clk) begin
      word0_macro_q <= word0_macro;
    end

    always_ff @(posedge forward_clk) begin
      result_2      <= {write_data_q[!word0_macro_q], write_data_q[word0_macro_q]};
      result_3      <= result_2;
      result_4      <= result_3;
      result_5      <= result_4[1];
    end

    assign forward_word0 = pipe_swap[3] ? result_5 : result_4[0];
    assign forward_word1 = pipe_swap[3] ? result_4[1] : result_3[0];
  end else begin : g_no_forward
    assign forward_word0 = '0;
    assign forward_word1 = '0;
  end

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_enable     <= '0;
      a_write      <= '0;
      b_enable     <= '0;
      b_write      <= '0;
      c_enable     <= '0;
      c_write      <= '0;
      twiddle_read <= 1'b0;
    end else begin
      a_enable     <= (read_enable & {2{source_a}}) | (write_enable & {2{write_a}});
      a_write      <= write_enable & {2{write_a}};
      b_enable     <= (read_enable & {2{source_b}}) | (write_enable & {2{write_b}});
      b_write      <= write_enable & {2{write_b}};
      c_enable     <= (read_enable & {2{source_c}}) | (write_enable & {2{write_c}});
      c_write      <= write_enable & {2{write_c}};
      twiddle_read <= issue && !product && !slot;
    end
  end

  // A buffer that is written in this cycle is not read in it
  always_ff @(posedge pipeline_clk) begin
    a_address        <= (write_now && write_a) ? write_row : read_row;
    b_address        <= (write_now && write_b) ? write_row : read_row;
    c_address        <= (write_now && write_c) ? write_row : read_row;
    twiddle_exponent <= exponent;
    write_data_q     <= write_word;
  end

  // Twiddles start at u_lt word 256
  assign twiddle_address = {1'b1, twiddle_exponent};

  // One write data register serves the three buffers
  assign a_write_data = write_data_q;
  assign b_write_data = write_data_q;
  assign c_write_data = write_data_q;
  assign a_write_mask = '1;
  assign b_write_mask = '1;
  assign c_write_mask = '1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // One access a cycle on each single-port macro
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(|(read_enable & write_enable) && ((source_a && write_a) || (source_b && write_b) || (source_c && write_c))))
    else $error("fft: read and write meet on one macro");

  // Forwarding needs the last LATENCY slots of the stage before in flight
  // without a gap. With one butterfly a stage reads only after the last
  // write of the stage before it has left.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(issue && count == '0 && stage != 4'd0 && (LINKED ? !(&pipe_valid) : |pipe_valid)))
    else $error("fft: stage starts with the stage before it out of step");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(start && running && !reads_done))
    else $error("fft: start while a pass reads");

endmodule
