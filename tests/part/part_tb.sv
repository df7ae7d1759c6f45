// Partition unit testbench

`timescale 1ps / 1ps

module part_tb;

  import ssu_pkg::*;
  import part_bench_pkg::*;

  localparam int WATCHDOG_CYCLES = 400000;

  typedef struct {
    in_tag_t tag;
    logic [LINK_BITS-1:0] link;
    longint due;
  } delivery_t;

  typedef struct {
    halo_tag_t tag;
    longint sent;
    int field_round;
  } service_t;

  // clock and reset
  logic core_clk = 1'b0;
  logic part_rst_n = 1'b0;
  longint cycle = 0;

  int period_ps = 689;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
    end
  end

  always begin
    #(period_ps / 2) core_clk = 1'b1;
    #(period_ps - period_ps / 2) core_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ports
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PART_SCAN_CHAINS-1:0] scan_out;
  logic xb_req_out_valid;
  logic xb_req_out_ready = 1'b0;
  halo_tag_t xb_req_out_tag;
  logic xb_req_in_valid = 1'b0;
  logic xb_req_in_ready;
  halo_tag_t xb_req_in_tag = '0;
  logic xb_rsp_out_valid;
  logic xb_rsp_out_ready = 1'b0;
  halo_tag_t xb_rsp_out_tag;
  logic [LINK_BITS-1:0] xb_rsp_out_link;
  logic xb_in_valid = 1'b0;
  logic xb_in_ready;
  in_tag_t xb_in_tag = '0;
  logic [LINK_BITS-1:0] xb_in_link = '0;
  logic xb_wb_out_valid;
  logic xb_wb_out_ready = 1'b0;
  wb_tag_t xb_wb_out_tag;
  logic [LINK_BITS-1:0] xb_wb_out_link;
  logic [2:0] ctl_part_id = '0;
  logic [3:0] ctl_extent = '0;
  logic [15:0] ctl_weight = '0;
  logic [OWNER_TABLE_BITS-1:0] ctl_owner = '0;
  logic ctl_start = 1'b0;
  logic ctl_loaded;
  logic ctl_done;
  logic ctl_busy;
  logic [7:0] ctl_status;

  ssu_part dut (.*);

  // case data
  logic [63:0] setup [0:6];
  logic [63:0] neighbour_table [0:19];
  logic [63:0] halo_expected [0:0];
  logic [LINK_BITS-1:0] field [0:26*1024-1];
  logic [LINK_BITS-1:0] results [0:1023];
  int part;
  int rounds;
  int sites;
  int links;
  int errors = 0;
  int stall_percent;
  int delay_cycles;
  int seed;

  // bench state
  delivery_t loads [$];
  delivery_t responses [$];
  service_t service_queue [$];
  service_t service_pending [logic [6:0]];
  int service_next_slot = 0;
  bit received [0:1023];
  int received_count;
  int request_count;
  int response_count;
  int responses_before;
  int loads_taken;
  int loaded_at_loads;
  bit serving;
  bit wb_hold;
  bit wb_wait_seen;
  bit corrupt_response;
  bit [127:0] slot_busy;

  task automatic fail(string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  function automatic int owner_of(int neighbour);
    return int'(ctl_owner[3*neighbour +: 3]);
  endfunction

  // crossbar side: link loads and halo responses into the partition
  always @(posedge core_clk) begin
    int chosen;
    if (xb_in_valid && xb_in_ready) begin
      xb_in_valid <= 1'b0;
      if (xb_in_tag.load) begin
        loads_taken++;
      end
    end
    if (!xb_in_valid || xb_in_ready) begin
      chosen = -1;
      foreach (responses[i]) begin
        if (chosen < 0 && responses[i].due <= cycle) begin
          chosen = i;
        end
      end
      if (chosen >= 0) begin
        xb_in_valid <= 1'b1;
        xb_in_tag <= responses[chosen].tag;
        xb_in_link <= responses[chosen].link;
        responses.delete(chosen);
      end else if (loads.size() != 0 && ($urandom % 100) >= stall_percent / 2) begin
        xb_in_valid <= 1'b1;
        xb_in_tag <= loads[0].tag;
        xb_in_link <= loads[0].link;
        void'(loads.pop_front());
      end
    end
  end

  // crossbar side: halo requests from the partition
  always @(posedge core_clk) begin
    if (xb_req_out_valid && xb_req_out_ready) begin
      halo_tag_t tag;
      delivery_t response;
      int global_index;
      tag = xb_req_out_tag;
      request_count++;
      global_index = int'(neighbour_table[tag.neighbour]);
      if (tag.requester != 3'(part)) begin
        fail($sformatf("request names requester %0d", tag.requester));
      end
      if (int'(tag.owner) != owner_of(tag.neighbour)) begin
        fail($sformatf("request to owner %0d for neighbour %0d, table says %0d", tag.owner, tag.neighbour, owner_of(tag.neighbour)));
      end
      if (int'(tag.owner) == part) begin
        fail($sformatf("request for neighbour %0d that the partition owns", tag.neighbour));
      end
      if (slot_busy[tag.slot]) begin
        fail($sformatf("request reuses slot %0d while outstanding", tag.slot));
      end
      slot_busy[tag.slot] = 1'b1;
      response.tag.load = 1'b0;
      response.tag.site = tag.site;
      response.tag.direction = tag.direction;
      response.tag.slot = tag.slot;
      if (corrupt_response) begin
        response.tag.site = tag.site ^ 8'd1;
        corrupt_response = 1'b0;
      end
      response.link = field[global_index * 1024 + int'(tag.site) * 4 + int'(tag.direction)];
      response.due = cycle + 2 + ($urandom % delay_cycles);
      responses.push_back(response);
    end
    xb_req_out_ready <= ($urandom % 100) >= stall_percent;
  end

  always @(posedge core_clk) begin
    if (xb_in_valid && xb_in_ready && !xb_in_tag.load) begin
      slot_busy[xb_in_tag.slot] = 1'b0;
    end
  end

  // crossbar side: write-back
  always @(posedge core_clk) begin
    if (xb_wb_out_valid && xb_wb_out_ready) begin
      int index;
      index = int'(xb_wb_out_tag.site) * 4 + int'(xb_wb_out_tag.direction);
      if (received[index]) begin
        fail($sformatf("site %02x direction %0d written back twice", xb_wb_out_tag.site, xb_wb_out_tag.direction));
      end
      if (xb_wb_out_link !== results[index]) begin
        fail($sformatf("site %02x direction %0d smeared %048x, expected %048x", xb_wb_out_tag.site, xb_wb_out_tag.direction, xb_wb_out_link, results[index]));
      end
      received[index] = 1'b1;
      received_count++;
    end
    xb_wb_out_ready <= !wb_hold && ($urandom % 100) >= stall_percent;
  end

  // neighbours' requests into the partition
  always @(posedge core_clk) begin
    if (xb_req_in_valid && xb_req_in_ready) begin
      xb_req_in_valid <= 1'b0;
    end
    if ((!xb_req_in_valid || xb_req_in_ready) && service_queue.size() != 0) begin
      service_t request;
      request = service_queue.pop_front();
      request.sent = cycle;
      service_pending[request.tag.slot] = request;
      xb_req_in_valid <= 1'b1;
      xb_req_in_tag <= request.tag;
    end
  end

  always @(posedge core_clk) begin
    if (xb_rsp_out_valid && xb_rsp_out_ready) begin
      halo_tag_t tag;
      logic [LINK_BITS-1:0] expected;
      tag = xb_rsp_out_tag;
      response_count++;
      if (!service_pending.exists(tag.slot)) begin
        fail($sformatf("response for slot %0d that was not asked", tag.slot));
      end else begin
        if (service_pending[tag.slot].tag !== tag) begin
          fail($sformatf("response tag %h, request was %h", tag, service_pending[tag.slot].tag));
        end
        service_pending.delete(tag.slot);
      end
      if (!serving) begin
        fail("response sent while the field is being loaded");
      end
      expected = field[part * 1024 + int'(tag.site) * 4 + int'(tag.direction)];
      if (xb_rsp_out_link !== expected) begin
        fail($sformatf("response site %02x direction %0d link %048x, expected %048x", tag.site, tag.direction, xb_rsp_out_link, expected));
      end
    end
    xb_rsp_out_ready <= ($urandom % 100) >= stall_percent;
  end

  // note a site held back for write-back space
  always @(posedge core_clk) begin
    if (ctl_status[6]) begin
      wb_wait_seen = 1'b1;
    end
  end

  // watch ctl_loaded against the loads taken
  always @(posedge core_clk) begin
    if (ctl_loaded && !serving && part_rst_n) begin
      serving = 1'b1;
      loaded_at_loads = loads_taken;
    end
  end

  task automatic ask(int count);
    repeat (count) begin
      service_t request;
      request.tag.owner = 3'(part);
      request.tag.requester = 3'($urandom % 7);
      request.tag.neighbour = 5'($urandom % 20);
      request.tag.site = random_site();
      request.tag.direction = 2'($urandom % 4);
      request.tag.slot = 7'(service_next_slot);
      service_next_slot = (service_next_slot + 1) % 128;
      service_queue.push_back(request);
    end
  endtask

  function automatic logic [7:0] random_site();
    logic [7:0] site;
    for (int m = 0; m < 4; m++) begin
      site[2*m +: 2] = 2'(ctl_extent[m] ? $urandom % 4 : $urandom % 2);
    end
    return site;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // queue every link of the round in random order, with one repeated load
  task automatic queue_loads(bit repeat_one);
    delivery_t items [$];
    for (int address = 0; address < 256; address++) begin
      bit valid;
      valid = 1'b1;
      for (int m = 0; m < 4; m++) begin
        if (!ctl_extent[m] && address[2*m+1]) begin
          valid = 1'b0;
        end
      end
      if (valid) begin
        for (int d = 0; d < 4; d++) begin
          delivery_t item;
          item.tag.load = 1'b1;
          item.tag.site = 8'(address);
          item.tag.direction = 2'(d);
          item.tag.slot = '0;
          item.link = field[part * 1024 + address * 4 + d];
          item.due = 0;
          items.push_back(item);
        end
      end
    end
    items.shuffle();
    if (repeat_one) begin
      delivery_t early;
      early = items[items.size() - 1];
      early.link = ~early.link;
      items.push_front(early);
    end
    foreach (items[i]) begin
      loads.push_back(items[i]);
    end
  endtask

  task automatic run_sweep(int round_index, bit reload);
    int target;
    longint start_cycle;

    field_round = round_index;
    $readmemh({case_folder, $sformatf("/field_%0d.hex", round_index)}, field);
    $readmemh({case_folder, $sformatf("/results_%0d.hex", round_index)}, results);
    $readmemh({case_folder, $sformatf("/halo_%0d.hex", round_index)}, halo_expected);
    foreach (received[i]) begin
      received[i] = 1'b0;
    end
    received_count = 0;
    request_count = 0;
    target = links + (round_index == 1 ? 1 : 0);

    // reload, with neighbours' requests held until the field is complete
    if (reload) begin
      $display("round %0d: loading %0d links", round_index, target);
      serving = 1'b0;
      loads_taken = 0;
      responses_before = response_count;
      if (round_index == 0) begin
        ask(3);
      end
      queue_loads(round_index == 1);
      wait (loads_taken >= 4);
      wait_cycles(3);
      if (response_count != responses_before && round_index == 0) begin
        fail("a request was answered before any field was loaded");
      end
      ask(2);
      wait (loads.size() == 0);
      wait_cycles(10);
      if (!ctl_loaded) begin
        fail($sformatf("ctl_loaded low after %0d loads", loads_taken));
      end
      if (loaded_at_loads < links) begin
        fail($sformatf("ctl_loaded rose after %0d loads, expected %0d", loaded_at_loads, links));
      end
      wait (service_pending.size() == 0 && service_queue.size() == 0);
      $display("round %0d: loaded, held requests answered (%0d responses so far)", round_index, response_count);
    end

    // sweep
    @(posedge core_clk);
    ctl_start <= 1'b1;
    @(posedge core_clk);
    ctl_start <= 1'b0;
    start_cycle = cycle;
    wait_cycles(3);
    if (!ctl_busy || ctl_loaded || ctl_done) begin
      fail($sformatf("after ctl_start busy %0d loaded %0d done %0d", ctl_busy, ctl_loaded, ctl_done));
    end
    if (round_index == 0) begin
      wb_hold = 1'b1;
      wb_wait_seen = 1'b0;
    end
    while (!ctl_done) begin
      wait_cycles(200);
      if (wb_hold && (wb_wait_seen || links <= 64) && cycle - start_cycle > 6000) begin
        $display("round %0d: write-back released after %0d cycles", round_index, cycle - start_cycle);
        wb_hold = 1'b0;
      end
      if (($urandom % 4) == 0) begin
        ask(1 + $urandom % 4);
      end
      if (cycle - start_cycle > WATCHDOG_CYCLES) begin
        fail("sweep did not finish");
        break;
      end
    end
    wb_hold = 1'b0;
    $display("round %0d: done after %0d cycles, %0d links written back, %0d halo requests",
             round_index, cycle - start_cycle, received_count, request_count);
    if (round_index == 0 && links > 64 && !wb_wait_seen) begin
      fail("write-back never filled while xb_wb_out was held");
    end
    if (received_count != links) begin
      fail($sformatf("%0d links written back, expected %0d", received_count, links));
    end
    if (request_count != int'(halo_expected[0])) begin
      fail($sformatf("%0d halo requests, expected %0d", request_count, halo_expected[0]));
    end
    if (ctl_busy || ctl_status[3:0] != 4'd0) begin
      fail($sformatf("after the sweep busy %0d status %02x", ctl_busy, ctl_status));
    end
    wait (service_pending.size() == 0 && service_queue.size() == 0);
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "full";
    end
    case_folder = {"tests/cases/part/", case_folder};
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 25;
    end
    if (!$value$plusargs("delay=%d", delay_cycles)) begin
      delay_cycles = 40;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({case_folder, "/setup.hex"}, setup);
    $readmemh({case_folder, "/neighbour.hex"}, neighbour_table);
    part = int'(setup[0]);
    rounds = int'(setup[4]);
    ctl_part_id = 3'(setup[0]);
    ctl_extent = setup[1][3:0];
    ctl_weight = setup[2][15:0];
    ctl_owner = setup[3][59:0];
    sites = 16 << ($countones(ctl_extent));
    links = 4 * sites;
    $display("case %s: partition %0d, %0d sites, stall %0d%%, response delay up to %0d cycles",
             case_folder, part, sites, stall_percent, delay_cycles);

    wait_cycles(12);
    part_rst_n <= 1'b1;
    wait_cycles(4);
    if (ctl_loaded || ctl_busy || ctl_done || xb_in_ready !== 1'b1) begin
      fail("control outputs wrong after reset");
    end

    for (int r = 0; r < rounds; r++) begin
      run_sweep(r, 1'b1);
    end

    // a response nobody asked for is dropped and flagged until the next start
    begin
      delivery_t stray;
      stray.tag = '{load: 1'b0, site: 8'd0, direction: 2'd0, slot: 7'd5};
      stray.link = '0;
      stray.due = 0;
      responses.push_back(stray);
    end
    wait_cycles(8);
    if (!ctl_status[0]) begin
      fail("unexpected response not flagged");
    end
    $display("unexpected response flagged, status %02x", ctl_status);

    // sweep again on the same banks without a reload
    run_sweep(rounds - 1, 1'b0);

    // reset in the middle of a sweep, then load and sweep again
    $display("reset during a sweep");
    foreach (received[i]) begin
      received[i] = 1'b0;
    end
    corrupt_response = 1'b1;
    @(posedge core_clk);
    ctl_start <= 1'b1;
    @(posedge core_clk);
    ctl_start <= 1'b0;
    wait_cycles(100);

    // a second start, a load and a mislabelled response during the sweep are flagged
    ctl_start <= 1'b1;
    @(posedge core_clk);
    ctl_start <= 1'b0;
    begin
      delivery_t early;
      early.tag = '{load: 1'b1, site: 8'd0, direction: 2'd0, slot: 7'd0};
      early.link = field[part * 1024];
      early.due = 0;
      loads.push_back(early);
    end
    for (int i = 0; i < 3000 && !ctl_status[1]; i++) begin
      @(posedge core_clk);
    end
    wait_cycles($urandom % 200);
    if (ctl_status[4:1] != 4'b1111) begin
      fail($sformatf("status %02x after a start, a load and a mislabelled response in a sweep", ctl_status));
    end
    $display("errors during the sweep flagged, status %02x", ctl_status);
    @(negedge core_clk);
    part_rst_n = 1'b0;
    @(posedge core_clk);
    #1;
    if (xb_in_ready || xb_req_in_ready || xb_req_out_valid || xb_rsp_out_valid || xb_wb_out_valid) begin
      fail("valid or ready still high one edge into the reset");
    end
    loads.delete();
    responses.delete();
    service_queue.delete();
    service_pending.delete();
    slot_busy = '0;
    xb_in_valid <= 1'b0;
    xb_req_in_valid <= 1'b0;
    wait_cycles(23);
    if (ctl_loaded || ctl_busy || ctl_done || ctl_status[3:0] != 4'd0) begin
      fail($sformatf("control outputs after reset: loaded %0d busy %0d done %0d status %02x", ctl_loaded, ctl_busy, ctl_done, ctl_status));
    end
    part_rst_n <= 1'b1;
    run_sweep(0, 1'b1);

    wait_cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    wait_cycles(4 * WATCHDOG_CYCLES);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
