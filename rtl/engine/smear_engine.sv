// Smearing engine

module smear_engine
  import engine_program_pkg::*;
#(
  parameter int MULTIPLIERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] weight,
  input  logic load_valid,
  output logic load_ready,
  input  logic [5:0] load_slot,
  input  logic [191:0] load_link,
  input  logic load_last,
  input  logic [7:0] load_site,
  output logic result_valid,
  input  logic result_ready,
  output logic [7:0] result_site,
  output logic [1:0] result_direction,
  output logic [191:0] result_link,
  output logic idle
);

  localparam int LAST_PC = PERIOD[MULTIPLIERS] - 1;
  localparam int BANK = BANK_WORDS[MULTIPLIERS];
  localparam int REGION_COUNT = REGIONS[MULTIPLIERS];
  localparam int SOURCE_COUNT = SOURCES[MULTIPLIERS];
  localparam int UNIT_COUNT = UNITS[MULTIPLIERS];
  localparam bit DRAIN = LAG[MULTIPLIERS] != 0;
  localparam logic [15:0] WEIGHT_MAX = 16'h4000;
  localparam logic [PORT_TABLE_BITS-1:0] PORT_TABLE = (MULTIPLIERS == 2) ? PORT_TABLE_2
                                                    : ((MULTIPLIERS == 3) ? PORT_TABLE_3 : PORT_TABLE_4);
  localparam logic [PORT_COUNT_BITS-1:0] PORT_COUNT = (MULTIPLIERS == 2) ? PORT_COUNT_2
                                                    : ((MULTIPLIERS == 3) ? PORT_COUNT_3 : PORT_COUNT_4);

  // weight, clamped, and a third of it
  logic [15:0] rho;
  logic [31:0] rho_product;
  logic [15:0] rho_third;

  always_ff @(posedge clk) begin
    rho <= (weight > WEIGHT_MAX) ? WEIGHT_MAX : weight;
    rho_product <= rho * 32'd21845 + 32'd32768;
    rho_third <= rho_product[31:16];
  end

  // sites queued by their first load
  logic [7:0] queue_site [2];
  logic [1:0] queue_bank;
  logic queue_head;
  logic queue_tail;
  logic [1:0] queue_count;
  logic loading;
  logic load_bank;
  logic load_take;
  logic queue_pop;
  logic [47:0] full;
  logic [63:0] full_place;
  logic [5:0] load_place;

  function automatic logic [5:0] place(input logic [5:0] slot, input logic bank);
    return ((slot < 6'd4) && bank) ? slot + 6'd44 : slot;
  endfunction

  assign load_place = place(load_slot, load_bank);
  // Give every place index a bit, so that no read passes the end of full and
  // leaves an x in the equivalence reference
  assign full_place = 64'(full);
  // A place past the last slot counts as full
  assign load_ready = (load_place < 6'd48) && !full_place[load_place] && (loading || (queue_count < 2'd2));
  assign load_take = load_valid && load_ready;

  always_ff @(posedge clk) begin
    if (load_take && !loading) begin
      queue_site[queue_tail] <= load_site;
      queue_bank[queue_tail] <= load_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_bank <= 1'b0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
    end else begin
      if (load_take) begin
        loading <= !load_last;
        if (load_last) begin
          load_bank <= !load_bank;
        end
        if (!loading) begin
          queue_tail <= !queue_tail;
        end
      end
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(load_take && !loading) - 2'(queue_pop);
    end
  end

  // sequencer state
  logic running;
  logic [PC_BITS-1:0] pc;
  array_word_t rom_q;
  logic fetch;
  logic stall;
  logic advance;
  logic more;
  logic current_valid;
  logic [7:0] current_site;
  logic current_bank;
  logic previous_valid;
  logic [7:0] previous_site;
  logic previous_bank;
  logic stage_site_valid;
  logic wait_site_valid;
  logic emit_site_valid;
  logic [3:0] out_full;

  // operand store
  logic [63:0] stage_data;
  logic [5:0] stage_place;

  operand_store u_store (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(load_take),
    .write_slot(load_place),
    .write_link(load_link),
    .read_slot(stage_place),
    .read_beat(rom_q.control.stage_beat),
    .read_data(stage_data)
  );

  // program sequencer

  assign stage_site_valid = rom_q.control.stage_previous ? previous_valid : current_valid;
  assign stage_place = place(rom_q.control.stage_slot, rom_q.control.stage_previous ? previous_bank : current_bank);
  assign wait_site_valid = rom_q.control.wait_previous ? previous_valid : current_valid;
  assign emit_site_valid = rom_q.control.emit_previous ? previous_valid : current_valid;

  // Hold the word while its operand link is not loaded yet or its result slot is still full.
  // A place past the last slot reads as never loaded.
  assign stall = (rom_q.control.stage_valid && stage_site_valid && !full_place[stage_place])
                 || (rom_q.control.wait_valid && wait_site_valid && out_full[rom_q.control.wait_slot]);
  assign fetch = running && !stall;
  assign advance = !stall;
  assign more = (queue_count != '0) || (DRAIN && current_valid);
  assign queue_pop = fetch && (pc == '0) && (queue_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= '0;
      rom_q <= '0;
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rom_q <= array_word(MULTIPLIERS, pc);
        if (pc == PC_BITS'(LAST_PC)) begin
          pc <= '0;
          running <= more;
        end else begin
          pc <= pc + 1'b1;
        end
        if (pc == '0) begin
          previous_valid <= current_valid;
          current_valid <= queue_count != '0;
        end
      end else if (advance) begin
        rom_q <= '0;
        if (!running && more) begin
          running <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch && (pc == '0)) begin
      previous_site <= current_site;
      previous_bank <= current_bank;
      current_site <= queue_site[queue_head];
      current_bank <= queue_bank[queue_head];
    end
  end

  // loaded slots, freed by the last staging of the site
  logic free_now;

  assign free_now = advance && rom_q.control.stage_valid && rom_q.control.stage_free && stage_site_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int slot = 0; slot < 48; slot++) begin
        if (load_take && (load_place == 6'(slot))) begin
          full[slot] <= 1'b1;
        end else if (free_now && (stage_place == 6'(slot))) begin
          full[slot] <= 1'b0;
        end
      end
    end
  end

  // link regions
  logic [31:0] region_words [REGION_COUNT][6];

  for (genvar region = 0; region < REGION_COUNT; region++) begin : g_region
    for (genvar beat = 0; beat < 3; beat++) begin : g_beat
      logic beat_clock;

      clock_gate u_gate (
        .clk(clk),
        .enable(advance && rom_q.control.stage_valid && (rom_q.control.stage_region == REGION_BITS'(region))
                && (rom_q.control.stage_beat == 2'(beat))),
        .test_enable(scan_en),
        .gated_clk(beat_clock)
      );

      logic [63:0] beat_q;

      always_ff @(posedge beat_clock) begin
        beat_q <= stage_data;
      end

      assign region_words[region][2*beat] = beat_q[31:0];
      assign region_words[region][2*beat+1] = beat_q[63:32];
    end
  end

  // operand sources
  logic [31:0] sources [SOURCE_COUNT];
  logic [31:0] bank_words [MULTIPLIERS][BANK];
  logic [31:0] sums [36];
  logic [15:0] coefficients [4][6];

  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_bank_source
    for (genvar word = 0; word < BANK; word++) begin : g_word
      assign sources[lane*BANK + word] = bank_words[lane][word];
    end
  end
  for (genvar region = 0; region < REGION_COUNT; region++) begin : g_region_source
    for (genvar word = 0; word < 6; word++) begin : g_word
      assign sources[REGION_BASE[MULTIPLIERS] + 6*region + word] = region_words[region][word];
    end
  end
  for (genvar index = 0; index < 36; index++) begin : g_sum_source
    assign sources[SUM_BASE[MULTIPLIERS] + index] = sums[index];
  end
  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_coefficient_source
    for (genvar index = 0; index < 3; index++) begin : g_index
      assign sources[COEFFICIENT_BASE[MULTIPLIERS] + 3*buffer + index] =
        {coefficients[buffer][2*index+1], coefficients[buffer][2*index]};
    end
  end
  assign sources[CONSTANT_BASE[MULTIPLIERS] + 0] = {16'd0, 16'd16384};
  assign sources[CONSTANT_BASE[MULTIPLIERS] + 1] = {16'd0, 16'd8192};
  assign sources[CONSTANT_BASE[MULTIPLIERS] + 2] = {rho, 16'd0};
  assign sources[CONSTANT_BASE[MULTIPLIERS] + 3] = {-(rho_third <<< 1), 16'd0};
  assign sources[CONSTANT_BASE[MULTIPLIERS] + 4] = {rho_third, 16'd0};

  // product lanes and their result banks
  logic [MULTIPLIERS-1:0] special_valid;
  logic [1:0] special_kind [MULTIPLIERS];
  logic [5:0] special_index [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] special_first;
  logic [MULTIPLIERS-1:0] special_last;
  logic [31:0] special_value [MULTIPLIERS];

  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_lane
    lane_word_t issue;
    logic write_valid;
    logic [DEST_BITS-1:0] write_dest;
    logic [31:0] write_value;

    localparam int COUNT_A = int'(PORT_COUNT[16*lane +: 8]);
    localparam int COUNT_B = int'(PORT_COUNT[16*lane + 8 +: 8]);

    logic [31:0] inputs_a [2**SOURCE_BITS];
    logic [31:0] inputs_b [2**SOURCE_BITS];

    always_comb begin
      issue = rom_q.lanes[lane];
      issue.valid = rom_q.lanes[lane].valid && advance;
    end

    // each port reaches only the sources that the program gives it
    for (genvar index = 0; index < COUNT_A; index++) begin : g_input_a
      assign inputs_a[index] = sources[PORT_TABLE[SOURCE_INDEX_BITS*(2*lane*PORT_WIDTH + index) +: SOURCE_INDEX_BITS]];
    end
    for (genvar index = 0; index < COUNT_B; index++) begin : g_input_b
      assign inputs_b[index] = sources[PORT_TABLE[SOURCE_INDEX_BITS*((2*lane+1)*PORT_WIDTH + index) +: SOURCE_INDEX_BITS]];
    end

    // Fill every operand index past the last port with zero, so that no read
    // passes the end of the port arrays and leaves an x in the equivalence
    // reference
    for (genvar index = COUNT_A; index < 2**SOURCE_BITS; index++) begin : g_empty_a
      assign inputs_a[index] = '0;
    end
    for (genvar index = COUNT_B; index < 2**SOURCE_BITS; index++) begin : g_empty_b
      assign inputs_b[index] = '0;
    end

    // Operand indexes past the last port read zero
    product_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .issue(issue),
      .operand_a(inputs_a[issue.a]),
      .operand_b(inputs_b[issue.b]),
      .write_valid(write_valid),
      .write_dest(write_dest),
      .write_value(write_value),
      .special_valid(special_valid[lane]),
      .special_kind(special_kind[lane]),
      .special_index(special_index[lane]),
      .special_first(special_first[lane]),
      .special_last(special_last[lane]),
      .special_value(special_value[lane])
    );

    for (genvar word = 0; word < BANK; word++) begin : g_word
      logic word_clock;

      clock_gate u_gate (
        .clk(clk),
        .enable(write_valid && (write_dest == DEST_BITS'(word))),
        .test_enable(scan_en),
        .gated_clk(word_clock)
      );

      logic [31:0] word_q;

      always_ff @(posedge word_clock) begin
        word_q <= write_value;
      end

      assign bank_words[lane][word] = word_q;
    end
  end

  // one write of each kind a cycle on the special buses
  logic sum_valid;
  logic [5:0] sum_index;
  logic [31:0] sum_value;
  logic sum_first;
  logic sum_last;
  logic out_valid;
  logic [5:0] out_index;
  logic [31:0] out_value;
  logic input_valid;
  logic [5:0] input_index;
  logic [15:0] input_value;

  always_comb begin
    sum_valid = 1'b0;
    sum_index = '0;
    sum_value = '0;
    sum_first = 1'b0;
    sum_last = 1'b0;
    out_valid = 1'b0;
    out_index = '0;
    out_value = '0;
    input_valid = 1'b0;
    input_index = '0;
    input_value = '0;
    for (int lane = 0; lane < MULTIPLIERS; lane++) begin
      if (special_valid[lane] && (special_kind[lane] == 2'd1)) begin
        sum_valid = 1'b1;
        sum_index = special_index[lane];
        sum_value = special_value[lane];
        sum_first = special_first[lane];
        sum_last = special_last[lane];
      end
      if (special_valid[lane] && (special_kind[lane] == 2'd2)) begin
        out_valid = 1'b1;
        out_index = special_index[lane];
        out_value = special_value[lane];
      end
      if (special_valid[lane] && (special_kind[lane] == 2'd3)) begin
        input_valid = 1'b1;
        input_index = special_index[lane];
        input_value = special_value[lane][15:0];
      end
    end
  end

  staple_sums u_sums (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .add_valid(sum_valid),
    .add_index(sum_index),
    .add_value(sum_value),
    .add_first(sum_first),
    .add_last(sum_last),
    .sums(sums)
  );

  // result slots, one a direction, filled by the lanes and released by the result port
  logic [31:0] out_words [4][6];
  logic [7:0] out_site [4];
  logic [1:0] read_slot;
  logic emit_now;

  for (genvar slot = 0; slot < 4; slot++) begin : g_out_slot
    for (genvar word = 0; word < 6; word++) begin : g_word
      logic word_clock;

      // A full slot is never written, which drops the garbage of a site that is not there.
      clock_gate u_gate (
        .clk(clk),
        .enable(out_valid && (out_index == 6'(6*slot + word)) && !out_full[slot]),
        .test_enable(scan_en),
        .gated_clk(word_clock)
      );

      logic [31:0] word_q;

      always_ff @(posedge word_clock) begin
        word_q <= out_value;
      end

      assign out_words[slot][word] = word_q;
    end
  end

  assign emit_now = advance && rom_q.control.emit_valid && emit_site_valid;

  always_ff @(posedge clk) begin
    if (emit_now) begin
      out_site[rom_q.control.emit_slot] <= rom_q.control.emit_previous ? previous_site : current_site;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= '0;
      read_slot <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (emit_now && (rom_q.control.emit_slot == 2'(slot))) begin
          out_full[slot] <= 1'b1;
        end else if (result_valid && result_ready && (read_slot == 2'(slot))) begin
          out_full[slot] <= 1'b0;
        end
      end
      if (result_valid && result_ready) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  assign result_valid = out_full[read_slot];
  assign result_site = out_site[read_slot];
  assign result_direction = read_slot;
  for (genvar word = 0; word < 6; word++) begin : g_result_word
    assign result_link[32*word +: 32] = out_words[read_slot][word];
  end

  // coefficient inputs of every link, and the units
  logic [15:0] link_inputs [4][6];
  logic [UNIT_COUNT-1:0] unit_start;
  logic [UNIT_COUNT-1:0] unit_out_valid;
  logic [2:0] unit_out_index [UNIT_COUNT];
  logic [15:0] unit_out_value [UNIT_COUNT];
  logic [1:0] unit_link [UNIT_COUNT];

  for (genvar link = 0; link < 4; link++) begin : g_link_input
    for (genvar index = 0; index < 6; index++) begin : g_input
      logic input_clock;

      clock_gate u_gate (
        .clk(clk),
        .enable(input_valid && (input_index == 6'(8*link + index))),
        .test_enable(scan_en),
        .gated_clk(input_clock)
      );

      logic [15:0] input_q;

      always_ff @(posedge input_clock) begin
        input_q <= input_value;
      end

      assign link_inputs[link][index] = input_q;
    end
  end

  for (genvar unit = 0; unit < UNIT_COUNT; unit++) begin : g_unit
    logic [1:0] link;
    logic signed [17:0] c1_sum;
    logic signed [17:0] trace3;

    assign link = rom_q.control.start_link;
    assign unit_start[unit] = advance && rom_q.control.start_valid && (rom_q.control.start_unit == 1'(unit));
    assign c1_sum = 18'(signed'(link_inputs[link][0])) + 18'(signed'(link_inputs[link][1]))
                    + 18'(signed'(link_inputs[link][2]));
    assign trace3 = 18'(signed'(link_inputs[link][3])) + 18'(signed'(link_inputs[link][4]))
                    + 18'(signed'(link_inputs[link][5]));

    coefficient_unit u_unit (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(unit_start[unit]),
      .c1_sum(c1_sum),
      .trace3(trace3),
      .out_valid(unit_out_valid[unit]),
      .out_index(unit_out_index[unit]),
      .out_value(unit_out_value[unit])
    );

    // the unit writes the coefficient buffer of the link that it started
    always_ff @(posedge clk) begin
      if (unit_start[unit]) begin
        unit_link[unit] <= link;
      end
    end
  end

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_coefficient_buffer
    for (genvar index = 0; index < 6; index++) begin : g_index
      logic write;
      logic [15:0] value;
      logic coefficient_clock;

      always_comb begin
        write = 1'b0;
        value = '0;
        for (int unit = 0; unit < UNIT_COUNT; unit++) begin
          if (unit_out_valid[unit] && (unit_link[unit] == 2'(buffer)) && (unit_out_index[unit] == 3'(index))) begin
            write = 1'b1;
            value = unit_out_value[unit];
          end
        end
      end

      clock_gate u_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated_clk(coefficient_clock)
      );

      logic [15:0] coefficient_q;

      always_ff @(posedge coefficient_clock) begin
        coefficient_q <= value;
      end

      assign coefficients[buffer][index] = coefficient_q;
    end
  end

  assign idle = !running && (full == '0) && (out_full == '0) && !loading && (queue_count == '0);

endmodule
