// Halo crossbar

module halo_crossbar
  import ssu_pkg::*;
#(
  parameter int QUEUE_BITS = 17
) (
  input  logic clk,
  input  logic source_rst_n,
  input  logic target_rst_n,
  input  logic path_rst_n,
  input  logic scan_en,

  input  logic [PARTITIONS-1:0] req_out_valid,
  output logic [PARTITIONS-1:0] req_out_ready,
  input  logic [PARTITIONS-1:0][HALO_TAG_BITS-1:0] req_out_tag,

  output logic [PARTITIONS-1:0] req_in_valid,
  input  logic [PARTITIONS-1:0] req_in_ready,
  output logic [PARTITIONS-1:0][HALO_TAG_BITS-1:0] req_in_tag,

  input  logic [PARTITIONS-1:0] rsp_out_valid,
  output logic [PARTITIONS-1:0] rsp_out_ready,
  input  logic [PARTITIONS-1:0][HALO_TAG_BITS-1:0] rsp_out_tag,
  input  logic [PARTITIONS-1:0][LINK_BITS-1:0] rsp_out_link,

  output logic [PARTITIONS-1:0] in_valid,
  input  logic [PARTITIONS-1:0] in_ready,
  output logic [PARTITIONS-1:0][IN_TAG_BITS-1:0] in_tag,
  output logic [PARTITIONS-1:0][LINK_BITS-1:0] in_link,

  input  logic [PARTITIONS-1:0] wb_out_valid,
  output logic [PARTITIONS-1:0] wb_out_ready,
  input  logic [PARTITIONS-1:0][WB_TAG_BITS-1:0] wb_out_tag,
  input  logic [PARTITIONS-1:0][LINK_BITS-1:0] wb_out_link,

  input  logic fab_data_valid,
  input  logic [2:0] fab_data_partition,
  input  logic [IN_TAG_BITS-1:0] fab_data_tag,
  input  logic [LINK_BITS-1:0] fab_data_link,
  output logic fab_data_taken,

  input  logic [PARTITIONS-1:0] queue_valid,
  input  logic [PARTITIONS-1:0][QUEUE_BITS-1:0] queue_data,
  output logic [PARTITIONS-1:0] queue_pop,

  output logic fab_req_valid,
  input  logic fab_req_taken,
  output logic [HALO_TAG_BITS-1:0] fab_req_tag,

  output logic fab_rsp_valid,
  input  logic fab_rsp_taken,
  output logic [HALO_TAG_BITS-1:0] fab_rsp_tag,
  output logic [LINK_BITS-1:0] fab_rsp_link,

  output logic fab_wb_valid,
  input  logic fab_wb_taken,
  output logic [2:0] fab_wb_partition,
  output logic [WB_TAG_BITS-1:0] fab_wb_tag,
  output logic [LINK_BITS-1:0] fab_wb_link
);

  localparam int SOURCES = PARTITIONS + 1;
  localparam int RSP_BITS = HALO_TAG_BITS + LINK_BITS;
  localparam int IN_BITS = IN_TAG_BITS + LINK_BITS;
  localparam int WB_BITS = 3 + WB_TAG_BITS + LINK_BITS;
  localparam logic [1:0] FABRIC_CREDITS = 2'd2;
  localparam int REQUEST_BITS = 17;

  halo_tag_t [PARTITIONS-1:0] req_hold;
  logic [PARTITIONS-1:0] req_hold_valid;
  logic [PARTITIONS-1:0] req_hold_taken;
  halo_tag_t [PARTITIONS-1:0] rsp_hold_tag;
  logic [PARTITIONS-1:0][LINK_BITS-1:0] rsp_hold_link;
  logic [PARTITIONS-1:0] rsp_hold_valid;
  logic [PARTITIONS-1:0] rsp_hold_taken;
  logic [PARTITIONS-1:0][WB_TAG_BITS-1:0] wb_hold_tag;
  logic [PARTITIONS-1:0][LINK_BITS-1:0] wb_hold_link;
  logic [PARTITIONS-1:0] wb_hold_valid;

  logic [PARTITIONS-1:0][SOURCES-1:0] req_taken;
  logic [PARTITIONS-1:0] req_to_fabric;
  logic [PARTITIONS-1:0] req_fabric_taken;
  logic [PARTITIONS-1:0][SOURCES-1:0] in_taken;
  logic [PARTITIONS-1:0] rsp_to_fabric;
  logic [PARTITIONS-1:0] rsp_fabric_taken;
  logic [PARTITIONS-1:0] wb_taken;
  logic [PARTITIONS-1:0][RSP_BITS-1:0] rsp_to_fabric_data;
  logic [PARTITIONS-1:0][WB_BITS-1:0] wb_data;

  logic [PARTITIONS-1:0] queue_turn;
  logic [1:0] fabric_credits;
  logic credit_available;
  logic queue_popped;
  logic stage_valid;
  logic stage_ready;
  logic [RSP_BITS-1:0] stage_data;

  // Input registers at the partition side of the switch
  for (genvar source = 0; source < PARTITIONS; source++) begin : g_source
    crossbar_input #(.WIDTH(HALO_TAG_BITS)) u_req (
      .clk(clk),
      .rst_n(source_rst_n),
      .scan_en(scan_en),
      .in_valid(req_out_valid[source]),
      .in_ready(req_out_ready[source]),
      .in_data(req_out_tag[source]),
      .hold_valid(req_hold_valid[source]),
      .hold_data(req_hold[source]),
      .hold_taken(req_hold_taken[source])
    );

    crossbar_input #(.WIDTH(RSP_BITS)) u_rsp (
      .clk(clk),
      .rst_n(source_rst_n),
      .scan_en(scan_en),
      .in_valid(rsp_out_valid[source]),
      .in_ready(rsp_out_ready[source]),
      .in_data({rsp_out_tag[source], rsp_out_link[source]}),
      .hold_valid(rsp_hold_valid[source]),
      .hold_data({rsp_hold_tag[source], rsp_hold_link[source]}),
      .hold_taken(rsp_hold_taken[source])
    );

    crossbar_input #(.WIDTH(WB_TAG_BITS + LINK_BITS)) u_wb (
      .clk(clk),
      .rst_n(source_rst_n),
      .scan_en(scan_en),
      .in_valid(wb_out_valid[source]),
      .in_ready(wb_out_ready[source]),
      .in_data({wb_out_tag[source], wb_out_link[source]}),
      .hold_valid(wb_hold_valid[source]),
      .hold_data({wb_hold_tag[source], wb_hold_link[source]}),
      .hold_taken(wb_taken[source])
    );

    // Owners and requesters 6 and 7 both mean the fabric
    assign req_to_fabric[source] = req_hold_valid[source] & (req_hold[source].owner >= OWNER_FABRIC);
    assign rsp_to_fabric[source] = rsp_hold_valid[source] & (rsp_hold_tag[source].requester >= OWNER_FABRIC);
    assign rsp_to_fabric_data[source] = {rsp_hold_tag[source], rsp_hold_link[source]};
    assign wb_data[source] = {3'(source), wb_hold_tag[source], wb_hold_link[source]};
  end

  // Request and data-in switches, one output register per partition
  for (genvar target = 0; target < PARTITIONS; target++) begin : g_target
    logic [SOURCES-1:0] req_request;
    logic [SOURCES-1:0][HALO_TAG_BITS-1:0] req_source;
    logic [SOURCES-1:0] in_request;
    logic [SOURCES-1:0][IN_BITS-1:0] in_source;
    halo_tag_t queue_tag;
    in_tag_t [PARTITIONS-1:0] response_tag;

    // Build the fabric's request as a halo tag
    assign queue_tag.owner = 3'(target);
    assign queue_tag.requester = OWNER_FABRIC;
    assign queue_tag.neighbour = '0;
    assign {queue_tag.site, queue_tag.direction, queue_tag.slot} = queue_data[target][REQUEST_BITS-1:0];

    for (genvar source = 0; source < PARTITIONS; source++) begin : g_pick
      assign req_request[source] = req_hold_valid[source] & (req_hold[source].owner == target);
      assign req_source[source] = req_hold[source];
      assign response_tag[source].load = 1'b0;
      assign response_tag[source].site = rsp_hold_tag[source].site;
      assign response_tag[source].direction = rsp_hold_tag[source].direction;
      assign response_tag[source].slot = rsp_hold_tag[source].slot;
      assign in_request[source] = rsp_hold_valid[source] & (rsp_hold_tag[source].requester == target);
      assign in_source[source] = {response_tag[source], rsp_hold_link[source]};
    end

    assign req_request[PARTITIONS] = queue_valid[target] & queue_turn[target] & credit_available;
    assign req_source[PARTITIONS] = queue_tag;
    assign in_request[PARTITIONS] = fab_data_valid & (fab_data_partition == target);
    assign in_source[PARTITIONS] = {fab_data_tag, fab_data_link};

    crossbar_output #(
      .SOURCES(SOURCES),
      .WIDTH(HALO_TAG_BITS),
      .FAR_READY(1'b1)
    ) u_req (
      .clk(clk),
      .rst_n(target_rst_n),
      .scan_en(scan_en),
      .request(req_request),
      .source_data(req_source),
      .taken(req_taken[target]),
      .out_valid(req_in_valid[target]),
      .out_ready(req_in_ready[target]),
      .out_data(req_in_tag[target])
    );

    crossbar_output #(
      .SOURCES(SOURCES),
      .WIDTH(IN_BITS),
      .FAR_READY(1'b1)
    ) u_in (
      .clk(clk),
      .rst_n(target_rst_n),
      .scan_en(scan_en),
      .request(in_request),
      .source_data(in_source),
      .taken(in_taken[target]),
      .out_valid(in_valid[target]),
      .out_ready(in_ready[target]),
      .out_data({in_tag[target], in_link[target]})
    );

    assign queue_pop[target] = req_taken[target][PARTITIONS];
  end

  // Fabric requests enter only with room for their answers on the way out.
  // A response to the fabric then never waits in a partition's response
  // register, where it would hold up responses to other partitions while
  // fab_out is back-pressured.
  round_robin #(.REQUESTERS(PARTITIONS)) u_queue_turn (
    .clk(clk),
    .rst_n(path_rst_n),
    .request(queue_valid),
    .advance(queue_popped),
    .grant(queue_turn)
  );

  assign queue_popped = |queue_pop;
  assign credit_available = fabric_credits != 2'd0;

  always_ff @(posedge clk) begin
    if (!path_rst_n) begin
      fabric_credits <= FABRIC_CREDITS;
    end else if (queue_popped && !fab_rsp_taken) begin
      fabric_credits <= fabric_credits - 1'b1;
    end else if (fab_rsp_taken && !queue_popped) begin
      fabric_credits <= fabric_credits + 1'b1;
    end
  end

  // Release the input registers that were switched
  always_comb begin
    fab_data_taken = 1'b0;
    for (int source = 0; source < PARTITIONS; source++) begin
      req_hold_taken[source] = req_fabric_taken[source];
      rsp_hold_taken[source] = rsp_fabric_taken[source];
      for (int target = 0; target < PARTITIONS; target++) begin
        req_hold_taken[source] = req_hold_taken[source] | req_taken[target][source];
        rsp_hold_taken[source] = rsp_hold_taken[source] | in_taken[target][source];
      end
    end
    for (int target = 0; target < PARTITIONS; target++) begin
      fab_data_taken = fab_data_taken | in_taken[target][PARTITIONS];
    end
  end

  // Traffic to the fabric, one path per channel
  crossbar_output #(
    .SOURCES(PARTITIONS),
    .WIDTH(HALO_TAG_BITS)
  ) u_fab_req (
    .clk(clk),
    .rst_n(path_rst_n),
    .scan_en(scan_en),
    .request(req_to_fabric),
    .source_data(req_hold),
    .taken(req_fabric_taken),
    .out_valid(fab_req_valid),
    .out_ready(fab_req_taken),
    .out_data(fab_req_tag)
  );

  crossbar_output #(
    .SOURCES(PARTITIONS),
    .WIDTH(RSP_BITS)
  ) u_fab_rsp (
    .clk(clk),
    .rst_n(path_rst_n),
    .scan_en(scan_en),
    .request(rsp_to_fabric),
    .source_data(rsp_to_fabric_data),
    .taken(rsp_fabric_taken),
    .out_valid(stage_valid),
    .out_ready(stage_ready),
    .out_data(stage_data)
  );

  // Second entry of the path, one for each credit
  crossbar_output #(
    .SOURCES(1),
    .WIDTH(RSP_BITS)
  ) u_fab_rsp_stage (
    .clk(clk),
    .rst_n(path_rst_n),
    .scan_en(scan_en),
    .request(stage_valid),
    .source_data(stage_data),
    .taken(stage_ready),
    .out_valid(fab_rsp_valid),
    .out_ready(fab_rsp_taken),
    .out_data({fab_rsp_tag, fab_rsp_link})
  );

  crossbar_output #(
    .SOURCES(PARTITIONS),
    .WIDTH(WB_BITS)
  ) u_fab_wb (
    .clk(clk),
    .rst_n(path_rst_n),
    .scan_en(scan_en),
    .request(wb_hold_valid),
    .source_data(wb_data),
    .taken(wb_taken),
    .out_valid(fab_wb_valid),
    .out_ready(fab_wb_taken),
    .out_data({fab_wb_partition, fab_wb_tag, fab_wb_link})
  );

endmodule
