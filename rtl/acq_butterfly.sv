// ---------------------------------------------------------------------------
// acq_butterfly.sv: radix-2 DIF and DIT butterfly, product form
// ---------------------------------------------------------------------------

module acq_butterfly (
  input  logic               clk,
  input  logic [1:0]         mode,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  output logic signed [15:0] x_re,
  output logic signed [15:0] x_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  // Mode 2 is the product pass
  localparam logic [1:0] MODE_DIF = 2'd0;
  localparam logic [1:0] MODE_DIT = 2'd1;

  logic signed [16:0] first_re;
  logic signed [16:0] first_im;
  logic signed [16:0] second_re;
  logic signed [16:0] second_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [16:0] first_delay_re;
  logic signed [16:0] first_delay_im;
  logic signed [16:0] first_round_re;
  logic signed [16:0] first_round_im;

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic               subtract;
  logic signed [34:0] x_base_re;
  logic signed [34:0] x_base_im;
  logic signed [34:0] x_addend_re;
  logic signed [34:0] x_addend_im;
  logic signed [34:0] x_sum_re;
  logic signed [34:0] x_sum_im;
  logic signed [34:0] y_base_re;
  logic signed [34:0] y_base_im;
  logic signed [34:0] y_sum_re;
  logic signed [34:0] y_sum_im;

  function automatic logic signed [15:0] sat16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'sh7fff;
    end else if (value < -35'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Stage 1: sum and difference (DIF) or operands as read
  always_ff @(posedge clk) begin
    case (mode)
      MODE_DIF: begin
        first_re  <= 17'(a_re) + 17'(b_re);
        first_im  <= 17'(a_im) + 17'(b_im);
        second_re <= 17'(a_re) - 17'(b_re);
        second_im <= 17'(a_im) - 17'(b_im);
        factor_re <= w_re;
        factor_im <= w_im;
      end
      MODE_DIT: begin
        first_re  <= 17'(a_re);
        first_im  <= 17'(a_im);
        second_re <= 17'(b_re);
        second_im <= 17'(b_im);
        factor_re <= w_re;
        factor_im <= w_im;
      end
      default: begin
        first_re  <= 17'(a_re);
        first_im  <= 17'(a_im);
        second_re <= 17'(a_re);
        second_im <= 17'(a_im);
        factor_re <= b_re;
        factor_im <= b_im;
      end
    endcase
  end

  // Stages 2 and 3: multiply, first operand delayed alongside
  acq_cmul u_cmul (
    .clk        (clk),
    .a_re       (second_re),
    .a_im       (second_im),
    .b_re       (factor_re),
    .b_im       (factor_im),
    .conjugate  (mode != MODE_DIF),
    .product_re (product_re),
    .product_im (product_im)
  );

  // First operand plus one, so that (first + 1) * 2^15 holds the rounding half
  always_ff @(posedge clk) begin
    first_delay_re <= first_re;
    first_delay_im <= first_im;
    first_round_re <= first_delay_re + 17'sd1;
    first_round_im <= first_delay_im + 17'sd1;
  end

  // Output: one adder for each of x and y, rounded half up and saturated.
  // DIF: x = (first * 2^15 + 2^15) >> 16, y = (product + 2^15) >> 16.
  // DIT: x, y = (first * 2^15 +/- product + 2^15) >> 16.
  // Product: x = y = (product + 1) >> 1.
  assign subtract = (mode == MODE_DIT);

  always_comb begin
    x_base_re   = 35'(first_round_re) <<< 15;
    x_base_im   = 35'(first_round_im) <<< 15;
    x_addend_re = 35'(product_re);
    x_addend_im = 35'(product_im);
    y_base_re   = x_base_re;
    y_base_im   = x_base_im;
    if (mode == MODE_DIF) begin
      x_addend_re = '0;
      x_addend_im = '0;
      y_base_re   = 35'sd32768;
      y_base_im   = 35'sd32768;
    end else if (mode != MODE_DIT) begin
      x_base_re   = 35'sd1;
      x_base_im   = 35'sd1;
    end
    x_sum_re    = x_base_re + x_addend_re;
    x_sum_im    = x_base_im + x_addend_im;
    y_sum_re    = subtract ? y_base_re - 35'(product_re) : y_base_re + 35'(product_re);
    y_sum_im    = subtract ? y_base_im - 35'(product_im) : y_base_im + 35'(product_im);

    if (mode == MODE_DIF || mode == MODE_DIT) begin
      x_re = sat16(x_sum_re >>> 16);
      x_im = sat16(x_sum_im >>> 16);
      y_re = sat16(y_sum_re >>> 16);
      y_im = sat16(y_sum_im >>> 16);
    end else begin
      x_re = sat16(x_sum_re >>> 1);
      x_im = sat16(x_sum_im >>> 1);
      y_re = x_re;
      y_im = x_im;
    end
  end

endmodule
