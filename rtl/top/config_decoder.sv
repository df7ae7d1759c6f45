// Configuration decoder

module config_decoder
  import ssu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic global_valid,
  input  logic owners_valid,
  input  logic commit_valid,
  input  logic [2:0] packet_partition,
  input  logic [OWNER_TABLE_BITS-1:0] packet_payload,
  input  logic apply,

  output logic pending,
  output logic dropped,
  output logic [15:0] active_weight,
  output logic [7:0] active_sweeps,
  output logic [3:0] active_extent,
  output logic [PARTITIONS-1:0][OWNER_TABLE_BITS-1:0] active_owner
);

  logic [15:0] pending_weight;
  logic [7:0] pending_sweeps;
  logic [3:0] pending_extent;
  logic global_written;
  logic [PARTITIONS-1:0] owners_written;
  logic set_complete;
  logic partition_valid;
  logic write_global;
  logic [PARTITIONS-1:0] write_owners;
  logic commit;
  logic apply_pending;
  logic locked;
  logic global_clk;
  logic active_global_clk;

  // A start in the same cycle is handled first, so the packet opens a new set
  assign apply_pending = apply & pending;
  assign locked = pending & ~apply;
  assign set_complete = global_written & (&owners_written);
  assign partition_valid = packet_partition < 3'(PARTITIONS);
  assign write_global = global_valid & ~locked & (packet_payload[23:16] != 8'd0);
  assign commit = commit_valid & ~locked & set_complete;

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_write
    assign write_owners[part] = owners_valid & ~locked & (packet_partition == part);
  end

  assign dropped = (global_valid & ~write_global)
                 | (owners_valid & (locked | ~partition_valid))
                 | (commit_valid & ~commit);

  // Set tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      global_written <= 1'b0;
      owners_written <= '0;
      pending <= 1'b0;
    end else begin
      if (commit) begin
        global_written <= 1'b0;
        owners_written <= '0;
        pending <= 1'b1;
      end else begin
        if (write_global) begin
          global_written <= 1'b1;
        end
        owners_written <= owners_written | write_owners;
        if (apply_pending) begin
          pending <= 1'b0;
        end
      end
    end
  end

  // Pending global fields
  clock_gate u_global_gate (
    .clk(clk),
    .enable(write_global || !rst_n),
    .test_enable(scan_en),
    .gated_clk(global_clk)
  );

  always_ff @(posedge global_clk) begin
    if (!rst_n) begin
      pending_weight <= '0;
      pending_sweeps <= '0;
      pending_extent <= '0;
    end else begin
      pending_weight <= packet_payload[15:0];
      pending_sweeps <= packet_payload[23:16];
      pending_extent <= packet_payload[27:24];
    end
  end

  // Active global fields, applied by an accepted start
  clock_gate u_active_global_gate (
    .clk(clk),
    .enable(apply_pending || !rst_n),
    .test_enable(scan_en),
    .gated_clk(active_global_clk)
  );

  always_ff @(posedge active_global_clk) begin
    if (!rst_n) begin
      active_weight <= '0;
      active_sweeps <= 8'd1;
      active_extent <= '0;
    end else begin
      active_weight <= pending_weight;
      active_sweeps <= pending_sweeps;
      active_extent <= pending_extent;
    end
  end

  // Owner tables, pending and active
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_owner
    logic pending_clk;
    logic active_clk;
    logic [OWNER_TABLE_BITS-1:0] pending_table;
    logic [OWNER_TABLE_BITS-1:0] active_table;

    clock_gate u_pending_gate (
      .clk(clk),
      .enable(write_owners[part] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (!rst_n) begin
        pending_table <= '0;
      end else begin
        pending_table <= packet_payload;
      end
    end

    // After reset every partition owns all of its neighbours
    clock_gate u_active_gate (
      .clk(clk),
      .enable(apply_pending || !rst_n),
      .test_enable(scan_en),
      .gated_clk(active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        active_table <= {NEIGHBOURS{OWNER_BITS'(part)}};
      end else begin
        active_table <= pending_table;
      end
    end

    assign active_owner[part] = active_table;
  end

endmodule
