// ---------------------------------------------------------------------------
// acq_stream.sv: west to east sample chain with local tap
// ---------------------------------------------------------------------------

module acq_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_enable,
  input  logic        copy_zero,

  input  logic [31:0] w_smp_data,
  input  logic        w_smp_valid,
  input  logic        w_smp_first,
  output logic        w_smp_ready,

  output logic [31:0] e_smp_data,
  output logic        e_smp_valid,
  output logic        e_smp_first,
  input  logic        e_smp_ready,

  output logic        tap_valid,
  output logic [31:0] tap_data,
  output logic        tap_first,
  input  logic        tap_hold
);

  // Beats are carried as {first, data}
  logic [2:0][32:0] west_entry;
  logic [1:0]       west_write;
  logic [1:0]       west_read;
  logic [1:0]       west_count;
  logic [32:0]      west_beat;
  logic             west_leave;
  logic             ready_previous;
  logic             accept;
  logic [1:0]       west_remaining;
  logic [2:0]       west_promised;
  logic [2:0]       west_limit;

  logic [32:0]      middle_head;
  logic [32:0]      middle_skid;
  logic             middle_head_valid;
  logic             middle_skid_valid;
  logic             middle_head_free;
  logic             middle_leave;

  logic [32:0]      east_head;
  logic [32:0]      east_skid;
  logic             east_head_valid;
  logic             east_skid_valid;
  logic             east_head_free;
  logic             east_ready_q;
  logic             east_sent;

  // West acceptance
  // Copy 0 takes a beat on valid and the ready of the same cycle. Every other
  // copy takes it on valid and the ready of the previous cycle, because that is
  // what its west neighbour sees through its own east ready register.
  always_comb begin
    accept = w_smp_valid & (copy_zero ? w_smp_ready : ready_previous);
  end

  // West stage, three entries
  always_comb begin
    case (west_read)
      2'd0:    west_beat = west_entry[0];
      2'd1:    west_beat = west_entry[1];
      default: west_beat = west_entry[2];
    endcase
    west_leave = (west_count != 2'd0) & !middle_skid_valid;
  end

  // The entry at the write pointer is free whenever the stage is not full, so
  // it is loaded every cycle. Only the count and write pointer look at valid,
  // through their input mux, which keeps the west pins next to their flops.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (west_count != 2'd3 && west_write == 2'(k)) begin
        west_entry[k] <= {w_smp_first, w_smp_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_write <= 2'd0;
      west_read  <= 2'd0;
      west_count <= 2'd0;
    end else begin
      if (accept) begin
        west_write <= (west_write == 2'd2) ? 2'd0 : west_write + 2'd1;
      end
      if (west_leave) begin
        west_read <= (west_read == 2'd2) ? 2'd0 : west_read + 2'd1;
      end
      west_count <= accept ? west_remaining + 2'd1 : west_remaining;
    end
  end

  // Chained ready
  // The ready register promises room for every beat that can still arrive
  // without counting on the stage draining: one more for copy 0, two more
  // for the other copies. Valid is assumed on each ready cycle still in
  // flight, so the promise does not depend on the valid pin.
  // Copy 0 needs only two entries and keeps the third spare. A backlog left
  // by a stall then drains at one ready gap in every copy, and later beats
  // cross in three cycles again while the capture memory streams on.
  always_comb begin
    west_remaining = west_count - {1'b0, west_leave};
    west_promised  = {1'b0, west_remaining}
                   + {2'b0, w_smp_ready}
                   + {2'b0, ready_previous & !copy_zero};
    west_limit     = copy_zero ? 3'd1 : 3'd2;
  end

  always_ff @(posedge clk) begin
    w_smp_ready    <= ready_enable & (west_promised <= west_limit);
    ready_previous <= w_smp_ready;
  end

  // Middle stage, two entries, local tap
  always_comb begin
    tap_valid        = middle_head_valid & !east_skid_valid;
    tap_data         = middle_head[31:0];
    tap_first        = middle_head[32];
    middle_leave     = tap_valid & !tap_hold;
    middle_head_free = !middle_head_valid | middle_leave;
  end

  always_ff @(posedge clk) begin
    if (middle_head_free) begin
      middle_head <= middle_skid_valid ? middle_skid : west_beat;
    end
    if (!middle_skid_valid) begin
      middle_skid <= west_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_head_valid <= 1'b0;
      middle_skid_valid <= 1'b0;
    end else begin
      if (middle_head_free) begin
        middle_head_valid <= middle_skid_valid | west_leave;
      end
      middle_skid_valid <= !middle_head_free & (middle_skid_valid | west_leave);
    end
  end

  // East stage, two entries, outputs from the head register
  always_comb begin
    east_sent      = east_head_valid & east_ready_q;
    east_head_free = !east_head_valid | east_sent;
    e_smp_valid    = east_head_valid;
    e_smp_data     = east_head[31:0];
    e_smp_first    = east_head[32];
  end

  always_ff @(posedge clk) begin
    east_ready_q <= e_smp_ready;
  end

  always_ff @(posedge clk) begin
    if (east_head_free) begin
      east_head <= east_skid_valid ? east_skid : middle_head;
    end
    if (!east_skid_valid) begin
      east_skid <= middle_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_head_valid <= 1'b0;
      east_skid_valid <= 1'b0;
    end else begin
      if (east_head_free) begin
        east_head_valid <= east_skid_valid | middle_leave;
      end
      east_skid_valid <= !east_head_free & (east_skid_valid | middle_leave);
    end
  end

  // Assertions
  no_accept_in_reset : assert property (
    @(posedge clk) !rst_n |-> !accept
  );

  no_west_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) accept |-> west_count != 2'd3
  );

  // A beat that meets no held beat ahead of it is on the east wires three
  // cycles after it was taken.
  unstalled_crossing : assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(rst_n, 3) && $past(accept, 3) && $past(west_count, 3) == {1'b0, $past(west_leave, 3)}
     && $past(rst_n, 2) && $past(west_leave, 2) && $past(middle_head_free, 2)
     && $past(rst_n, 1) && $past(middle_leave, 1) && $past(east_head_free, 1))
    |-> (e_smp_valid && {e_smp_first, e_smp_data} == $past({w_smp_first, w_smp_data}, 3))
  );

endmodule
