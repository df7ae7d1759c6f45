// Clock-crossing FIFO

module crossing_fifo #(
  parameter int WIDTH = 256,
  parameter int ADDRESS_BITS = 3
) (
  input  logic pin_rst_n,
  input  logic scan_mode,
  input  logic scan_en,

  input  logic write_clk,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic write_ready,
  output logic [ADDRESS_BITS:0] write_count,
  output logic write_active,
  output logic write_peer_active,

  input  logic read_clk,
  output logic read_active,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_gray_in_write;
  logic [POINTER_BITS-1:0] read_binary_in_write;
  logic write_reset_n;
  logic write_full;
  logic push;

  logic read_reset_n;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic read_empty;
  logic pop;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Synchronize each side's reset in its own clock
  reset_sync u_write_reset (
    .clk(write_clk),
    .rst_n(pin_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(write_reset_n)
  );

  reset_sync u_read_reset (
    .clk(read_clk),
    .rst_n(pin_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(read_reset_n)
  );

  // Register each side's reset
  // A synchronizer output falls asynchronously, so only these flags read it.
  // Every handshake, pointer and clock gate uses the flags, which change only
  // at an edge of their own clock.
  always_ff @(posedge write_clk) begin
    write_active <= write_reset_n;
  end

  always_ff @(posedge read_clk) begin
    read_active <= read_reset_n;
  end

  // Write pointer
  assign write_full = write_gray == {~read_gray_in_write[POINTER_BITS-1:POINTER_BITS-2], read_gray_in_write[POINTER_BITS-3:0]};
  assign write_ready = write_active & ~write_full;
  assign push = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Occupancy as the write side sees it
  always_comb begin
    read_binary_in_write[POINTER_BITS-1] = read_gray_in_write[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_binary_in_write[bit_index] = read_binary_in_write[bit_index + 1] ^ read_gray_in_write[bit_index];
    end
  end

  assign write_count = write_binary - read_binary_in_write;

  // Storage, one clock gate per entry
  // The entries have no reset. The read side can still pop at the edge that
  // registers its reset, and a word cleared under it by the write side would
  // reach the reader torn.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(push && (write_binary[ADDRESS_BITS-1:0] == entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // Read pointer
  assign read_empty = read_gray == write_gray_synced;
  assign read_valid = read_active & ~read_empty;
  assign pop = read_valid & read_ready;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_active) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Pointer and status synchronizers
  sync_bits #(.WIDTH(POINTER_BITS)) u_write_to_read (
    .clk(read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  sync_bits #(.WIDTH(POINTER_BITS)) u_read_to_write (
    .clk(write_clk),
    .async_in(read_gray),
    .sync_out(read_gray_in_write)
  );

  sync_bits #(.WIDTH(1)) u_read_active_to_write (
    .clk(write_clk),
    .async_in(read_active),
    .sync_out(write_peer_active)
  );

endmodule
