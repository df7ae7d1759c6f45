// CORDIC rotation and vectoring

module coefficient_cordic
  import engine_program_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic vector,
  input  logic signed [29:0] operand_a,
  input  logic signed [29:0] operand_b,
  output logic done,
  output logic done_second,
  output logic [29:0] result
);

  logic running;
  logic vectoring;
  logic [4:0] step;
  logic signed [29:0] x;
  logic signed [29:0] y;
  logic signed [29:0] z;
  logic signed [29:0] x_shifted;
  logic signed [29:0] y_shifted;
  logic clockwise;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign clockwise = vectoring ? !y[29] : !z[29];

  // rotate by plus or minus atan(2^-step)
  always_ff @(posedge clk) begin
    if (start) begin
      vectoring <= vector;
      x <= vector ? operand_a : CORDIC_GAIN_INV;
      y <= vector ? operand_b : '0;
      z <= vector ? '0 : operand_a;
    end else if (running) begin
      if (vectoring == clockwise) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
      end
      if (clockwise) begin
        z <= vectoring ? z + cordic_angle(int'(step)) : z - cordic_angle(int'(step));
      end else begin
        z <= vectoring ? z - cordic_angle(int'(step)) : z + cordic_angle(int'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
      done_second <= 1'b0;
    end else begin
      done <= 1'b0;
      done_second <= done && !vectoring;
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'(CORDIC_STEPS - 1)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign result = vectoring ? z : (done ? x : y);

endmodule
