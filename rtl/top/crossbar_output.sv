// Crossbar output register

module crossbar_output #(
  parameter int SOURCES = 7,
  parameter int WIDTH = 8,
  // The ready comes from a partition across the spine. Two entries then
  // take packets on local terms, so that the sources' taken and everything
  // behind them see only local registers, and the ready reaches only the
  // count, the valid and the read slots.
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
    // One copy of the read slot for each 32 data bits, so that no copy's
    // fan-out slows the path to the partition's pins
    localparam int COPIES = (WIDTH + 31) / 32;

    logic [1:0] count;
    logic [1:0] next_count;
    logic write_slot;
    logic [COPIES-1:0] read_slot;
    logic push;
    logic pop;
    logic [WIDTH-1:0] slot_data [2];

    // Two entries in a ring: a packet is taken while one is free, and the
    // output shows the older one. The ready moves only the count, the valid
    // and the read slots; the data registers load on local terms alone.
    assign load = count != 2'd2;
    assign push = load & (|request);
    assign pop = out_valid & out_ready;
    assign next_count = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
        out_valid <= 1'b0;
        write_slot <= 1'b0;
        read_slot <= '0;
      end else begin
        count <= next_count;
        out_valid <= next_count != 2'd0;
        if (push) begin
          write_slot <= ~write_slot;
        end
        if (pop) begin
          read_slot <= ~read_slot;
        end
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic slot_clk;
      logic [WIDTH-1:0] data;

      clock_gate u_gate (
        .clk(clk),
        .enable(push && (write_slot == 1'(slot))),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= selected;
      end

      assign slot_data[slot] = data;
    end

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      assign out_data[bit_index] = read_slot[bit_index / 32] ? slot_data[1][bit_index] : slot_data[0][bit_index];
    end
  end else begin : g_near_ready
    logic data_clk;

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
