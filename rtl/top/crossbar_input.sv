// Crossbar input register

module crossbar_input #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic hold_valid,
  output logic [WIDTH-1:0] hold_data,
  input  logic hold_taken
);

  logic capture;
  logic next_valid;
  logic data_clk;

  // One entry. The ready sent back and the valid held are both register
  // outputs, since both cross the spine to the partition or the switch.
  assign capture = in_valid & in_ready;
  assign next_valid = capture | (hold_valid & ~hold_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      in_ready <= ~next_valid;
      hold_valid <= next_valid;
    end
  end

  // The data register loads whenever the entry is free, whether or not a
  // packet comes: hold_valid qualifies it everywhere, and the partition's
  // valid, which arrives late from across the spine, stays off the clock
  // gate's enable. It has no reset for the same reason.
  clock_gate u_gate (
    .clk(clk),
    .enable(in_ready),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    hold_data <= in_data;
  end

endmodule
