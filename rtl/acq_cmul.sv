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
  // than a point. Every sum of two products fits 33 bits.

  logic signed [7:0]  b_re_high;
  logic signed [8:0]  b_re_low;
  logic signed [7:0]  b_im_high;
  logic signed [8:0]  b_im_low;

  logic signed [24:0] re_re_high;
  logic signed [24:0] re_re_low;
  logic signed [24:0] im_im_high;
  logic signed [24:0] im_im_low;
  logic signed [24:0] re_im_high;
  logic signed [24:0] re_im_low;
  logic signed [24:0] im_re_high;
  logic signed [24:0] im_re_low;
  logic               conjugate_q;

  logic signed [32:0] re_re;
  logic signed [32:0] im_im;
  logic signed [32:0] re_im;
  logic signed [32:0] im_re;

  // Split b into a signed high byte and an unsigned low byte. Each half
  // product fits 25 bits, because the low byte is below 256.
  assign b_re_high = b_re[15:8];
  assign b_re_low  = {1'b0, b_re[7:0]};
  assign b_im_high = b_im[15:8];
  assign b_im_low  = {1'b0, b_im[7:0]};

  // Stage 1: half products
  always_ff @(posedge clk) begin
    re_re_high  <= a_re * b_re_high;
    re_re_low   <= a_re * b_re_low;
    im_im_high  <= a_im * b_im_high;
    im_im_low   <= a_im * b_im_low;
    re_im_high  <= a_re * b_im_high;
    re_im_low   <= a_re * b_im_low;
    im_re_high  <= a_im * b_re_high;
    im_re_low   <= a_im * b_re_low;
    conjugate_q <= conjugate;
  end

  // Stage 2: recombine and add
  assign re_re = (33'(re_re_high) <<< 8) + 33'(re_re_low);
  assign im_im = (33'(im_im_high) <<< 8) + 33'(im_im_low);
  assign re_im = (33'(re_im_high) <<< 8) + 33'(re_im_low);
  assign im_re = (33'(im_re_high) <<< 8) + 33'(im_re_low);

  always_ff @(posedge clk) begin
    if (conjugate_q) begin
      product_re <= re_re + im_im;
      product_im <= im_re - re_im;
    end else begin
      product_re <= re_re - im_im;
      product_im <= im_re + re_im;
    end
  end

endmodule
