// Smearing engine unit testbench

module engine_tb;

  parameter int MULTIPLIERS = 4;
  // array sizes; a vector set may hold fewer sites (+count=N)
  localparam int SITES = 20;
  localparam int GROUPS = 8;
  localparam int STEADY = 8;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] weight;
  logic load_valid;
  logic load_ready;
  logic [5:0] load_slot;
  logic [191:0] load_link;
  logic load_last;
  logic [7:0] load_site;
  logic result_valid;
  logic result_ready;
  logic [7:0] result_site;
  logic [1:0] result_direction;
  logic [191:0] result_link;
  logic idle;
  logic load_taken;

  logic [191:0] links [SITES*44];
  logic [191:0] expected [SITES*4];
  logic [31:0] sites [SITES];
  string links_file;
  string sites_file;
  string expected_file;
  int site_count;
  int seed;
  int passed;
  int failed;
  int received;
  int cycle;
  int first_result_cycle;
  int last_result_cycle;
  int group_sites;

  always #1 clk = !clk;

  smear_engine #(
    .MULTIPLIERS(MULTIPLIERS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .weight(weight),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_slot(load_slot),
    .load_link(load_link),
    .load_last(load_last),
    .load_site(load_site),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_site(result_site),
    .result_direction(result_direction),
    .result_link(result_link),
    .idle(idle)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d after %0d results", cycle, received);
      $finish;
    end
  end

  // load one site in a shuffled slot order with random gaps
  task automatic load_site_links(input int index);
    int order [44];
    int pick;
    int swap;
    for (int slot = 0; slot < 44; slot++) begin
      order[slot] = slot;
    end
    for (int slot = 43; slot > 0; slot--) begin
      pick = $urandom_range(slot, 0);
      swap = order[slot];
      order[slot] = order[pick];
      order[pick] = swap;
    end
    for (int position = 0; position < 44; position++) begin
      while ($urandom_range(3, 0) == 0) begin
        @(negedge clk);
      end
      load_valid = 1'b1;
      load_slot = 6'(order[position]);
      load_link = links[44*index + order[position]];
      load_last = position == 43;
      load_site = sites[index][7:0];
      do begin
        @(negedge clk);
      end while (!load_taken);
      load_valid = 1'b0;
      load_last = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    load_taken <= load_valid && load_ready;
  end

  // results in order, with back-pressure
  always @(posedge clk) begin
    if (rst_n) begin
      result_ready <= $urandom_range(4, 0) != 0;
    end
    if (result_valid && result_ready) begin
      if (received >= site_count * 4) begin
        $display("BENCH FAIL result %0d beyond the last site", received);
        failed <= failed + 1;
      end else if ((result_link === expected[received]) && (result_site === sites[received/4][7:0])
                   && (result_direction === 2'(received % 4))) begin
        passed <= passed + 1;
      end else begin
        failed <= failed + 1;
        $display("mismatch: result %0d site %02x direction %0d", received, result_site, result_direction);
        $display("  got      %048x", result_link);
        $display("  expected %048x", expected[received]);
      end
      if (received == 4 * (site_count - STEADY) + 3) begin
        first_result_cycle <= cycle;
      end
      last_result_cycle <= cycle;
      received <= received + 1;
      if (received % 4 == 3) begin
        $display("site %0d of %0d checked at cycle %0d", received / 4 + 1, site_count, cycle);
      end
    end
  end

  initial begin
    // a vector set is three files and its site count, the main set by default
    if (!$value$plusargs("links=%s", links_file)) begin
      links_file = "tests/cases/engine/links.hex";
    end
    if (!$value$plusargs("sites=%s", sites_file)) begin
      sites_file = "tests/cases/engine/sites.hex";
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      expected_file = "tests/cases/engine/expected.hex";
    end
    if (!$value$plusargs("count=%d", site_count)) begin
      site_count = SITES;
    end
    if (site_count < 1 || site_count > SITES) begin
      $display("BENCH FAIL site count %0d outside 1 to %0d", site_count, SITES);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(links_file, links, 0, 44 * site_count - 1);
    $readmemh(sites_file, sites, 0, site_count - 1);
    $readmemh(expected_file, expected, 0, 4 * site_count - 1);
    $display("engine bench: %0d multipliers, %0d sites from %s, expected results from %s", MULTIPLIERS, site_count,
             links_file, expected_file);
    passed = 0;
    failed = 0;
    received = 0;
    cycle = 0;
    load_valid = 1'b0;
    load_last = 1'b0;
    load_slot = '0;
    load_link = '0;
    load_site = '0;
    result_ready = 1'b0;
    weight = sites[0][23:8];
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // sites of one weight back to back, the weight changes only while the engine is idle
    for (int group = 0; group < GROUPS; group++) begin
      group_sites = 0;
      for (int index = 0; index < site_count; index++) begin
        if (sites[index][31:24] == 8'(group)) begin
          if (group_sites == 0) begin
            while (!idle) begin
              @(negedge clk);
            end
            weight = sites[index][23:8];
            repeat (4) @(negedge clk);
            $display("group %0d: weight %04x", group, sites[index][23:8]);
          end
          // the sites of group 2 arrive late, so loads also land while the engine drains
          if (group == 2) begin
            repeat ($urandom_range(1200, 0)) @(negedge clk);
          end
          load_site_links(index);
          group_sites++;
        end
      end
    end
    while (received < site_count * 4) begin
      @(negedge clk);
    end
    // the engine finishes the period in which the last result left
    for (int wait_cycles = 0; wait_cycles < 2000 && !idle; wait_cycles++) begin
      @(negedge clk);
    end
    if (!idle) begin
      $display("engine not idle after the last result");
      failed = failed + 1;
    end
    // the figure needs the last group's eight sites back to back, which only the main set has
    if (site_count > STEADY) begin
      $display("FIGURE cycles_per_site %0d", (last_result_cycle - first_result_cycle) / (STEADY - 1));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == site_count * 4) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
