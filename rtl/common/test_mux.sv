// Test-mode select

// Built of kit cells that synthesis keeps, so that scan_mode held at 0 or 1
// makes the other leg's arcs false in static timing at every level. Merged
// into larger gates, the select loses that.
module test_mux (
  input  logic test_mode,
  input  logic test_in,
  input  logic func_in,
  output logic out
);

  logic func_mode;
  logic test_leg;

  INVx1_ASAP7_75t_L u_mode_inv (
    .A(test_mode),
    .Y(func_mode)
  );

  AND2x2_ASAP7_75t_L u_test_and (
    .A(test_mode),
    .B(test_in),
    .Y(test_leg)
  );

  AO21x1_ASAP7_75t_L u_select (
    .A1(func_mode),
    .A2(func_in),
    .B(test_leg),
    .Y(out)
  );

endmodule
