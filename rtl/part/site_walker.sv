// Site and slot walk of one sweep

module site_walker (
  input  logic clk,
  input  logic rst_n,
  input  logic sweep_start,
  input  logic [3:0] extent,
  input  logic may_start,
  input  logic advance,
  output logic starting,
  output logic active,
  output logic finished,
  output logic buffer,
  output logic [7:0] site,
  output logic [5:0] slot,
  output logic last_slot,
  output logic [3:0] step_up,
  output logic [3:0] step_down,
  output logic [1:0] direction,
  output logic [1:0] up_axis,
  output logic [1:0] down_axis,
  output logic [4:0] diagonal
);

  logic [7:0] next_site;
  logic last_site;
  logic [2:0] group;
  logic [1:0] axis;
  logic [1:0] rank;
  logic [2:0] next_group;
  logic [1:0] next_axis;
  logic [1:0] next_rank;
  logic [3:0] next_up;
  logic [3:0] next_down;
  logic [1:0] next_direction;
  logic [1:0] next_down_axis;
  logic [4:0] next_diagonal;
  logic step;

  site_step u_step (
    .site(site),
    .extent(extent),
    .next_site(next_site),
    .last(last_site)
  );

  // Slots are walked as group, axis and rank. Groups 0 and 4 hold one slot
  // per axis, groups 1 to 3 three per axis.
  assign last_slot = group == 3'd4 && axis == 2'd3;
  assign step = active && advance;

  always_comb begin
    next_group = group;
    next_axis = axis;
    next_rank = 2'd0;
    if (group != 3'd0 && group != 3'd4 && rank != 2'd2) begin
      next_rank = rank + 2'd1;
    end else if (axis != 2'd3) begin
      next_axis = axis + 2'd1;
    end else begin
      next_axis = 2'd0;
      next_group = last_slot ? 3'd0 : group + 3'd1;
    end
  end

  // decode the following slot a cycle ahead of the locator
  slot_decode u_decode (
    .group(next_group),
    .axis(next_axis),
    .rank(next_rank),
    .step_up(next_up),
    .step_down(next_down),
    .direction(next_direction),
    .down_axis(next_down_axis),
    .diagonal(next_diagonal)
  );

  assign starting = !active && !finished && may_start;

  // Set and clear active in one test. Starting needs active low and a step
  // needs it high, so the two never come together, and two exclusive
  // branches would leave an x in the equivalence reference.
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      active <= 1'b0;
    end else if (starting || (step && last_slot)) begin
      active <= starting;
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b1;
      buffer <= 1'b0;
      site <= 8'd0;
    end else if (sweep_start) begin
      finished <= 1'b0;
      buffer <= 1'b0;
      site <= 8'd0;
    end else if (step && last_slot) begin
      finished <= last_site;
      buffer <= !buffer;
      site <= next_site;
    end
  end

  // slot counters and the decoded slot, reset to slot 0
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      slot <= 6'd0;
      group <= 3'd0;
      axis <= 2'd0;
      rank <= 2'd0;
      step_up <= 4'd0;
      step_down <= 4'd0;
      direction <= 2'd0;
      down_axis <= 2'd0;
      diagonal <= 5'd8;
    end else if (step) begin
      slot <= last_slot ? 6'd0 : slot + 6'd1;
      group <= next_group;
      axis <= next_axis;
      rank <= next_rank;
      step_up <= next_up;
      step_down <= next_down;
      direction <= next_direction;
      down_axis <= next_down_axis;
      diagonal <= next_diagonal;
    end
  end

  assign up_axis = axis;

endmodule
