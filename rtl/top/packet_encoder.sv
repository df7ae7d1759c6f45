// Fabric packet encoder

module packet_encoder
  import ssu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic wb_valid,
  output logic wb_taken,
  input  logic [2:0] wb_partition,
  input  logic [WB_TAG_BITS-1:0] wb_tag,
  input  logic [LINK_BITS-1:0] wb_link,

  input  logic req_valid,
  output logic req_taken,
  input  logic [HALO_TAG_BITS-1:0] req_tag,

  input  logic rsp_valid,
  output logic rsp_taken,
  input  logic [HALO_TAG_BITS-1:0] rsp_tag,
  input  logic [LINK_BITS-1:0] rsp_link,

  input  logic done_valid,
  output logic done_taken,
  input  logic [7:0] done_count,

  output logic out_valid,
  input  logic out_ready,
  output logic [PACKET_BITS-1:0] out_data
);

  localparam int KINDS = 4;

  logic [KINDS-1:0] request;
  logic [KINDS-1:0] grant;
  logic [KINDS-1:0][PACKET_BITS-1:0] packet;
  packet_header_t smeared_header;
  packet_header_t request_header;
  packet_header_t response_header;
  packet_header_t done_header;
  wb_tag_t smeared;
  halo_tag_t request_fields;
  halo_tag_t response_fields;

  assign smeared = wb_tag;
  assign request_fields = req_tag;
  assign response_fields = rsp_tag;

  // Smeared link
  always_comb begin
    smeared_header = '0;
    smeared_header.kind = PKT_SMEARED;
    smeared_header.partition = wb_partition;
    smeared_header.site = smeared.site;
    smeared_header.direction = smeared.direction;
  end

  // Halo request from a partition
  always_comb begin
    request_header = '0;
    request_header.kind = PKT_HALO_REQ;
    request_header.partition = request_fields.requester;
    request_header.site = request_fields.site;
    request_header.direction = request_fields.direction;
    request_header.slot = request_fields.slot;
    request_header.neighbour = request_fields.neighbour;
  end

  // Halo response to the fabric
  always_comb begin
    response_header = '0;
    response_header.kind = PKT_HALO_RSP;
    response_header.partition = response_fields.owner;
    response_header.site = response_fields.site;
    response_header.direction = response_fields.direction;
    response_header.slot = response_fields.slot;
  end

  // Sweep done
  always_comb begin
    done_header = '0;
    done_header.kind = PKT_SWEEP_DONE;
  end

  assign packet[0] = {smeared_header, wb_link};
  assign packet[1] = {request_header, {LINK_BITS{1'b0}}};
  assign packet[2] = {response_header, rsp_link};
  assign packet[3] = {done_header, {(LINK_BITS-8){1'b0}}, done_count};
  assign request = {done_valid, rsp_valid, req_valid, wb_valid};

  // Arbitrate straight into the FIFO, whose entries are the register stage
  round_robin #(.REQUESTERS(KINDS)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(out_ready),
    .grant(grant)
  );

  assign wb_taken = grant[0] & out_ready;
  assign req_taken = grant[1] & out_ready;
  assign rsp_taken = grant[2] & out_ready;
  assign done_taken = grant[3] & out_ready;
  assign out_valid = |request;

  always_comb begin
    out_data = '0;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (grant[kind]) begin
        out_data = out_data | packet[kind];
      end
    end
  end

endmodule
