// Product array lane

module product_lane
  import engine_program_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  lane_word_t issue,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic write_valid,
  output logic [DEST_BITS-1:0] write_dest,
  output logic [31:0] write_value,
  output logic special_valid,
  output logic [1:0] special_kind,
  output logic [5:0] special_index,
  output logic special_first,
  output logic special_last,
  output logic [31:0] special_value
);

  localparam int ACC_BITS = 38;

  typedef struct packed {
    logic first;
    logic last;
    logic accumulator;
    logic [2:0] shift;
    logic real_only;
    logic dest_valid;
    logic [DEST_BITS-1:0] dest;
    logic [1:0] special;
    logic [5:0] index;
    logic sum_first;
    logic sum_last;
  } term_t;

  logic [31:0] a_q;
  logic [31:0] b_q;
  logic conj_a_q;
  logic conj_b_q;
  logic negate_q;
  logic [5:0] valid_q;
  term_t term_q [6];
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic [ACC_BITS-1:0] save_re [2];
  logic [ACC_BITS-1:0] save_im [2];
  logic [ACC_BITS-1:0] carry_re [2];
  logic [ACC_BITS-1:0] carry_im [2];
  logic [ACC_BITS-1:0] total_re;
  logic [ACC_BITS-1:0] total_im;
  logic [ACC_BITS-1:0] round_bit;
  logic [ACC_BITS-1:0] in_re;
  logic [ACC_BITS-1:0] in_im;
  logic [ACC_BITS-1:0] old_save_re;
  logic [ACC_BITS-1:0] old_save_im;
  logic [ACC_BITS-1:0] old_carry_re;
  logic [ACC_BITS-1:0] old_carry_im;
  logic [15:0] rounded_re;
  logic [15:0] rounded_im;

  function automatic logic [15:0] saturate(input logic [ACC_BITS-1:0] total, input logic [2:0] code);
    logic [ACC_BITS-1:0] shifted;
    logic fits;
    shifted = $signed(total) >>> (12 + code);
    fits = (shifted[ACC_BITS-1:15] == '0) || (shifted[ACC_BITS-1:15] == '1);
    if (fits) begin
      return shifted[15:0];
    end
    return shifted[ACC_BITS-1] ? 16'h8000 : 16'h7fff;
  endfunction

  // issue: operands from the source multiplexers
  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    conj_a_q <= issue.conj_a;
    conj_b_q <= issue.conj_b;
    negate_q <= issue.negate;
    term_q[0] <= term_t'{issue.first, issue.last, issue.accumulator, issue.shift, issue.real_only, issue.dest_valid, issue.dest,
                         issue.special, issue.index, issue.sum_first, issue.sum_last};
    for (int stage = 1; stage < 6; stage++) begin
      term_q[stage] <= term_q[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:0], issue.valid};
    end
  end

  complex_multiplier u_multiplier (
    .clk(clk),
    .a_re(a_q[15:0]),
    .a_im(a_q[31:16]),
    .b_re(b_q[15:0]),
    .b_im(b_q[31:16]),
    .conj_a(conj_a_q),
    .conj_b(conj_b_q),
    .negate(negate_q),
    .product_re(product_re),
    .product_im(product_im)
  );

  // accumulate: one carry-save level, the rounding constant enters with the first term
  // Two accumulators let the terms of two entries interleave on the lane.
  assign round_bit = ACC_BITS'(1) << (11 + term_q[3].shift);
  assign in_re = ACC_BITS'(product_re);
  assign in_im = ACC_BITS'(product_im);
  assign old_save_re = term_q[3].first ? round_bit : save_re[term_q[3].accumulator];
  assign old_save_im = term_q[3].first ? round_bit : save_im[term_q[3].accumulator];
  assign old_carry_re = term_q[3].first ? '0 : carry_re[term_q[3].accumulator];
  assign old_carry_im = term_q[3].first ? '0 : carry_im[term_q[3].accumulator];

  for (genvar index = 0; index < 2; index++) begin : g_accumulator
    always_ff @(posedge clk) begin
      if (valid_q[3] && (term_q[3].accumulator == 1'(index))) begin
        save_re[index] <= old_save_re ^ old_carry_re ^ in_re;
        save_im[index] <= old_save_im ^ old_carry_im ^ in_im;
        carry_re[index] <= ((old_save_re & old_carry_re) | (old_save_re & in_re) | (old_carry_re & in_re)) << 1;
        carry_im[index] <= ((old_save_im & old_carry_im) | (old_save_im & in_im) | (old_carry_im & in_im)) << 1;
      end
    end
  end

  // resolve the carry once per finished entry
  always_ff @(posedge clk) begin
    total_re <= save_re[term_q[4].accumulator] + carry_re[term_q[4].accumulator];
    total_im <= save_im[term_q[4].accumulator] + carry_im[term_q[4].accumulator];
  end

  // round, saturate and write
  assign rounded_re = saturate(total_re, term_q[5].shift);
  assign rounded_im = term_q[5].real_only ? 16'd0 : saturate(total_im, term_q[5].shift);
  assign write_valid = valid_q[5] && term_q[5].last && term_q[5].dest_valid;
  assign write_dest = term_q[5].dest;
  assign write_value = {rounded_im, rounded_re};

  always_ff @(posedge clk) begin
    special_value <= write_value;
    special_kind <= term_q[5].special;
    special_index <= term_q[5].index;
    special_first <= term_q[5].sum_first;
    special_last <= term_q[5].sum_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      special_valid <= 1'b0;
    end else begin
      special_valid <= valid_q[5] && term_q[5].last && (term_q[5].special != 2'd0);
    end
  end

endmodule
