// Round-robin arbiter

module round_robin #(
  parameter int REQUESTERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic advance,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] last;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] masked_first;
  logic [REQUESTERS-1:0] plain_first;

  // Prefer the first request above the last grant
  assign after_last = ~(last | (last - 1'b1));
  assign masked = request & after_last;
  assign masked_first = masked & (~masked + 1'b1);
  assign plain_first = request & (~request + 1'b1);
  assign grant = (|masked) ? masked_first : plain_first;

  // Remember the grant once it is used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= REQUESTERS'(1) << (REQUESTERS - 1);
    end else if (advance && (|request)) begin
      last <= grant;
    end
  end

endmodule
