// Operand slot decode

module slot_decode (
  input  logic [2:0] group,
  input  logic [1:0] axis,
  input  logic [1:0] rank,
  output logic [3:0] step_up,
  output logic [3:0] step_down,
  output logic [1:0] direction,
  output logic [1:0] down_axis,
  output logic [4:0] diagonal
);

  logic [1:0] other;

  // rank-th direction other than the axis
  assign other = rank + {1'b0, rank >= axis};
  assign diagonal = 5'd8 + 5'd3 * {3'd0, axis} + {3'd0, rank};

  // steps and link direction per group
  always_comb begin
    step_up = 4'd0;
    step_down = 4'd0;
    down_axis = axis;
    direction = other;
    case (group)
      3'd0: begin
        direction = axis;
      end
      3'd1: begin
        step_up[axis] = 1'b1;
      end
      3'd2: begin
        step_up[axis] = 1'b1;
        step_down[other] = 1'b1;
        down_axis = other;
      end
      3'd3: begin
        step_down[axis] = 1'b1;
      end
      default: begin
        step_down[axis] = 1'b1;
        direction = axis;
      end
    endcase
  end

endmodule
