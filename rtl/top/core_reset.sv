// Core clock resets

module core_reset #(
  parameter int COPIES = 4
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic scan_mode,

  output logic source_rst_n,
  output logic pin_rst_n,
  output logic [COPIES-1:0] logic_rst_n,
  output logic error_rst_n,
  output logic abort_n
);

  logic core_sync_n;
  logic fabric_sync_n;
  logic [COPIES-1:0] logic_reset_q;
  logic error_reset_q;
  logic abort_q;

  // Synchronize each pin into the core clock
  reset_sync u_core_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(core_sync_n)
  );

  reset_sync u_fabric_sync (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(fabric_sync_n)
  );

  // Join the pins ahead of a synchronizer of their own
  // A fabric reset aborts the core logic like a core reset. An AND of the two
  // synchronizers above would put a gate between their asynchronous outputs
  // and the registered copies.
  assign pin_rst_n = core_rst_n & fabric_rst_n;

  reset_sync u_source_sync (
    .clk(clk),
    .rst_n(pin_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(source_rst_n)
  );

  // Register the resets before they fan out, one copy for each group of units
  always_ff @(posedge clk) begin
    logic_reset_q <= {COPIES{source_rst_n}};
    error_reset_q <= core_sync_n;
    abort_q <= fabric_sync_n;
  end

  // In test every reset follows its pins
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_logic
    test_mux u_bypass (
      .test_mode(scan_mode),
      .test_in(pin_rst_n),
      .func_in(logic_reset_q[copy]),
      .out(logic_rst_n[copy])
    );
  end

  test_mux u_error_bypass (
    .test_mode(scan_mode),
    .test_in(core_rst_n),
    .func_in(error_reset_q),
    .out(error_rst_n)
  );

  test_mux u_abort_bypass (
    .test_mode(scan_mode),
    .test_in(fabric_rst_n),
    .func_in(abort_q),
    .out(abort_n)
  );

endmodule
