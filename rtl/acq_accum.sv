// ---------------------------------------------------------------------------
// acq_accum.sv: coherent and non-coherent lag accumulation
// ---------------------------------------------------------------------------

module acq_accum (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             first_block,
  input  logic             last_block,
  input  logic             first_dump,
  input  logic             final_pass,
  input  logic             abort,
  output logic             done,

  output logic [1:0]       c_enable,
  output logic [1:0]       c_write,
  output logic [1:0][7:0]  c_address,
  output logic [1:0][63:0] c_write_data,
  output logic [1:0][63:0] c_write_mask,
  input  logic [1:0][63:0] c_read_data,

  output logic             acc_enable,
  output logic             acc_write,
  output logic             acc_read,
  output logic [8:0]       acc_address,
  output logic [63:0]      acc_write_data,
  output logic [63:0]      acc_write_mask,
  input  logic [63:0]      acc_read_data,

  output logic             nc_valid,
  output logic [8:0]       nc_lag,
  output logic [23:0]      nc_value,
  output logic             saturated,
  output logic             power_saturated
);

  // =========================================================================
  // Pass flags
  // =========================================================================

  logic pass_first_block;
  logic pass_last_block;
  logic pass_first_dump;
  logic pass_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_first_block <= 1'b0;
      pass_last_block  <= 1'b0;
      pass_first_dump  <= 1'b0;
      pass_final       <= 1'b0;
    end else if (start) begin
      pass_first_block <= first_block;
      pass_last_block  <= last_block;
      pass_first_dump  <= first_dump;
      pass_final       <= final_pass;
    end
  end

  // =========================================================================
  // Read issue
  // =========================================================================

  // A lag is read on even slots and written back on odd slots, because
  // u_acc has a single port.
  logic       running;
  logic       slot;
  logic [8:0] read_lag;
  logic       issue;
  logic       read_macro;

  always_comb begin
    issue      = running && !slot;
    read_macro = read_lag[0] ^ read_lag[8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      running  <= 1'b0;
      slot     <= 1'b0;
      read_lag <= '0;
    end else if (start) begin
      running  <= 1'b1;
      slot     <= 1'b0;
      read_lag <= '0;
    end else if (running) begin
      slot <= !slot;
      if (issue) begin
        read_lag <= read_lag + 9'd1;
        if (read_lag == 9'd511) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Buffer C read, lag m in the low half of word m
  always_comb begin
    c_enable[0]  = issue && !read_macro;
    c_enable[1]  = issue && read_macro;
    c_write      = 2'b00;
    c_address[0] = read_lag[8:1];
    c_address[1] = read_lag[8:1];
    c_write_data = '0;
    c_write_mask = '0;
  end

  // =========================================================================
  // Pipeline control
  // =========================================================================

  // Stage k is valid in the k-th cycle after a lag's read was issued.
  // Buffer C data and the registered u_acc word both arrive in stage 3.
  logic [5:1] stage_valid;
  logic [3:1] stage_macro;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_macro <= {stage_macro[2:1], read_macro};
  end

  // =========================================================================
  // Stage 2: accumulator word
  // =========================================================================

  // The read data register has no enable, to keep the SRAM access path
  // free of a multiplexer. u_acc holds its output between reads, so the
  // word stays in place through stage 3.
  logic [63:0] stored;

  always_ff @(posedge clk) begin
    stored <= acc_read_data;
  end

  // =========================================================================
  // Stage 3: coherent sums
  // =========================================================================

  logic [31:0] lag_point;
  logic [19:0] base_i;
  logic [19:0] base_q;
  logic [20:0] sum_i;
  logic [20:0] sum_q;
  logic [19:0] next_i;
  logic [19:0] next_q;

  // The first block of a dump overwrites the sums, so no clearing pass is
  // needed and nothing from an earlier search survives.
  always_comb begin
    lag_point = stage_macro[3] ? c_read_data[1][31:0] : c_read_data[0][31:0];
    base_i    = pass_first_block ? 20'd0 : stored[19:0];
    base_q    = pass_first_block ? 20'd0 : stored[39:20];
    sum_i     = {base_i[19], base_i} + {{5{lag_point[15]}}, lag_point[15:0]};
    sum_q     = {base_q[19], base_q} + {{5{lag_point[31]}}, lag_point[31:16]};
  end

  always_comb begin
    if (sum_i[20] != sum_i[19]) begin
      next_i = sum_i[20] ? 20'h80000 : 20'h7FFFF;
    end else begin
      next_i = sum_i[19:0];
    end
    if (sum_q[20] != sum_q[19]) begin
      next_q = sum_q[20] ? 20'h80000 : 20'h7FFFF;
    end else begin
      next_q = sum_q[19:0];
    end
  end

  logic [19:0] coherent_i;
  logic [19:0] coherent_q;
  logic [23:0] noncoherent_base;
  logic        coherent_clamped;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      coherent_i       <= next_i;
      coherent_q       <= next_q;
      noncoherent_base <= pass_first_dump ? 24'd0 : stored[63:40];
      coherent_clamped <= (sum_i[20] != sum_i[19]) || (sum_q[20] != sum_q[19]);
    end
  end

  // =========================================================================
  // Stage 4: squares of the top 12 bits
  // =========================================================================

  logic signed [11:0] top_i;
  logic signed [11:0] top_q;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;

  always_comb begin
    top_i     = coherent_i[19:8];
    top_q     = coherent_q[19:8];
    product_i = top_i * top_i;
    product_q = top_q * top_q;
  end

  logic [22:0] square_i;
  logic [22:0] square_q;
  logic [39:0] coherent_word;
  logic [23:0] noncoherent_old;
  logic        word_clamped;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      square_i        <= product_i[22:0];
      square_q        <= product_q[22:0];
      coherent_word   <= {coherent_q, coherent_i};
      noncoherent_old <= noncoherent_base;
      word_clamped    <= coherent_clamped;
    end
  end

  // =========================================================================
  // Stage 5: non-coherent sum
  // =========================================================================

  logic [24:0] noncoherent_total;
  logic [23:0] noncoherent_next;

  always_comb begin
    noncoherent_total = {1'b0, noncoherent_old} + {2'b0, square_i} + {2'b0, square_q};
    noncoherent_next  = noncoherent_total[24] ? 24'hFFFFFF : noncoherent_total[23:0];
  end

  // =========================================================================
  // u_acc request register
  // =========================================================================

  // Only the last block of a dump writes the non-coherent field. saturated
  // pulses with the write of a word whose coherent sum was clamped, or whose
  // written non-coherent sum was.
  logic [8:0] write_lag;
  logic       write_noncoherent;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      acc_enable <= 1'b0;
      acc_write  <= 1'b0;
      acc_read   <= 1'b0;
      saturated  <= 1'b0;
      power_saturated <= 1'b0;
    end else begin
      acc_enable <= stage_valid[5] || issue;
      acc_write  <= stage_valid[5];
      acc_read   <= issue;
      saturated  <= stage_valid[5] && (word_clamped || (pass_last_block && noncoherent_total[24]));
      power_saturated <= stage_valid[5] && pass_last_block && noncoherent_total[24];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      acc_address       <= write_lag;
      acc_write_data    <= {noncoherent_next, coherent_word};
      write_noncoherent <= pass_last_block;
    end else if (issue) begin
      acc_address <= read_lag;
    end
  end

  always_comb begin
    acc_write_mask = {{24{write_noncoherent}}, {40{1'b1}}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_lag <= '0;
    end else if (stage_valid[5]) begin
      write_lag <= write_lag + 9'd1;
    end
  end

  // =========================================================================
  // Completion and peak stream
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      done     <= 1'b0;
      nc_valid <= 1'b0;
    end else begin
      done     <= stage_valid[5] && write_lag == 9'd511;
      nc_valid <= stage_valid[5] && pass_final;
    end
  end

  always_comb begin
    nc_lag   = acc_address;
    nc_value = acc_write_data[63:40];
  end

  // =========================================================================
  // Checks
  // =========================================================================

  // The disable condition is written for four-state simulation, where the
  // reset is unknown in the first cycle.
  read_write_apart : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(stage_valid[5] && issue)
  );

  start_when_idle : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) start |-> !running && stage_valid == '0
  );

endmodule
