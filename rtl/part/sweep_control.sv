// Sweep control and status

module sweep_control (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] ctl_part_id,
  input  logic [3:0] ctl_extent,
  input  logic [15:0] ctl_weight,
  input  logic [59:0] ctl_owner,
  input  logic ctl_start,
  output logic ctl_loaded,
  output logic ctl_done,
  output logic ctl_busy,
  output logic [7:0] ctl_status,
  output logic [2:0] part_id,
  output logic [3:0] extent,
  output logic [15:0] weight,
  output logic [59:0] owner_table,
  output logic sweep_start,
  output logic serve,
  input  logic load_arrived,
  input  logic response_unexpected,
  input  logic tag_error,
  input  logic request_held,
  input  logic writeback_wait,
  input  logic fetch_finished,
  input  logic request_finished,
  input  logic engine_idle,
  input  logic writeback_sent
);

  logic start_q;
  logic sent_q;
  logic [10:0] links;
  logic [10:0] loads;
  logic loaded_now;
  logic [10:0] sent;
  logic finish;
  logic [3:0] sticky;

  // port registers
  always_ff @(posedge clk) begin
    part_id <= ctl_part_id;
    extent <= ctl_extent;
    weight <= ctl_weight;
    owner_table <= ctl_owner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      start_q <= ctl_start;
      sent_q <= writeback_sent;
    end
  end

  // links of the geometry, four per site
  always_comb begin
    links = 11'd64 << (3'(extent[0]) + 3'(extent[1]) + 3'(extent[2]) + 3'(extent[3]));
  end

  // A start while a sweep runs is ignored and flagged.
  assign sweep_start = start_q && !ctl_busy;

  // Loads are counted, not matched to links, so a repeated load counts again.
  assign loaded_now = loads >= links;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      loads <= 11'd0;
    end else if (load_arrived && loads != 11'd1024) begin
      loads <= loads + 11'd1;
    end
  end

  // The field stays served through the sweep that follows ctl_start and is
  // withdrawn by the first load of the reload. A stray load during a sweep
  // leaves it served, so that the neighbours still finish their sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_loaded <= 1'b0;
      serve <= 1'b0;
    end else begin
      ctl_loaded <= loaded_now && !sweep_start;
      if (loaded_now) begin
        serve <= 1'b1;
      end else if (load_arrived && !ctl_busy) begin
        serve <= 1'b0;
      end
    end
  end

  // sweep progress
  assign finish = ctl_busy && fetch_finished && request_finished && engine_idle && sent == links;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_busy <= 1'b0;
      ctl_done <= 1'b0;
      sent <= 11'd0;
    end else if (sweep_start) begin
      ctl_busy <= 1'b1;
      ctl_done <= 1'b0;
      sent <= 11'd0;
    end else begin
      sent <= sent + 11'(sent_q);
      if (finish) begin
        ctl_busy <= 1'b0;
        ctl_done <= 1'b1;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      sticky <= 4'd0;
    end else begin
      sticky <= sticky | {start_q && ctl_busy, load_arrived && ctl_busy, tag_error, response_unexpected};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_status <= 8'd0;
    end else begin
      ctl_status <= {engine_idle, writeback_wait, request_held, serve, sticky};
    end
  end

endmodule
