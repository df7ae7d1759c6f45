// Kit cell models for the test-mode select

module INVx1_ASAP7_75t_L (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module AND2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = A & B;
endmodule

module AO21x1_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B
);
  assign Y = (A1 & A2) | B;
endmodule
