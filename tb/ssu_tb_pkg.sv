// Testbench shared helpers

package ssu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ssu_pkg::*;

  // field store and case limits
  localparam int MAX_SUBLATTICES = 96;
  localparam int FIELD_LINES = MAX_SUBLATTICES * 256 * DIRECTIONS;
  localparam int PARTITION_LINKS = 256 * DIRECTIONS;

  // error bookkeeping
  int error_count = 0;
  int error_limit = 25;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // packet building
  function automatic logic [PACKET_BITS-1:0] make_packet(
    input logic [3:0] kind,
    input int partition,
    input int site,
    input int direction,
    input int slot,
    input int neighbour,
    input logic [LINK_BITS-1:0] payload
  );
    packet_header_t header;
    header = '0;
    header.kind = kind;
    header.partition = 3'(partition);
    header.site = 8'(site);
    header.direction = 2'(direction);
    header.slot = 7'(slot);
    header.neighbour = 5'(neighbour);
    return {header, payload};
  endfunction

  // Bits that a packet kind uses on fab_in (inbound) or on fab_out, from the packet table of the interface
  function automatic logic [PACKET_BITS-1:0] used_bits(input logic [3:0] kind, input bit inbound);
    packet_header_t header = '0;
    logic [LINK_BITS-1:0] payload = '0;
    header.kind = '1;
    case (kind)
      PKT_LINK_LOAD: begin
        if (inbound) begin
          header.partition = '1;
          header.site = '1;
          header.direction = '1;
          payload = '1;
        end
      end
      PKT_HALO_REQ: begin
        header.partition = '1;
        header.site = '1;
        header.direction = '1;
        header.slot = '1;
        if (!inbound) header.neighbour = '1;
      end
      PKT_HALO_RSP: begin
        header.partition = '1;
        header.site = '1;
        header.direction = '1;
        header.slot = '1;
        if (inbound) header.neighbour = '1;
        payload = '1;
      end
      PKT_SMEARED: begin
        if (!inbound) begin
          header.partition = '1;
          header.site = '1;
          header.direction = '1;
          payload = '1;
        end
      end
      PKT_SWEEP_DONE: begin
        if (!inbound) begin
          header.partition = '1;
          payload[7:0] = '1;
        end
      end
      PKT_CFG_GLOBAL: begin
        if (inbound) payload[27:0] = '1;
      end
      PKT_CFG_OWNERS: begin
        if (inbound) begin
          header.partition = '1;
          payload[OWNER_TABLE_BITS-1:0] = '1;
        end
      end
      default: ;
    endcase
    return {header, payload};
  endfunction

  function automatic packet_header_t header_of(input logic [PACKET_BITS-1:0] packet);
    return packet_header_t'(packet[PACKET_BITS-1:LINK_BITS]);
  endfunction

  function automatic string kind_name(input logic [3:0] kind);
    case (kind)
      PKT_LINK_LOAD: return "LINK_LOAD";
      PKT_HALO_REQ: return "HALO_REQ";
      PKT_HALO_RSP: return "HALO_RSP";
      PKT_SMEARED: return "SMEARED";
      PKT_SWEEP_DONE: return "SWEEP_DONE";
      PKT_CFG_GLOBAL: return "CFG_GLOBAL";
      PKT_CFG_OWNERS: return "CFG_OWNERS";
      PKT_CFG_COMMIT: return "CFG_COMMIT";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  // geometry
  function automatic int extent_of(input logic [3:0] extent, input int mu);
    return extent[mu] ? 4 : 2;
  endfunction

  function automatic bit site_is_valid(input logic [3:0] extent, input int site);
    for (int mu = 0; mu < 4; mu++) begin
      if (((site >> (2 * mu)) & 3) >= extent_of(extent, mu)) return 0;
    end
    return 1;
  endfunction

  function automatic int field_line(input int sublattice, input int site, input int direction);
    return (sublattice * 256 + site) * DIRECTIONS + direction;
  endfunction

endpackage
