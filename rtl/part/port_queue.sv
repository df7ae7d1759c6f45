// Output port queue

module port_queue #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic [1:0] count,
  output logic sent,
  output logic port_valid,
  input  logic port_ready,
  output logic [WIDTH-1:0] port_data
);

  logic head_valid;
  logic head_next;

  // The head register drives the port. A transfer is seen one cycle late
  // through sent, so valid is cleared for that cycle to avoid a second copy.
  pair_queue #(
    .WIDTH(WIDTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .pop(sent),
    .head_valid(head_valid),
    .head_data(port_data),
    .count(count)
  );

  assign head_next = head_valid ? (!sent || count == 2'd2 || push) : push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= port_valid && port_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= head_next && !(port_valid && port_ready);
    end
  end

endmodule
