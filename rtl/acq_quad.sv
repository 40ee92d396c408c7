// ---------------------------------------------------------------------------
// acq_quad.sv: four abutted correlator copies
// ---------------------------------------------------------------------------

module acq_quad (
  // South edge
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // West edge of copy 0
  input  logic [31:0] w_smp_data,
  input  logic        w_smp_valid,
  input  logic        w_smp_first,
  output logic        w_smp_ready,
  input  logic [7:0]  w_ring_data,
  input  logic        w_ring_valid,

  // East edge of copy 3
  output logic [31:0] e_smp_data,
  output logic        e_smp_valid,
  output logic        e_smp_first,
  input  logic        e_smp_ready,
  output logic [7:0]  e_ring_data,
  output logic        e_ring_valid
);

  // =========================================================================
  // Hops between copies
  // =========================================================================

  // Index k is the west edge of copy k and the east edge of copy k - 1
  wire [4:0][31:0] smp_data;
  wire [4:0]       smp_valid;
  wire [4:0]       smp_first;
  wire [4:0]       smp_ready;
  wire [4:0][7:0]  ring_data;
  wire [4:0]       ring_valid;
  wire [4:0][7:0]  scan_chain;

  assign smp_data[0]   = w_smp_data;
  assign smp_valid[0]  = w_smp_valid;
  assign smp_first[0]  = w_smp_first;
  assign w_smp_ready   = smp_ready[0];
  assign ring_data[0]  = w_ring_data;
  assign ring_valid[0] = w_ring_valid;
  assign scan_chain[0] = scan_in;

  assign e_smp_data    = smp_data[4];
  assign e_smp_valid   = smp_valid[4];
  assign e_smp_first   = smp_first[4];
  assign smp_ready[4]  = e_smp_ready;
  assign e_ring_data   = ring_data[4];
  assign e_ring_valid  = ring_valid[4];
  assign scan_out      = scan_chain[4];

  // =========================================================================
  // Copies, west to east
  // =========================================================================

  acq u_copy0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .copy_id      (2'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1]),
    .w_smp_data   (smp_data[0]),
    .w_smp_valid  (smp_valid[0]),
    .w_smp_first  (smp_first[0]),
    .w_smp_ready  (smp_ready[0]),
    .w_ring_data  (ring_data[0]),
    .w_ring_valid (ring_valid[0]),
    .e_smp_data   (smp_data[1]),
    .e_smp_valid  (smp_valid[1]),
    .e_smp_first  (smp_first[1]),
    .e_smp_ready  (smp_ready[1]),
    .e_ring_data  (ring_data[1]),
    .e_ring_valid (ring_valid[1])
  );

  acq u_copy1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .copy_id      (2'd1),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2]),
    .w_smp_data   (smp_data[1]),
    .w_smp_valid  (smp_valid[1]),
    .w_smp_first  (smp_first[1]),
    .w_smp_ready  (smp_ready[1]),
    .w_ring_data  (ring_data[1]),
    .w_ring_valid (ring_valid[1]),
    .e_smp_data   (smp_data[2]),
    .e_smp_valid  (smp_valid[2]),
    .e_smp_first  (smp_first[2]),
    .e_smp_ready  (smp_ready[2]),
    .e_ring_data  (ring_data[2]),
    .e_ring_valid (ring_valid[2])
  );

  acq u_copy2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .copy_id      (2'd2),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3]),
    .w_smp_data   (smp_data[2]),
    .w_smp_valid  (smp_valid[2]),
    .w_smp_first  (smp_first[2]),
    .w_smp_ready  (smp_ready[2]),
    .w_ring_data  (ring_data[2]),
    .w_ring_valid (ring_valid[2]),
    .e_smp_data   (smp_data[3]),
    .e_smp_valid  (smp_valid[3]),
    .e_smp_first  (smp_first[3]),
    .e_smp_ready  (smp_ready[3]),
    .e_ring_data  (ring_data[3]),
    .e_ring_valid (ring_valid[3])
  );

  acq u_copy3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .copy_id      (2'd3),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4]),
    .w_smp_data   (smp_data[3]),
    .w_smp_valid  (smp_valid[3]),
    .w_smp_first  (smp_first[3]),
    .w_smp_ready  (smp_ready[3]),
    .w_ring_data  (ring_data[3]),
    .w_ring_valid (ring_valid[3]),
    .e_smp_data   (smp_data[4]),
    .e_smp_valid  (smp_valid[4]),
    .e_smp_first  (smp_first[4]),
    .e_smp_ready  (smp_ready[4]),
    .e_ring_data  (ring_data[4]),
    .e_ring_valid (ring_valid[4])
  );

endmodule
