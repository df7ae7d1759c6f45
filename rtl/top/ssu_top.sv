// Avellino-SSU top

module ssu_top
  import ssu_pkg::*;
(
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,

  input  logic fab_in_valid,
  output logic fab_in_ready,
  input  logic [PACKET_BITS-1:0] fab_in_data,
  output logic fab_out_valid,
  input  logic fab_out_ready,
  output logic [PACKET_BITS-1:0] fab_out_data,

  input  logic seq_start,
  output logic seq_sweep_done,
  output logic seq_busy,
  output logic seq_error,
  output logic [7:0] seq_status,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int QUEUE_BITS = 17;
  localparam int RESET_COPIES = 6;
  localparam int RESET_DECODER = 0;
  localparam int RESET_SOURCES = 1;
  localparam int RESET_TARGETS = 2;
  localparam int RESET_PATHS = 3;
  localparam int RESET_CONTROL = 4;
  localparam int RESET_PARTS = 5;

  logic source_rst_n;
  logic pin_rst_n;
  logic [RESET_COPIES-1:0] core_reset_n;
  logic error_reset_n;
  logic abort_n;

  logic core_in_valid;
  logic core_in_ready;
  logic [PACKET_BITS-1:0] core_in_data;
  logic core_out_valid;
  logic core_out_ready;
  logic [PACKET_BITS-1:0] core_out_data;

  logic reload_open;
  logic apply;
  logic config_pending;
  logic config_dropped;
  logic packet_dropped;
  logic [15:0] active_weight;
  logic [7:0] active_sweeps;
  logic [3:0] active_extent;
  logic [PARTITIONS-1:0][OWNER_TABLE_BITS-1:0] active_owner;

  logic fab_data_valid;
  logic [2:0] fab_data_partition;
  logic [IN_TAG_BITS-1:0] fab_data_tag;
  logic [LINK_BITS-1:0] fab_data_link;
  logic fab_data_taken;
  logic [PARTITIONS-1:0] queue_valid;
  logic [PARTITIONS-1:0][QUEUE_BITS-1:0] queue_data;
  logic [PARTITIONS-1:0] queue_pop;

  logic fab_req_valid;
  logic fab_req_taken;
  logic [HALO_TAG_BITS-1:0] fab_req_tag;
  logic fab_rsp_valid;
  logic fab_rsp_taken;
  logic [HALO_TAG_BITS-1:0] fab_rsp_tag;
  logic [LINK_BITS-1:0] fab_rsp_link;
  logic fab_wb_valid;
  logic fab_wb_taken;
  logic [2:0] fab_wb_partition;
  logic [WB_TAG_BITS-1:0] fab_wb_tag;
  logic [LINK_BITS-1:0] fab_wb_link;

  logic start_request;
  logic part_start;
  logic done_valid;
  logic done_taken;
  logic [7:0] done_count;
  logic sweep_done;
  logic busy;
  logic sweeping;

  logic [PARTITIONS-1:0] part_loaded;
  logic [PARTITIONS-1:0] part_done;
  logic [PARTITIONS-1:0] part_busy;
  logic [PARTITIONS-1:0][7:0] part_status;
  logic [7:0] part_status_any;

  logic [PARTITIONS-1:0] part_rst_n;
  logic [PARTITIONS-1:0][2:0] ctl_part_id;
  logic [PARTITIONS-1:0][3:0] ctl_extent;
  logic [PARTITIONS-1:0][15:0] ctl_weight;
  logic [PARTITIONS-1:0] ctl_start;
  logic [PARTITIONS-1:0] ctl_loaded;
  logic [PARTITIONS-1:0] ctl_done;
  logic [PARTITIONS-1:0] ctl_busy;
  logic [PARTITIONS-1:0][7:0] ctl_status;

  logic [PARTITIONS-1:0] xb_req_out_valid;
  logic [PARTITIONS-1:0] xb_req_out_ready;
  logic [PARTITIONS-1:0][HALO_TAG_BITS-1:0] xb_req_out_tag;
  logic [PARTITIONS-1:0] xb_req_in_valid;
  logic [PARTITIONS-1:0] xb_req_in_ready;
  logic [PARTITIONS-1:0][HALO_TAG_BITS-1:0] xb_req_in_tag;
  logic [PARTITIONS-1:0] xb_rsp_out_valid;
  logic [PARTITIONS-1:0] xb_rsp_out_ready;
  logic [PARTITIONS-1:0][HALO_TAG_BITS-1:0] xb_rsp_out_tag;
  logic [PARTITIONS-1:0][LINK_BITS-1:0] xb_rsp_out_link;
  logic [PARTITIONS-1:0] xb_in_valid;
  logic [PARTITIONS-1:0] xb_in_ready;
  logic [PARTITIONS-1:0][IN_TAG_BITS-1:0] xb_in_tag;
  logic [PARTITIONS-1:0][LINK_BITS-1:0] xb_in_link;
  logic [PARTITIONS-1:0] xb_wb_out_valid;
  logic [PARTITIONS-1:0] xb_wb_out_ready;
  logic [PARTITIONS-1:0][WB_TAG_BITS-1:0] xb_wb_out_tag;
  logic [PARTITIONS-1:0][LINK_BITS-1:0] xb_wb_out_link;

  // Resets
  core_reset #(.COPIES(RESET_COPIES)) u_core_reset (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .source_rst_n(source_rst_n),
    .pin_rst_n(pin_rst_n),
    .logic_rst_n(core_reset_n),
    .error_rst_n(error_reset_n),
    .abort_n(abort_n)
  );

  // Fabric registers and clock crossing
  fabric_port u_fabric_port (
    .fabric_clk(fabric_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_data(fab_out_data),
    .core_in_valid(core_in_valid),
    .core_in_ready(core_in_ready),
    .core_in_data(core_in_data),
    .core_out_valid(core_out_valid),
    .core_out_ready(core_out_ready),
    .core_out_data(core_out_data)
  );

  // Incoming packets and configuration
  packet_decoder #(.QUEUE_BITS(QUEUE_BITS)) u_decoder (
    .clk(core_clk),
    .rst_n(core_reset_n[RESET_DECODER]),
    .scan_en(scan_en),
    .in_valid(core_in_valid),
    .in_ready(core_in_ready),
    .in_data(core_in_data),
    .reload_open(reload_open),
    .apply(apply),
    .config_pending(config_pending),
    .config_dropped(config_dropped),
    .packet_dropped(packet_dropped),
    .active_weight(active_weight),
    .active_sweeps(active_sweeps),
    .active_extent(active_extent),
    .active_owner(active_owner),
    .data_valid(fab_data_valid),
    .data_partition(fab_data_partition),
    .data_tag(fab_data_tag),
    .data_link(fab_data_link),
    .data_taken(fab_data_taken),
    .queue_valid(queue_valid),
    .queue_data(queue_data),
    .queue_pop(queue_pop)
  );

  // Crossbar
  halo_crossbar #(.QUEUE_BITS(QUEUE_BITS)) u_crossbar (
    .clk(core_clk),
    .source_rst_n(core_reset_n[RESET_SOURCES]),
    .target_rst_n(core_reset_n[RESET_TARGETS]),
    .path_rst_n(core_reset_n[RESET_PATHS]),
    .scan_en(scan_en),
    .req_out_valid(xb_req_out_valid),
    .req_out_ready(xb_req_out_ready),
    .req_out_tag(xb_req_out_tag),
    .req_in_valid(xb_req_in_valid),
    .req_in_ready(xb_req_in_ready),
    .req_in_tag(xb_req_in_tag),
    .rsp_out_valid(xb_rsp_out_valid),
    .rsp_out_ready(xb_rsp_out_ready),
    .rsp_out_tag(xb_rsp_out_tag),
    .rsp_out_link(xb_rsp_out_link),
    .in_valid(xb_in_valid),
    .in_ready(xb_in_ready),
    .in_tag(xb_in_tag),
    .in_link(xb_in_link),
    .wb_out_valid(xb_wb_out_valid),
    .wb_out_ready(xb_wb_out_ready),
    .wb_out_tag(xb_wb_out_tag),
    .wb_out_link(xb_wb_out_link),
    .fab_data_valid(fab_data_valid),
    .fab_data_partition(fab_data_partition),
    .fab_data_tag(fab_data_tag),
    .fab_data_link(fab_data_link),
    .fab_data_taken(fab_data_taken),
    .queue_valid(queue_valid),
    .queue_data(queue_data),
    .queue_pop(queue_pop),
    .fab_req_valid(fab_req_valid),
    .fab_req_taken(fab_req_taken),
    .fab_req_tag(fab_req_tag),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_taken(fab_rsp_taken),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_link(fab_rsp_link),
    .fab_wb_valid(fab_wb_valid),
    .fab_wb_taken(fab_wb_taken),
    .fab_wb_partition(fab_wb_partition),
    .fab_wb_tag(fab_wb_tag),
    .fab_wb_link(fab_wb_link)
  );

  // Outgoing packets
  packet_encoder u_encoder (
    .clk(core_clk),
    .rst_n(core_reset_n[RESET_PATHS]),
    .wb_valid(fab_wb_valid),
    .wb_taken(fab_wb_taken),
    .wb_partition(fab_wb_partition),
    .wb_tag(fab_wb_tag),
    .wb_link(fab_wb_link),
    .req_valid(fab_req_valid),
    .req_taken(fab_req_taken),
    .req_tag(fab_req_tag),
    .rsp_valid(fab_rsp_valid),
    .rsp_taken(fab_rsp_taken),
    .rsp_tag(fab_rsp_tag),
    .rsp_link(fab_rsp_link),
    .done_valid(done_valid),
    .done_taken(done_taken),
    .done_count(done_count),
    .out_valid(core_out_valid),
    .out_ready(core_out_ready),
    .out_data(core_out_data)
  );

  // Sweep barrier
  sweep_barrier u_barrier (
    .clk(core_clk),
    .rst_n(core_reset_n[RESET_CONTROL]),
    .start_request(start_request),
    .active_sweeps(active_sweeps),
    .active_extent(active_extent),
    .all_loaded(&part_loaded),
    .all_done(&part_done),
    .any_busy(|part_busy),
    .smeared_pushed(fab_wb_taken),
    .done_pushed(done_taken),
    .apply(apply),
    .part_start(part_start),
    .done_valid(done_valid),
    .done_count(done_count),
    .sweep_done(sweep_done),
    .busy(busy),
    .sweeping(sweeping),
    .reload_open(reload_open)
  );

  // Sequencer port
  always_comb begin
    part_status_any = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      part_status_any = part_status_any | part_status[part];
    end
  end

  sequencer_port u_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n[RESET_CONTROL]),
    .error_rst_n(error_reset_n),
    .abort_n(abort_n),
    .seq_start(seq_start),
    .seq_sweep_done(seq_sweep_done),
    .seq_busy(seq_busy),
    .seq_error(seq_error),
    .seq_status(seq_status),
    .start_request(start_request),
    .apply(apply),
    .sweep_done(sweep_done),
    .busy(busy),
    .sweeping(sweeping),
    .reload_open(reload_open),
    .config_pending(config_pending),
    .all_loaded(&part_loaded),
    .part_status(part_status_any),
    .config_dropped(config_dropped),
    .packet_dropped(packet_dropped)
  );

  // Partition control registers
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_control
    partition_control #(.PARTITION(part)) u_control (
      .clk(core_clk),
      .rst_n(core_reset_n[RESET_PARTS]),
      .source_rst_n(source_rst_n),
      .pin_rst_n(pin_rst_n),
      .scan_mode(scan_mode),
      .weight(active_weight),
      .extent(active_extent),
      .start(part_start),
      .loaded(part_loaded[part]),
      .done(part_done[part]),
      .busy(part_busy[part]),
      .status(part_status[part]),
      .part_rst_n(part_rst_n[part]),
      .ctl_part_id(ctl_part_id[part]),
      .ctl_extent(ctl_extent[part]),
      .ctl_weight(ctl_weight[part]),
      .ctl_start(ctl_start[part]),
      .ctl_loaded(ctl_loaded[part]),
      .ctl_done(ctl_done[part]),
      .ctl_busy(ctl_busy[part]),
      .ctl_status(ctl_status[part])
    );
  end

  // The top's own chains are inserted by the flow
  assign scan_out[TOP_SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS] = '0;

  // Partition 0
  ssu_part u_part0 (
    .core_clk(core_clk),
    .part_rst_n(part_rst_n[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .xb_req_out_valid(xb_req_out_valid[0]),
    .xb_req_out_ready(xb_req_out_ready[0]),
    .xb_req_out_tag(xb_req_out_tag[0]),
    .xb_req_in_valid(xb_req_in_valid[0]),
    .xb_req_in_ready(xb_req_in_ready[0]),
    .xb_req_in_tag(xb_req_in_tag[0]),
    .xb_rsp_out_valid(xb_rsp_out_valid[0]),
    .xb_rsp_out_ready(xb_rsp_out_ready[0]),
    .xb_rsp_out_tag(xb_rsp_out_tag[0]),
    .xb_rsp_out_link(xb_rsp_out_link[0]),
    .xb_in_valid(xb_in_valid[0]),
    .xb_in_ready(xb_in_ready[0]),
    .xb_in_tag(xb_in_tag[0]),
    .xb_in_link(xb_in_link[0]),
    .xb_wb_out_valid(xb_wb_out_valid[0]),
    .xb_wb_out_ready(xb_wb_out_ready[0]),
    .xb_wb_out_tag(xb_wb_out_tag[0]),
    .xb_wb_out_link(xb_wb_out_link[0]),
    .ctl_part_id(ctl_part_id[0]),
    .ctl_extent(ctl_extent[0]),
    .ctl_weight(ctl_weight[0]),
    .ctl_owner(active_owner[0]),
    .ctl_start(ctl_start[0]),
    .ctl_loaded(ctl_loaded[0]),
    .ctl_done(ctl_done[0]),
    .ctl_busy(ctl_busy[0]),
    .ctl_status(ctl_status[0])
  );

  // Partition 1
  ssu_part u_part1 (
    .core_clk(core_clk),
    .part_rst_n(part_rst_n[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .xb_req_out_valid(xb_req_out_valid[1]),
    .xb_req_out_ready(xb_req_out_ready[1]),
    .xb_req_out_tag(xb_req_out_tag[1]),
    .xb_req_in_valid(xb_req_in_valid[1]),
    .xb_req_in_ready(xb_req_in_ready[1]),
    .xb_req_in_tag(xb_req_in_tag[1]),
    .xb_rsp_out_valid(xb_rsp_out_valid[1]),
    .xb_rsp_out_ready(xb_rsp_out_ready[1]),
    .xb_rsp_out_tag(xb_rsp_out_tag[1]),
    .xb_rsp_out_link(xb_rsp_out_link[1]),
    .xb_in_valid(xb_in_valid[1]),
    .xb_in_ready(xb_in_ready[1]),
    .xb_in_tag(xb_in_tag[1]),
    .xb_in_link(xb_in_link[1]),
    .xb_wb_out_valid(xb_wb_out_valid[1]),
    .xb_wb_out_ready(xb_wb_out_ready[1]),
    .xb_wb_out_tag(xb_wb_out_tag[1]),
    .xb_wb_out_link(xb_wb_out_link[1]),
    .ctl_part_id(ctl_part_id[1]),
    .ctl_extent(ctl_extent[1]),
    .ctl_weight(ctl_weight[1]),
    .ctl_owner(active_owner[1]),
    .ctl_start(ctl_start[1]),
    .ctl_loaded(ctl_loaded[1]),
    .ctl_done(ctl_done[1]),
    .ctl_busy(ctl_busy[1]),
    .ctl_status(ctl_status[1])
  );

  // Partition 2
  ssu_part u_part2 (
    .core_clk(core_clk),
    .part_rst_n(part_rst_n[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .xb_req_out_valid(xb_req_out_valid[2]),
    .xb_req_out_ready(xb_req_out_ready[2]),
    .xb_req_out_tag(xb_req_out_tag[2]),
    .xb_req_in_valid(xb_req_in_valid[2]),
    .xb_req_in_ready(xb_req_in_ready[2]),
    .xb_req_in_tag(xb_req_in_tag[2]),
    .xb_rsp_out_valid(xb_rsp_out_valid[2]),
    .xb_rsp_out_ready(xb_rsp_out_ready[2]),
    .xb_rsp_out_tag(xb_rsp_out_tag[2]),
    .xb_rsp_out_link(xb_rsp_out_link[2]),
    .xb_in_valid(xb_in_valid[2]),
    .xb_in_ready(xb_in_ready[2]),
    .xb_in_tag(xb_in_tag[2]),
    .xb_in_link(xb_in_link[2]),
    .xb_wb_out_valid(xb_wb_out_valid[2]),
    .xb_wb_out_ready(xb_wb_out_ready[2]),
    .xb_wb_out_tag(xb_wb_out_tag[2]),
    .xb_wb_out_link(xb_wb_out_link[2]),
    .ctl_part_id(ctl_part_id[2]),
    .ctl_extent(ctl_extent[2]),
    .ctl_weight(ctl_weight[2]),
    .ctl_owner(active_owner[2]),
    .ctl_start(ctl_start[2]),
    .ctl_loaded(ctl_loaded[2]),
    .ctl_done(ctl_done[2]),
    .ctl_busy(ctl_busy[2]),
    .ctl_status(ctl_status[2])
  );

  // Partition 3
  ssu_part u_part3 (
    .core_clk(core_clk),
    .part_rst_n(part_rst_n[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .xb_req_out_valid(xb_req_out_valid[3]),
    .xb_req_out_ready(xb_req_out_ready[3]),
    .xb_req_out_tag(xb_req_out_tag[3]),
    .xb_req_in_valid(xb_req_in_valid[3]),
    .xb_req_in_ready(xb_req_in_ready[3]),
    .xb_req_in_tag(xb_req_in_tag[3]),
    .xb_rsp_out_valid(xb_rsp_out_valid[3]),
    .xb_rsp_out_ready(xb_rsp_out_ready[3]),
    .xb_rsp_out_tag(xb_rsp_out_tag[3]),
    .xb_rsp_out_link(xb_rsp_out_link[3]),
    .xb_in_valid(xb_in_valid[3]),
    .xb_in_ready(xb_in_ready[3]),
    .xb_in_tag(xb_in_tag[3]),
    .xb_in_link(xb_in_link[3]),
    .xb_wb_out_valid(xb_wb_out_valid[3]),
    .xb_wb_out_ready(xb_wb_out_ready[3]),
    .xb_wb_out_tag(xb_wb_out_tag[3]),
    .xb_wb_out_link(xb_wb_out_link[3]),
    .ctl_part_id(ctl_part_id[3]),
    .ctl_extent(ctl_extent[3]),
    .ctl_weight(ctl_weight[3]),
    .ctl_owner(active_owner[3]),
    .ctl_start(ctl_start[3]),
    .ctl_loaded(ctl_loaded[3]),
    .ctl_done(ctl_done[3]),
    .ctl_busy(ctl_busy[3]),
    .ctl_status(ctl_status[3])
  );

  // Partition 4
  ssu_part u_part4 (
    .core_clk(core_clk),
    .part_rst_n(part_rst_n[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .xb_req_out_valid(xb_req_out_valid[4]),
    .xb_req_out_ready(xb_req_out_ready[4]),
    .xb_req_out_tag(xb_req_out_tag[4]),
    .xb_req_in_valid(xb_req_in_valid[4]),
    .xb_req_in_ready(xb_req_in_ready[4]),
    .xb_req_in_tag(xb_req_in_tag[4]),
    .xb_rsp_out_valid(xb_rsp_out_valid[4]),
    .xb_rsp_out_ready(xb_rsp_out_ready[4]),
    .xb_rsp_out_tag(xb_rsp_out_tag[4]),
    .xb_rsp_out_link(xb_rsp_out_link[4]),
    .xb_in_valid(xb_in_valid[4]),
    .xb_in_ready(xb_in_ready[4]),
    .xb_in_tag(xb_in_tag[4]),
    .xb_in_link(xb_in_link[4]),
    .xb_wb_out_valid(xb_wb_out_valid[4]),
    .xb_wb_out_ready(xb_wb_out_ready[4]),
    .xb_wb_out_tag(xb_wb_out_tag[4]),
    .xb_wb_out_link(xb_wb_out_link[4]),
    .ctl_part_id(ctl_part_id[4]),
    .ctl_extent(ctl_extent[4]),
    .ctl_weight(ctl_weight[4]),
    .ctl_owner(active_owner[4]),
    .ctl_start(ctl_start[4]),
    .ctl_loaded(ctl_loaded[4]),
    .ctl_done(ctl_done[4]),
    .ctl_busy(ctl_busy[4]),
    .ctl_status(ctl_status[4])
  );

  // Partition 5
  ssu_part u_part5 (
    .core_clk(core_clk),
    .part_rst_n(part_rst_n[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40]),
    .xb_req_out_valid(xb_req_out_valid[5]),
    .xb_req_out_ready(xb_req_out_ready[5]),
    .xb_req_out_tag(xb_req_out_tag[5]),
    .xb_req_in_valid(xb_req_in_valid[5]),
    .xb_req_in_ready(xb_req_in_ready[5]),
    .xb_req_in_tag(xb_req_in_tag[5]),
    .xb_rsp_out_valid(xb_rsp_out_valid[5]),
    .xb_rsp_out_ready(xb_rsp_out_ready[5]),
    .xb_rsp_out_tag(xb_rsp_out_tag[5]),
    .xb_rsp_out_link(xb_rsp_out_link[5]),
    .xb_in_valid(xb_in_valid[5]),
    .xb_in_ready(xb_in_ready[5]),
    .xb_in_tag(xb_in_tag[5]),
    .xb_in_link(xb_in_link[5]),
    .xb_wb_out_valid(xb_wb_out_valid[5]),
    .xb_wb_out_ready(xb_wb_out_ready[5]),
    .xb_wb_out_tag(xb_wb_out_tag[5]),
    .xb_wb_out_link(xb_wb_out_link[5]),
    .ctl_part_id(ctl_part_id[5]),
    .ctl_extent(ctl_extent[5]),
    .ctl_weight(ctl_weight[5]),
    .ctl_owner(active_owner[5]),
    .ctl_start(ctl_start[5]),
    .ctl_loaded(ctl_loaded[5]),
    .ctl_done(ctl_done[5]),
    .ctl_busy(ctl_busy[5]),
    .ctl_status(ctl_status[5])
  );

endmodule
