// Sequencer port

module sequencer_port (
  input  logic clk,
  input  logic rst_n,
  input  logic error_rst_n,
  input  logic abort_n,

  input  logic seq_start,
  output logic seq_sweep_done,
  output logic seq_busy,
  output logic seq_error,
  output logic [7:0] seq_status,

  output logic start_request,
  input  logic apply,
  input  logic sweep_done,
  input  logic busy,
  input  logic sweeping,
  input  logic reload_open,
  input  logic config_pending,
  input  logic all_loaded,
  input  logic [7:0] part_status,
  input  logic config_dropped,
  input  logic packet_dropped
);

  logic config_error;
  logic packet_error;
  logic abort_error;
  logic status_any;
  logic start_taken;

  // Take a start only while seq_busy is low. seq_busy rises at the edge that
  // takes the start and falls one edge after the barrier returns to idle, so
  // the barrier is always idle when a taken start reaches it.
  assign start_taken = seq_start & ~seq_busy;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= start_taken;
    end
  end

  // Error causes, kept through a fabric reset and cleared by a core reset or
  // an accepted start. A new cause in the cycle of the start wins.
  always_ff @(posedge clk) begin
    if (!error_rst_n) begin
      config_error <= 1'b0;
      packet_error <= 1'b0;
      abort_error <= 1'b0;
    end else begin
      if (!abort_n) begin
        abort_error <= 1'b1;
      end else if (apply) begin
        abort_error <= 1'b0;
      end
      if (rst_n && config_dropped) begin
        config_error <= 1'b1;
      end else if (apply) begin
        config_error <= 1'b0;
      end
      if (rst_n && packet_dropped) begin
        packet_error <= 1'b1;
      end else if (apply) begin
        packet_error <= 1'b0;
      end
    end
  end

  assign status_any = |part_status;

  // Output registers
  always_ff @(posedge clk) begin
    if (!error_rst_n) begin
      seq_error <= 1'b0;
    end else begin
      seq_error <= config_error | packet_error | abort_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_sweep_done <= 1'b0;
      seq_busy <= 1'b0;
      seq_status[3:0] <= '0;
      seq_status[7] <= 1'b0;
    end else begin
      seq_sweep_done <= sweep_done;
      seq_busy <= busy | start_request | start_taken;
      seq_status[0] <= config_pending;
      seq_status[1] <= reload_open;
      seq_status[2] <= all_loaded;
      seq_status[3] <= sweeping;
      seq_status[7] <= status_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!error_rst_n) begin
      seq_status[6:4] <= '0;
    end else begin
      seq_status[4] <= config_error;
      seq_status[5] <= packet_error;
      seq_status[6] <= abort_error;
    end
  end

endmodule
