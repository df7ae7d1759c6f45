// Write-back FIFO

module writeback_fifo
  import ssu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic reserve,
  output logic space,
  input  logic result_valid,
  output logic result_ready,
  input  logic [7:0] result_site,
  input  logic [1:0] result_direction,
  input  logic [LINK_BITS-1:0] result_link,
  output logic xb_wb_out_valid,
  input  logic xb_wb_out_ready,
  output logic [WB_TAG_BITS-1:0] xb_wb_out_tag,
  output logic [LINK_BITS-1:0] xb_wb_out_link,
  output logic sent
);

  localparam int ENTRY_BITS = WB_TAG_BITS + LINK_BITS;

  logic [6:0] committed;
  logic [6:0] stored;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic write;
  logic read;
  logic room;
  logic enable_q;
  logic write_q;
  logic [5:0] address_q;
  logic [ENTRY_BITS-1:0] entry_q;
  logic entry_clk;
  logic [255:0] read_word;
  logic stage_a_valid;
  logic stage_b_valid;
  logic [1:0] queue_count;

  // Every result has a reserved entry, so results are always taken and a
  // write pushes a drain read back by one cycle.
  assign write = result_valid && result_ready;
  assign room = 3'(stage_a_valid) + 3'(stage_b_valid) + 3'(queue_count) < 3'd2;
  assign read = !write && stored != 7'd0 && room;

  // reservations and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
      committed <= 7'd0;
      stored <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
    end else begin
      result_ready <= 1'b1;
      committed <= committed + (reserve ? 7'd4 : 7'd0) - 7'(sent);
      stored <= stored + 7'(write) - 7'(read);
      write_pointer <= write_pointer + 6'(write);
      read_pointer <= read_pointer + 6'(read);
    end
  end

  assign space = committed <= 7'd60;

  // SRAM address issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else begin
      enable_q <= write || read;
      write_q <= write;
      stage_a_valid <= read;
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write ? write_pointer : read_pointer;
  end

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= {result_site, result_direction, result_link};
  end

  sram_64x256 u_buffer (
    .clk(clk),
    .ce_in(enable_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in({{(256 - ENTRY_BITS){1'b0}}, entry_q}),
    .rd_out(read_word)
  );

  // output port
  port_queue #(
    .WIDTH(ENTRY_BITS)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .push(stage_b_valid),
    .push_data(read_word[ENTRY_BITS-1:0]),
    .count(queue_count),
    .sent(sent),
    .port_valid(xb_wb_out_valid),
    .port_ready(xb_wb_out_ready),
    .port_data({xb_wb_out_tag, xb_wb_out_link})
  );

endmodule
