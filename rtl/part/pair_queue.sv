// Two-entry queue

module pair_queue #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0] count
);

  logic tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = (!head_valid || pop) && (tail_valid || push);
  assign tail_load = push && head_valid && (tail_valid == pop);
  assign count = {1'b0, head_valid} + {1'b0, tail_valid};

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid ? (!pop || tail_valid || push) : push;
      tail_valid <= tail_valid ? (!pop || push) : (push && head_valid && !pop);
    end
  end

  // entries
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= tail_valid ? tail_data : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

endmodule
