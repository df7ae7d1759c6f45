// Fabric halo request queue

module request_queue #(
  parameter int WIDTH = 22,
  parameter int ADDRESS_BITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic full,

  output logic head_valid,
  input  logic pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS:0] count;
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic accept;
  logic release_head;

  assign full = count == (ADDRESS_BITS+1)'(DEPTH);
  assign head_valid = count != 0;
  assign accept = push & ~full;
  assign release_head = pop & head_valid;
  assign head_data = storage[read_address];

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_address <= write_address + 1'b1;
      end
      if (release_head) begin
        read_address <= read_address + 1'b1;
      end
      if (accept && !release_head) begin
        count <= count + 1'b1;
      end else if (release_head && !accept) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entries, written rarely
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk(clk),
      .enable((accept && (write_address == entry)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= push_data;
      end
    end

    assign storage[entry] = entry_data;
  end

endmodule
