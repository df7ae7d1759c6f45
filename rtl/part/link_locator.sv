// Operand link locator

module link_locator (
  input  logic [7:0] site,
  input  logic [3:0] step_up,
  input  logic [3:0] step_down,
  input  logic [1:0] up_axis,
  input  logic [1:0] down_axis,
  input  logic [4:0] diagonal,
  input  logic [3:0] extent,
  input  logic [59:0] owner_table,
  input  logic [2:0] part_id,
  output logic [7:0] address,
  output logic [4:0] neighbour,
  output logic [2:0] owner,
  output logic remote
);

  logic [3:0] wrap_up;
  logic [3:0] wrap_down;
  logic [95:0] owner_padded;

  // neighbour coordinates modulo the extent
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] coordinate;
      logic [1:0] top;
      coordinate = site[2*m +: 2];
      top = extent[m] ? 2'd3 : 2'd1;
      wrap_up[m] = step_up[m] && coordinate == top;
      wrap_down[m] = step_down[m] && coordinate == 2'd0;
      if (wrap_up[m]) begin
        address[2*m +: 2] = 2'd0;
      end else if (wrap_down[m]) begin
        address[2*m +: 2] = top;
      end else if (step_up[m]) begin
        address[2*m +: 2] = coordinate + 2'd1;
      end else if (step_down[m]) begin
        address[2*m +: 2] = coordinate - 2'd1;
      end else begin
        address[2*m +: 2] = coordinate;
      end
    end
  end

  // owning sub-lattice
  assign owner_padded = {36'd0, owner_table};

  always_comb begin
    if ((|wrap_up) && (|wrap_down)) begin
      neighbour = diagonal;
    end else if (|wrap_up) begin
      neighbour = {2'd0, up_axis, 1'b0};
    end else begin
      neighbour = {2'd0, down_axis, 1'b1};
    end
    owner = owner_padded[3*neighbour +: 3];
    remote = ((|wrap_up) || (|wrap_down)) && owner != part_id;
  end

endmodule
