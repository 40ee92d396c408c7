// ---------------------------------------------------------------------------
// acq_cmul.sv: pipelined 16 x 16 complex multiplier
// ---------------------------------------------------------------------------

module acq_cmul (
  input  logic               clk,
  input  logic signed [16:0] a_re,
  input  logic signed [16:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               conjugate,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  // The a operand takes 17 bits because the DIF difference is one bit wider
  // than a point. It never reaches -65536, so each product fits 32 bits and
  // each sum of two fits 33.

  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [31:0] re_im;
  logic signed [31:0] im_re;
  logic               conjugate_q;

  // Stage 1: partial products
  always_ff @(posedge clk) begin
    re_re       <= a_re * b_re;
    im_im       <= a_im * b_im;
    re_im       <= a_re * b_im;
    im_re       <= a_im * b_re;
    conjugate_q <= conjugate;
  end

  // Stage 2: sums, b conjugated on request
  always_ff @(posedge clk) begin
    if (conjugate_q) begin
      product_re <= 33'(re_re) + 33'(im_im);
      product_im <= 33'(im_re) - 33'(re_im);
    end else begin
      product_re <= 33'(re_re) - 33'(im_im);
      product_im <= 33'(im_re) + 33'(re_im);
    end
  end

endmodule
