// Avellino-SSU shared definitions

package ssu_pkg;

  // lattice and link storage
  localparam int LINK_BITS = 192;
  localparam int ELEMENT_BITS = 16;
  localparam int SITE_BITS = 8;
  localparam int DIRECTIONS = 4;
  localparam int SITE_LINKS = 44;

  // partitions and neighbours
  localparam int PARTITIONS = 6;
  localparam int OWNER_BITS = 3;
  localparam logic [2:0] OWNER_FABRIC = 3'd6;
  localparam int NEIGHBOURS = 20;
  localparam int OWNER_TABLE_BITS = NEIGHBOURS * OWNER_BITS;

  // halo buffers: bit 6 selects the buffer, bits 5:0 the entry
  localparam int SLOT_BITS = 7;

  // scan
  localparam int PART_SCAN_CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 6;
  localparam int TOP_FABRIC_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = PARTITIONS * PART_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS;

  // fabric packets
  localparam int PACKET_BITS = 256;
  localparam int HEADER_BITS = 64;

  typedef enum logic [3:0] {
    PKT_LINK_LOAD = 4'd1,
    PKT_HALO_REQ = 4'd2,
    PKT_HALO_RSP = 4'd3,
    PKT_SMEARED = 4'd4,
    PKT_SWEEP_DONE = 4'd5,
    PKT_CFG_GLOBAL = 4'd6,
    PKT_CFG_OWNERS = 4'd7,
    PKT_CFG_COMMIT = 4'd8
  } packet_type_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [2:0] partition;
    logic [7:0] site;
    logic [1:0] direction;
    logic [6:0] slot;
    logic [4:0] neighbour;
    logic [34:0] reserved;
  } packet_header_t;

  // crossbar tags
  typedef struct packed {
    logic [2:0] owner;
    logic [2:0] requester;
    logic [4:0] neighbour;
    logic [7:0] site;
    logic [1:0] direction;
    logic [6:0] slot;
  } halo_tag_t;

  typedef struct packed {
    logic load;
    logic [7:0] site;
    logic [1:0] direction;
    logic [6:0] slot;
  } in_tag_t;

  typedef struct packed {
    logic [7:0] site;
    logic [1:0] direction;
  } wb_tag_t;

  localparam int HALO_TAG_BITS = 28;
  localparam int IN_TAG_BITS = 18;
  localparam int WB_TAG_BITS = 10;

endpackage
