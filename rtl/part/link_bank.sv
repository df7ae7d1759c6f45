// Link bank of one direction

module link_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic access,
  input  logic write,
  input  logic [7:0] address,
  input  logic [191:0] write_link,
  output logic [191:0] read_link
);

  logic enable_q;
  logic write_q;
  logic [7:0] address_q;
  logic read_pending;
  logic [127:0] rows_low;
  logic [63:0] rows_high;
  logic out_clk;

  // address issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      enable_q <= access;
      write_q <= access && write;
      read_pending <= enable_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  // elements 0 to 3 and elements 4 and 5 of the two stored rows
  sram_256x128 u_low (
    .clk(clk),
    .ce_in(enable_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(write_link[127:0]),
    .rd_out(rows_low)
  );

  sram_256x64 u_high (
    .clk(clk),
    .ce_in(enable_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(write_link[191:128]),
    .rd_out(rows_high)
  );

  // bank output register
  clock_gate u_out_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    read_link <= {rows_high, rows_low};
  end

endmodule
