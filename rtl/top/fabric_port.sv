// Fabric port

module fabric_port
  import ssu_pkg::*;
(
  input  logic fabric_clk,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic scan_mode,
  input  logic scan_en,

  input  logic fab_in_valid,
  output logic fab_in_ready,
  input  logic [PACKET_BITS-1:0] fab_in_data,
  output logic fab_out_valid,
  input  logic fab_out_ready,
  output logic [PACKET_BITS-1:0] fab_out_data,

  output logic core_in_valid,
  input  logic core_in_ready,
  output logic [PACKET_BITS-1:0] core_in_data,
  input  logic core_out_valid,
  output logic core_out_ready,
  input  logic [PACKET_BITS-1:0] core_out_data
);

  localparam int ADDRESS_BITS = 3;
  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic fifo_pin_rst_n;
  logic in_peer_active;
  logic [ADDRESS_BITS:0] in_count;
  logic in_valid_q;
  logic [PACKET_BITS-1:0] in_data_q;
  logic in_ready_q;
  logic in_active;
  logic in_capture;
  logic in_data_clk;
  logic [ADDRESS_BITS+1:0] in_demand;

  logic out_reset_n;
  logic out_active;
  logic out_read_active;
  logic out_fifo_valid;
  logic out_fifo_ready;
  logic [PACKET_BITS-1:0] out_fifo_data;
  logic out_valid_q;
  logic out_loaded_q;
  logic out_shown;
  logic [PACKET_BITS-1:0] out_data_q;
  logic out_data_clk;
  logic out_load;
  logic out_take;

  // Either pin resets both sides of both FIFOs
  assign fifo_pin_rst_n = core_rst_n & fabric_rst_n;

  // Input pin register
  assign in_capture = fab_in_valid & fab_in_ready;

  always_ff @(posedge fabric_clk) begin
    if (!in_active) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_capture;
    end
  end

  clock_gate u_in_gate (
    .clk(fabric_clk),
    .enable(in_capture || !in_active),
    .test_enable(scan_en),
    .gated_clk(in_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    if (!in_active) begin
      in_data_q <= '0;
    end else begin
      in_data_q <= fab_in_data;
    end
  end

  // Ready only when a packet taken next cycle has a free entry two edges later
  assign in_demand = in_count + in_valid_q + in_capture + 1'b1;

  always_ff @(posedge fabric_clk) begin
    in_ready_q <= in_peer_active & (in_demand <= (ADDRESS_BITS+2)'(DEPTH));
  end

  // Gate ready with the write side's reset flag
  // The flag is the only register that samples the write side's synchronizer,
  // so ready still falls at the first edge after the reset, one edge before
  // the pointers and the input register are cleared.
  assign fab_in_ready = in_ready_q & in_active;

  // Fabric to core
  crossing_fifo #(
    .WIDTH(PACKET_BITS),
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_in_fifo (
    .pin_rst_n(fifo_pin_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .write_clk(fabric_clk),
    .write_valid(in_valid_q),
    .write_data(in_data_q),
    .write_ready(),
    .write_count(in_count),
    .write_active(in_active),
    .write_peer_active(in_peer_active),
    .read_clk(core_clk),
    .read_active(),
    .read_valid(core_in_valid),
    .read_ready(core_in_ready),
    .read_data(core_in_data)
  );

  // Core to fabric
  crossing_fifo #(
    .WIDTH(PACKET_BITS),
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_out_fifo (
    .pin_rst_n(fifo_pin_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .write_clk(core_clk),
    .write_valid(core_out_valid),
    .write_data(core_out_data),
    .write_ready(core_out_ready),
    .write_count(),
    .write_active(),
    .write_peer_active(),
    .read_clk(fabric_clk),
    .read_active(out_read_active),
    .read_valid(out_fifo_valid),
    .read_ready(out_fifo_ready),
    .read_data(out_fifo_data)
  );

  // Output register, cleared by the fabric reset alone so that a core reset
  // never withdraws a packet that is already offered
  reset_sync u_out_reset (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(out_reset_n)
  );

  always_ff @(posedge fabric_clk) begin
    out_active <= out_reset_n;
  end

  assign out_load = ~out_shown | fab_out_ready;
  assign out_take = out_load & out_fifo_valid;
  assign out_fifo_ready = out_load & out_active;

  always_ff @(posedge fabric_clk) begin
    if (!out_active) begin
      out_valid_q <= 1'b0;
      out_loaded_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= out_fifo_valid;
      end
      out_loaded_q <= out_take;
    end
  end

  // Hide a packet loaded at the edge that registers a reset
  // The FIFO can still pop at that edge, because the flags change only then.
  // Such a packet was in the FIFO when the pin fell, so it is never offered
  // and the register drops it at the next edge. Either flag hides it, since
  // the two come from separate synchronizers and can fall an edge apart.
  assign out_shown = out_valid_q & ~(out_loaded_q & ~(out_read_active & out_active));

  clock_gate u_out_gate (
    .clk(fabric_clk),
    .enable(out_take || !out_active),
    .test_enable(scan_en),
    .gated_clk(out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    if (!out_active) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= out_fifo_data;
    end
  end

  assign fab_out_valid = out_shown;
  assign fab_out_data = out_data_q;

endmodule
