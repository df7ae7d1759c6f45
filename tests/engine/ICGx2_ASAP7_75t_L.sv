// Clock gate cell for simulation

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic held;

  // capture the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      held = ENA | SE;
    end
  end

  assign GCLK = CLK & held;

endmodule
