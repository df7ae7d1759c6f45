// Coefficient unit

module coefficient_unit
  import engine_program_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic signed [17:0] c1_sum,
  input  logic signed [17:0] trace3,
  output logic out_valid,
  output logic [2:0] out_index,
  output logic [15:0] out_value
);

  localparam int SOURCE_COUNT = MULTIPLIER_REGISTERS + OTHER_REGISTERS + COEFFICIENT_CONSTANTS;
  localparam logic [3:0] OP_MUL = 4'd1;
  localparam logic [3:0] OP_ALU = 4'd2;
  localparam logic [3:0] OP_MAX0 = 4'd3;
  localparam logic [3:0] OP_ABS = 4'd4;
  localparam logic [3:0] OP_OUT = 4'd5;
  localparam logic [3:0] OP_SQRT = 4'd6;
  localparam logic [3:0] OP_DIV = 4'd7;
  localparam logic [3:0] OP_VECTOR = 4'd8;
  localparam logic [3:0] OP_ROTATE = 4'd9;

  logic running;
  logic [COEFFICIENT_PC_BITS-1:0] pc;
  coefficient_word_t word_q;
  coefficient_word_t execute_q;
  logic [REGISTER_BITS-1:0] multiply_dest [2];
  logic [1:0] multiply_valid;
  logic [REGISTER_BITS-1:0] root_dest;
  logic [REGISTER_BITS-1:0] cordic_dest;
  logic [REGISTER_BITS-1:0] cordic_dest_second;
  logic signed [29:0] multiplier_registers [MULTIPLIER_REGISTERS];
  logic signed [29:0] other_registers [OTHER_REGISTERS];
  logic signed [29:0] sources [2**COEFFICIENT_SOURCE_BITS];
  logic signed [29:0] operand_a;
  logic signed [29:0] operand_b;
  logic series;
  logic negative;
  logic signed [29:0] product;
  logic root_done;
  logic [29:0] root_result;
  logic cordic_done;
  logic cordic_done_second;
  logic [29:0] cordic_result;
  logic signed [29:0] alu_result;
  logic alu_write;
  logic other_write;
  logic [REGISTER_BITS-1:0] other_dest;
  logic signed [29:0] other_value;
  logic signed [29:0] chosen;
  logic signed [30:0] rounded;

  // sequence the program from the start pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= '0;
      word_q <= '0;
    end else begin
      word_q <= running ? coefficient_word(pc) : '0;
      if (start) begin
        running <= 1'b1;
        pc <= '0;
      end else if (running) begin
        pc <= pc + 1'b1;
        if (pc == COEFFICIENT_PC_BITS'(COEFFICIENT_LENGTH - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // read both operands
  for (genvar index = 0; index < MULTIPLIER_REGISTERS; index++) begin : g_multiplier_source
    assign sources[index] = multiplier_registers[index];
  end
  for (genvar index = 0; index < OTHER_REGISTERS; index++) begin : g_other_source
    assign sources[MULTIPLIER_REGISTERS + index] = other_registers[index];
  end
  for (genvar index = 0; index < COEFFICIENT_CONSTANTS; index++) begin : g_constant
    assign sources[MULTIPLIER_REGISTERS + OTHER_REGISTERS + index] = coefficient_constant(index);
  end
  // Fill every index past the last source with zero, so that no read passes
  // the end of the array and leaves an x in the equivalence reference
  for (genvar index = SOURCE_COUNT; index < 2**COEFFICIENT_SOURCE_BITS; index++) begin : g_empty
    assign sources[index] = '0;
  end

  always_ff @(posedge clk) begin
    // An operand index past the last source reads zero
    operand_a <= sources[word_q.a];
    operand_b <= sources[word_q.b];
    execute_q <= word_q;
  end

  // multiplier, written three cycles after the operands
  coefficient_multiplier u_multiplier (
    .clk(clk),
    .a(operand_a),
    .b(operand_b),
    .product(product)
  );

  always_ff @(posedge clk) begin
    multiply_dest[0] <= execute_q.dest;
    multiply_dest[1] <= multiply_dest[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= '0;
    end else begin
      multiply_valid <= {multiply_valid[0], execute_q.op == OP_MUL};
    end
  end

  for (genvar index = 0; index < MULTIPLIER_REGISTERS; index++) begin : g_multiplier_register
    logic register_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable(multiply_valid[1] && (multiply_dest[1] == REGISTER_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk(register_clock)
    );

    logic signed [29:0] register_q;

    always_ff @(posedge register_clock) begin
      register_q <= product;
    end

    assign multiplier_registers[index] = register_q;
  end

  // square root, reciprocal and CORDIC
  coefficient_root u_root (
    .clk(clk),
    .rst_n(rst_n),
    .start((execute_q.op == OP_SQRT) || (execute_q.op == OP_DIV)),
    .divide(execute_q.op == OP_DIV),
    .operand(operand_a),
    .done(root_done),
    .result(root_result)
  );

  coefficient_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start((execute_q.op == OP_VECTOR) || (execute_q.op == OP_ROTATE)),
    .vector(execute_q.op == OP_VECTOR),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .done(cordic_done),
    .done_second(cordic_done_second),
    .result(cordic_result)
  );

  always_ff @(posedge clk) begin
    if ((execute_q.op == OP_SQRT) || (execute_q.op == OP_DIV)) begin
      root_dest <= execute_q.dest;
    end
    if ((execute_q.op == OP_VECTOR) || (execute_q.op == OP_ROTATE)) begin
      cordic_dest <= execute_q.dest;
      cordic_dest_second <= execute_q.dest_second;
    end
  end

  // adder, clamp and magnitude
  always_comb begin
    case (execute_q.op)
      OP_MAX0: alu_result = operand_a[29] ? '0 : operand_a;
      OP_ABS: alu_result = operand_a[29] ? -operand_a : operand_a;
      default: alu_result = execute_q.subtract ? (operand_a <<< execute_q.shift) - operand_b
                                                : (operand_a <<< execute_q.shift) + operand_b;
    endcase
  end

  assign alu_write = (execute_q.op == OP_ALU) || (execute_q.op == OP_MAX0) || (execute_q.op == OP_ABS);

  // one write a cycle into the other bank, inputs at the start pulse
  always_comb begin
    other_write = 1'b1;
    other_dest = execute_q.dest;
    other_value = alu_result;
    if (root_done) begin
      other_dest = root_dest;
      other_value = root_result;
    end else if (cordic_done) begin
      other_dest = cordic_dest;
      other_value = cordic_result;
    end else if (cordic_done_second) begin
      other_dest = cordic_dest_second;
      other_value = cordic_result;
    end else if (!alu_write) begin
      other_write = 1'b0;
    end
  end

  for (genvar index = 0; index < OTHER_REGISTERS; index++) begin : g_other_register
    logic register_clock;
    logic load;

    assign load = (start && (index < 2)) || (other_write && (other_dest == REGISTER_BITS'(index)));

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(register_clock)
    );

    logic signed [29:0] register_q;

    always_ff @(posedge register_clock) begin
      if (start && (index == 0)) begin
        register_q <= 30'(c1_sum) <<< (FRAC - 13);
      end else if (start && (index == 1)) begin
        register_q <= 30'(trace3) <<< (FRAC - 12);
      end else begin
        register_q <= other_value;
      end
    end

    assign other_registers[index] = register_q;
  end

  // flags for the branch and the sign of c0
  always_ff @(posedge clk) begin
    if (start) begin
      series <= c1_sum < 18'sd512;
    end
    if (execute_q.op == OP_ABS) begin
      negative <= operand_a[29];
    end
  end

  // coefficients out, rounded to 16 bits
  assign chosen = series ? operand_a : ((execute_q.flip && negative) ? -operand_b : operand_b);
  assign rounded = (execute_q.out < 3'd4) ? (31'(chosen) + 31'sd256) >>> 9 : (31'(chosen) + 31'sd128) >>> 8;
  assign out_valid = execute_q.op == OP_OUT;
  assign out_index = execute_q.out;
  assign out_value = (rounded > 31'sd32767) ? 16'h7fff : ((rounded < -31'sd32768) ? 16'h8000 : rounded[15:0]);

endmodule
