// Staple sum store

module staple_sums (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic add_valid,
  input  logic [5:0] add_index,
  input  logic [31:0] add_value,
  input  logic add_first,
  input  logic add_last,
  output logic [31:0] sums [36]
);

  // Parts are kept to 19 bits while staples are added; the last addition rounds the sum to
  // Q3.12 in place, and readers take the low 16 bits.
  logic signed [18:0] stored_re [64];
  logic signed [18:0] stored_im [64];
  logic pending_valid;
  logic [5:0] pending_index;
  logic pending_last;
  logic signed [18:0] pending_re;
  logic signed [18:0] pending_im;
  logic signed [18:0] base_re;
  logic signed [18:0] base_im;
  logic signed [18:0] final_re;
  logic signed [18:0] final_im;

  function automatic logic signed [18:0] quarter(input logic signed [18:0] value);
    logic signed [18:0] rounded;
    rounded = (value + 19'sd2) >>> 2;
    if (rounded > 19'sd32767) begin
      return 19'sd32767;
    end
    if (rounded < -19'sd32768) begin
      return -19'sd32768;
    end
    return rounded;
  endfunction

  // add the staple entry
  // An index past the last entry reads zero
  assign base_re = add_first ? 19'sd0 : stored_re[add_index];
  assign base_im = add_first ? 19'sd0 : stored_im[add_index];

  always_ff @(posedge clk) begin
    pending_index <= add_index;
    pending_last <= add_last;
    pending_re <= base_re + 19'(signed'(add_value[15:0]));
    pending_im <= base_im + 19'(signed'(add_value[31:16]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= add_valid;
    end
  end

  // store, rounded after the last staple
  assign final_re = pending_last ? quarter(pending_re) : pending_re;
  assign final_im = pending_last ? quarter(pending_im) : pending_im;

  for (genvar index = 0; index < 36; index++) begin : g_word
    logic word_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable(pending_valid && (pending_index == 6'(index))),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    logic signed [18:0] re_q;
    logic signed [18:0] im_q;

    always_ff @(posedge word_clock) begin
      re_q <= final_re;
      im_q <= final_im;
    end

    assign stored_re[index] = re_q;
    assign stored_im[index] = im_q;

    assign sums[index] = {stored_im[index][15:0], stored_re[index][15:0]};
  end

  // Fill every index past the last entry with zero, so that no read passes
  // the end of the array and leaves an x in the equivalence reference
  for (genvar index = 36; index < 64; index++) begin : g_empty
    assign stored_re[index] = '0;
    assign stored_im[index] = '0;
  end

endmodule
