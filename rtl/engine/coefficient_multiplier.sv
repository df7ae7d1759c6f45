// Coefficient multiplier

module coefficient_multiplier (
  input  logic clk,
  input  logic signed [29:0] a,
  input  logic signed [29:0] b,
  output logic signed [29:0] product
);

  // Four 30x8 partial products in the first stage, their rounded sum in the second.
  logic signed [38:0] part [4];
  logic signed [59:0] total;

  always_ff @(posedge clk) begin
    part[0] <= a * $signed({1'b0, b[7:0]});
    part[1] <= a * $signed({1'b0, b[15:8]});
    part[2] <= a * $signed({1'b0, b[23:16]});
    part[3] <= a * $signed(b[29:24]);
  end

  assign total = 60'(part[0]) + (60'(part[1]) <<< 8) + (60'(part[2]) <<< 16) + (60'(part[3]) <<< 24)
               + 60'(1 << 21);

  always_ff @(posedge clk) begin
    product <= total[51:22];
  end

endmodule
