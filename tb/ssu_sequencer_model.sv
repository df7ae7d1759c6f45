// Chip sequencer model

module ssu_sequencer_model
  import ssu_tb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  output logic seq_start,
  input  logic seq_sweep_done,
  input  logic seq_busy,
  input  logic seq_error,
  input  logic [7:0] seq_status
);

  timeunit 1ns;
  timeprecision 1ps;

  longint core_cycle;
  int pulses;
  int run_pulses;
  int run_sweeps;
  longint pulse_cycles [$];
  longint start_cycle;
  longint start_sampled_cycle;
  logic [2:0] start_history;
  logic [2:0] start_history_at_done;
  bit start_taken;
  bit error_allowed;
  bit busy_expected;
  bit checks_armed;
  int cycles_since_release;
  logic previous_done;
  logic previous_error;
  logic previous_busy;

  initial begin
    seq_start = 1'b0;
    error_allowed = 0;
    busy_expected = 0;
    checks_armed = 0;
    previous_done = 1'b0;
    previous_error = 1'b0;
    previous_busy = 1'b0;
    start_taken = 0;
  end

  // Disarm the checks while either reset acts
  always @(negedge core_rst_n or negedge fabric_rst_n) begin
    checks_armed = 0;
    busy_expected = 0;
    start_taken = 0;
  end

  // Check the sequencer outputs every core cycle
  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n || !fabric_rst_n) cycles_since_release = 0;
    else begin
      cycles_since_release++;
      if (cycles_since_release == 8) begin
        checks_armed = 1;
        previous_done = seq_sweep_done;
        previous_error = seq_error;
        previous_busy = seq_busy;
      end
    end

    if (seq_start === 1'b1) start_sampled_cycle = core_cycle;
    start_history = {start_history[1:0], seq_start === 1'b1};
    if (checks_armed) begin
      if ($isunknown({seq_sweep_done, seq_busy, seq_error, seq_status})) report_error($sformatf("sequencer outputs unknown: done %b busy %b error %b status %b", seq_sweep_done, seq_busy, seq_error, seq_status));
      if (seq_sweep_done === 1'b1) begin
        if (previous_done === 1'b1) report_error("seq_sweep_done is high for more than one cycle");
        if (seq_busy !== 1'b1 && previous_busy !== 1'b1) report_error("seq_sweep_done pulsed while the unit is idle");
        pulses++;
        run_pulses++;
        start_history_at_done = start_history;
        pulse_cycles.push_back(core_cycle);
        $display("sequencer: sweep-done pulse %0d of the run at cycle %0d", run_pulses, core_cycle);
        if (run_pulses >= run_sweeps) busy_expected = 0;
      end
      if (seq_error === 1'b1 && previous_error !== 1'b1 && !error_allowed) report_error("seq_error rose with no error cause");
      if (busy_expected && seq_busy !== 1'b1) report_error("seq_busy fell before the last sweep-done");

      // A start sampled with seq_busy low is taken, and the run shows on seq_busy from the next edge
      if (start_taken && seq_busy !== 1'b1) report_error($sformatf("seq_start taken at cycle %0d, but seq_busy is low at the next edge", core_cycle - 1));
      start_taken = seq_start === 1'b1 && seq_busy === 1'b0;
      previous_done = seq_sweep_done;
      previous_error = seq_error;
      previous_busy = seq_busy;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Pulse seq_start for one cycle and expect seq_busy to follow. seq_start
  // changes only at falling edges, so that the checks above and the unit
  // sample the same value at every rising edge.
  task automatic start(input int sweeps);
    @(negedge core_clk);
    seq_start = 1'b1;
    @(negedge core_clk);
    seq_start = 1'b0;
    start_cycle = core_cycle;
    run_pulses = 0;
    run_sweeps = sweeps;
    pulse_cycles.delete();
    expect_busy(1'b1, 16);
    busy_expected = 1;
  endtask

  // Pulse seq_start with no expectation, for starts that must be ignored
  task automatic pulse_start();
    @(negedge core_clk);
    seq_start = 1'b1;
    @(negedge core_clk);
    seq_start = 1'b0;
  endtask

  // Raise seq_start for every edge at which seq_busy will be sampled high,
  // until seq_busy falls. seq_busy changes only at rising edges.
  task automatic start_while_busy();
    do begin
      @(negedge core_clk);
      seq_start = seq_busy === 1'b1;
    end while (seq_busy === 1'b1);
  endtask

  // Pulse seq_start for the first edge at which seq_busy is sampled low
  task automatic start_at_busy_fall();
    do @(negedge core_clk); while (seq_busy !== 1'b0);
    seq_start = 1'b1;
    @(negedge core_clk);
    seq_start = 1'b0;
  endtask

  // Follow a run whose start has already been taken
  task automatic follow_run(input int sweeps);
    start_cycle = start_sampled_cycle;
    run_pulses = 0;
    run_sweeps = sweeps;
    pulse_cycles.delete();
    expect_busy(1'b1, 4);
    busy_expected = 1;
  endtask

  // Check for a number of cycles that seq_busy stays low and that seq_error and the pending bit hold
  task automatic expect_idle_kept(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      if (seq_busy !== 1'b0 || seq_error !== 1'b1 || seq_status[0] !== 1'b1) begin
        report_error($sformatf("seq_busy %b, seq_error %b, pending %b after an ignored start, expected 0, 1, 1", seq_busy, seq_error, seq_status[0]));
        return;
      end
    end
  endtask

  task automatic expect_busy(input logic value, input int limit);
    int waited = 0;
    while (seq_busy !== value && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (seq_busy !== value) report_error($sformatf("seq_busy is %b, expected %b within %0d cycles", seq_busy, value, limit));
  endtask

  task automatic expect_error(input logic value, input int limit);
    int waited = 0;
    while (seq_error !== value && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (seq_error !== value) report_error($sformatf("seq_error is %b, expected %b within %0d cycles", seq_error, value, limit));
  endtask

  task automatic expect_pulses(input int count, input int limit);
    int waited = 0;
    while (run_pulses < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (run_pulses != count) report_error($sformatf("%0d seq_sweep_done pulses in the run, expected %0d", run_pulses, count));
  endtask

endmodule
