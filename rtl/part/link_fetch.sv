// Operand link fetch

module link_fetch
  import ssu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic sweep_start,
  input  logic [3:0] extent,
  input  logic [59:0] owner_table,
  input  logic [2:0] part_id,
  input  logic [1:0] window_ready,
  output logic release_valid,
  output logic release_buffer,
  input  logic writeback_space,
  output logic writeback_reserve,
  output logic bank_request,
  output logic [1:0] bank_direction,
  output logic [7:0] bank_address,
  input  logic bank_grant,
  input  logic [3:0][LINK_BITS-1:0] bank_link,
  output logic halo_read,
  output logic halo_buffer,
  output logic [5:0] halo_entry,
  input  logic [9:0] halo_tag,
  input  logic [LINK_BITS-1:0] halo_link,
  output logic load_valid,
  input  logic load_ready,
  output logic [5:0] load_slot,
  output logic [LINK_BITS-1:0] load_link,
  output logic load_last,
  output logic [7:0] load_site,
  output logic finished,
  output logic writeback_wait,
  output logic tag_error
);

  localparam int OPERAND_BITS = LINK_BITS + 6 + 1 + 8;

  typedef struct packed {
    logic remote;
    logic buffer;
    logic last;
    logic [7:0] site;
    logic [5:0] slot;
    logic [1:0] direction;
    logic [7:0] address;
  } read_t;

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
  logic starting;

  logic [7:0] address;
  logic [4:0] neighbour;
  logic [2:0] owner;
  logic remote;
  read_t located;

  logic [1:0] issue_count;
  logic issue_valid;
  read_t issue;
  logic issue_take;
  logic room;

  logic stage_a_valid;
  logic stage_b_valid;
  logic stage_c_valid;
  read_t stage_a;
  read_t stage_b;
  read_t stage_c;
  logic [1:0] in_flight;

  logic [LINK_BITS-1:0] selected_link;
  logic [1:0] queue_count;
  logic [OPERAND_BITS-1:0] queue_head;

  // A site starts once its halo window is complete and four write-back
  // entries are reserved for its results.
  site_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_start(sweep_start),
    .extent(extent),
    .may_start(window_ready[buffer] && writeback_space),
    .advance(advance),
    .starting(starting),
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

  assign writeback_reserve = starting;
  assign writeback_wait = !active && !finished && window_ready[buffer] && !writeback_space;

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

  // located slots wait here for their read
  assign advance = issue_count != 2'd2;

  always_comb begin
    located.remote = remote;
    located.buffer = buffer;
    located.last = last_slot;
    located.site = site;
    located.slot = slot;
    located.direction = direction;
    located.address = address;
  end

  pair_queue #(
    .WIDTH($bits(read_t))
  ) u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(active && advance),
    .push_data(located),
    .pop(issue_take),
    .head_valid(issue_valid),
    .head_data(issue),
    .count(issue_count)
  );

  // Issue when the operand queue has room for every read in flight. Halo
  // reads always proceed, bank reads wait while a link load holds the bank.
  assign room = 3'(in_flight) + 3'(queue_count) < 3'd2;
  assign bank_request = issue_valid && !issue.remote && room;
  assign bank_direction = issue.direction;
  assign bank_address = issue.address;
  assign halo_read = issue_valid && issue.remote && room;
  assign halo_buffer = issue.buffer;
  assign halo_entry = issue.slot;
  assign issue_take = halo_read || (bank_request && bank_grant);

  // release the window once its last slot is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= issue_take && issue.last;
    end
  end

  always_ff @(posedge clk) begin
    release_buffer <= issue.buffer;
  end

  // read pipeline: address issue, SRAM access, output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else begin
      stage_a_valid <= issue_take;
      stage_b_valid <= stage_a_valid;
      stage_c_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_a <= issue;
    stage_b <= stage_a;
    stage_c <= stage_b;
  end

  assign in_flight = {1'b0, stage_a_valid} + {1'b0, stage_b_valid} + {1'b0, stage_c_valid};

  // bank and halo select
  assign selected_link = stage_c.remote ? halo_link : bank_link[stage_c.direction];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= stage_c_valid && stage_c.remote && halo_tag != {stage_c.address, stage_c.direction};
    end
  end

  // operand register
  pair_queue #(
    .WIDTH(OPERAND_BITS)
  ) u_operands (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stage_c_valid),
    .push_data({stage_c.site, stage_c.last, stage_c.slot, selected_link}),
    .pop(load_valid && load_ready),
    .head_valid(load_valid),
    .head_data(queue_head),
    .count(queue_count)
  );

  assign {load_site, load_last, load_slot, load_link} = queue_head;

endmodule
