// Halo buffers

module halo_store (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_valid,
  input  logic write_buffer,
  input  logic [5:0] write_entry,
  input  logic [9:0] write_tag,
  input  logic [191:0] write_link,
  input  logic read_valid,
  input  logic read_buffer,
  input  logic [5:0] read_entry,
  output logic [9:0] read_tag,
  output logic [191:0] read_link
);

  logic [1:0] enable_q;
  logic [1:0] write_q;
  logic [1:0][5:0] entry_q;
  logic [1:0][255:0] read_word;
  logic read_started;
  logic read_pending;
  logic read_buffer_q;
  logic read_buffer_late;
  logic out_clk;

  // Writes and reads never meet on one buffer, because a window is read only
  // after its last response and refilled only after it is released.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 2'b00;
      write_q <= 2'b00;
      read_started <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        enable_q[b] <= (write_valid && write_buffer == 1'(b)) || (read_valid && read_buffer == 1'(b));
        write_q[b] <= write_valid && write_buffer == 1'(b);
      end
      read_started <= read_valid;
      read_pending <= read_started;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      entry_q[b] <= (write_valid && write_buffer == 1'(b)) ? write_entry : read_entry;
    end
    read_buffer_q <= read_buffer;
    read_buffer_late <= read_buffer_q;
  end

  // buffers hold the link with the site and direction of its response
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    sram_64x256 u_buffer (
      .clk(clk),
      .ce_in(enable_q[b]),
      .we_in(write_q[b]),
      .addr_in(entry_q[b]),
      .wd_in({54'd0, write_tag, write_link}),
      .rd_out(read_word[b])
    );
  end

  // halo output register
  clock_gate u_out_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {read_tag, read_link} <= read_word[read_buffer_late][201:0];
  end

endmodule
