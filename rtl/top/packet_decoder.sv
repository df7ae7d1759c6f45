// Fabric packet decoder

module packet_decoder
  import ssu_pkg::*;
#(
  parameter int QUEUE_BITS = 17
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [PACKET_BITS-1:0] in_data,

  input  logic reload_open,
  input  logic apply,
  output logic config_pending,
  output logic config_dropped,
  output logic packet_dropped,
  output logic [15:0] active_weight,
  output logic [7:0] active_sweeps,
  output logic [3:0] active_extent,
  output logic [PARTITIONS-1:0][OWNER_TABLE_BITS-1:0] active_owner,

  output logic data_valid,
  output logic [2:0] data_partition,
  output logic [IN_TAG_BITS-1:0] data_tag,
  output logic [LINK_BITS-1:0] data_link,
  input  logic data_taken,

  output logic [PARTITIONS-1:0] queue_valid,
  output logic [PARTITIONS-1:0][QUEUE_BITS-1:0] queue_data,
  input  logic [PARTITIONS-1:0] queue_pop
);

  // Site, direction and slot of a fabric halo request
  localparam int REQUEST_BITS = 17;

  logic enabled;
  logic packet_valid;
  logic [PACKET_BITS-1:0] packet;
  logic packet_clk;
  logic packet_done;
  packet_header_t header;
  in_tag_t tag;
  logic partition_valid;
  logic is_load;
  logic is_response;
  logic is_request;
  logic is_global;
  logic is_owners;
  logic is_commit;
  logic is_known;
  logic [PARTITIONS-1:0] queue_full;
  logic [PARTITIONS-1:0] queue_push;
  logic [PARTITIONS-1:0][REQUEST_BITS-1:0] queue_head;
  logic queue_wait;

  // Hold off the FIFO until the core logic leaves reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= 1'b1;
    end
  end

  // Decode register
  assign in_ready = enabled & (~packet_valid | packet_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else if (in_ready) begin
      packet_valid <= in_valid;
    end
  end

  // The packet register's clock runs while the FIFO offers a packet, and
  // in_ready selects the new packet at the register. in_ready comes from the
  // crossbar's taken through the packet's own decoding, too late for a clock
  // gate's enable, whose setup time and early clock left it 4 ps short
  // (top_real10). The register has no reset: packet_valid qualifies it.
  clock_gate u_packet_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (in_ready) begin
      packet <= in_data;
    end
  end

  // Classify
  assign header = packet[PACKET_BITS-1:LINK_BITS];
  assign partition_valid = header.partition < 3'(PARTITIONS);
  assign is_load = header.kind == PKT_LINK_LOAD;
  assign is_response = header.kind == PKT_HALO_RSP;
  assign is_request = header.kind == PKT_HALO_REQ;
  assign is_global = header.kind == PKT_CFG_GLOBAL;
  assign is_owners = header.kind == PKT_CFG_OWNERS;
  assign is_commit = header.kind == PKT_CFG_COMMIT;
  assign is_known = is_load | is_response | is_request | is_global | is_owners | is_commit;

  // Links wait for the crossbar and fabric requests for queue room, everything
  // else takes one cycle
  assign data_valid = packet_valid & partition_valid & (is_response | (is_load & reload_open));
  assign queue_wait = is_request & partition_valid & (|(queue_full & (PARTITIONS'(1) << header.partition)));
  assign packet_done = data_valid ? data_taken : (packet_valid & ~queue_wait);

  assign tag.load = is_load;
  assign tag.site = header.site;
  assign tag.direction = header.direction;
  assign tag.slot = header.slot;
  assign data_tag = tag;
  assign data_partition = header.partition;
  assign data_link = packet[LINK_BITS-1:0];

  // Fabric halo requests. A request from the fabric does not use the
  // neighbour field, so it is not queued and its answer carries 0 there.
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_queue
    assign queue_push[part] = packet_valid & is_request & (header.partition == part) & ~queue_full[part];

    request_queue #(
      .WIDTH(REQUEST_BITS),
      .ADDRESS_BITS(2)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(queue_push[part]),
      .push_data({header.site, header.direction, header.slot}),
      .full(queue_full[part]),
      .head_valid(queue_valid[part]),
      .pop(queue_pop[part]),
      .head_data(queue_head[part])
    );

    assign queue_data[part] = QUEUE_BITS'(queue_head[part]);
  end

  // Drops that set seq_error
  assign packet_dropped = packet_valid & (~is_known
                                        | ((is_load | is_response | is_request) & ~partition_valid)
                                        | (is_load & ~reload_open));

  // Configuration
  config_decoder u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .global_valid(packet_valid && is_global),
    .owners_valid(packet_valid && is_owners),
    .commit_valid(packet_valid && is_commit),
    .packet_partition(header.partition),
    .packet_payload(packet[OWNER_TABLE_BITS-1:0]),
    .apply(apply),
    .pending(config_pending),
    .dropped(config_dropped),
    .active_weight(active_weight),
    .active_sweeps(active_sweeps),
    .active_extent(active_extent),
    .active_owner(active_owner)
  );

endmodule
