// ---------------------------------------------------------------------------
// acq_rotator.sv: one wipe-off lane, 4-bit sample times sine table
// ---------------------------------------------------------------------------

module acq_rotator (
  input  logic [7:0]         sample,
  input  logic [5:0]         index,
  output logic signed [12:0] rotated_i,
  output logic signed [12:0] rotated_q
);

  logic signed [3:0]  sample_i;
  logic signed [3:0]  sample_q;
  logic signed [7:0]  sine;
  logic signed [7:0]  cosine;
  logic signed [11:0] i_cos;
  logic signed [11:0] q_sin;
  logic signed [11:0] q_cos;
  logic signed [11:0] i_sin;

  assign sample_i = sample[3:0];
  assign sample_q = sample[7:4];

  acq_sine_table u_table (
    .index  (index),
    .sine   (sine),
    .cosine (cosine)
  );

  // products
  assign i_cos = sample_i * cosine;
  assign q_sin = sample_q * sine;
  assign q_cos = sample_q * cosine;
  assign i_sin = sample_i * sine;

  // rotation by the conjugate phase
  assign rotated_i = 13'(i_cos) + 13'(q_sin);
  assign rotated_q = 13'(q_cos) - 13'(i_sin);

endmodule
