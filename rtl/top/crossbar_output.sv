// Crossbar output register

module crossbar_output #(
  parameter int SOURCES = 7,
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [SOURCES-1:0] request,
  input  logic [SOURCES-1:0][WIDTH-1:0] source_data,
  output logic [SOURCES-1:0] taken,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic load;
  logic [SOURCES-1:0] grant;
  logic [WIDTH-1:0] selected;
  logic data_clk;

  // The arbiter works on local registers only, and the ready from the far
  // end joins at the last gate
  assign load = ~out_valid | out_ready;
  assign taken = grant & {SOURCES{load}};

  round_robin #(.REQUESTERS(SOURCES)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(load),
    .grant(grant)
  );

  // Select the granted source
  always_comb begin
    selected = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        selected = selected | source_data[source];
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= |request;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable((load && (|request)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= selected;
    end
  end

endmodule
