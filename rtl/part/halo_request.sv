// Halo request issue and window bookkeeping

module halo_request
  import ssu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic sweep_start,
  input  logic [3:0] extent,
  input  logic [59:0] owner_table,
  input  logic [2:0] part_id,
  input  logic release_valid,
  input  logic release_buffer,
  input  logic response_arrived,
  input  logic response_buffer,
  output logic [1:0] window_ready,
  output logic [1:0] window_waiting,
  output logic finished,
  output logic xb_req_out_valid,
  input  logic xb_req_out_ready,
  output logic [HALO_TAG_BITS-1:0] xb_req_out_tag
);

  localparam int LOCATED_BITS = HALO_TAG_BITS + 2;

  logic reserve;
  logic active;
  logic buffer;
  logic [7:0] site;
  logic [5:0] slot;
  logic last_slot;
  logic [3:0] step_up;
  logic [3:0] step_down;
  logic [1:0] direction;
  logic [1:0] up_axis;
  logic [1:0] down_axis;
  logic [4:0] diagonal;
  logic advance;

  logic [7:0] address;
  logic [4:0] neighbour;
  logic [2:0] owner;
  logic remote;
  halo_tag_t tag;

  logic [1:0] located_count;
  logic located_valid;
  logic located_remote;
  logic located_last;
  halo_tag_t located_tag;
  logic take;
  logic push;
  logic [1:0] port_count;

  logic [1:0] owned;
  logic [1:0] issued;
  logic [1:0][5:0] outstanding;
  logic [1:0] request_sent;
  logic [1:0] response_taken;

  // A window is reserved for the next site before any of its requests leaves.
  site_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_start(sweep_start),
    .extent(extent),
    .may_start(!owned[buffer]),
    .advance(advance),
    .starting(reserve),
    .active(active),
    .finished(finished),
    .buffer(buffer),
    .site(site),
    .slot(slot),
    .last_slot(last_slot),
    .step_up(step_up),
    .step_down(step_down),
    .direction(direction),
    .up_axis(up_axis),
    .down_axis(down_axis),
    .diagonal(diagonal)
  );

  link_locator u_locator (
    .site(site),
    .step_up(step_up),
    .step_down(step_down),
    .up_axis(up_axis),
    .down_axis(down_axis),
    .diagonal(diagonal),
    .extent(extent),
    .owner_table(owner_table),
    .part_id(part_id),
    .address(address),
    .neighbour(neighbour),
    .owner(owner),
    .remote(remote)
  );

  // located slots
  assign advance = located_count != 2'd2;

  always_comb begin
    tag.owner = owner;
    tag.requester = part_id;
    tag.neighbour = neighbour;
    tag.site = address;
    tag.direction = direction;
    tag.slot = {buffer, slot};
  end

  pair_queue #(
    .WIDTH(LOCATED_BITS)
  ) u_located (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(active && advance),
    .push_data({remote, last_slot, tag}),
    .pop(take),
    .head_valid(located_valid),
    .head_data({located_remote, located_last, located_tag}),
    .count(located_count)
  );

  // local slots are dropped, remote ones wait for room at the port
  assign push = located_valid && located_remote && port_count != 2'd2;
  assign take = located_valid && (!located_remote || port_count != 2'd2);

  // requests sent and responses taken, by window
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      request_sent[b] = push && located_tag.slot[6] == 1'(b);
      response_taken[b] = response_arrived && response_buffer == 1'(b);
    end
  end

  // window state
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      owned <= 2'b00;
      issued <= 2'b00;
      outstanding <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (reserve && buffer == 1'(b)) begin
          owned[b] <= 1'b1;
          issued[b] <= 1'b0;
        end else if (release_valid && release_buffer == 1'(b)) begin
          owned[b] <= 1'b0;
        end
        if (take && located_last && located_tag.slot[6] == 1'(b)) begin
          issued[b] <= 1'b1;
        end
        // Count in one test, because two exclusive branches would leave an x
        // in the equivalence reference
        if (request_sent[b] != response_taken[b]) begin
          outstanding[b] <= request_sent[b] ? outstanding[b] + 6'd1 : outstanding[b] - 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      window_ready[b] = owned[b] && issued[b] && outstanding[b] == 6'd0;
      window_waiting[b] = outstanding[b] != 6'd0;
    end
  end

  // request port
  port_queue #(
    .WIDTH(HALO_TAG_BITS)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(located_tag),
    .count(port_count),
    .sent(),
    .port_valid(xb_req_out_valid),
    .port_ready(xb_req_out_ready),
    .port_data(xb_req_out_tag)
  );

endmodule
