// Partition control registers

module partition_control #(
  parameter int PARTITION = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic source_rst_n,
  input  logic pin_rst_n,
  input  logic scan_mode,

  input  logic [15:0] weight,
  input  logic [3:0] extent,
  input  logic start,
  output logic loaded,
  output logic done,
  output logic busy,
  output logic [7:0] status,

  output logic part_rst_n,
  output logic [2:0] ctl_part_id,
  output logic [3:0] ctl_extent,
  output logic [15:0] ctl_weight,
  output logic ctl_start,
  input  logic ctl_loaded,
  input  logic ctl_done,
  input  logic ctl_busy,
  input  logic [7:0] ctl_status
);

  logic part_reset_q;

  // Reset for the partition, in step with the top's own logic
  always_ff @(posedge clk) begin
    part_reset_q <= source_rst_n;
  end

  test_mux u_bypass (
    .test_mode(scan_mode),
    .test_in(pin_rst_n),
    .func_in(part_reset_q),
    .out(part_rst_n)
  );

  // Toward the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_part_id <= 3'(PARTITION);
      ctl_extent <= '0;
      ctl_weight <= '0;
      ctl_start <= 1'b0;
    end else begin
      ctl_part_id <= 3'(PARTITION);
      ctl_extent <= extent;
      ctl_weight <= weight;
      ctl_start <= start;
    end
  end

  // From the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
      status <= '0;
    end else begin
      loaded <= ctl_loaded;
      done <= ctl_done;
      busy <= ctl_busy;
      status <= ctl_status;
    end
  end

endmodule
