// Square root and reciprocal

module coefficient_root
  import engine_program_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic divide,
  input  logic signed [29:0] operand,
  output logic done,
  output logic [29:0] result
);

  localparam logic signed [29:0] DIVISOR_MIN = 30'sd1 <<< (FRAC - 3);
  localparam logic signed [29:0] RADICAND_MAX = (30'sd1 <<< 26) - 30'sd1;

  logic running;
  logic dividing;
  logic [4:0] step;
  logic [47:0] radicand;
  logic [30:0] remainder;
  logic [29:0] divisor;
  logic [25:0] root;
  logic [30:0] shifted;
  logic [30:0] trial;
  logic take;
  logic signed [29:0] clamped;

  // clamp the input as the reference does
  always_comb begin
    if (divide) begin
      clamped = (operand < DIVISOR_MIN) ? DIVISOR_MIN : operand;
    end else if (operand < 0) begin
      clamped = '0;
    end else if (operand > RADICAND_MAX) begin
      clamped = RADICAND_MAX;
    end else begin
      clamped = operand;
    end
  end

  // one result bit a step
  assign shifted = dividing ? {remainder[29:0], 1'b0} : {remainder[28:0], radicand[47:46]};
  assign trial = dividing ? {1'b0, divisor} : {3'b0, root, 2'b01};
  assign take = shifted >= trial;

  always_ff @(posedge clk) begin
    if (start) begin
      dividing <= divide;
      divisor <= clamped;
      radicand <= {clamped[25:0], 22'd0};
      remainder <= divide ? 31'(1) << (2 * FRAC - DIVIDE_STEPS) : '0;
      root <= '0;
    end else if (running) begin
      radicand <= {radicand[45:0], 2'b00};
      remainder <= take ? shifted - trial : shifted;
      root <= {root[24:0], take};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= divide ? 5'(DIVIDE_STEPS - 1) : 5'(SQRT_STEPS - 1);
      end else if (running) begin
        step <= step - 5'd1;
        if (step == '0) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign result = 30'(root);

endmodule
