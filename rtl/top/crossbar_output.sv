// Crossbar output register

module crossbar_output #(
  parameter int SOURCES = 7,
  parameter int WIDTH = 8,
  // The ready comes from a partition across the spine. A second entry then
  // takes each packet that the output register can't, so that the sources'
  // taken and everything behind them see only local registers, and the
  // ready reaches only this stage's own registers.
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

  // A packet is taken from the granted source whenever load is high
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

  // The data registers have no reset: the valid bits qualify them everywhere
  if (FAR_READY) begin : g_far_ready
    logic out_free;
    logic skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic skid_clk;

    // Take a packet whenever the second entry is empty; the output register
    // is free when it is empty or its packet leaves
    assign load = ~skid_valid;
    assign out_free = ~out_valid | out_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (out_free) begin
          out_valid <= skid_valid | (|request);
        end
        if (skid_valid) begin
          if (out_free) begin
            skid_valid <= 1'b0;
          end
        end else if ((|request) && !out_free) begin
          skid_valid <= 1'b1;
        end
      end
    end

    // The second entry loads each new packet; only a stalled output keeps it
    clock_gate u_skid_gate (
      .clk(clk),
      .enable(load && (|request)),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= selected;
    end

    // The output register takes the waiting packet first, else the new one
    clock_gate u_gate (
      .clk(clk),
      .enable(skid_valid || (|request)),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (out_free) begin
        out_data <= skid_valid ? skid_data : selected;
      end
    end
  end else begin : g_near_ready
    // The arbiter works on local registers only, and the ready from the
    // near end joins at the last gate
    assign load = ~out_valid | out_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (load) begin
        out_valid <= |request;
      end
    end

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
