// Unit bench for ssu_top

module ssu_top_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ssu_pkg::*;
  import part_model_pkg::*;

  localparam real CORE_HALF_NS = 0.3445;
  localparam real FABRIC_HALF_NS = 0.5;
  localparam real RESET_NS = 16.0;
  localparam int RESET_CORE = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic fab_in_valid = 1'b0;
  logic fab_in_ready;
  logic [PACKET_BITS-1:0] fab_in_data = '0;
  logic fab_out_valid;
  logic fab_out_ready = 1'b0;
  logic [PACKET_BITS-1:0] fab_out_data;
  logic seq_start = 1'b0;
  logic seq_sweep_done;
  logic seq_busy;
  logic seq_error;
  logic [7:0] seq_status;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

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

  // Clocks, the fabric one shifted by a plusarg
  real fabric_phase_ns = 0.0;

  initial begin
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    if ($value$plusargs("phase_ns=%f", fabric_phase_ns)) begin
    end
    #(fabric_phase_ns);
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  // Bench state
  string test_name = "basic";
  int errors = 0;
  int break_expectation = 0;
  int seed = 1;

  logic [3:0] applied_extent;
  logic [15:0] applied_weight;
  logic [7:0] applied_sweeps;
  logic [2:0] applied_owner [6][20];
  bit pending_valid;
  logic [3:0] pending_extent;
  logic [15:0] pending_weight;
  logic [7:0] pending_sweeps;
  logic [2:0] pending_owner [6][20];

  logic [LINK_BITS-1:0] field [6][256][4];
  logic [LINK_BITS-1:0] next_field [6][256][4];
  bit smeared_seen [6][256][4];
  int smeared_count = 0;
  int smeared_total = 0;
  int run_sweeps_done = 0;
  int sweeps_total = 0;
  int done_packets = 0;
  bit reload_due = 0;
  bit final_reload = 0;
  bit expect_traffic = 1;

  logic [PACKET_BITS-1:0] main_queue [$];
  logic [PACKET_BITS-1:0] priority_queue [$];
  bit current_valid = 0;
  logic [PACKET_BITS-1:0] current_packet;
  bit sending = 1;
  int send_percent = 90;
  int packets_sent = 0;
  int input_waits = 0;

  bit fabric_requests_on = 1;
  bit outstanding [128];
  logic [2:0] outstanding_owner [128];
  logic [7:0] outstanding_site [128];
  logic [1:0] outstanding_direction [128];
  logic [LINK_BITS-1:0] outstanding_link [128];
  int outstanding_count [6];
  int outstanding_total = 0;
  int next_fabric_tag = 0;
  int fabric_requests_answered = 0;

  int out_ready_percent = 80;
  bit out_hold = 0;
  bit stale_out_valid = 0;
  logic [PACKET_BITS-1:0] stale_out_packet;
  int sweep_done_pulses = 0;
  int packets_received = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic bit coin(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Packets
  function automatic logic [PACKET_BITS-1:0] make_packet(logic [3:0] kind, int part, logic [7:0] site, logic [1:0] direction,
                                                         logic [6:0] slot, logic [4:0] neighbour, logic [LINK_BITS-1:0] payload);
    packet_header_t header;
    header = '0;
    header.kind = kind;
    header.partition = 3'(part);
    header.site = site;
    header.direction = direction;
    header.slot = slot;
    header.neighbour = neighbour;
    return {header, payload};
  endfunction

  function automatic logic [LINK_BITS-1:0] random_link();
    logic [LINK_BITS-1:0] link;
    for (int word = 0; word < 6; word++) link[32*word +: 32] = $urandom;
    return link;
  endfunction

  // Link that the fabric holds for a neighbour outside the unit
  function automatic logic [LINK_BITS-1:0] fabric_link(int part, int neighbour, logic [7:0] site, logic [1:0] direction, int sweep);
    logic [LINK_BITS-1:0] link;
    logic [31:0] mix;
    mix = 32'(part * 1000003 + neighbour * 7919 + int'(site) * 131 + int'(direction) * 17 + sweep * 65537);
    for (int word = 0; word < 6; word++) begin
      mix = mix * 32'd1664525 + 32'd1013904223;
      link[32*word +: 32] = mix;
    end
    return link;
  endfunction

  function automatic int site_index(logic [3:0] extent, logic [7:0] site);
    int index = 0;
    for (int other = 0; other < int'(site); other++) begin
      if (site_valid(extent, 8'(other))) index++;
    end
    return index;
  endfunction

  function automatic logic [LINK_BITS-1:0] expected_smeared(int part, logic [7:0] site, logic [1:0] direction);
    int link;
    int neighbour;
    logic [2:0] owner;
    logic [LINK_BITS-1:0] halo;
    link = site_index(applied_extent, site) * 4 + int'(direction);
    neighbour = neighbour_of(part, link);
    owner = applied_owner[part][neighbour];
    if (owner < 6) begin
      halo = field[owner][site][direction];
    end else begin
      halo = fabric_link(part, neighbour, site, direction, sweeps_total);
    end
    return field[part][site][direction] ^ halo ^ {12{applied_weight}};
  endfunction

  function automatic int sweep_links();
    return 24 * site_count(applied_extent);
  endfunction

  // Fabric input driver
  always @(posedge fabric_clk) begin
    if (fab_in_valid && fab_in_ready) begin
      current_valid = 0;
      packets_sent++;
    end else if (fab_in_valid && fabric_rst_n && core_rst_n) begin
      input_waits++;
    end
    if (!current_valid && sending) begin
      if (priority_queue.size() > 0) begin
        current_packet = priority_queue.pop_front();
        current_valid = 1;
      end else if (main_queue.size() > 0 && coin(send_percent)) begin
        current_packet = main_queue.pop_front();
        current_valid = 1;
      end
    end
    fab_in_valid <= current_valid;
    fab_in_data <= current_packet;
  end

  // Fabric output receiver
  logic last_out_valid = 0;
  logic last_out_taken = 0;
  logic [PACKET_BITS-1:0] last_out_data;
  bit fabric_reset_seen = 0;

  always @(negedge fabric_rst_n) fabric_reset_seen = 1;

  always @(posedge fabric_clk) begin
    if (last_out_valid && !last_out_taken && !fabric_reset_seen) begin
      if (fab_out_valid !== 1'b1) fail("fab_out_valid fell before the packet was taken");
      else if (fab_out_data !== last_out_data) fail("fab_out_data changed before the packet was taken");
    end
    fabric_reset_seen = !fabric_rst_n;
    last_out_valid = fab_out_valid;
    last_out_taken = fab_out_valid && fab_out_ready;
    last_out_data = fab_out_data;
    if (fab_out_valid && fab_out_ready && fabric_rst_n) begin
      receive(fab_out_data);
    end
    fab_out_ready <= !out_hold && coin(out_ready_percent);
  end

  task automatic receive(logic [PACKET_BITS-1:0] packet);
    packet_header_t header;
    logic [LINK_BITS-1:0] payload;
    logic [LINK_BITS-1:0] expected;
    int part;
    int tag;
    header = packet[PACKET_BITS-1:LINK_BITS];
    payload = packet[LINK_BITS-1:0];
    part = int'(header.partition);
    packets_received++;

    // A packet that a core reset left in the output register
    if (stale_out_valid) begin
      stale_out_valid = 0;
      if (packet === stale_out_packet) return;
      fail("the packet held through a core reset was not the first one taken");
    end

    if (!expect_traffic) begin
      fail($sformatf("packet of kind %0d while no traffic is expected", header.kind));
      return;
    end

    case (header.kind)
      PKT_SMEARED: begin
        if (part > 5 || !site_valid(applied_extent, header.site)) begin
          fail($sformatf("smeared packet for partition %0d site %0d", part, header.site));
        end else if (smeared_seen[part][header.site][header.direction]) begin
          fail($sformatf("second smeared packet for partition %0d site %0d direction %0d", part, header.site, header.direction));
        end else begin
          expected = expected_smeared(part, header.site, header.direction);
          if (break_expectation != 0) expected[0] = ~expected[0];
          if (payload !== expected) begin
            fail($sformatf("smeared link of partition %0d site %0d direction %0d is %h, expected %h", part, header.site, header.direction, payload, expected));
          end
          smeared_seen[part][header.site][header.direction] = 1;
          next_field[part][header.site][header.direction] = payload;
          smeared_count++;
          smeared_total++;
        end
      end
      PKT_HALO_REQ: begin
        if (part > 5 || applied_owner[part][header.neighbour] < 6) begin
          fail($sformatf("halo request to the fabric from partition %0d for neighbour %0d", part, header.neighbour));
        end
        priority_queue.push_back(make_packet(PKT_HALO_RSP, part, header.site, header.direction, header.slot, header.neighbour,
                                             fabric_link(part, int'(header.neighbour), header.site, header.direction, sweeps_total)));
      end
      PKT_HALO_RSP: begin
        tag = int'(header.slot);
        if (!outstanding[tag]) begin
          fail($sformatf("halo response for fabric tag %0d, which is not outstanding", tag));
        end else begin
          if (outstanding_owner[tag] != header.partition || outstanding_site[tag] != header.site || outstanding_direction[tag] != header.direction) begin
            fail($sformatf("halo response for tag %0d from partition %0d site %0d", tag, part, header.site));
          end
          if (payload !== outstanding_link[tag]) fail($sformatf("halo response for tag %0d carries a wrong link", tag));
          if (header.neighbour != 0 || header.reserved != 0) fail($sformatf("halo response for tag %0d sets unused fields: neighbour %0d, reserved %h", tag, header.neighbour, header.reserved));
          outstanding[tag] = 0;
          outstanding_count[outstanding_owner[tag]]--;
          outstanding_total--;
          fabric_requests_answered++;
        end
      end
      PKT_SWEEP_DONE: begin
        if (smeared_count != sweep_links()) begin
          fail($sformatf("sweep-done after %0d of %0d smeared packets", smeared_count, sweep_links()));
        end
        if (int'(payload[7:0]) != run_sweeps_done + 1) begin
          fail($sformatf("sweep-done counts %0d, expected %0d", payload[7:0], run_sweeps_done + 1));
        end
        run_sweeps_done++;
        sweeps_total++;
        done_packets++;
        smeared_count = 0;
        for (int p = 0; p < 6; p++) begin
          for (int site = 0; site < 256; site++) begin
            for (int direction = 0; direction < 4; direction++) begin
              field[p][site][direction] = next_field[p][site][direction];
              smeared_seen[p][site][direction] = 0;
            end
          end
        end
        if (run_sweeps_done < int'(applied_sweeps) || final_reload) reload_due = 1;
        $display("unit: sweep-done %0d of the run at %0t", run_sweeps_done, $time);
      end
      default: begin
        fail($sformatf("unexpected packet kind %0d on fab_out", header.kind));
      end
    endcase
  endtask

  // Fabric halo requests, four at most per partition, only while a sweep runs
  always @(posedge fabric_clk) begin
    int owner;
    logic [7:0] site;
    logic [1:0] direction;
    if (fabric_requests_on && sending && seq_status[3] && fabric_rst_n && core_rst_n
        && smeared_count < sweep_links() * 3 / 4 && coin(4)) begin
      owner = int'($urandom % 6);
      if (outstanding_count[owner] < 4 && !outstanding[next_fabric_tag]) begin
        site = site_at(applied_extent, int'($urandom % site_count(applied_extent)));
        direction = 2'($urandom % 4);
        outstanding[next_fabric_tag] = 1;
        outstanding_owner[next_fabric_tag] = 3'(owner);
        outstanding_site[next_fabric_tag] = site;
        outstanding_direction[next_fabric_tag] = direction;
        outstanding_link[next_fabric_tag] = field[owner][site][direction];
        outstanding_count[owner]++;
        outstanding_total++;
        priority_queue.push_back(make_packet(PKT_HALO_REQ, owner, site, direction, 7'(next_fabric_tag), 5'(owner), '0));
        next_fabric_tag = (next_fabric_tag + 1) % 128;
      end
    end
  end

  // Reload once every fabric request of the sweep is answered
  always @(posedge fabric_clk) begin
    if (reload_due && outstanding_total == 0) begin
      reload_due = 0;
      send_loads();
    end
  end

  // Sequencer side
  always @(posedge core_clk) begin
    if (seq_sweep_done === 1'b1) sweep_done_pulses++;
  end

  // Stimulus helpers
  task automatic send_loads();
    int sites;
    sites = site_count(applied_extent);
    for (int index = 0; index < sites; index++) begin
      for (int direction = 0; direction < 4; direction++) begin
        for (int p = 0; p < 6; p++) begin
          main_queue.push_back(make_packet(PKT_LINK_LOAD, p, site_at(applied_extent, index), 2'(direction), '0, '0,
                                           field[p][site_at(applied_extent, index)][direction]));
        end
      end
    end
  endtask

  task automatic new_field();
    for (int p = 0; p < 6; p++) begin
      for (int site = 0; site < 256; site++) begin
        for (int direction = 0; direction < 4; direction++) begin
          field[p][site][direction] = random_link();
          smeared_seen[p][site][direction] = 0;
        end
      end
    end
  endtask

  task automatic send_global(logic [3:0] extent, logic [15:0] weight, logic [7:0] sweeps);
    main_queue.push_back(make_packet(PKT_CFG_GLOBAL, 0, '0, '0, '0, '0, {164'd0, extent, sweeps, weight}));
  endtask

  task automatic send_owners(int part, logic [2:0] owners [20]);
    logic [LINK_BITS-1:0] payload;
    payload = '0;
    for (int neighbour = 0; neighbour < 20; neighbour++) payload[3*neighbour +: 3] = owners[neighbour];
    main_queue.push_back(make_packet(PKT_CFG_OWNERS, part, '0, '0, '0, '0, payload));
  endtask

  task automatic send_commit();
    main_queue.push_back(make_packet(PKT_CFG_COMMIT, 0, '0, '0, '0, '0, '0));
  endtask

  // A full set, which becomes pending once taken
  task automatic send_config(logic [3:0] extent, logic [15:0] weight, logic [7:0] sweeps, int owner_limit);
    logic [2:0] owners [20];
    pending_extent = extent;
    pending_weight = weight;
    pending_sweeps = sweeps;
    send_global(extent, weight, sweeps);
    for (int p = 5; p >= 0; p--) begin
      for (int neighbour = 0; neighbour < 20; neighbour++) begin
        owners[neighbour] = 3'($urandom % owner_limit);
        pending_owner[p][neighbour] = owners[neighbour];
      end
      send_owners(p, owners);
    end
    send_commit();
    pending_valid = 1;
  endtask

  task automatic reset_values();
    applied_extent = '0;
    applied_weight = '0;
    applied_sweeps = 8'd1;
    for (int p = 0; p < 6; p++) begin
      for (int neighbour = 0; neighbour < 20; neighbour++) applied_owner[p][neighbour] = 3'(p);
    end
    pending_valid = 0;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_queues_empty(int limit);
    int waited = 0;
    while ((main_queue.size() > 0 || priority_queue.size() > 0 || current_valid) && waited < limit) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (waited >= limit) fail("fabric input queue did not drain");
  endtask

  // Drive seq_start a little after the edge, so that it is sampled at the next one
  task automatic pulse_start();
    @(posedge core_clk);
    #0.1;
    seq_start = 1'b1;
    @(posedge core_clk);
    #0.1;
    seq_start = 1'b0;
  endtask

  // Start a run and follow it to its end
  task automatic start_run(bit loads_after_start);
    int waited = 0;
    if (pending_valid) begin
      while (seq_status[0] !== 1'b1 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 20000) fail("the committed set never became pending");
      applied_extent = pending_extent;
      applied_weight = pending_weight;
      applied_sweeps = pending_sweeps;
      applied_owner = pending_owner;
      pending_valid = 0;
    end
    run_sweeps_done = 0;
    sweep_done_pulses = 0;
    pulse_start();
    if (loads_after_start) send_loads();
  endtask

  task automatic finish_run(int limit_us);
    int waited = 0;
    wait_core(4);
    if (seq_busy !== 1'b1 && run_sweeps_done < int'(applied_sweeps)) fail("seq_busy did not rise after seq_start");
    while ((seq_busy === 1'b1 || run_sweeps_done < int'(applied_sweeps)) && waited < limit_us * 1000) begin
      #1;
      waited++;
    end
    if (waited >= limit_us * 1000) begin
      fail($sformatf("run did not finish: %0d of %0d sweeps, %0d smeared packets in the open sweep, status %b", run_sweeps_done, applied_sweeps, smeared_count, seq_status));
    end
    wait_core(8);
    if (sweep_done_pulses != int'(applied_sweeps)) fail($sformatf("%0d seq_sweep_done pulses for %0d sweeps", sweep_done_pulses, applied_sweeps));
    $display("unit: run of %0d sweeps finished at %0t, %0d smeared links checked", applied_sweeps, $time, smeared_total);
  endtask

  task automatic expect_error(logic value, string where);
    wait_queues_empty(20000);
    wait_core(24);
    if (seq_error !== value) fail($sformatf("%s: seq_error is %b, expected %b", where, seq_error, value));
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    reset_values();
    #(RESET_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_core(8);
    if (seq_busy !== 1'b0 || seq_error !== 1'b0 || seq_sweep_done !== 1'b0) fail("sequencer outputs not clear after reset");
    if (seq_status !== 8'b0000_0010) fail($sformatf("seq_status after reset is %b", seq_status));
  endtask

  // Tests

  task automatic test_basic();
    new_field();
    send_config(4'b0001, 16'h3a5c, 8'd2, 7);
    wait_queues_empty(20000);
    wait_core(12);
    if (seq_status[0] !== 1'b1) fail("committed set not shown as pending");
    final_reload = 1;
    start_run(1);
    while (!(smeared_count > 100)) @(posedge fabric_clk);
    $display("unit: seq_start during the run is ignored");
    pulse_start();
    finish_run(200);
    expect_error(1'b0, "first run");

    $display("unit: second run on the final reload of the first");
    final_reload = 0;
    send_config(4'b0001, 16'h0f01, 8'd1, 7);
    wait_queues_empty(20000);
    start_run(0);
    finish_run(200);
    expect_error(1'b0, "second run");

    $display("unit: third run with a new geometry");
    send_config(4'b1010, 16'h5a5a, 8'd1, 7);
    wait_queues_empty(20000);
    start_run(1);
    finish_run(200);
    expect_error(1'b0, "third run");
  endtask

  task automatic test_large();
    new_field();
    send_config(4'b1111, 16'h1234, 8'd1, 7);
    start_run(1);
    finish_run(400);
    expect_error(1'b0, "large run");
  endtask

  task automatic test_config();
    logic [2:0] owners [20];

    $display("unit: incomplete set, commit dropped");
    send_global(4'b0011, 16'h5555, 8'd1);
    pending_extent = 4'b0011;
    pending_weight = 16'h5555;
    pending_sweeps = 8'd1;
    for (int p = 0; p < 5; p++) begin
      for (int neighbour = 0; neighbour < 20; neighbour++) begin
        owners[neighbour] = 3'($urandom % 7);
        pending_owner[p][neighbour] = owners[neighbour];
      end
      send_owners(p, owners);
    end
    send_commit();
    wait_queues_empty(2000);
    expect_error(1'b1, "incomplete commit");
    if (seq_status[4] !== 1'b1 || seq_status[0] !== 1'b0) fail($sformatf("status after incomplete commit is %b", seq_status));

    $display("unit: run on the reset configuration clears seq_error");
    new_field();
    start_run(1);
    finish_run(200);
    expect_error(1'b0, "run on reset values");

    $display("unit: the kept packets and the sixth owners packet complete the set");
    for (int neighbour = 0; neighbour < 20; neighbour++) begin
      owners[neighbour] = 3'($urandom % 7);
      pending_owner[5][neighbour] = owners[neighbour];
    end
    send_owners(5, owners);
    send_commit();
    wait_queues_empty(2000);
    wait_core(12);
    if (seq_status[0] !== 1'b1) fail("completed set is not pending");
    if (seq_error !== 1'b0) fail("a complete commit set seq_error");
    pending_valid = 1;

    $display("unit: a second set while one is pending is dropped");
    send_global(4'b0000, 16'hffff, 8'd3);
    for (int neighbour = 0; neighbour < 20; neighbour++) owners[neighbour] = 3'd6;
    send_owners(2, owners);
    send_commit();
    wait_queues_empty(2000);
    expect_error(1'b1, "second set");
    if (seq_status[4] !== 1'b1 || seq_status[0] !== 1'b1) fail($sformatf("status after the second set is %b", seq_status));

    $display("unit: seq_start applies the first set");
    start_run(1);
    wait_core(6);
    if (seq_status[0] !== 1'b0) fail("pending set not cleared by seq_start");
    if (seq_error !== 1'b0) fail("seq_error not cleared by seq_start");
    finish_run(200);
    expect_error(1'b0, "run on the applied set");
  endtask

  task automatic test_early_load();
    new_field();
    send_config(4'b0100, 16'h7777, 8'd2, 7);
    start_run(1);
    while (!(smeared_count > 20)) @(posedge fabric_clk);
    $display("unit: link load during the sweep");
    main_queue.push_back(make_packet(PKT_LINK_LOAD, 2, 8'd0, 2'd1, '0, '0, random_link()));
    expect_error(1'b1, "early link load");
    if (seq_status[5] !== 1'b1) fail("status bit 5 not set by the early load");
    finish_run(200);
    if (seq_error !== 1'b1) fail("seq_error did not stay set to the end of the run");
    pulse_start();
    wait_core(4);
    if (seq_error !== 1'b0) fail("seq_error not cleared by the next seq_start");
  endtask

  task automatic test_backpressure();
    int delivered_before;
    int delivered_after;
    int received_before;
    int requests_before;
    int requests_after;
    new_field();
    stall_percent = 5;
    writeback_depth = 1024;
    send_config(4'b0011, 16'h2468, 8'd1, 6);
    start_run(1);
    while (!(smeared_count > 40)) @(posedge fabric_clk);

    // The partitions keep smearing into their own buffers, so every halo
    // link they need must still arrive
    $display("unit: fab_out_ready held low for 3000 fabric cycles");
    out_hold = 1;
    @(posedge fabric_clk);
    delivered_before = 0;
    requests_before = 0;
    foreach (halo_delivered[p]) delivered_before += halo_delivered[p];
    foreach (requests_served[p]) requests_before += requests_served[p];
    received_before = packets_received;
    wait_fabric(3000);
    delivered_after = 0;
    requests_after = 0;
    foreach (halo_delivered[p]) delivered_after += halo_delivered[p];
    foreach (requests_served[p]) requests_after += requests_served[p];
    $display("unit: %0d halo responses delivered and %0d requests answered while fab_out was held",
             delivered_after - delivered_before, requests_after - requests_before);
    if (delivered_after - delivered_before < 6 * 200) fail("halo traffic between partitions stopped with fab_out");
    if (packets_received != received_before) fail("packets taken while fab_out_ready was low");
    out_hold = 0;
    finish_run(200);
    expect_error(1'b0, "back-pressure run");
    writeback_depth = 16;
  endtask

  task automatic test_done_order();
    new_field();
    send_config(4'b0010, 16'h0101, 8'd3, 7);
    start_run(1);
    for (int sweep = 0; sweep < 3; sweep++) begin
      while (!(smeared_count >= sweep_links() - 6)) @(posedge fabric_clk);
      $display("unit: fab_out held in the last cycles of sweep %0d", sweep + 1);
      out_hold = 1;
      wait_fabric(300);
      out_hold = 0;
      while (!(smeared_count < sweep_links() - 6)) @(posedge fabric_clk);
    end
    finish_run(200);
    expect_error(1'b0, "sweep-done ordering");
  endtask

  // One reset in the middle of traffic, then a run from the first cycle
  task automatic reset_case(int kind, int offset, bit during_reload);
    logic held_valid;
    logic [PACKET_BITS-1:0] held_packet;
    int edges;
    int ready_edge;
    logic expected_error;
    logic [2:0] owners [20];
    real offset_ns;
    real asserted_at;

    new_field();
    send_config(4'b0000, 16'(offset * 977), 8'd1, 7);
    start_run(1);
    if (during_reload) begin
      while (!(main_queue.size() < 200)) @(posedge fabric_clk);
    end else begin
      while (!(smeared_count > 40 + 25 * offset)) @(posedge fabric_clk);
    end

    // Assert at a chosen point of the fabric cycle
    @(posedge fabric_clk);
    offset_ns = 0.125 * (offset % 8) + 0.01;
    #(offset_ns);
    $display("unit: %s reset at %0t, %0.3f ns after a fabric edge, %s", kind == RESET_CORE ? "core" : kind == RESET_FABRIC ? "fabric" : "both",
             $time, offset_ns, during_reload ? "during the reload" : "during the sweep");
    out_hold = 1;
    sending = 0;
    if (kind != RESET_FABRIC) core_rst_n = 1'b0;
    if (kind != RESET_CORE) fabric_rst_n = 1'b0;

    // fab_in_ready falls at the next edge and stays low. The fabric may still
    // take the offered packet at that edge, so the held one is noted after it.
    asserted_at = $realtime;
    @(posedge fabric_clk);
    #0.01;
    held_valid = fab_out_valid;
    held_packet = fab_out_data;
    while ($realtime + 2.0 * FABRIC_HALF_NS < asserted_at + RESET_NS) begin
      @(posedge fabric_clk);
      if (fab_in_ready !== 1'b0) fail("fab_in_ready high during reset");
    end
    if (kind == RESET_CORE) begin
      if (fab_out_valid !== held_valid || (held_valid && fab_out_data !== held_packet)) fail("core reset changed the offered fab_out packet");
    end else begin
      if (fab_out_valid !== 1'b0) fail("fabric reset left fab_out_valid high");
    end

    // The bench forgets what the reset discards
    main_queue.delete();
    priority_queue.delete();
    current_valid = 0;
    for (int tag = 0; tag < 128; tag++) outstanding[tag] = 0;
    outstanding_count = '{default: 0};
    outstanding_total = 0;
    reload_due = 0;
    smeared_count = 0;
    for (int p = 0; p < 6; p++) for (int site = 0; site < 256; site++) for (int direction = 0; direction < 4; direction++) smeared_seen[p][site][direction] = 0;
    reset_values();
    stale_out_valid = (kind == RESET_CORE) && held_valid;
    stale_out_packet = held_packet;

    // Offer a packet from the first cycle after reset
    current_packet = make_packet(PKT_CFG_GLOBAL, 0, '0, '0, '0, '0, {164'd0, 4'b0001, 8'd1, 16'hbeef});
    current_valid = 1;
    fab_in_valid <= 1'b1;
    fab_in_data <= current_packet;
    sending = 1;
    run_sweeps_done = 0;
    sweep_done_pulses = 0;
    #(asserted_at + RESET_NS - $realtime);
    if (kind == RESET_BOTH) begin
      if (offset % 2 == 0) begin
        core_rst_n = 1'b1;
        #5;
        fabric_rst_n = 1'b1;
      end else begin
        fabric_rst_n = 1'b1;
        #5;
        core_rst_n = 1'b1;
      end
      expected_error = offset % 2 == 0;
    end else begin
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      expected_error = kind == RESET_FABRIC;
    end

    // Note the edge of the first transfer on fab_in
    fork
      begin
        int count = 0;
        do begin
          @(posedge fabric_clk);
          count++;
        end while (fab_in_ready !== 1'b1 && count < 100);
        $display("unit: first fab_in transfer at fabric edge %0d after the last pin rose", count);
      end
    join_none

    // seq_error tells which pin rose last
    @(posedge core_clk);
    #0.1;
    if (seq_error !== expected_error) fail($sformatf("seq_error after reset is %b, expected %b", seq_error, expected_error));
    if (seq_status[6] !== expected_error) fail($sformatf("seq_status bit 6 is %b after reset", seq_status[6]));

    // seq_start is taken from the fourth core edge after the last pin rises
    if (offset == 0) begin
      pulse_start();
      wait_core(6);
      if (seq_busy !== 1'b0) fail("seq_start taken at the third core edge after reset");
      if (seq_error !== expected_error) fail("an ignored seq_start changed seq_error");
    end else begin
      @(posedge core_clk);
      pulse_start();
      wait_core(3);
      if (seq_busy !== 1'b1) fail("seq_start at the fourth core edge after reset not taken");
      if (seq_error !== 1'b0) fail("seq_error not cleared by the first seq_start after reset");
    end

    // The packet offered through the reset is taken at the first ready edge
    edges = 0;
    ready_edge = -1;
    while (edges < 40 && ready_edge < 0) begin
      @(posedge fabric_clk);
      edges++;
      if (fab_in_ready === 1'b1) ready_edge = edges;
    end
    if (ready_edge < 0) fail("fab_in_ready did not rise after reset");
    out_hold = 0;

    // A run on the reset configuration, then the set opened by the first packet
    if (offset == 0) start_run(1);
    else send_loads();
    pending_extent = 4'b0001;
    pending_weight = 16'hbeef;
    pending_sweeps = 8'd1;
    for (int p = 0; p < 6; p++) begin
      for (int neighbour = 0; neighbour < 20; neighbour++) begin
        owners[neighbour] = 3'($urandom % 7);
        pending_owner[p][neighbour] = owners[neighbour];
      end
      send_owners(p, owners);
    end
    send_commit();
    finish_run(100);
    wait_queues_empty(4000);
    wait_core(12);
    if (seq_status[0] !== 1'b1) fail("the set opened at the first cycle after reset is not pending");
    pending_valid = 1;
    new_field();
    start_run(1);
    finish_run(100);
    expect_error(1'b0, "run after reset");
  endtask

  task automatic test_resets(int kind);
    for (int offset = 0; offset < 8; offset++) begin
      reset_case(kind, offset, offset % 3 == 2);
    end
  endtask

  // Watchdog
  real limit_us = 2000.0;

  initial begin
    if ($value$plusargs("watchdog_us=%f", limit_us)) begin
    end
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("break=%d", break_expectation)) begin
    end
    if ($value$plusargs("stall=%d", stall_percent)) begin
    end
    if ($value$plusargs("send_percent=%d", send_percent)) begin
    end
    void'($urandom(seed));
    $display("unit: test %s, seed %0d", test_name, seed);
    power_on();
    case (test_name)
      "basic": test_basic();
      "large": test_large();
      "config": test_config();
      "early_load": test_early_load();
      "backpressure": test_backpressure();
      "done_order": test_done_order();
      "reset_core": test_resets(RESET_CORE);
      "reset_fabric": test_resets(RESET_FABRIC);
      "reset_both": test_resets(RESET_BOTH);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(50);
    if (model_errors != 0) fail($sformatf("%0d errors in the partition stand-ins", model_errors));
    $display("unit: %0d packets sent, %0d received, %0d fabric requests answered, %0d fabric cycles waited on fab_in_ready",
             packets_sent, packets_received, fabric_requests_answered, input_waits);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
