// Partition port checks

module ssu_part_port_check
  import ssu_tb_pkg::*;
(
  input logic core_clk,
  input logic part_rst_n,
  input logic scan_mode,
  input logic xb_req_out_valid,
  input logic xb_req_in_ready,
  input logic xb_rsp_out_valid,
  input logic xb_in_ready,
  input logic xb_wb_out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  bit low_before;
  bit quiet;

  // Expect every valid and ready at 0 from the first edge with the pin low until the second edge after it
  // rises, or only while it is low in test mode
  always @(posedge core_clk) begin
    if (quiet) begin
      partition_reset_edges++;
      if ({xb_req_out_valid, xb_req_in_ready, xb_rsp_out_valid, xb_in_ready, xb_wb_out_valid} !== 5'b0)
        report_error($sformatf("%m: req_out_valid %b req_in_ready %b rsp_out_valid %b in_ready %b wb_out_valid %b in a partition reset",
          xb_req_out_valid, xb_req_in_ready, xb_rsp_out_valid, xb_in_ready, xb_wb_out_valid));
    end
    quiet = part_rst_n === 1'b0 || (low_before && scan_mode === 1'b0);
    low_before = part_rst_n === 1'b0;
  end

endmodule

// The top's crossbar is reset together with the partitions, so the unit's own
// ports cannot show a partition port that stays valid into its reset.
bind ssu_part ssu_part_port_check u_port_check (.*);
