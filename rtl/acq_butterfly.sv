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
  logic signed [16:0] first_out_re;
  logic signed [16:0] first_out_im;

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [34:0] base_re;
  logic signed [34:0] base_im;
  logic signed [34:0] plus_re;
  logic signed [34:0] plus_im;
  logic signed [34:0] minus_re;
  logic signed [34:0] minus_im;
  logic signed [34:0] halved_re;
  logic signed [34:0] halved_im;

  function automatic logic signed [15:0] sat16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'sh7fff;
    end else if (value < -35'sd32768) begin
      return -16'sh8000;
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

  always_ff @(posedge clk) begin
    first_delay_re <= first_re;
    first_delay_im <= first_im;
    first_out_re   <= first_delay_re;
    first_out_im   <= first_delay_im;
  end

  // Output: round half up and saturate
  always_comb begin
    base_re   = (35'(first_out_re) <<< 15) + 35'sd32768;
    base_im   = (35'(first_out_im) <<< 15) + 35'sd32768;
    plus_re   = base_re + 35'(product_re);
    plus_im   = base_im + 35'(product_im);
    minus_re  = base_re - 35'(product_re);
    minus_im  = base_im - 35'(product_im);
    halved_re = (35'(product_re) + 35'sd1) >>> 1;
    halved_im = (35'(product_im) + 35'sd1) >>> 1;

    case (mode)
      MODE_DIF: begin
        x_re = sat16(base_re >>> 16);
        x_im = sat16(base_im >>> 16);
        y_re = sat16((35'(product_re) + 35'sd32768) >>> 16);
        y_im = sat16((35'(product_im) + 35'sd32768) >>> 16);
      end
      MODE_DIT: begin
        x_re = sat16(plus_re >>> 16);
        x_im = sat16(plus_im >>> 16);
        y_re = sat16(minus_re >>> 16);
        y_im = sat16(minus_im >>> 16);
      end
      default: begin
        x_re = sat16(halved_re);
        x_im = sat16(halved_im);
        y_re = sat16(halved_re);
        y_im = sat16(halved_im);
      end
    endcase
  end

endmodule
