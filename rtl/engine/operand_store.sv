// Operand store

module operand_store (
  input  logic clk,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [5:0] write_slot,
  input  logic [191:0] write_link,
  input  logic [5:0] read_slot,
  input  logic [1:0] read_beat,
  output logic [63:0] read_data
);

  // slots 0 to 43 as loaded, 44 to 47 hold slots 0 to 3 of the other site bank
  localparam int SLOTS = 48;

  logic [191:0] links [64];
  logic [191:0] selected;

  // Fill every slot index past the last slot with zero, so that no read
  // passes the end of the array and leaves an x in the equivalence reference
  for (genvar slot = SLOTS; slot < 64; slot++) begin : g_empty
    assign links[slot] = '0;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && (write_slot == 6'(slot))),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    logic [191:0] link_q;

    always_ff @(posedge slot_clock) begin
      link_q <= write_link;
    end

    assign links[slot] = link_q;
  end

  // Reads past the last slot or beat give zero, so that the netlist and the
  // simulation agree on every index
  assign selected = links[read_slot];
  always_comb begin
    case (read_beat)
      2'd0: read_data = selected[63:0];
      2'd1: read_data = selected[127:64];
      2'd2: read_data = selected[191:128];
      default: read_data = '0;
    endcase
  end

endmodule
