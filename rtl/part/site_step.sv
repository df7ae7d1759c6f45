// Next site in sweep order

module site_step (
  input  logic [7:0] site,
  input  logic [3:0] extent,
  output logic [7:0] next_site,
  output logic last
);

  logic [3:0] at_top;
  logic [3:0] carry;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      at_top[m] = site[2*m +: 2] == (extent[m] ? 2'd3 : 2'd1);
    end
    carry[0] = 1'b1;
    carry[1] = at_top[0];
    carry[2] = at_top[0] && at_top[1];
    carry[3] = at_top[0] && at_top[1] && at_top[2];

    // advance x fastest, wrapping each coordinate at its extent
    for (int m = 0; m < 4; m++) begin
      if (!carry[m]) begin
        next_site[2*m +: 2] = site[2*m +: 2];
      end else if (at_top[m]) begin
        next_site[2*m +: 2] = 2'd0;
      end else begin
        next_site[2*m +: 2] = site[2*m +: 2] + 2'd1;
      end
    end

    last = &at_top;
  end

endmodule
