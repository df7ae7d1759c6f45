// Top-level testbench

module ssu_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ssu_pkg::*;
  import ssu_tb_pkg::*;

  localparam real RESET_NS = 16.0;
  localparam int CONFIG_SETTLE = 64;
  localparam int RESET_KIND_CORE = 0;
  localparam int RESET_KIND_FABRIC = 1;
  localparam int RESET_KIND_BOTH = 2;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic fab_in_valid;
  logic fab_in_ready;
  logic [PACKET_BITS-1:0] fab_in_data;
  logic fab_out_valid;
  logic fab_out_ready;
  logic [PACKET_BITS-1:0] fab_out_data;
  logic seq_start;
  logic seq_sweep_done;
  logic seq_busy;
  logic seq_error;
  logic [7:0] seq_status;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  string test_name;
  string test_list [$];
  string case_name;
  string second_case;
  string reset_kind_name;
  int seed;
  int multipliers;
  real period_ns;
  real watchdog_us;
  int test_mode;
  int unused_fields;

  ssu_top dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_data(fab_out_data),
    .seq_start(seq_start),
    .seq_sweep_done(seq_sweep_done),
    .seq_busy(seq_busy),
    .seq_error(seq_error),
    .seq_status(seq_status),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ssu_fabric_model fabric (
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_data(fab_out_data)
  );

  ssu_sequencer_model sequencer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .seq_start(seq_start),
    .seq_sweep_done(seq_sweep_done),
    .seq_busy(seq_busy),
    .seq_error(seq_error),
    .seq_status(seq_status)
  );

  // Split the core period into whole picoseconds so that it averages exactly
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.689;
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #0.5 fabric_clk = ~fabric_clk;
  end

  function automatic string default_case(input string test);
    case (test)
      "workload": return "workload_4444";
      "span", "backpressure", "resets", "stray": return "span_2222";
      "multi", "config", "late_start": return "multi_2222";
      "constant": return "span_2222";
      default: return "small_2222";
    endcase
  endfunction

  // reset helpers
  function automatic string reset_name(input int kind);
    case (kind)
      RESET_KIND_CORE: return "core";
      RESET_KIND_FABRIC: return "fabric";
      default: return "core and fabric";
    endcase
  endfunction

  task automatic assert_reset(input int kind);
    if (kind != RESET_KIND_FABRIC) core_rst_n = 1'b0;
    if (kind != RESET_KIND_CORE) fabric_rst_n = 1'b0;
  endtask

  // Release both pins, fabric first when the gap is positive and core first when it is negative
  task automatic release_reset(input real gap_ns);
    if (gap_ns > 0.0) begin
      fabric_rst_n = 1'b1;
      #(gap_ns);
      core_rst_n = 1'b1;
    end else if (gap_ns < 0.0) begin
      core_rst_n = 1'b1;
      #(-gap_ns);
      fabric_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
    end
  endtask

  // Lower the pins after time 0 so that the asynchronous clears see an edge. The core pin rises last, so seq_error starts at 0.
  task automatic power_on();
    #0.1;
    assert_reset(RESET_KIND_BOTH);
    #(RESET_NS);
    release_reset(4.0);
    fabric.wait_cycles(8);
    sequencer.expect_busy(1'b0, 1);
    sequencer.expect_error(1'b0, 1);
  endtask

  // run helpers
  task automatic configure_and_start(input bit final_reload);
    fabric.send_config();
    fabric.wait_input_idle();
    sequencer.wait_cycles(CONFIG_SETTLE);
    fabric.begin_run(final_reload);
    sequencer.start(fabric.run_sweeps);
    fabric.queue_reload();
  endtask

  task automatic finish_run();
    fabric.wait_sweeps(fabric.run_sweeps);
    sequencer.expect_pulses(fabric.run_sweeps, 200);
    sequencer.expect_busy(1'b0, 200);
    if (fabric.final_reload) fabric.wait_all_loaded();
    $display("bench: run of case %s finished at %0.1f ns", fabric.case_name, $realtime);
  endtask

  // Read the reloaded banks back through fabric halo requests
  task automatic check_reloaded_field(input int count);
    int target = fabric.responses_checked + count;
    int saved_percent = fabric.request_percent;
    if (fabric.request_percent < 20) fabric.request_percent = 20;
    fabric.wait_responses(target);
    fabric.wait_requests_answered();
    fabric.request_percent = saved_percent;
    $display("bench: %0d fabric halo requests answered from the reloaded field", count);
  endtask

  // Reset the unit in mid-traffic and bring it back to a new run
  task automatic reset_and_recover(input int kind, input bit final_reload, input bit hold_output, input real release_gap_ns);
    realtime asserted_at;
    int packets_before;
    string name = fabric.case_name;

    // Stall fab_out first so that a packet waits in the output register across the reset
    if (hold_output) begin
      fabric.output_hold_until = fabric.fabric_cycle + 22;
      fabric.wait_cycles(3);
      #0.3;
    end
    asserted_at = $realtime;
    if (kind != RESET_KIND_CORE) sequencer.error_allowed = 1;
    assert_reset(kind);
    $display("bench: %s reset at %0.3f ns, %s", reset_name(kind), asserted_at, fabric.describe());

    // Offer the new configuration while the reset is still low, so that it is taken in the first cycle allowed
    fabric.wait_cycles(2);
    fabric.load_case(name);
    fabric.send_config();

    // Pulse seq_start while the core domain is in reset, which must be ignored
    #(asserted_at + 8.0 - $realtime);
    sequencer.pulse_start();
    #(asserted_at + RESET_NS - $realtime);
    release_reset(kind == RESET_KIND_BOTH ? release_gap_ns : 0.0);

    fabric.wait_input_idle();
    sequencer.wait_cycles(CONFIG_SETTLE);
    sequencer.expect_busy(1'b0, 1);
    if (kind == RESET_KIND_CORE || (kind == RESET_KIND_BOTH && release_gap_ns > 0.0)) sequencer.expect_error(1'b0, 1);
    if (kind == RESET_KIND_FABRIC || (kind == RESET_KIND_BOTH && release_gap_ns < 0.0)) sequencer.expect_error(1'b1, 1);

    // Start without loads: nothing may leave until the full reload
    packets_before = fabric.packets_out;
    fabric.begin_run(final_reload);
    sequencer.start(fabric.run_sweeps);
    sequencer.expect_error(1'b0, 16);
    sequencer.error_allowed = 0;
    fabric.wait_cycles(300);
    if (fabric.packets_out != packets_before) report_error($sformatf("%0d packets left the unit after a reset and before the reload", fabric.packets_out - packets_before));
    fabric.queue_reload();
  endtask

  // tests
  task automatic test_sweeps();
    fabric.load_case(case_name);
    fabric.request_percent = 5;
    configure_and_start(1);
    finish_run();
    check_reloaded_field(24);
  endtask

  task automatic test_workload();
    longint cycles;
    real per_link;
    fabric.load_case(case_name);
    fabric.request_percent = 1;
    if (fabric.sites != 256) report_error($sformatf("workload case has %0d sites, not 256", fabric.sites));
    if (fabric.sweep_count < 2) report_error("workload case needs at least two sweeps");
    configure_and_start(0);
    finish_run();
    if (sequencer.pulse_cycles.size() < 2) begin
      report_error("workload run has no second sweep-done");
      return;
    end
    cycles = sequencer.pulse_cycles[1] - sequencer.pulse_cycles[0];
    per_link = real'(cycles) / real'(DIRECTIONS * fabric.sites);
    $display("bench: first sweep done %0d cycles after seq_start, next sweep-done %0d cycles later", sequencer.pulse_cycles[0] - sequencer.start_cycle, cycles);
    $display("FIGURE cycles_per_link %0.2f", per_link);
    if (multipliers <= 0) report_error("the workload run needs +multipliers=N");
    else $display("FIGURE multipliers %0d", multipliers);
  endtask

  // Fabric requests sent before a partition's reload completes must wait for it
  task automatic test_multi();
    int expected;
    fabric.load_case(case_name);
    fabric.request_percent = 5;
    fabric.held_requests = 4;
    fabric.held_requests_at = 0;
    configure_and_start(1);
    fabric.wait_all_loaded();
    fabric.held_requests_at = fabric.sites * 2;
    finish_run();
    fabric.wait_requests_answered();
    expected = 4 * PARTITIONS * (fabric.run_sweeps + 1);
    if (fabric.held_requests_answered != expected) report_error($sformatf("%0d held requests answered, expected %0d", fabric.held_requests_answered, expected));
    else $display("bench: %0d requests sent during reloads answered after them", expected);
  endtask

  task automatic test_config();
    logic [63:0] other [0:8];
    int links;
    int last_site;

    // Run 1: an early link load and an incomplete configuration set
    fabric.load_case(case_name);
    if (fabric.sweep_count < 2) report_error("configuration test needs a case of at least two sweeps");
    if (!fabric.read_config(second_case, other)) return;
    links = fabric.links_per_sweep;
    last_site = fabric.site_list[fabric.sites - 1];
    configure_and_start(0);
    fabric.wait_smeared(links / 4);
    sequencer.error_allowed = 1;
    fabric.send_link_load(0, last_site, 3, ~fabric.link_now(field_line(0, last_site, 3)));
    fabric.wait_input_idle();
    sequencer.expect_error(1'b1, 200);
    $display("bench: early link load dropped with seq_error");
    fabric.send_config_words(other, 1, 6'h07, 1);
    finish_run();
    sequencer.expect_error(1'b1, 1);

    // Run 2: the incomplete set was dropped, and a complete one waits for seq_start
    fabric.load_case(case_name);
    fabric.begin_run(0);
    sequencer.start(fabric.run_sweeps);
    sequencer.expect_error(1'b0, 16);
    sequencer.error_allowed = 0;
    fabric.queue_reload();
    fabric.wait_smeared(links / 4);
    fabric.send_config_words(other, 0, 6'h38, 1);
    fabric.wait_input_idle();
    sequencer.wait_cycles(CONFIG_SETTLE);
    sequencer.expect_error(1'b0, 1);
    sequencer.error_allowed = 1;
    fabric.send_config_words(other, 1, 0, 0);
    sequencer.expect_error(1'b1, 200);
    $display("bench: configuration packet while a set is pending dropped with seq_error");
    finish_run();

    // Run 3: seq_start applies the pending set
    fabric.load_case(second_case);
    fabric.request_percent = 5;
    fabric.begin_run(1);
    sequencer.start(fabric.run_sweeps);
    sequencer.expect_error(1'b0, 16);
    sequencer.error_allowed = 0;
    fabric.queue_reload();
    finish_run();
    check_reloaded_field(24);

    // A packet kind that only leaves the unit is dropped with seq_error
    sequencer.error_allowed = 1;
    fabric.push_main(make_packet(PKT_SMEARED, 0, 0, 0, 0, 0, '0), 0);
    sequencer.expect_error(1'b1, 200);
    $display("bench: SMEARED packet on fab_in dropped with seq_error");
  endtask

  task automatic test_backpressure();
    fabric.load_case(case_name);
    fabric.request_percent = 10;
    fabric.in_gap_percent = 25;
    fabric.response_delay_max = 200;
    fabric.out_ready_percent = 50;
    fabric.tail_hold_cycles = 800;
    fabric.tail_threshold = 12;
    configure_and_start(1);

    // Hold each fabric direction for a long stretch in mid-sweep
    fabric.wait_smeared(fabric.links_per_sweep / 4);
    fabric.output_hold_until = fabric.fabric_cycle + 1500;
    $display("bench: fab_out_ready held low for 1500 cycles at %0.1f ns", $realtime);
    fabric.wait_cycles(1600);
    fabric.wait_smeared(fabric.links_per_sweep / 2);
    fabric.input_hold_until = fabric.fabric_cycle + 1500;
    $display("bench: fab_in held idle for 1500 cycles at %0.1f ns", $realtime);
    finish_run();
    fabric.out_ready_percent = 100;
    check_reloaded_field(24);
  endtask

  // Reset in mid-sweep and in the reload between sweeps
  task automatic test_reset(input int kind);
    fabric.load_case(case_name);
    fabric.request_percent = 5;
    configure_and_start(0);
    fabric.wait_smeared(fabric.links_per_sweep / 3);
    reset_and_recover(kind, 0, 1, 0.0);
    fabric.wait_sweeps(1);
    while (fabric.loads_left[0] > fabric.sites * 2) fabric.wait_cycles(1);
    reset_and_recover(kind, 1, 1, -3.0);
    finish_run();
    check_reloaded_field(24);
  endtask

  // Reset in each cycle of a transfer through the clock crossing, on both fabric directions
  task automatic test_reset_phase();
    fabric.load_case(case_name);
    fabric.request_percent = 20;
    configure_and_start(0);
    for (int i = 0; i < 12; i++) begin
      int kind = i % 3;
      real offset = 0.15 + 0.43 * i;
      if (i % 2 == 0) begin
        while (fabric.loads_left[0] > fabric.sites * 2) fabric.wait_cycles(1);
        do @(posedge fabric_clk); while (!(fab_in_valid && fab_in_ready));
      end else begin
        fabric.wait_smeared(8);
        do @(posedge fabric_clk); while (!(fab_out_valid && fab_out_ready));
      end
      #(offset);
      reset_and_recover(kind, i == 11, 0, i % 4 < 2 ? 3.0 : -3.0);
    end
    finish_run();
    check_reloaded_field(24);
  endtask

  // Stall each partition on one halo window, then answer its other window, which has nothing outstanding
  task automatic test_stray();
    int mask = 0;
    fabric.load_case(case_name);
    fabric.request_percent = 5;
    for (int p = 0; p < PARTITIONS; p++) mask[p] = fabric.owns_fabric_neighbour(p);
    if (mask == 0) report_error($sformatf("case %s has no fabric neighbour to hold answers for", case_name));
    if (fabric.sweep_count < 2) report_error("the stray response test needs a case of at least two sweeps");
    configure_and_start(1);
    for (int buffer = 0; buffer < 2; buffer++) begin
      fabric.wait_sweeps(buffer);
      fabric.hold_answers(buffer, mask);
      fabric.wait_held(mask, 20000);
      fabric.wait_requests_quiet(mask, 2500);
      for (int p = 0; p < PARTITIONS; p++) begin
        if (mask[p]) fabric.send_stray_response(p, 1 - buffer, $urandom_range(43));
      end
      fabric.wait_input_idle();
      fabric.wait_cycles(200);
      $display("bench: stray responses for window %0d sent to partitions %b with window %0d stalled", 1 - buffer, 6'(mask), buffer);
      fabric.release_answers();
    end
    finish_run();
    check_reloaded_field(24);
  endtask

  // Link of diag(e^(i a), e^(i b), e^(-i (a + b))), rows 0 and 1 in Q1.14
  function automatic logic [LINK_BITS-1:0] diagonal_link(input real a, input real b);
    logic [LINK_BITS-1:0] link = '0;
    link[15:0] = 16'(int'($cos(a) * 16384.0));
    link[31:16] = 16'(int'($sin(a) * 16384.0));
    link[143:128] = 16'(int'($cos(b) * 16384.0));
    link[159:144] = 16'(int'($sin(b) * 16384.0));
    return link;
  endfunction

  // With one diagonal link everywhere every plaquette is 1, so Q is 0 and
  // every smeared link must equal the loaded one
  task automatic test_constant();
    logic [LINK_BITS-1:0] link = diagonal_link(0.3, 0.5);
    if (link !== 192'h00000000_1eaf382a_00000000_00000000_00000000_12ea3d24) report_error($sformatf("diag(e^0.3i, e^0.5i, e^-0.8i) encodes as %h", link));
    fabric.load_case(case_name);
    fabric.set_global(16'h4000, 8'd1);
    fabric.fix_field(link);
    fabric.request_percent = 5;
    configure_and_start(0);
    finish_run();
    if (fabric.mismatches != 0) report_error($sformatf("%0d smeared links differ from the constant link", fabric.mismatches));
    else $display("bench: %0d smeared links equal the constant link", fabric.links_per_sweep);
  endtask

  // Reset both pins between two tests of one run, clear of the fabric clock's edges
  task automatic restart();
    @(posedge fabric_clk);
    #0.3;
    assert_reset(RESET_KIND_BOTH);
    #(RESET_NS);
    release_reset(4.0);
    fabric.wait_cycles(8);
    sequencer.expect_busy(1'b0, 1);
    sequencer.expect_error(1'b0, 1);
  endtask

  // Commit a set and raise seq_error in mid-sweep, so that a taken start would show
  task automatic pend_set_and_error();
    fabric.wait_smeared(fabric.links_per_sweep / 4);
    sequencer.error_allowed = 1;
    fabric.send_config();
    fabric.push_main(make_packet(PKT_SMEARED, 0, 0, 0, 0, 0, '0), 0);
    fabric.wait_input_idle();
    sequencer.expect_error(1'b1, 200);
    while (seq_status[0] !== 1'b1) @(posedge core_clk);
  endtask

  // Runs of one sweep with seq_start near their end, each with a set pending and seq_error set
  task automatic test_late_start();
    int errors_before;
    fabric.load_case(case_name);
    if (fabric.sweep_count < 2) report_error("the late start test needs a case of at least two sweeps");
    fabric.set_global(fabric.weight, 8'd1);
    fabric.request_percent = 5;
    configure_and_start(1);

    // Run 1: a start at every edge while seq_busy is high is ignored
    pend_set_and_error();
    errors_before = error_count;
    sequencer.start_while_busy();
    while (sequencer.pulse_cycles.size() == 0) @(posedge core_clk);
    if (sequencer.start_history_at_done !== 3'b110) report_error($sformatf("seq_start sampled %b at the two edges before seq_sweep_done and at its edge, expected 110", sequencer.start_history_at_done));
    sequencer.expect_idle_kept(200);
    finish_run();
    sequencer.expect_idle_kept(20);
    if (error_count == errors_before) $display("bench: seq_start at every edge up to the fall of seq_busy ignored");

    // Run 2: a start at the first edge where seq_busy is low is taken
    fabric.begin_run(0);
    sequencer.start(fabric.run_sweeps);
    sequencer.expect_error(1'b0, 16);
    sequencer.error_allowed = 0;
    pend_set_and_error();
    errors_before = error_count;
    sequencer.start_at_busy_fall();
    if (sequencer.pulse_cycles.size() == 0 || sequencer.start_history_at_done !== 3'b001) report_error($sformatf("seq_start sampled %b at the two edges before seq_sweep_done and at its edge, expected 001", sequencer.start_history_at_done));
    fabric.wait_sweeps(1);
    sequencer.follow_run(1);
    sequencer.expect_error(1'b0, 16);
    if (seq_status[0] !== 1'b0) report_error("the start taken at the fall of seq_busy left its set pending");
    sequencer.error_allowed = 0;
    if (error_count == errors_before) $display("bench: seq_start at the fall of seq_busy began a run");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "small", "span": test_sweeps();
      "multi": test_multi();
      "config": test_config();
      "constant": test_constant();
      "late_start": test_late_start();
      "backpressure": test_backpressure();
      "stray": test_stray();
      "resets": begin
        if (reset_kind_name == "phase") test_reset_phase();
        else test_reset(reset_kind_name == "fabric" ? RESET_KIND_FABRIC : reset_kind_name == "both" ? RESET_KIND_BOTH : RESET_KIND_CORE);
      end
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic real default_watchdog_us(input string name);
    case (name)
      "workload": return 600.0;
      "stray": return 80.0;
      default: return 200.0;
    endcase
  endfunction

  // main sequence
  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "small";

    // Split a comma-separated list of tests, which run in turn with a reset between them
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_list[0]);
    if (!$value$plusargs("case2=%s", second_case)) second_case = "mixed_2424";
    if (!$value$plusargs("kind=%s", reset_kind_name)) reset_kind_name = "core";
    if (!$value$plusargs("multipliers=%d", multipliers)) multipliers = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    if (!$value$plusargs("unused_fields=%d", unused_fields)) unused_fields = 0;

    // Run in test mode, where every internal reset follows its pin
    if ($value$plusargs("scan_mode=%d", test_mode)) scan_mode = 1'(test_mode);
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 0.0;
      foreach (test_list[i]) watchdog_us += default_watchdog_us(test_list[i]);
    end
    $display("bench: test %s, case %s, scan_mode %b, unused fields %0d", test_name, case_name, scan_mode, unused_fields);

    fork
      begin
        #(watchdog_us * 1000.0);
        report_error($sformatf("watchdog after %0.0f us: %s", watchdog_us, fabric.describe()));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_on();

    // Set the unused fields of every packet sent, which the unit must ignore.
    // This is done after time 0, because the fabric model clears the flag in its own initial block.
    fabric.fill_unused = 1'(unused_fields);
    foreach (test_list[i]) begin
      if (i > 0) begin
        restart();
        $display("bench: test %s after a reset", test_list[i]);
      end
      run_test(test_list[i]);
    end

    // Compare the two views of sweep-done
    sequencer.wait_cycles(100);
    if (sequencer.pulses != fabric.sweep_done_packets) report_error($sformatf("%0d seq_sweep_done pulses, %0d SWEEP_DONE packets", sequencer.pulses, fabric.sweep_done_packets));
    $display("bench: %0d SWEEP_DONE, %0d fabric requests checked, %0d partition requests answered, %0d packets in, %0d out",
      fabric.sweep_done_packets, fabric.responses_checked, fabric.partition_requests, fabric.packets_in, fabric.packets_out);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
