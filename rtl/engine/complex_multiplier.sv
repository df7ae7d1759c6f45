// Complex multiplier

module complex_multiplier (
  input  logic clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic conj_a,
  input  logic conj_b,
  input  logic negate,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  // Each real product is split on the byte boundary of its second factor, so a stage holds
  // one 16x8 multiply.
  logic signed [23:0] high [4];
  logic signed [24:0] low [4];
  logic signed [31:0] full [4];
  logic [3:0] minus_first;
  logic [3:0] minus_second;
  logic signed [15:0] left [4];
  logic signed [15:0] right [4];

  assign left[0] = a_re;
  assign right[0] = b_re;
  assign left[1] = a_im;
  assign right[1] = b_im;
  assign left[2] = a_re;
  assign right[2] = b_im;
  assign left[3] = a_im;
  assign right[3] = b_re;

  // stage 1: half products and signs
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      high[k] <= left[k] * $signed(right[k][15:8]);
      low[k] <= left[k] * $signed({1'b0, right[k][7:0]});
    end
    minus_first[0] <= negate;
    minus_first[1] <= ~(negate ^ conj_a ^ conj_b);
    minus_first[2] <= negate ^ conj_b;
    minus_first[3] <= negate ^ conj_a;
  end

  // stage 2: full products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      full[k] <= (32'(high[k]) <<< 8) + 32'(low[k]);
    end
    minus_second <= minus_first;
  end

  // stage 3: real and imaginary parts with the requested signs
  always_ff @(posedge clk) begin
    product_re <= (minus_second[0] ? -33'(full[0]) : 33'(full[0])) + (minus_second[1] ? -33'(full[1]) : 33'(full[1]));
    product_im <= (minus_second[2] ? -33'(full[2]) : 33'(full[2])) + (minus_second[3] ? -33'(full[3]) : 33'(full[3]));
  end

endmodule
