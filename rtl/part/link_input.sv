// Link load and halo response input

module link_input
  import ssu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic xb_in_valid,
  output logic xb_in_ready,
  input  logic [IN_TAG_BITS-1:0] xb_in_tag,
  input  logic [LINK_BITS-1:0] xb_in_link,
  input  logic [1:0] window_waiting,
  output logic bank_write,
  output logic [1:0] bank_direction,
  output logic [7:0] bank_address,
  output logic halo_write,
  output logic halo_buffer,
  output logic [5:0] halo_entry,
  output logic [9:0] write_tag,
  output logic [LINK_BITS-1:0] write_link,
  output logic load_arrived,
  output logic response_arrived,
  output logic response_buffer,
  output logic response_unexpected
);

  logic valid_q;
  in_tag_t tag_q;
  logic [LINK_BITS-1:0] link_q;
  logic in_clk;
  logic write_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      xb_in_ready <= 1'b0;
    end else begin
      xb_in_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= xb_in_valid && xb_in_ready;
    end
  end

  clock_gate u_in_gate (
    .clk(clk),
    .enable(xb_in_valid),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    tag_q <= xb_in_tag;
    link_q <= xb_in_link;
  end

  // Take every transfer: a response writes its reserved halo slot and a load
  // writes the bank. A response for a window with nothing outstanding is dropped.
  assign load_arrived = valid_q && tag_q.load;
  assign response_buffer = tag_q.slot[6];
  assign response_arrived = valid_q && !tag_q.load && window_waiting[response_buffer];
  assign response_unexpected = valid_q && !tag_q.load && !window_waiting[response_buffer];

  assign bank_write = load_arrived;
  assign bank_direction = tag_q.direction;
  assign bank_address = tag_q.site;
  assign halo_write = response_arrived;
  assign halo_buffer = response_buffer;
  assign halo_entry = tag_q.slot[5:0];

  // write data, applied one cycle after the address
  clock_gate u_write_gate (
    .clk(clk),
    .enable(valid_q),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_tag <= {tag_q.site, tag_q.direction};
    write_link <= link_q;
  end

endmodule
