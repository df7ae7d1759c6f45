// Reset unknown-state testbench

`timescale 1ns / 1ps

module xprop_tb;
  import ssu_pkg::*;

  localparam realtime CORE_HALF = 0.3445ns;
  localparam realtime FABRIC_HALF = 0.5ns;
  localparam realtime RESET_LOW = 16ns;
  localparam realtime WATCH = 1000ns;
  localparam int PARTITIONS = 6;
  localparam int PART_CONTROLS = 17;
  localparam int TOP_CONTROLS = 13;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic watching = 1'b0;

  logic fab_in_ready;
  logic fab_out_valid;
  logic [PACKET_BITS-1:0] fab_out_data;
  logic seq_sweep_done;
  logic seq_busy;
  logic seq_error;
  logic [7:0] seq_status;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  ssu_top dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .fab_in_valid(1'b0),
    .fab_in_ready(fab_in_ready),
    .fab_in_data('0),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(1'b1),
    .fab_out_data(fab_out_data),
    .seq_start(1'b0),
    .seq_sweep_done(seq_sweep_done),
    .seq_busy(seq_busy),
    .seq_error(seq_error),
    .seq_status(seq_status),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Gather the control outputs of the top and of each partition
  wire [TOP_CONTROLS-1:0] top_controls = {fab_in_ready, fab_out_valid, seq_sweep_done, seq_busy, seq_error, seq_status};
  wire [PART_CONTROLS-1:0] part_controls [PARTITIONS];
  assign part_controls[0] = {dut.u_part0.ctl_loaded, dut.u_part0.ctl_done, dut.u_part0.ctl_busy, dut.u_part0.ctl_status,
    dut.u_part0.xb_req_out_valid, dut.u_part0.xb_req_in_ready, dut.u_part0.xb_rsp_out_valid, dut.u_part0.xb_in_ready,
    dut.u_part0.xb_wb_out_valid, 1'b0};
  assign part_controls[1] = {dut.u_part1.ctl_loaded, dut.u_part1.ctl_done, dut.u_part1.ctl_busy, dut.u_part1.ctl_status,
    dut.u_part1.xb_req_out_valid, dut.u_part1.xb_req_in_ready, dut.u_part1.xb_rsp_out_valid, dut.u_part1.xb_in_ready,
    dut.u_part1.xb_wb_out_valid, 1'b0};
  assign part_controls[2] = {dut.u_part2.ctl_loaded, dut.u_part2.ctl_done, dut.u_part2.ctl_busy, dut.u_part2.ctl_status,
    dut.u_part2.xb_req_out_valid, dut.u_part2.xb_req_in_ready, dut.u_part2.xb_rsp_out_valid, dut.u_part2.xb_in_ready,
    dut.u_part2.xb_wb_out_valid, 1'b0};
  assign part_controls[3] = {dut.u_part3.ctl_loaded, dut.u_part3.ctl_done, dut.u_part3.ctl_busy, dut.u_part3.ctl_status,
    dut.u_part3.xb_req_out_valid, dut.u_part3.xb_req_in_ready, dut.u_part3.xb_rsp_out_valid, dut.u_part3.xb_in_ready,
    dut.u_part3.xb_wb_out_valid, 1'b0};
  assign part_controls[4] = {dut.u_part4.ctl_loaded, dut.u_part4.ctl_done, dut.u_part4.ctl_busy, dut.u_part4.ctl_status,
    dut.u_part4.xb_req_out_valid, dut.u_part4.xb_req_in_ready, dut.u_part4.xb_rsp_out_valid, dut.u_part4.xb_in_ready,
    dut.u_part4.xb_wb_out_valid, 1'b0};
  assign part_controls[5] = {dut.u_part5.ctl_loaded, dut.u_part5.ctl_done, dut.u_part5.ctl_busy, dut.u_part5.ctl_status,
    dut.u_part5.xb_req_out_valid, dut.u_part5.xb_req_in_ready, dut.u_part5.xb_rsp_out_valid, dut.u_part5.xb_in_ready,
    dut.u_part5.xb_wb_out_valid, 1'b0};

  string top_names [TOP_CONTROLS];
  string part_names [PART_CONTROLS];
  int unknown_samples = 0;
  int samples = 0;
  bit reported_top [TOP_CONTROLS];
  bit reported_part [PARTITIONS][PART_CONTROLS];

  // Name each control bit for the report
  initial begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      top_names[bit_index] = $sformatf("seq_status[%0d]", bit_index);
      part_names[bit_index + 6] = $sformatf("ctl_status[%0d]", bit_index);
    end
    top_names[8] = "seq_error";
    top_names[9] = "seq_busy";
    top_names[10] = "seq_sweep_done";
    top_names[11] = "fab_out_valid";
    top_names[12] = "fab_in_ready";
    part_names[0] = "spare";
    part_names[1] = "xb_wb_out_valid";
    part_names[2] = "xb_in_ready";
    part_names[3] = "xb_rsp_out_valid";
    part_names[4] = "xb_req_in_ready";
    part_names[5] = "xb_req_out_valid";
    part_names[14] = "ctl_busy";
    part_names[15] = "ctl_done";
    part_names[16] = "ctl_loaded";
  end

  // Sample every control on each falling core clock edge once reset has ended
  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      for (int index = 0; index < TOP_CONTROLS; index++) begin
        if ($isunknown(top_controls[index])) begin
          unknown_samples++;
          if (!reported_top[index]) begin
            reported_top[index] = 1'b1;
            $display("xprop_tb: %s is unknown at %0t ps", top_names[index], $realtime);
          end
        end
      end
      for (int part = 0; part < PARTITIONS; part++) begin
        for (int index = 0; index < PART_CONTROLS; index++) begin
          if ($isunknown(part_controls[part][index])) begin
            unknown_samples++;
            if (!reported_part[part][index]) begin
              reported_part[part][index] = 1'b1;
              $display("xprop_tb: u_part%0d.%s is unknown at %0t ps", part, part_names[index], $realtime);
            end
          end
        end
      end
    end
  end

  initial begin
    // Hold both pins low for the minimum time
    $display("xprop_tb: both resets low for %0t ps", RESET_LOW);
    #(RESET_LOW);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    watching = 1'b1;
    $display("xprop_tb: resets released at %0t ps", $realtime);
    #(WATCH);

    // Reset the fabric domain alone
    $display("xprop_tb: fabric reset alone at %0t ps", $realtime);
    fabric_rst_n = 1'b0;
    #(RESET_LOW);
    fabric_rst_n = 1'b1;
    #(WATCH);

    // Reset the core domain alone
    $display("xprop_tb: core reset alone at %0t ps", $realtime);
    core_rst_n = 1'b0;
    #(RESET_LOW);
    core_rst_n = 1'b1;
    #(WATCH);

    // Report
    if (samples == 0) begin
      $display("xprop_tb: FAIL no samples were taken");
      $error("no samples");
    end else if (unknown_samples != 0) begin
      $display("xprop_tb: FAIL %0d unknown control values in %0d samples", unknown_samples, samples);
      $error("unknown control outputs after reset");
    end else begin
      $display("xprop_tb: PASS %0d samples of %0d controls, none unknown", samples,
               TOP_CONTROLS + PARTITIONS * (PART_CONTROLS - 1));
    end
    $finish;
  end

endmodule
