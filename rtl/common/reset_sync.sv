// Reset synchronizer

// The only flip-flops in the design with an asynchronous clear. Assertion is
// asynchronous, release takes two clock edges. In test the output follows the
// pin so that the tester controls every internal reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  test_mux u_bypass (
    .test_mode(scan_mode),
    .test_in(rst_n),
    .func_in(stage2),
    .out(sync_rst_n)
  );

endmodule
