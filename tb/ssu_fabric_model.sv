// Fabric model

module ssu_fabric_model
  import ssu_pkg::*;
  import ssu_tb_pkg::*;
(
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  output logic fab_in_valid,
  input  logic fab_in_ready,
  output logic [PACKET_BITS-1:0] fab_in_data,
  input  logic fab_out_valid,
  output logic fab_out_ready,
  input  logic [PACKET_BITS-1:0] fab_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REQUEST_ENTRIES = PARTITIONS * 4;
  localparam int NOTE_PLAIN = 0;
  localparam int NOTE_LOAD = 1;
  localparam int NOTE_REQUEST = 2;

  // case contents
  string case_name;
  logic [63:0] config_words [0:8];
  logic [7:0] neighbour_table [0:PARTITIONS*NEIGHBOURS-1];
  logic [LINK_BITS-1:0] field_a [0:FIELD_LINES-1];
  logic [LINK_BITS-1:0] field_b [0:FIELD_LINES-1];
  string path_in_a;
  string path_in_b;
  bit now_in_a;
  bit next_valid;
  int field_number;
  int case_sweeps;
  bit field_fixed;
  logic [15:0] weight;
  logic [7:0] sweep_count;
  logic [3:0] extent;
  logic [59:0] owner_table [0:PARTITIONS-1];
  int sublattices;
  int sites;
  int links_per_sweep;
  int site_list [$];

  // run state
  bit run_active;
  int run_sweeps;
  int sweeps_done;
  int sweep_done_packets;
  bit auto_reload;
  bit final_reload;
  bit reload_pending;
  int reload_wait;
  bit seen [0:PARTITIONS*PARTITION_LINKS-1];
  int smeared_count;
  int mismatches;
  int loads_left [0:PARTITIONS-1];
  bit loaded [0:PARTITIONS-1];
  int reloads_completed [0:PARTITIONS-1];
  int partition_requests;
  int packets_out;

  // fabric halo requests
  bit request_busy [0:REQUEST_ENTRIES-1];
  bit request_sent [0:REQUEST_ENTRIES-1];
  bit request_after_reload [0:REQUEST_ENTRIES-1];
  int request_mark [0:REQUEST_ENTRIES-1];
  int request_site [0:REQUEST_ENTRIES-1];
  int request_direction [0:REQUEST_ENTRIES-1];
  int request_tag [0:REQUEST_ENTRIES-1];
  logic [LINK_BITS-1:0] request_expected [0:REQUEST_ENTRIES-1];
  int request_percent;
  int requests_sent;
  int responses_checked;
  int held_requests;
  int held_requests_at;
  int held_requests_answered;
  int request_sequence;
  int request_partition;

  // held partition requests and stray responses
  int hold_buffer;
  bit hold_wanted [0:PARTITIONS-1];
  bit hold_taken [0:PARTITIONS-1];
  logic [PACKET_BITS-1:0] held_response [0:PARTITIONS-1];
  longint last_request_cycle [0:PARTITIONS-1];

  // unused fields of the packets sent
  bit fill_unused;

  // traffic shaping
  int in_gap_percent;
  int response_delay_max;
  int out_ready_percent;
  longint input_hold_until;
  longint output_hold_until;
  int tail_hold_cycles;
  int tail_threshold;
  bit tail_hold_done;

  // fab_in queues
  logic [PACKET_BITS-1:0] response_queue [$];
  longint response_due [$];
  logic [PACKET_BITS-1:0] request_queue [$];
  int request_entry_queue [$];
  logic [PACKET_BITS-1:0] main_queue [$];
  int main_note_queue [$];
  logic [PACKET_BITS-1:0] current_packet;
  int current_note;
  bit current_valid;
  bit discard_transfer;
  longint fabric_cycle;
  int packets_in;
  int commits_sent;

  // reset bookkeeping
  int edges_in_reset;
  int edges_in_fabric_reset;
  int edges_since_release;
  bit stale_window;
  int stale_allowance;
  bit checks_armed;
  bit previous_out_stalled;
  logic [PACKET_BITS-1:0] previous_out_data;

  initial begin
    fab_in_valid = 1'b0;
    fab_in_data = '0;
    fab_out_ready = 1'b1;
    request_percent = 0;
    in_gap_percent = 0;
    response_delay_max = 0;
    out_ready_percent = 100;
    auto_reload = 1;
    held_requests = 0;
    fill_unused = 0;
    stale_window = 1;
    stale_allowance = 1;
    clear_state();
  end

  // case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit read_config(input string name, output logic [63:0] words [0:8]);
    string path;
    path = $sformatf("tests/cases/%s/config.hex", name);
    if (!file_exists(path)) begin
      report_error($sformatf("case file %s is missing", path));
      return 0;
    end
    for (int i = 0; i < 9; i++) words[i] = 'x;
    $readmemh(path, words);
    if ($isunknown(words[8])) begin
      report_error($sformatf("%s has fewer than 9 words", path));
      return 0;
    end
    return 1;
  endfunction

  // Read a field file unless that array already holds it, since reading dominates the run time
  function automatic void read_field(input int number, input bit into_a);
    string path;
    path = $sformatf("tests/cases/%s/field_%0d.hex", case_name, number);
    if (path == (into_a ? path_in_a : path_in_b)) return;
    if (!file_exists(path)) begin
      report_error($sformatf("case file %s is missing", path));
      return;
    end
    if (into_a) begin
      $readmemh(path, field_a);
      path_in_a = path;
    end else begin
      $readmemh(path, field_b);
      path_in_b = path;
    end
  endfunction

  function automatic logic [LINK_BITS-1:0] link_now(input int line);
    return now_in_a ? field_a[line] : field_b[line];
  endfunction

  function automatic logic [LINK_BITS-1:0] link_next(input int line);
    return now_in_a ? field_b[line] : field_a[line];
  endfunction

  function automatic logic [2:0] owner_of(input int partition, input int neighbour);
    return owner_table[partition][3*neighbour +: 3];
  endfunction

  // Load a case: configuration, neighbour map and the first two fields
  function automatic void load_case(input string name);
    string path;
    logic [63:0] words [0:8];
    case_name = name;
    if (!read_config(name, words)) return;
    config_words = words;
    weight = words[0][15:0];
    sweep_count = words[0][23:16];
    extent = words[0][27:24];
    for (int p = 0; p < PARTITIONS; p++) owner_table[p] = words[1+p][59:0];
    sublattices = int'(words[7]);
    sites = int'(words[8]);
    case_sweeps = sweep_count;

    site_list.delete();
    for (int site = 0; site < 256; site++) begin
      if (site_is_valid(extent, site)) site_list.push_back(site);
    end
    links_per_sweep = PARTITIONS * DIRECTIONS * sites;
    if (site_list.size() != sites) report_error($sformatf("case %s: %0d sites for extent %b, config says %0d", name, site_list.size(), extent, sites));
    if (sublattices < PARTITIONS || sublattices > MAX_SUBLATTICES) report_error($sformatf("case %s: %0d sub-lattices, the bench holds %0d", name, sublattices, MAX_SUBLATTICES));

    path = $sformatf("tests/cases/%s/neighbour.hex", name);
    if (!file_exists(path)) report_error($sformatf("case file %s is missing", path));
    else $readmemh(path, neighbour_table);

    field_fixed = 0;
    now_in_a = path_in_b != $sformatf("tests/cases/%s/field_0.hex", name);
    field_number = 0;
    read_field(0, now_in_a);
    next_valid = case_sweeps >= 1;
    if (next_valid) read_field(1, !now_in_a);
    $display("fabric: case %s, extent %b, %0d sites, %0d sub-lattices, %0d sweeps, weight 0x%04h", name, extent, sites, sublattices, sweep_count, weight);
  endfunction

  function automatic void advance_field();
    now_in_a = !now_in_a;
    field_number++;
    next_valid = field_number + 1 <= case_sweeps;
    if (next_valid && !field_fixed) read_field(field_number + 1, !now_in_a);
  endfunction

  // Replace the case's global word, keeping its owners and neighbour map
  function automatic void set_global(input logic [15:0] new_weight, input logic [7:0] new_sweeps);
    weight = new_weight;
    sweep_count = new_sweeps;
    config_words[0][15:0] = new_weight;
    config_words[0][23:16] = new_sweeps;
    $display("fabric: weight 0x%04h, %0d sweeps a run", weight, sweep_count);
  endfunction

  // Hold one link everywhere, before and after every sweep
  function automatic void fix_field(input logic [LINK_BITS-1:0] link);
    for (int line = 0; line < FIELD_LINES; line++) begin
      field_a[line] = link;
      field_b[line] = link;
    end
    path_in_a = "";
    path_in_b = "";
    field_fixed = 1;
    next_valid = 1;
    case_sweeps = 255;
    $display("fabric: every link of the field is %h", link);
  endfunction

  // state shared with the flow
  function automatic void clear_state();
    response_queue.delete();
    response_due.delete();
    request_queue.delete();
    request_entry_queue.delete();
    main_queue.delete();
    main_note_queue.delete();
    current_valid = 0;
    run_active = 0;
    reload_pending = 0;
    reload_wait = 0;
    smeared_count = 0;
    tail_hold_done = 0;
    for (int i = 0; i < PARTITIONS * PARTITION_LINKS; i++) seen[i] = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      loads_left[p] = 0;
      loaded[p] = 0;
    end
    for (int e = 0; e < REQUEST_ENTRIES; e++) begin
      request_busy[e] = 0;
      request_sent[e] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      hold_wanted[p] = 0;
      hold_taken[p] = 0;
    end
  endfunction

  // Drop everything in flight when either reset pin falls
  always @(negedge core_rst_n or negedge fabric_rst_n) begin
    clear_state();
    discard_transfer = 1;
    stale_window = 1;
    stale_allowance = 1;
    checks_armed = 0;
  end

  function automatic int outstanding_requests();
    int count = 0;
    for (int e = 0; e < REQUEST_ENTRIES; e++) count += request_busy[e];
    return count;
  endfunction

  function automatic bit all_loaded();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!loaded[p]) return 0;
    end
    return 1;
  endfunction

  function automatic bit input_idle();
    return !current_valid && main_queue.size() == 0 && request_queue.size() == 0 && response_queue.size() == 0;
  endfunction

  // Set every field that the packet's kind does not use on input, which the unit must ignore
  function automatic logic [PACKET_BITS-1:0] with_unused(input logic [PACKET_BITS-1:0] packet);
    packet_header_t header = header_of(packet);
    packet_header_t junk;
    logic [PACKET_BITS-1:0] mask;
    if (!fill_unused) return packet;
    junk.kind = '0;
    junk.partition = 3'd7;
    junk.site = 8'ha5;
    junk.direction = 2'd2;
    junk.slot = 7'h55;
    junk.neighbour = 5'd13;
    junk.reserved = 35'h5_3c96_a5c3;
    mask = ~used_bits(header.kind, 1'b1);
    return packet | ({junk, {(LINK_BITS/32){32'h9e37_79b9}}} & mask);
  endfunction

  // packets sent by the flow
  function automatic void push_main(input logic [PACKET_BITS-1:0] packet, input int note);
    main_queue.push_back(with_unused(packet));
    main_note_queue.push_back(note);
  endfunction

  function automatic void send_config_words(input logic [63:0] words [0:8], input bit with_global, input int owner_mask, input bit with_commit);
    if (with_global) push_main(make_packet(PKT_CFG_GLOBAL, 0, 0, 0, 0, 0, LINK_BITS'(words[0][27:0])), NOTE_PLAIN);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (owner_mask[p]) push_main(make_packet(PKT_CFG_OWNERS, p, 0, 0, 0, 0, LINK_BITS'(words[1+p][59:0])), NOTE_PLAIN);
    end
    if (with_commit) push_main(make_packet(PKT_CFG_COMMIT, 0, 0, 0, 0, 0, '0), NOTE_PLAIN);
  endfunction

  function automatic void send_config();
    send_config_words(config_words, 1, 6'h3f, 1);
  endfunction

  function automatic void send_link_load(input int partition, input int site, input int direction, input logic [LINK_BITS-1:0] link);
    push_main(make_packet(PKT_LINK_LOAD, partition, site, direction, 0, 0, link), NOTE_PLAIN);
  endfunction

  function automatic void begin_run(input bit reload_after_last);
    run_active = 1;
    run_sweeps = sweep_count;
    sweeps_done = 0;
    smeared_count = 0;
    mismatches = 0;
    final_reload = reload_after_last;
    tail_hold_done = 0;
  endfunction

  // Queue a fabric halo request, or return 0 when the partition has no credit left
  function automatic bit new_request(input int partition, input bit after_reload, input bit into_main);
    int entry = -1;
    int site;
    int direction;
    for (int e = partition * 4; e < partition * 4 + 4; e++) begin
      if (!request_busy[e] && entry < 0) entry = e;
    end
    if (entry < 0) return 0;
    site = site_list[$urandom_range(sites - 1)];
    direction = $urandom_range(DIRECTIONS - 1);
    request_sequence++;
    request_busy[entry] = 1;
    request_sent[entry] = 0;
    request_after_reload[entry] = after_reload;
    request_mark[entry] = reloads_completed[partition];
    request_site[entry] = site;
    request_direction[entry] = direction;
    request_tag[entry] = entry | ((request_sequence & 3) << 5);
    request_expected[entry] = link_now(field_line(partition, site, direction));
    if (into_main) push_main(make_packet(PKT_HALO_REQ, partition, site, direction, request_tag[entry], 0, '0), NOTE_REQUEST + entry);
    else begin
      request_queue.push_back(with_unused(make_packet(PKT_HALO_REQ, partition, site, direction, request_tag[entry], 0, '0)));
      request_entry_queue.push_back(entry);
    end
    return 1;
  endfunction

  // Queue the field for every partition, links interleaved across partitions
  function automatic void queue_reload();
    for (int p = 0; p < PARTITIONS; p++) begin
      loads_left[p] = DIRECTIONS * sites;
      loaded[p] = 0;
    end
    for (int i = 0; i < DIRECTIONS * sites; i++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        int site = site_list[i / DIRECTIONS];
        int direction = i % DIRECTIONS;
        if (held_requests > 0 && i == held_requests_at) begin
          for (int k = 0; k < held_requests; k++) void'(new_request(p, 1, 1));
        end
        push_main(make_packet(PKT_LINK_LOAD, p, site, direction, 0, 0, link_now(field_line(p, site, direction))), NOTE_LOAD);
      end
    end
  endfunction

  // Note a packet that the unit took on fab_in
  function automatic void packet_sent(input logic [PACKET_BITS-1:0] packet, input int note);
    packet_header_t header = header_of(packet);
    packets_in++;
    if (note == NOTE_LOAD) begin
      loads_left[header.partition]--;
      if (loads_left[header.partition] == 0) begin
        loaded[header.partition] = 1;
        reloads_completed[header.partition]++;
      end
    end else if (note >= NOTE_REQUEST) begin
      request_sent[note - NOTE_REQUEST] = 1;
      requests_sent++;
    end
    if (header.kind == PKT_CFG_COMMIT) commits_sent++;
  endfunction

  function automatic void pick_next();
    if (fabric_cycle < input_hold_until) return;
    if (in_gap_percent > 0 && $urandom_range(99) < in_gap_percent) return;
    if (response_queue.size() > 0 && response_due[0] <= fabric_cycle) begin
      current_packet = response_queue.pop_front();
      void'(response_due.pop_front());
      current_note = NOTE_PLAIN;
      current_valid = 1;
    end else if (request_queue.size() > 0) begin
      current_packet = request_queue.pop_front();
      current_note = NOTE_REQUEST + request_entry_queue.pop_front();
      current_valid = 1;
    end else if (main_queue.size() > 0) begin
      current_packet = main_queue.pop_front();
      current_note = main_note_queue.pop_front();
      current_valid = 1;
    end
  endfunction

  // packets taken from fab_out
  function automatic void take_smeared(input packet_header_t header, input logic [LINK_BITS-1:0] link);
    int index;
    if (!run_active || !next_valid) begin
      report_error($sformatf("SMEARED p%0d site 0x%02h d%0d outside a sweep", header.partition, header.site, header.direction));
      return;
    end
    if (header.partition >= PARTITIONS || !site_is_valid(extent, header.site)) begin
      report_error($sformatf("SMEARED for p%0d site 0x%02h, not in the geometry", header.partition, header.site));
      return;
    end
    index = field_line(header.partition, header.site, header.direction);
    if (seen[index]) begin
      report_error($sformatf("SMEARED p%0d site 0x%02h d%0d arrived twice in sweep %0d", header.partition, header.site, header.direction, sweeps_done + 1));
      return;
    end
    seen[index] = 1;
    smeared_count++;
    if (link !== link_next(index)) begin
      mismatches++;
      report_error($sformatf("SMEARED p%0d site 0x%02h d%0d sweep %0d: got %h, expected %h", header.partition, header.site, header.direction, sweeps_done + 1, link, link_next(index)));
    end
  endfunction

  function automatic void answer_partition(input packet_header_t header);
    int requester = header.partition;
    int neighbour = header.neighbour;
    int sublattice;
    logic [LINK_BITS-1:0] link;
    logic [PACKET_BITS-1:0] response;
    if (!run_active) report_error($sformatf("HALO_REQ from p%0d outside a run", requester));
    if (requester >= PARTITIONS || neighbour >= NEIGHBOURS || !site_is_valid(extent, header.site)) begin
      report_error($sformatf("HALO_REQ from p%0d for neighbour %0d site 0x%02h is malformed", requester, neighbour, header.site));
      return;
    end
    if (owner_of(requester, neighbour) != OWNER_FABRIC) report_error($sformatf("HALO_REQ from p%0d for neighbour %0d, which partition %0d owns", requester, neighbour, owner_of(requester, neighbour)));
    sublattice = neighbour_table[requester * NEIGHBOURS + neighbour];
    link = link_now(field_line(sublattice, header.site, header.direction));
    partition_requests++;
    last_request_cycle[requester] = fabric_cycle;
    response = with_unused(make_packet(PKT_HALO_RSP, requester, header.site, header.direction, header.slot, neighbour, link));

    // Keep back the first answer for the chosen window, which stalls that partition's sweep
    if (hold_wanted[requester] && !hold_taken[requester] && header.slot[6] == 1'(hold_buffer)) begin
      held_response[requester] = response;
      hold_taken[requester] = 1;
      $display("fabric: holding the answer to p%0d slot 0x%02h at %0.1f ns", requester, header.slot, $realtime);
      return;
    end
    response_queue.push_back(response);
    response_due.push_back(fabric_cycle + (response_delay_max > 0 ? $urandom_range(response_delay_max) : 0));
  endfunction

  function automatic bit owns_fabric_neighbour(input int partition);
    for (int i = 0; i < NEIGHBOURS; i++) begin
      if (owner_of(partition, i) == OWNER_FABRIC) return 1;
    end
    return 0;
  endfunction

  function automatic void hold_answers(input int buffer, input int mask);
    hold_buffer = buffer;
    for (int p = 0; p < PARTITIONS; p++) begin
      hold_wanted[p] = mask[p];
      hold_taken[p] = 0;
    end
  endfunction

  function automatic void release_answers();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (hold_taken[p]) begin
        response_queue.push_back(held_response[p]);
        response_due.push_back(fabric_cycle);
      end
      hold_wanted[p] = 0;
      hold_taken[p] = 0;
    end
    $display("fabric: held answers released at %0.1f ns", $realtime);
  endfunction

  // Answer a window that has nothing outstanding, which the partition must drop
  function automatic void send_stray_response(input int partition, input int buffer, input int entry);
    int site = site_list[$urandom_range(sites - 1)];
    logic [LINK_BITS-1:0] link;
    for (int w = 0; w < LINK_BITS / 32; w++) link[32*w +: 32] = $urandom();
    push_main(make_packet(PKT_HALO_RSP, partition, site, $urandom_range(DIRECTIONS - 1), {buffer[0], 6'(entry)}, 0, link), NOTE_PLAIN);
  endfunction

  function automatic bit answers_pending(input int mask);
    foreach (response_queue[i]) begin
      if (mask[header_of(response_queue[i]).partition]) return 1;
    end
    return 0;
  endfunction

  function automatic void take_response(input packet_header_t header, input logic [LINK_BITS-1:0] link);
    int entry = header.slot & 31;
    if (entry >= REQUEST_ENTRIES || !request_busy[entry] || request_tag[entry] != header.slot) begin
      report_error($sformatf("HALO_RSP with slot %0d matches no fabric request", header.slot));
      return;
    end
    if (header.partition != entry / 4 || header.site != request_site[entry] || header.direction != request_direction[entry])
      report_error($sformatf("HALO_RSP slot %0d is p%0d site 0x%02h d%0d, asked p%0d site 0x%02h d%0d", header.slot, header.partition, header.site, header.direction, entry / 4, request_site[entry], request_direction[entry]));
    if (!request_sent[entry]) report_error($sformatf("HALO_RSP slot %0d before its request was taken", header.slot));
    if (request_after_reload[entry] && reloads_completed[entry / 4] <= request_mark[entry])
      report_error($sformatf("HALO_RSP slot %0d from p%0d before its reload completed", header.slot, entry / 4));
    if (link !== request_expected[entry])
      report_error($sformatf("HALO_RSP p%0d site 0x%02h d%0d: got %h, field %h", entry / 4, request_site[entry], request_direction[entry], link, request_expected[entry]));
    request_busy[entry] = 0;
    responses_checked++;
    if (request_after_reload[entry]) held_requests_answered++;
  endfunction

  function automatic void take_sweep_done(input packet_header_t header, input logic [LINK_BITS-1:0] payload);
    if (!run_active) begin
      report_error("SWEEP_DONE outside a run");
      return;
    end
    if (smeared_count != links_per_sweep) report_error($sformatf("SWEEP_DONE after %0d of %0d smeared links", smeared_count, links_per_sweep));
    if (header.partition != 0) report_error($sformatf("SWEEP_DONE names partition %0d", header.partition));
    if (payload[7:0] != 8'(sweeps_done + 1)) report_error($sformatf("SWEEP_DONE counts %0d sweeps, expected %0d", payload[7:0], sweeps_done + 1));
    sweeps_done++;
    sweep_done_packets++;
    $display("fabric: sweep %0d of %0d done at %0.1f ns, %0d smeared links checked", sweeps_done, run_sweeps, $realtime, smeared_count);

    // Withdraw fabric requests not yet taken, because the banks are about to change
    for (int p = 0; p < PARTITIONS; p++) loaded[p] = 0;
    while (request_queue.size() > 0) begin
      void'(request_queue.pop_front());
      request_busy[request_entry_queue.pop_front()] = 0;
    end
    for (int i = 0; i < PARTITIONS * PARTITION_LINKS; i++) seen[i] = 0;
    smeared_count = 0;
    tail_hold_done = 0;
    advance_field();
    if (sweeps_done >= run_sweeps) run_active = 0;
    if (auto_reload && (sweeps_done < run_sweeps || final_reload)) begin
      reload_pending = 1;
      reload_wait = 0;
    end
  endfunction

  function automatic void take_packet(input logic [PACKET_BITS-1:0] packet);
    packet_header_t header = header_of(packet);
    logic [LINK_BITS-1:0] payload = packet[LINK_BITS-1:0];
    if (stale_window) begin
      if (stale_allowance == 0) report_error($sformatf("second packet (%s) on fab_out after a reset", kind_name(header.kind)));
      else $display("fabric: %s packet left over from before the reset, ignored", kind_name(header.kind));
      stale_allowance = 0;
      return;
    end
    packets_out++;
    if ($isunknown(packet)) report_error($sformatf("fab_out packet has unknown bits: %h", packet));
    else if ((packet & ~used_bits(header.kind, 1'b0)) != '0)
      report_error($sformatf("%s packet on fab_out sets fields that its kind does not use: %h", kind_name(header.kind), packet & ~used_bits(header.kind, 1'b0)));
    case (header.kind)
      PKT_SMEARED: take_smeared(header, payload);
      PKT_HALO_REQ: answer_partition(header);
      PKT_HALO_RSP: take_response(header, payload);
      PKT_SWEEP_DONE: take_sweep_done(header, payload);
      default: report_error($sformatf("fab_out packet of %s", kind_name(header.kind)));
    endcase
  endfunction

  function automatic bit next_out_ready();
    if (fabric_cycle < output_hold_until) return 0;
    if (tail_hold_cycles > 0 && !tail_hold_done && run_active && smeared_count >= links_per_sweep - tail_threshold) begin
      tail_hold_done = 1;
      output_hold_until = fabric_cycle + tail_hold_cycles;
      $display("fabric: holding fab_out_ready low for %0d cycles with %0d links left in the sweep", tail_hold_cycles, links_per_sweep - smeared_count);
      return 0;
    end
    if (out_ready_percent < 100) return $urandom_range(99) < out_ready_percent;
    return 1;
  endfunction

  // fabric clock process
  always @(posedge fabric_clk) begin
    fabric_cycle++;

    // Check port rules around resets
    if (!core_rst_n || !fabric_rst_n) begin
      edges_in_reset++;
      edges_since_release = 0;
    end else begin
      edges_in_reset = 0;
      edges_since_release++;
      if (edges_since_release == 8) stale_window = 0;
      if (edges_since_release == 12) checks_armed = 1;
    end
    edges_in_fabric_reset = fabric_rst_n ? 0 : edges_in_fabric_reset + 1;
    if (edges_in_reset >= 2 && fab_in_ready !== 1'b0) report_error("fab_in_ready is not low during a reset");
    // Allow fab_out_valid two edges to clear in a fabric reset, since the specification names no earlier edge
    if (edges_in_fabric_reset >= 3 && fab_out_valid !== 1'b0) report_error("fab_out_valid is not low during a fabric reset");
    if (checks_armed && $isunknown({fab_in_ready, fab_out_valid})) report_error("fab_in_ready or fab_out_valid unknown after reset");

    // Check that a stalled output holds its packet
    if (previous_out_stalled && edges_in_fabric_reset == 0) begin
      if (fab_out_valid !== 1'b1) report_error("fab_out_valid fell before the packet was taken");
      else if (fab_out_data !== previous_out_data) report_error("fab_out_data changed before the packet was taken");
    end
    previous_out_stalled = fab_out_valid === 1'b1 && !fab_out_ready;
    previous_out_data = fab_out_data;

    // Take from fab_out
    if (fab_out_valid === 1'b1 && fab_out_ready) take_packet(fab_out_data);
    fab_out_ready <= next_out_ready();

    // Finish a fab_in transfer
    if (fab_in_valid && fab_in_ready === 1'b1) begin
      if (!discard_transfer) packet_sent(fab_in_data, current_note);
      current_valid = 0;
    end
    discard_transfer = 0;

    // Start a pending reload once fabric requests are answered
    if (reload_pending) begin
      if (outstanding_requests() == 0) begin
        reload_pending = 0;
        queue_reload();
      end else begin
        reload_wait++;
        if (reload_wait == 4000) report_error($sformatf("%0d fabric halo requests not answered 4000 cycles after sweep-done", outstanding_requests()));
      end
    end

    // Issue fabric halo requests to loaded partitions
    if (request_percent > 0 && $urandom_range(99) < request_percent) begin
      request_partition = $urandom_range(PARTITIONS - 1);
      if (loaded[request_partition] && sites > 0) void'(new_request(request_partition, 0, 0));
    end

    // Offer the next packet on fab_in
    if (!current_valid) pick_next();
    fab_in_valid <= current_valid;
    fab_in_data <= current_valid ? current_packet : '0;
  end

  // flow helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic wait_input_idle();
    do @(posedge fabric_clk); while (!input_idle() || fab_in_valid);
  endtask

  task automatic wait_all_loaded();
    do @(posedge fabric_clk); while (!all_loaded());
  endtask

  task automatic wait_sweeps(input int count);
    do @(posedge fabric_clk); while (sweeps_done < count);
  endtask

  task automatic wait_smeared(input int count);
    do @(posedge fabric_clk); while (smeared_count < count);
  endtask

  task automatic wait_responses(input int count);
    do @(posedge fabric_clk); while (responses_checked < count);
  endtask

  task automatic wait_requests_answered();
    do @(posedge fabric_clk); while (outstanding_requests() != 0);
  endtask

  // Wait until every partition of the mask has an answer held, or report the ones without
  task automatic wait_held(input int mask, input int limit);
    int waited = 0;
    bit all_held;
    do begin
      @(posedge fabric_clk);
      waited++;
      all_held = 1;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (mask[p] && !hold_taken[p]) all_held = 0;
      end
    end while (!all_held && waited < limit);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (mask[p] && !hold_taken[p]) report_error($sformatf("no request of p%0d for window %0d within %0d cycles", p, hold_buffer, limit));
    end
  endtask

  // Wait until the partitions of the mask have sent no request for a while and every answer to them has gone
  task automatic wait_requests_quiet(input int mask, input int cycles);
    longint latest;
    do begin
      @(posedge fabric_clk);
      latest = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (mask[p] && last_request_cycle[p] > latest) latest = last_request_cycle[p];
      end
    end while (fabric_cycle - latest < cycles || answers_pending(mask) || !input_idle());
  endtask

  function automatic string describe();
    int left = 0;
    for (int p = 0; p < PARTITIONS; p++) left += loads_left[p];
    return $sformatf("case %s, run %0d, sweep %0d of %0d, smeared %0d of %0d, loads left %0d, reload pending %0d, fabric requests out %0d, queued in %0d, fab_in_valid %b fab_in_ready %b fab_out_valid %b fab_out_ready %b",
      case_name, run_active, sweeps_done, run_sweeps, smeared_count, links_per_sweep, left, reload_pending, outstanding_requests(),
      main_queue.size() + request_queue.size() + response_queue.size(), fab_in_valid, fab_in_ready, fab_out_valid, fab_out_ready);
  endfunction

endmodule
