// ---------------------------------------------------------------------------
// acq.sv: FFT acquisition correlator macro top
// ---------------------------------------------------------------------------

module acq #(
  parameter int BUTTERFLIES = 2
) (
  // South edge
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  copy_id,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // West edge
  input  logic [31:0] w_smp_data,
  input  logic        w_smp_valid,
  input  logic        w_smp_first,
  output logic        w_smp_ready,
  input  logic [7:0]  w_ring_data,
  input  logic        w_ring_valid,

  // East edge
  output logic [31:0] e_smp_data,
  output logic        e_smp_valid,
  output logic        e_smp_first,
  input  logic        e_smp_ready,
  output logic [7:0]  e_ring_data,
  output logic        e_ring_valid
);

  // =========================================================================
  // Reset and straps
  // =========================================================================

  // The logic leaves reset one cycle after the ready register, so that no
  // beat is handed to logic that is still in reset.
  logic       rst_q1;
  logic       rst_q2;
  logic [1:0] copy_id_q;
  logic       ready_enable;
  logic       copy_zero;

  always_ff @(posedge clk) begin
    rst_q1    <= rst_n;
    rst_q2    <= rst_q1;
    copy_id_q <= copy_id;
  end

  always_comb begin
    ready_enable = rst_n && rst_q1 && rst_q2;
    copy_zero    = copy_id_q == 2'd0;
  end

  // Chains are stitched after placement
  always_comb begin
    scan_out = 8'd0;
  end

  // =========================================================================
  // Sample stream and ring
  // =========================================================================

  logic        tap_valid;
  logic [31:0] tap_data;
  logic        tap_first;
  logic        tap_hold;

  acq_stream u_stream (
    .clk          (clk),
    .rst_n        (rst_q2),
    .ready_enable (ready_enable),
    .copy_zero    (copy_zero),
    .w_smp_data   (w_smp_data),
    .w_smp_valid  (w_smp_valid),
    .w_smp_first  (w_smp_first),
    .w_smp_ready  (w_smp_ready),
    .e_smp_data   (e_smp_data),
    .e_smp_valid  (e_smp_valid),
    .e_smp_first  (e_smp_first),
    .e_smp_ready  (e_smp_ready),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .tap_first    (tap_first),
    .tap_hold     (tap_hold)
  );

  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [7:0]  reg_read_address;
  logic [31:0] reg_read_data;
  logic        table_write;
  logic [8:0]  table_address;
  logic [63:0] table_write_data;
  logic        busy;
  logic        load_refused;

  acq_ring u_ring (
    .clk              (clk),
    .rst_n            (rst_q2),
    .copy_id          (copy_id_q),
    .w_ring_data      (w_ring_data),
    .w_ring_valid     (w_ring_valid),
    .e_ring_data      (e_ring_data),
    .e_ring_valid     (e_ring_valid),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_address (reg_read_address),
    .reg_read_data    (reg_read_data),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .busy             (busy),
    .load_refused     (load_refused)
  );

  // =========================================================================
  // Registers and sequencer
  // =========================================================================

  logic        start;
  logic        stop;
  logic        signal;
  logic [2:0]  average;
  logic [7:0]  coherent;
  logic [7:0]  dumps;
  logic [31:0] doppler_step;
  logic [31:0] doppler_phase;
  logic [31:0] code_step;
  logic [14:0] code_phase;
  logic [13:0] b1c_phase_difference;
  logic [13:0] b1c_truncation_point;
  logic [12:0] b3i_g2_init;
  logic        search_begin;
  logic        search_done;
  logic        search_stopped;
  logic        search_error;
  logic [15:0] blocks_completed;
  logic        accum_saturated;
  logic        accum_power_saturated;
  logic [15:0] block_cycles;
  logic [15:0] transform_cycles;
  logic [10:0] product_cycles;
  logic [8:0]  peak1_lag;
  logic [23:0] peak1_value;
  logic [8:0]  peak2_lag;
  logic [23:0] peak2_value;
  logic [31:0] window_sum;

  acq_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_q2),
    .scan_en              (scan_en),
    .copy_id              (copy_id_q),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read_address     (reg_read_address),
    .reg_read_data        (reg_read_data),
    .busy                 (busy),
    .search_done          (search_done),
    .search_stopped       (search_stopped),
    .search_error         (search_error),
    .load_refused         (load_refused),
    .saturated            (accum_saturated),
    .power_saturated      (accum_power_saturated),
    .blocks_completed     (blocks_completed),
    .block_cycles         (block_cycles),
    .transform_cycles     (transform_cycles),
    .product_cycles       (product_cycles),
    .peak1_lag            (peak1_lag),
    .peak1_value          (peak1_value),
    .peak2_lag            (peak2_lag),
    .peak2_value          (peak2_value),
    .window_sum           (window_sum),
    .start                (start),
    .stop                 (stop),
    .signal               (signal),
    .average              (average),
    .coherent             (coherent),
    .dumps                (dumps),
    .doppler_step         (doppler_step),
    .doppler_phase        (doppler_phase),
    .code_step            (code_step),
    .code_phase           (code_phase),
    .b1c_phase_difference (b1c_phase_difference),
    .b1c_truncation_point (b1c_truncation_point),
    .b3i_g2_init          (b3i_g2_init)
  );

  logic       abort;
  logic       block_error;
  logic       capture_start;
  logic       capture_first;
  logic       capture_hold;
  logic       capture_done;
  logic       replica_start;
  logic       replica_done;
  logic       accum_start;
  logic       accum_first_block;
  logic       accum_last_block;
  logic       accum_first_dump;
  logic       accum_final_pass;
  logic       accum_done;
  logic       peak_clear;
  logic       fft_start;
  logic [1:0] fft_pass;
  logic       fft_reads_done;
  logic       fft_done;
  logic       select_a;
  logic       select_b;
  logic       select_c;

  acq_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_q2),
    .start             (start),
    .stop              (stop),
    .coherent          (coherent),
    .dumps             (dumps),
    .busy              (busy),
    .search_begin      (search_begin),
    .search_done       (search_done),
    .search_stopped    (search_stopped),
    .search_error      (search_error),
    .abort             (abort),
    .block_error       (block_error),
    .capture_start     (capture_start),
    .capture_first     (capture_first),
    .capture_hold      (capture_hold),
    .capture_done      (capture_done),
    .replica_start     (replica_start),
    .replica_done      (replica_done),
    .accum_start       (accum_start),
    .accum_first_block (accum_first_block),
    .accum_last_block  (accum_last_block),
    .accum_first_dump  (accum_first_dump),
    .accum_final_pass  (accum_final_pass),
    .accum_done        (accum_done),
    .peak_clear        (peak_clear),
    .fft_start         (fft_start),
    .fft_pass          (fft_pass),
    .fft_reads_done    (fft_reads_done),
    .fft_done          (fft_done),
    .select_a          (select_a),
    .select_b          (select_b),
    .select_c          (select_c),
    .blocks_completed  (blocks_completed),
    .block_cycles      (block_cycles),
    .transform_cycles  (transform_cycles),
    .product_cycles    (product_cycles)
  );

  // =========================================================================
  // Capture, replica and accumulation
  // =========================================================================

  logic [1:0]       capture_enable;
  logic [1:0]       capture_write;
  logic [1:0][7:0]  capture_address;
  logic [1:0][63:0] capture_write_data;
  logic [1:0][63:0] capture_write_mask;

  // The capture unit's search begins in the launch cycle, with block 0's
  // capture and a cycle ahead of the replica's, so that the Doppler phase is
  // loaded and the capture seeks before a marked beat can reach the tap.
  acq_wipeoff u_wipeoff (
    .clk           (clk),
    .rst_n         (rst_q2),
    .scan_en       (scan_en),
    .search_begin  (capture_first),
    .doppler_step  (doppler_step),
    .doppler_phase (doppler_phase),
    .average       (average),
    .capture_start (capture_start),
    .first_block   (capture_first),
    .hold_enable   (capture_hold),
    .abort         (abort),
    .capture_done  (capture_done),
    .block_error   (block_error),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .tap_first     (tap_first),
    .tap_hold      (tap_hold),
    .a_enable      (capture_enable),
    .a_write       (capture_write),
    .a_address     (capture_address),
    .a_write_data  (capture_write_data),
    .a_write_mask  (capture_write_mask)
  );

  logic             replica_table_read;
  logic [8:0]       replica_table_address;
  logic [63:0]      table_read_data;
  logic [1:0]       replica_enable;
  logic [1:0]       replica_write;
  logic [1:0][7:0]  replica_address;
  logic [1:0][63:0] replica_write_data;
  logic [1:0][63:0] replica_write_mask;

  acq_replica u_replica (
    .clk                  (clk),
    .rst_n                (rst_q2),
    .scan_en              (scan_en),
    .search_begin         (search_begin),
    .signal               (signal),
    .code_step            (code_step),
    .code_phase           (code_phase),
    .b1c_phase_difference (b1c_phase_difference),
    .b1c_truncation_point (b1c_truncation_point),
    .b3i_g2_init          (b3i_g2_init),
    .start                (replica_start),
    .abort                (abort),
    .done                 (replica_done),
    .table_read           (replica_table_read),
    .table_address        (replica_table_address),
    .table_data           (table_read_data),
    .b_enable             (replica_enable),
    .b_write              (replica_write),
    .b_address            (replica_address),
    .b_write_data         (replica_write_data),
    .b_write_mask         (replica_write_mask)
  );

  logic [1:0]       accum_enable;
  logic [1:0]       accum_write;
  logic [1:0][7:0]  accum_address;
  logic [1:0][63:0] accum_write_data;
  logic [1:0][63:0] accum_write_mask;
  logic [1:0][63:0] c_read_data;
  logic             acc_enable;
  logic             acc_write;
  logic             acc_read;
  logic [8:0]       acc_address;
  logic [63:0]      acc_write_data;
  logic [63:0]      acc_write_mask;
  logic [63:0]      acc_read_data;
  logic             nc_valid;
  logic [8:0]       nc_lag;
  logic [23:0]      nc_value;

  acq_accum u_accum (
    .clk            (clk),
    .rst_n          (rst_q2),
    .start          (accum_start),
    .first_block    (accum_first_block),
    .last_block     (accum_last_block),
    .first_dump     (accum_first_dump),
    .final_pass     (accum_final_pass),
    .abort          (abort),
    .done           (accum_done),
    .c_enable       (accum_enable),
    .c_write        (accum_write),
    .c_address      (accum_address),
    .c_write_data   (accum_write_data),
    .c_write_mask   (accum_write_mask),
    .c_read_data    (c_read_data),
    .acc_enable     (acc_enable),
    .acc_write      (acc_write),
    .acc_read       (acc_read),
    .acc_address    (acc_address),
    .acc_write_data (acc_write_data),
    .acc_write_mask (acc_write_mask),
    .acc_read_data  (acc_read_data),
    .nc_valid       (nc_valid),
    .nc_lag         (nc_lag),
    .nc_value       (nc_value),
    .saturated      (accum_saturated),
    .power_saturated (accum_power_saturated)
  );

  acq_peak u_peak (
    .clk         (clk),
    .rst_n       (rst_q2),
    .clear       (peak_clear),
    .nc_valid    (nc_valid),
    .nc_lag      (nc_lag),
    .nc_value    (nc_value),
    .peak1_lag   (peak1_lag),
    .peak1_value (peak1_value),
    .peak2_lag   (peak2_lag),
    .peak2_value (peak2_value),
    .window_sum  (window_sum)
  );

  // =========================================================================
  // FFT engine
  // =========================================================================

  logic [1:0]       engine_a_enable;
  logic [1:0]       engine_a_write;
  logic [1:0][7:0]  engine_a_address;
  logic [1:0][63:0] engine_a_write_data;
  logic [1:0][63:0] engine_a_write_mask;
  logic [1:0][63:0] a_read_data;
  logic [1:0]       engine_b_enable;
  logic [1:0]       engine_b_write;
  logic [1:0][7:0]  engine_b_address;
  logic [1:0][63:0] engine_b_write_data;
  logic [1:0][63:0] engine_b_write_mask;
  logic [1:0][63:0] b_read_data;
  logic [1:0]       engine_c_enable;
  logic [1:0]       engine_c_write;
  logic [1:0][7:0]  engine_c_address;
  logic [1:0][63:0] engine_c_write_data;
  logic [1:0][63:0] engine_c_write_mask;
  logic             twiddle_read;
  logic [8:0]       twiddle_address;

  acq_fft #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_fft (
    .clk             (clk),
    .rst_n           (rst_q2),
    .scan_en         (scan_en),
    .start           (fft_start),
    .pass            (fft_pass),
    .abort           (abort),
    .done            (fft_done),
    .reads_done      (fft_reads_done),
    .a_enable        (engine_a_enable),
    .a_write         (engine_a_write),
    .a_address       (engine_a_address),
    .a_write_data    (engine_a_write_data),
    .a_write_mask    (engine_a_write_mask),
    .a_read_data     (a_read_data),
    .b_enable        (engine_b_enable),
    .b_write         (engine_b_write),
    .b_address       (engine_b_address),
    .b_write_data    (engine_b_write_data),
    .b_write_mask    (engine_b_write_mask),
    .b_read_data     (b_read_data),
    .c_enable        (engine_c_enable),
    .c_write         (engine_c_write),
    .c_address       (engine_c_address),
    .c_write_data    (engine_c_write_data),
    .c_write_mask    (engine_c_write_mask),
    .c_read_data     (c_read_data),
    .twiddle_read    (twiddle_read),
    .twiddle_address (twiddle_address),
    .twiddle_data    (table_read_data)
  );

  // =========================================================================
  // Buffer ports and work-buffer SRAMs
  // =========================================================================

  logic [1:0]       a_sram_enable;
  logic [1:0]       a_sram_write;
  logic [1:0]       a_sram_read;
  logic [1:0][7:0]  a_sram_address;
  logic [1:0][63:0] a_sram_write_data;
  logic [1:0][63:0] a_sram_write_mask;
  logic [1:0][63:0] a_sram_read_data;

  // Buffer A: capture, input transform, product and inverse
  acq_bufport u_port_a (
    .clk               (clk),
    .rst_n             (rst_q2),
    .select            (select_a),
    .engine_enable     (engine_a_enable),
    .engine_write      (engine_a_write),
    .engine_address    (engine_a_address),
    .engine_write_data (engine_a_write_data),
    .engine_write_mask (engine_a_write_mask),
    .client_enable     (capture_enable),
    .client_write      (capture_write),
    .client_address    (capture_address),
    .client_write_data (capture_write_data),
    .client_write_mask (capture_write_mask),
    .read_data         (a_read_data),
    .sram_enable       (a_sram_enable),
    .sram_write        (a_sram_write),
    .sram_read         (a_sram_read),
    .sram_address      (a_sram_address),
    .sram_write_data   (a_sram_write_data),
    .sram_write_mask   (a_sram_write_mask),
    .sram_read_data    (a_sram_read_data)
  );

  acq_sram_256x64 u_wb0_lo (
    .clk        (clk),
    .enable     (a_sram_enable[0]),
    .write      (a_sram_write[0]),
    .read       (a_sram_read[0]),
    .address    (a_sram_address[0]),
    .write_data (a_sram_write_data[0]),
    .write_mask (a_sram_write_mask[0]),
    .read_data  (a_sram_read_data[0])
  );

  acq_sram_256x64 u_wb0_hi (
    .clk        (clk),
    .enable     (a_sram_enable[1]),
    .write      (a_sram_write[1]),
    .read       (a_sram_read[1]),
    .address    (a_sram_address[1]),
    .write_data (a_sram_write_data[1]),
    .write_mask (a_sram_write_mask[1]),
    .read_data  (a_sram_read_data[1])
  );

  logic [1:0]       b_sram_enable;
  logic [1:0]       b_sram_write;
  logic [1:0]       b_sram_read;
  logic [1:0][7:0]  b_sram_address;
  logic [1:0][63:0] b_sram_write_data;
  logic [1:0][63:0] b_sram_write_mask;
  logic [1:0][63:0] b_sram_read_data;

  // Buffer B: replica, replica transform and product
  acq_bufport u_port_b (
    .clk               (clk),
    .rst_n             (rst_q2),
    .select            (select_b),
    .engine_enable     (engine_b_enable),
    .engine_write      (engine_b_write),
    .engine_address    (engine_b_address),
    .engine_write_data (engine_b_write_data),
    .engine_write_mask (engine_b_write_mask),
    .client_enable     (replica_enable),
    .client_write      (replica_write),
    .client_address    (replica_address),
    .client_write_data (replica_write_data),
    .client_write_mask (replica_write_mask),
    .read_data         (b_read_data),
    .sram_enable       (b_sram_enable),
    .sram_write        (b_sram_write),
    .sram_read         (b_sram_read),
    .sram_address      (b_sram_address),
    .sram_write_data   (b_sram_write_data),
    .sram_write_mask   (b_sram_write_mask),
    .sram_read_data    (b_sram_read_data)
  );

  acq_sram_256x64 u_wb1_lo (
    .clk        (clk),
    .enable     (b_sram_enable[0]),
    .write      (b_sram_write[0]),
    .read       (b_sram_read[0]),
    .address    (b_sram_address[0]),
    .write_data (b_sram_write_data[0]),
    .write_mask (b_sram_write_mask[0]),
    .read_data  (b_sram_read_data[0])
  );

  acq_sram_256x64 u_wb1_hi (
    .clk        (clk),
    .enable     (b_sram_enable[1]),
    .write      (b_sram_write[1]),
    .read       (b_sram_read[1]),
    .address    (b_sram_address[1]),
    .write_data (b_sram_write_data[1]),
    .write_mask (b_sram_write_mask[1]),
    .read_data  (b_sram_read_data[1])
  );

  logic [1:0]       c_sram_enable;
  logic [1:0]       c_sram_write;
  logic [1:0]       c_sram_read;
  logic [1:0][7:0]  c_sram_address;
  logic [1:0][63:0] c_sram_write_data;
  logic [1:0][63:0] c_sram_write_mask;
  logic [1:0][63:0] c_sram_read_data;

  // Buffer C: transform scratch, product, inverse and accumulation
  acq_bufport u_port_c (
    .clk               (clk),
    .rst_n             (rst_q2),
    .select            (select_c),
    .engine_enable     (engine_c_enable),
    .engine_write      (engine_c_write),
    .engine_address    (engine_c_address),
    .engine_write_data (engine_c_write_data),
    .engine_write_mask (engine_c_write_mask),
    .client_enable     (accum_enable),
    .client_write      (accum_write),
    .client_address    (accum_address),
    .client_write_data (accum_write_data),
    .client_write_mask (accum_write_mask),
    .read_data         (c_read_data),
    .sram_enable       (c_sram_enable),
    .sram_write        (c_sram_write),
    .sram_read         (c_sram_read),
    .sram_address      (c_sram_address),
    .sram_write_data   (c_sram_write_data),
    .sram_write_mask   (c_sram_write_mask),
    .sram_read_data    (c_sram_read_data)
  );

  acq_sram_256x64 u_wb2_lo (
    .clk        (clk),
    .enable     (c_sram_enable[0]),
    .write      (c_sram_write[0]),
    .read       (c_sram_read[0]),
    .address    (c_sram_address[0]),
    .write_data (c_sram_write_data[0]),
    .write_mask (c_sram_write_mask[0]),
    .read_data  (c_sram_read_data[0])
  );

  acq_sram_256x64 u_wb2_hi (
    .clk        (clk),
    .enable     (c_sram_enable[1]),
    .write      (c_sram_write[1]),
    .read       (c_sram_read[1]),
    .address    (c_sram_address[1]),
    .write_data (c_sram_write_data[1]),
    .write_mask (c_sram_write_mask[1]),
    .read_data  (c_sram_read_data[1])
  );

  // =========================================================================
  // Table and accumulator SRAMs
  // =========================================================================

  logic        lt_enable;
  logic        lt_write;
  logic        lt_read;
  logic [8:0]  lt_address;
  logic [63:0] lt_write_data;
  logic [63:0] lt_write_mask;
  logic [63:0] lt_read_data;

  acq_tableport u_table (
    .clk             (clk),
    .rst_n           (rst_q2),
    .ring_write      (table_write),
    .ring_address    (table_address),
    .ring_write_data (table_write_data),
    .replica_read    (replica_table_read),
    .replica_address (replica_table_address),
    .engine_read     (twiddle_read),
    .engine_address  (twiddle_address),
    .read_data       (table_read_data),
    .sram_enable     (lt_enable),
    .sram_write      (lt_write),
    .sram_read       (lt_read),
    .sram_address    (lt_address),
    .sram_write_data (lt_write_data),
    .sram_write_mask (lt_write_mask),
    .sram_read_data  (lt_read_data)
  );

  acq_sram_512x64 u_lt (
    .clk        (clk),
    .enable     (lt_enable),
    .write      (lt_write),
    .read       (lt_read),
    .address    (lt_address),
    .write_data (lt_write_data),
    .write_mask (lt_write_mask),
    .read_data  (lt_read_data)
  );

  acq_sram_512x64 u_acc (
    .clk        (clk),
    .enable     (acc_enable),
    .write      (acc_write),
    .read       (acc_read),
    .address    (acc_address),
    .write_data (acc_write_data),
    .write_mask (acc_write_mask),
    .read_data  (acc_read_data)
  );

endmodule
