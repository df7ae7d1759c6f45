// Smearing partition

module ssu_part
  import ssu_pkg::*;
#(
  parameter int MULTIPLIERS = 2
) (
  input  logic core_clk,
  input  logic part_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,
  output logic xb_req_out_valid,
  input  logic xb_req_out_ready,
  output logic [HALO_TAG_BITS-1:0] xb_req_out_tag,
  input  logic xb_req_in_valid,
  output logic xb_req_in_ready,
  input  logic [HALO_TAG_BITS-1:0] xb_req_in_tag,
  output logic xb_rsp_out_valid,
  input  logic xb_rsp_out_ready,
  output logic [HALO_TAG_BITS-1:0] xb_rsp_out_tag,
  output logic [LINK_BITS-1:0] xb_rsp_out_link,
  input  logic xb_in_valid,
  output logic xb_in_ready,
  input  logic [IN_TAG_BITS-1:0] xb_in_tag,
  input  logic [LINK_BITS-1:0] xb_in_link,
  output logic xb_wb_out_valid,
  input  logic xb_wb_out_ready,
  output logic [WB_TAG_BITS-1:0] xb_wb_out_tag,
  output logic [LINK_BITS-1:0] xb_wb_out_link,
  input  logic [2:0] ctl_part_id,
  input  logic [3:0] ctl_extent,
  input  logic [15:0] ctl_weight,
  input  logic [OWNER_TABLE_BITS-1:0] ctl_owner,
  input  logic ctl_start,
  output logic ctl_loaded,
  output logic ctl_done,
  output logic ctl_busy,
  output logic [7:0] ctl_status
);

  logic clk;
  logic reset_q;
  logic rst_n;
  logic port_rst_n;

  logic [2:0] part_id;
  logic [3:0] extent;
  logic [15:0] weight;
  logic [OWNER_TABLE_BITS-1:0] owner_table;
  logic sweep_start;
  logic serve;

  logic load_write;
  logic [1:0] load_direction;
  logic [7:0] load_address;
  logic halo_write;
  logic halo_write_buffer;
  logic [5:0] halo_write_entry;
  logic [9:0] write_tag;
  logic [LINK_BITS-1:0] write_link;
  logic load_arrived;
  logic response_arrived;
  logic response_buffer;
  logic response_unexpected;

  logic [1:0] window_ready;
  logic [1:0] window_waiting;
  logic release_valid;
  logic release_buffer;
  logic request_finished;

  logic fetch_request;
  logic [1:0] fetch_direction;
  logic [7:0] fetch_address;
  logic fetch_grant;
  logic service_request;
  logic [1:0] service_direction;
  logic [7:0] service_address;
  logic service_grant;
  logic [3:0][LINK_BITS-1:0] bank_link;

  logic halo_read;
  logic halo_read_buffer;
  logic [5:0] halo_read_entry;
  logic [9:0] halo_tag;
  logic [LINK_BITS-1:0] halo_link;

  logic writeback_space;
  logic writeback_reserve;
  logic writeback_wait;
  logic writeback_sent;
  logic fetch_finished;
  logic tag_error;
  logic request_held;

  logic load_valid;
  logic load_ready;
  logic [5:0] load_slot;
  logic [LINK_BITS-1:0] load_link;
  logic load_last;
  logic [7:0] load_site;
  logic result_valid;
  logic result_ready;
  logic [7:0] result_site;
  logic [1:0] result_direction;
  logic [LINK_BITS-1:0] result_link;
  logic engine_idle;

  assign clk = core_clk;
  assign scan_out = '0;

  // Register the reset pin like every other port. In test the reset follows
  // the pin so that the tester controls it.
  always_ff @(posedge clk) begin
    reset_q <= part_rst_n;
  end

  test_mux u_reset_bypass (
    .test_mode(scan_mode),
    .test_in(part_rst_n),
    .func_in(reset_q),
    .out(rst_n)
  );

  // The valid and ready port registers see the pin as well, so that they
  // drop at the first edge of a reset and rise with the rest of the logic.
  assign port_rst_n = part_rst_n && rst_n;

  // control and status
  sweep_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_part_id(ctl_part_id),
    .ctl_extent(ctl_extent),
    .ctl_weight(ctl_weight),
    .ctl_owner(ctl_owner),
    .ctl_start(ctl_start),
    .ctl_loaded(ctl_loaded),
    .ctl_done(ctl_done),
    .ctl_busy(ctl_busy),
    .ctl_status(ctl_status),
    .part_id(part_id),
    .extent(extent),
    .weight(weight),
    .owner_table(owner_table),
    .sweep_start(sweep_start),
    .serve(serve),
    .load_arrived(load_arrived),
    .response_unexpected(response_unexpected),
    .tag_error(tag_error),
    .request_held(request_held),
    .writeback_wait(writeback_wait),
    .fetch_finished(fetch_finished),
    .request_finished(request_finished),
    .engine_idle(engine_idle),
    .writeback_sent(writeback_sent)
  );

  // link loads and halo responses
  link_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .xb_in_valid(xb_in_valid),
    .xb_in_ready(xb_in_ready),
    .xb_in_tag(xb_in_tag),
    .xb_in_link(xb_in_link),
    .window_waiting(window_waiting),
    .bank_write(load_write),
    .bank_direction(load_direction),
    .bank_address(load_address),
    .halo_write(halo_write),
    .halo_buffer(halo_write_buffer),
    .halo_entry(halo_write_entry),
    .write_tag(write_tag),
    .write_link(write_link),
    .load_arrived(load_arrived),
    .response_arrived(response_arrived),
    .response_buffer(response_buffer),
    .response_unexpected(response_unexpected)
  );

  // link banks
  link_banks u_banks (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(load_write),
    .write_direction(load_direction),
    .write_address(load_address),
    .write_link(write_link),
    .fetch_request(fetch_request),
    .fetch_direction(fetch_direction),
    .fetch_address(fetch_address),
    .fetch_grant(fetch_grant),
    .service_request(service_request),
    .service_direction(service_direction),
    .service_address(service_address),
    .service_grant(service_grant),
    .read_link(bank_link)
  );

  // halo buffers
  halo_store u_halo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(halo_write),
    .write_buffer(halo_write_buffer),
    .write_entry(halo_write_entry),
    .write_tag(write_tag),
    .write_link(write_link),
    .read_valid(halo_read),
    .read_buffer(halo_read_buffer),
    .read_entry(halo_read_entry),
    .read_tag(halo_tag),
    .read_link(halo_link)
  );

  // halo requests
  halo_request u_request (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .sweep_start(sweep_start),
    .extent(extent),
    .owner_table(owner_table),
    .part_id(part_id),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .response_arrived(response_arrived),
    .response_buffer(response_buffer),
    .window_ready(window_ready),
    .window_waiting(window_waiting),
    .finished(request_finished),
    .xb_req_out_valid(xb_req_out_valid),
    .xb_req_out_ready(xb_req_out_ready),
    .xb_req_out_tag(xb_req_out_tag)
  );

  // operand fetch
  link_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sweep_start(sweep_start),
    .extent(extent),
    .owner_table(owner_table),
    .part_id(part_id),
    .window_ready(window_ready),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .writeback_space(writeback_space),
    .writeback_reserve(writeback_reserve),
    .bank_request(fetch_request),
    .bank_direction(fetch_direction),
    .bank_address(fetch_address),
    .bank_grant(fetch_grant),
    .bank_link(bank_link),
    .halo_read(halo_read),
    .halo_buffer(halo_read_buffer),
    .halo_entry(halo_read_entry),
    .halo_tag(halo_tag),
    .halo_link(halo_link),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_slot(load_slot),
    .load_link(load_link),
    .load_last(load_last),
    .load_site(load_site),
    .finished(fetch_finished),
    .writeback_wait(writeback_wait),
    .tag_error(tag_error)
  );

  // halo service
  halo_service u_service (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .serve(serve),
    .xb_req_in_valid(xb_req_in_valid),
    .xb_req_in_ready(xb_req_in_ready),
    .xb_req_in_tag(xb_req_in_tag),
    .bank_request(service_request),
    .bank_direction(service_direction),
    .bank_address(service_address),
    .bank_grant(service_grant),
    .bank_link(bank_link),
    .xb_rsp_out_valid(xb_rsp_out_valid),
    .xb_rsp_out_ready(xb_rsp_out_ready),
    .xb_rsp_out_tag(xb_rsp_out_tag),
    .xb_rsp_out_link(xb_rsp_out_link),
    .held(request_held)
  );

  // smearing engine
  smear_engine #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .weight(weight),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_slot(load_slot),
    .load_link(load_link),
    .load_last(load_last),
    .load_site(load_site),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_site(result_site),
    .result_direction(result_direction),
    .result_link(result_link),
    .idle(engine_idle)
  );

  // write-back
  writeback_fifo u_writeback (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .reserve(writeback_reserve),
    .space(writeback_space),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_site(result_site),
    .result_direction(result_direction),
    .result_link(result_link),
    .xb_wb_out_valid(xb_wb_out_valid),
    .xb_wb_out_ready(xb_wb_out_ready),
    .xb_wb_out_tag(xb_wb_out_tag),
    .xb_wb_out_link(xb_wb_out_link),
    .sent(writeback_sent)
  );

endmodule
