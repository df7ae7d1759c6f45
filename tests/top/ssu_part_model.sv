// Partition stand-in for the unit bench

module ssu_part
  import ssu_pkg::*;
  import part_model_pkg::*;
(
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

  logic [LINK_BITS-1:0] bank [256][4];
  int load_count;
  bit field_valid;
  bit running;
  bit done;
  int links;
  int next_request;
  int next_emit;
  int sent;
  logic [2:0] id;

  bit slot_pending [64];
  bit slot_arrived [64];
  logic [7:0] slot_site [64];
  logic [1:0] slot_direction [64];
  logic [LINK_BITS-1:0] slot_link [64];

  halo_tag_t serve_queue [$];
  logic [WB_TAG_BITS+LINK_BITS-1:0] writeback_queue [$];

  bit req_valid;
  halo_tag_t req_tag;
  bit rsp_valid;
  halo_tag_t rsp_tag;
  logic [LINK_BITS-1:0] rsp_link;
  bit wb_valid;
  wb_tag_t wb_tag;
  logic [LINK_BITS-1:0] wb_link;
  bit in_ready;
  bit req_in_ready;
  bit reset_seen = 0;

  assign scan_out = '0;
  assign ctl_status = '0;

  function automatic bit coin(int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(posedge core_clk) begin
    in_tag_t in_fields;
    halo_tag_t request_in;
    halo_tag_t served;
    logic [7:0] site;
    logic [1:0] direction;
    int neighbour;
    int slot;
    logic [2:0] owner;

    id = ctl_part_id;
    if (!part_rst_n || !reset_seen) begin
      reset_seen = reset_seen | !part_rst_n;
      load_count = 0;
      field_valid = 0;
      running = 0;
      done = 0;
      links = 0;
      next_request = 0;
      next_emit = 0;
      sent = 0;
      for (int entry = 0; entry < 64; entry++) begin
        slot_pending[entry] = 0;
        slot_arrived[entry] = 0;
      end
      serve_queue.delete();
      writeback_queue.delete();
      req_valid = 0;
      rsp_valid = 0;
      wb_valid = 0;
      in_ready = 0;
      req_in_ready = 0;
    end else begin
      // Finish the transfers of this edge
      if (xb_in_valid && in_ready) begin
        in_fields = xb_in_tag;
        if (in_fields.load) begin
          if (running) model_error($sformatf("partition %0d: link load during a sweep", id));
          if (!site_valid(ctl_extent, in_fields.site)) model_error($sformatf("partition %0d: load of invalid site %0d", id, in_fields.site));
          bank[in_fields.site][in_fields.direction] = xb_in_link;
          if (load_count == 0) field_valid = 0;
          load_count++;
          loads_taken[id]++;
          if (load_count == 4 * site_count(ctl_extent)) field_valid = 1;
        end else begin
          slot = int'(in_fields.slot[5:0]);
          if (!slot_pending[slot] || slot_arrived[slot]) begin
            model_error($sformatf("partition %0d: unexpected halo response for slot %0d", id, slot));
          end else if (slot_site[slot] != in_fields.site || slot_direction[slot] != in_fields.direction) begin
            model_error($sformatf("partition %0d: response for slot %0d names site %0d direction %0d", id, slot, in_fields.site, in_fields.direction));
          end
          slot_arrived[slot] = 1;
          slot_link[slot] = xb_in_link;
          halo_delivered[id]++;
        end
      end

      if (xb_req_in_valid && req_in_ready) begin
        request_in = xb_req_in_tag;
        if (request_in.owner != id) model_error($sformatf("partition %0d: request for owner %0d", id, request_in.owner));
        serve_queue.push_back(request_in);
      end

      if (rsp_valid && xb_rsp_out_ready) begin
        rsp_valid = 0;
        requests_served[id]++;
      end

      if (req_valid && xb_req_out_ready) begin
        req_valid = 0;
      end

      if (wb_valid && xb_wb_out_ready) begin
        wb_valid = 0;
        sent++;
        if (sent == links) begin
          running = 0;
          done = 1;
        end
      end

      // Start a sweep
      if (ctl_start) begin
        if (load_count != 4 * site_count(ctl_extent)) model_error($sformatf("partition %0d: started while not loaded", id));
        running = 1;
        done = 0;
        load_count = 0;
        links = 4 * site_count(ctl_extent);
        next_request = 0;
        next_emit = 0;
        sent = 0;
      end

      // Answer requests from the banks while they hold the field
      if (!rsp_valid && field_valid && serve_queue.size() > 0 && coin(100 - stall_percent)) begin
        served = serve_queue.pop_front();
        rsp_valid = 1;
        rsp_tag = served;
        rsp_link = bank[served.site][served.direction];
      end

      // Request the halo link of the next link
      if (running && !req_valid && next_request < links && next_request - next_emit < request_window) begin
        site = site_at(ctl_extent, next_request / 4);
        direction = 2'(next_request % 4);
        neighbour = neighbour_of(int'(id), next_request);
        owner = ctl_owner[3*neighbour +: 3];
        slot = next_request % 64;
        slot_pending[slot] = 1;
        slot_arrived[slot] = 0;
        slot_site[slot] = site;
        slot_direction[slot] = direction;
        req_tag.owner = owner;
        req_tag.requester = id;
        req_tag.neighbour = 5'(neighbour);
        req_tag.site = site;
        req_tag.direction = direction;
        req_tag.slot = 7'(slot);
        req_valid = 1;
        next_request++;
      end

      // Smear in order once the halo link is in
      slot = next_emit % 64;
      if (running && next_emit < next_request && slot_arrived[slot] && writeback_queue.size() < writeback_depth) begin
        site = site_at(ctl_extent, next_emit / 4);
        direction = 2'(next_emit % 4);
        writeback_queue.push_back({site, direction, bank[site][direction] ^ slot_link[slot] ^ {12{ctl_weight}}});
        slot_pending[slot] = 0;
        slot_arrived[slot] = 0;
        next_emit++;
      end

      if (!wb_valid && writeback_queue.size() > 0 && coin(100 - stall_percent)) begin
        {wb_tag, wb_link} = writeback_queue.pop_front();
        wb_valid = 1;
      end

      in_ready = coin(100 - stall_percent);
      req_in_ready = serve_queue.size() < 2;
    end

    // Registered ports
    xb_in_ready <= in_ready;
    xb_req_in_ready <= req_in_ready;
    xb_req_out_valid <= req_valid;
    xb_req_out_tag <= req_tag;
    xb_rsp_out_valid <= rsp_valid;
    xb_rsp_out_tag <= rsp_tag;
    xb_rsp_out_link <= rsp_link;
    xb_wb_out_valid <= wb_valid;
    xb_wb_out_tag <= wb_tag;
    xb_wb_out_link <= wb_link;
    ctl_loaded <= part_rst_n && load_count == 4 * site_count(ctl_extent);
    ctl_done <= part_rst_n && done;
    ctl_busy <= part_rst_n && running;
  end

endmodule
