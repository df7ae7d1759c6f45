// Sweep barrier

module sweep_barrier
  import ssu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start_request,
  input  logic [7:0] active_sweeps,
  input  logic [3:0] active_extent,
  input  logic all_loaded,
  input  logic all_done,
  input  logic any_busy,
  input  logic smeared_pushed,
  input  logic done_pushed,

  output logic apply,
  output logic part_start,
  output logic done_valid,
  output logic [7:0] done_count,
  output logic sweep_done,
  output logic busy,
  output logic sweeping,
  output logic reload_open
);

  // Partition round trip from ctl_start to a cleared ctl_done, with margin
  localparam int SETTLE_CYCLES = 15;

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    WAIT_LOADED,
    SWEEP,
    SEND_DONE
  } state_t;

  state_t state;
  logic [7:0] remaining;
  logic [3:0] settle;
  logic [12:0] smeared_count;
  logic [12:0] smeared_target;
  logic [2:0] extent_fours;
  logic start_sweep;
  logic sweep_finished;

  // Links in a sweep, 384 doubled for each extent of 4
  always_comb begin
    extent_fours = '0;
    for (int dimension = 0; dimension < 4; dimension++) begin
      extent_fours = extent_fours + 3'(active_extent[dimension]);
    end
  end

  assign apply = (state == IDLE) & start_request;
  assign start_sweep = (state == WAIT_LOADED) & all_loaded & ~any_busy;
  assign sweep_finished = (state == SWEEP) & (settle == 0) & all_done & (smeared_count == smeared_target);
  assign done_valid = state == SEND_DONE;
  assign busy = state != IDLE;
  assign sweeping = (state == SWEEP) | (state == SEND_DONE);

  // Run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
      smeared_target <= '0;
      done_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= ARM;
            done_count <= '0;
          end
        end
        ARM: begin
          state <= WAIT_LOADED;
          remaining <= active_sweeps;
          smeared_target <= 13'd384 << extent_fours;
        end
        WAIT_LOADED: begin
          if (start_sweep) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (sweep_finished) begin
            state <= SEND_DONE;
            done_count <= done_count + 1'b1;
          end
        end
        SEND_DONE: begin
          if (done_pushed) begin
            remaining <= remaining - 1'b1;
            if (remaining == 8'd1) begin
              state <= IDLE;
            end else begin
              state <= WAIT_LOADED;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Ignore ctl_done until the start has reached every partition and back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (start_sweep) begin
      settle <= 4'(SETTLE_CYCLES);
    end else if (settle != 0) begin
      settle <= settle - 1'b1;
    end
  end

  // Smeared packets that entered the output FIFO this sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smeared_count <= '0;
    end else if (start_sweep) begin
      smeared_count <= '0;
    end else if (smeared_pushed) begin
      smeared_count <= smeared_count + 1'b1;
    end
  end

  // Link loads are taken between a sweep-done packet and the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_open <= 1'b1;
      part_start <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      part_start <= start_sweep;
      sweep_done <= done_valid & done_pushed;
      if (start_sweep) begin
        reload_open <= 1'b0;
      end else if (done_valid && done_pushed) begin
        reload_open <= 1'b1;
      end
    end
  end

endmodule
