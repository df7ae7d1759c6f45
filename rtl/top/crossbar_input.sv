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

  logic enabled;
  logic capture;
  logic data_clk;

  // One entry, so the ready sent back is a plain register output
  assign in_ready = enabled & ~hold_valid;
  assign capture = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      enabled <= 1'b1;
      if (capture) begin
        hold_valid <= 1'b1;
      end else if (hold_taken) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // The data register has no reset: hold_valid qualifies it everywhere, and
  // a reset term would put a gate and the reset tree on every bit
  clock_gate u_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    hold_data <= in_data;
  end

endmodule
