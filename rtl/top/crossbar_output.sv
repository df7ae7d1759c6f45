// Crossbar output register

module crossbar_output #(
  parameter int SOURCES = 7,
  parameter int WIDTH = 8,
  // The ready comes from a partition across the spine: keep it off the clock
  // gate's enable, whose setup time and early clock leave it no time, and
  // let it select between new and held data at the registers instead
  parameter bit FAR_READY = 1'b0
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

  // The data register has no reset: out_valid qualifies it everywhere
  if (FAR_READY) begin : g_far_ready
    clock_gate u_gate (
      .clk(clk),
      .enable(|request),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data <= load ? selected : out_data;
    end
  end else begin : g_near_ready
    clock_gate u_gate (
      .clk(clk),
      .enable(load && (|request)),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data <= selected;
    end
  end

endmodule
