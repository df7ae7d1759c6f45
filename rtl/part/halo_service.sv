// Halo request service

module halo_service
  import ssu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic serve,
  input  logic xb_req_in_valid,
  output logic xb_req_in_ready,
  input  logic [HALO_TAG_BITS-1:0] xb_req_in_tag,
  output logic bank_request,
  output logic [1:0] bank_direction,
  output logic [7:0] bank_address,
  input  logic bank_grant,
  input  logic [3:0][LINK_BITS-1:0] bank_link,
  output logic xb_rsp_out_valid,
  input  logic xb_rsp_out_ready,
  output logic [HALO_TAG_BITS-1:0] xb_rsp_out_tag,
  output logic [LINK_BITS-1:0] xb_rsp_out_link,
  output logic held
);

  logic valid_q;
  logic [HALO_TAG_BITS-1:0] tag_q;
  logic in_clk;
  logic request_valid;
  halo_tag_t request;
  logic [1:0] request_count;
  logic take;
  logic room;

  logic stage_a_valid;
  logic stage_b_valid;
  logic stage_c_valid;
  halo_tag_t stage_a;
  halo_tag_t stage_b;
  halo_tag_t stage_c;
  logic [1:0] in_flight;

  logic [1:0] response_count;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= xb_req_in_valid && xb_req_in_ready;
    end
  end

  clock_gate u_in_gate (
    .clk(clk),
    .enable(xb_req_in_valid),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    tag_q <= xb_req_in_tag;
  end

  // Ready is registered, so it is raised only while the queue has room for a
  // transfer already in the port register and one more.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      xb_req_in_ready <= 1'b0;
    end else begin
      xb_req_in_ready <= {1'b0, request_count} + 3'(valid_q) + 3'(xb_req_in_ready) - 3'(take) < 3'd2;
    end
  end

  pair_queue #(
    .WIDTH(HALO_TAG_BITS)
  ) u_requests (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(valid_q),
    .push_data(tag_q),
    .pop(take),
    .head_valid(request_valid),
    .head_data(request),
    .count(request_count)
  );

  // Requests wait while the field is incomplete. A granted read leaves room in
  // the response queue for everything in flight.
  assign room = 3'(in_flight) + 3'(response_count) < 3'd2;
  assign bank_request = request_valid && serve && room;
  assign bank_direction = request.direction;
  assign bank_address = request.site;
  assign take = bank_request && bank_grant;
  assign held = request_valid && !serve;

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else begin
      stage_a_valid <= take;
      stage_b_valid <= stage_a_valid;
      stage_c_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_a <= request;
    stage_b <= stage_a;
    stage_c <= stage_b;
  end

  assign in_flight = {1'b0, stage_a_valid} + {1'b0, stage_b_valid} + {1'b0, stage_c_valid};

  // response port
  port_queue #(
    .WIDTH(HALO_TAG_BITS + LINK_BITS)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .push(stage_c_valid),
    .push_data({stage_c, bank_link[stage_c.direction]}),
    .count(response_count),
    .sent(),
    .port_valid(xb_rsp_out_valid),
    .port_ready(xb_rsp_out_ready),
    .port_data({xb_rsp_out_tag, xb_rsp_out_link})
  );

endmodule
