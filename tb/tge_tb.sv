module tge_tb;

  import tge_model::*;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam int RING_NODE_LATENCY = 1;
  localparam int TILE_LATENCY = 5;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam realtime READ_WINDOW = 2 * RING_PERIOD;

  // mirror and read-after-write bounds in clk_ring cycles, and in ns against the header of a read
  int mirror_age;
  int write_visible;
  realtime mirror_bound;
  realtime write_bound;

  string test_name;
  int seed;
  realtime core_period;
  realtime functional_period;
  realtime ring_phase;
  logic [63:0] random_state;
  int errors;
  longint watchdog_cycles;

  logic clk_core;
  logic clk_ring;
  logic scan_clk;
  logic rst_core_n;
  logic rst_ring_n;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic req_valid;
  logic req_ready;
  logic [47:0] req_data;
  logic rd_valid;
  logic [7:0] rd_tag;
  logic [255:0] rd_data;
  logic tile_valid;
  logic tile_ready;
  logic [255:0] tile_data;
  logic tile_last;
  logic [7:0] tile_user;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // in capture mode both clock roots take scan_clk
  bit capture_mode;
  logic core_clock;
  logic ring_clock;

  assign core_clock = scan_mode ? scan_clk : clk_core;
  assign ring_clock = scan_mode ? scan_clk : clk_ring;

  tge dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rd_valid(rd_valid),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_last(tile_last),
    .tile_user(tile_user),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reference state

  engine_model model;
  value_history fold_history;
  value_history age_history;
  value_history drain_history;
  value_history busy_history;
  value_history dropped_descriptor_history;
  value_history dropped_return_history;
  value_history refused_history;
  logic [5:0] fold_mask;
  int dropped_descriptor_count;
  int dropped_return_count;
  int refused_count;

  // core side

  longint core_edge;
  bit core_pin_low;
  bit core_pin_low_d1;
  bit core_pin_low_d2;
  int core_reset_left;
  bit core_in_reset;
  bit core_reset_seen;
  longint core_release_edge;
  realtime core_reset_from[$];
  realtime core_reset_until[$];
  realtime core_pin_fall[$];
  realtime core_pin_rise[$];

  logic [127:0] desc_queue[$];
  int desc_rate;
  bit desc_transfer;
  longint desc_accept_edge;
  longint descriptors_total;

  logic [7:0] pending_tag[$];
  logic [33:0] pending_address[$];
  longint pending_due[$];
  bit pending_old[$];
  longint pending_issue[$];
  int req_ready_percent;
  int req_stall_percent;
  int req_stall_min;
  int req_stall_max;
  int req_stall_left;
  int trip_min;
  int trip_max;
  int duplicate_percent;
  int stale_percent;
  bit returns_paused;
  bit hold_active;
  bit late_rows;
  logic [7:0] hold_tag;
  logic [7:0] recent_tags[$];
  longint returns_taken;
  longint returns_ignored;
  longint returns_in_drain;
  longint injected_duplicates;
  longint injected_stale;

  int tile_ready_percent;
  int tile_stall_percent;
  int tile_stall_min;
  int tile_stall_max;
  int tile_stall_left;
  bit tile_pattern;
  longint pattern_tile;
  int pattern_left;

  bit prev_req_pending;
  logic [47:0] prev_req_data;
  bit prev_tile_pending;
  logic [255:0] prev_tile_data;
  logic prev_tile_last;
  logic [7:0] prev_tile_user;
  bit prev_tile_valid;
  bit prev_tile_transfer;
  longint prev_tile_done_edge;
  longint last_stall_edge;
  longint last_progress_edge;
  int latency_checks;
  longint first_request_edge;
  int request_latency_checks;
  int latency_min;
  int latency_max;
  longint request_count;
  longint line_count;
  int outstanding_max;
  bit request_log_on;
  longint request_log_edge[$];
  logic [47:0] request_log_data[$];
  int last_request_bank;

  // grant order check while every line waits in a bank queue before the first grant
  scheduler_model scheduler;
  bit schedule_check;
  bit schedule_exact;
  int schedule_limit;
  int schedule_grants;
  int schedule_left;
  int schedule_longest;
  int head_since[BANKS];

  // ring side

  typedef struct {
    longint start_edge;
    longint end_edge;
    realtime header_time;
    realtime end_time;
    int length;
    frame_t bytes;
    int id;
    bit ignored;
    bit cut;
  } ring_run_t;

  longint ring_edge;
  bit ring_pin_low;
  bit ring_pin_low_d1;
  bit ring_pin_low_d2;
  int ring_reset_left;
  bit ring_in_reset;
  bit ring_reset_seen;
  realtime ring_reset_from[$];
  realtime ring_reset_until[$];
  realtime ring_pin_rise;
  logic [24:0] ring_tx[$];
  frame_t ring_release_frame[$];
  int ring_next_id;
  int ring_in_id;
  bit node_seen_idle;
  bit ring_tail_pending;
  logic [7:0] ring_tail_byte;
  bit in_run_open;
  ring_run_t in_run;
  ring_run_t ring_runs[$];
  bit out_run_open;
  longint out_run_start;
  int out_run_length;
  frame_t out_run_bytes;
  frame_t ring_response[int];
  bit ring_answered[int];
  bit ring_finished[int];
  realtime last_write_end_time;
  longint last_write_end_edge;
  longint write_refusals_checked;
  longint ring_frames_checked;
  longint write_takes_checked;

  // random numbers, independent of the simulator's own generator

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit percent(int chance);
    return int'(random32() % 100) < chance;
  endfunction

  function automatic logic [33:0] random34();
    return {random32(), random32()};
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = random32();
    return value;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("MISMATCH core cycle %0d ring cycle %0d (%0.1f ns): %s", core_edge, ring_edge, $realtime, message);
    end
  endfunction

  // reset intervals, in ns

  function automatic bit core_reset_covers(realtime start, realtime finish);
    foreach (core_reset_from[i]) begin
      if (core_reset_from[i] <= start && core_reset_until[i] >= finish) return 1;
    end
    return 0;
  endfunction

  function automatic bit core_reset_touches(realtime start, realtime finish);
    foreach (core_reset_from[i]) begin
      if (core_reset_from[i] <= finish && core_reset_until[i] >= start) return 1;
    end
    return 0;
  endfunction

  function automatic bit ring_reset_touches(realtime start, realtime finish);
    foreach (ring_reset_from[i]) begin
      if (ring_reset_from[i] <= finish && ring_reset_until[i] >= start) return 1;
    end
    return 0;
  endfunction

  // index of the nth clk_ring edge after a time
  function automatic longint ring_edge_after(realtime moment, int nth);
    longint first;
    if (moment >= FOREVER) return 64'h7fff_ffff_ffff;
    first = longint'($floor((moment - ring_phase - RING_PERIOD / 2.0) / RING_PERIOD)) + 1;
    return first + nth - 1;
  endfunction

  function automatic realtime last_release(bit ring);
    if (ring) return ring_reset_until.size() > 0 ? ring_reset_until[$] : 0.0;
    return core_reset_until.size() > 0 ? core_reset_until[$] : 0.0;
  endfunction

  // core reset events

  function automatic void core_reset_asserted(realtime now);
    model.clear();
    foreach (pending_old[i]) pending_old[i] = 1;
    recent_tags.delete();
    fold_history.change(32'(FOLD_MASK_RESET), now, UNTIL_RELEASE);
    age_history.change(32'(AGE_LIMIT_RESET), now, UNTIL_RELEASE);
    dropped_descriptor_history.change(0, now, UNTIL_RELEASE);
    dropped_return_history.change(0, now, UNTIL_RELEASE);
    busy_history.change(0, now, UNTIL_RELEASE);
    drain_history.change(ANY_VALUE, now, UNTIL_RELEASE);

    fold_mask = FOLD_MASK_RESET;
    dropped_descriptor_count = 0;
    dropped_return_count = 0;
    core_reset_from.push_back(now);
    core_reset_until.push_back(FOREVER);
  endfunction

  function automatic void core_reset_released(realtime now);
    fold_history.release_held(now + mirror_bound);
    age_history.release_held(now + mirror_bound);
    dropped_descriptor_history.release_held(now + mirror_bound);
    dropped_return_history.release_held(now + mirror_bound);
    busy_history.release_held(now + mirror_bound);
    drain_history.release_held(now + mirror_bound);
    drain_history.change(1, now, mirror_bound);
    core_reset_until[$] = now;
    prev_tile_done_edge = core_edge;
    last_progress_edge = core_edge;
  endfunction

  // descriptor source, channel controller and tile sink, driven half a cycle before the edge

  function automatic void core_drive();
    core_edge++;

    core_pin_low_d2 = core_pin_low_d1;
    core_pin_low_d1 = core_pin_low;
    core_pin_low = core_reset_left > 0;
    if (core_pin_low && !core_pin_low_d1) begin
      core_pin_fall.push_back($realtime);
      core_pin_rise.push_back(FOREVER);
    end
    if (!core_pin_low && core_pin_low_d1) core_pin_rise[$] = $realtime;
    if (core_reset_left > 0) core_reset_left--;
    rst_core_n = !core_pin_low;

    // descriptor source
    if (!(desc_valid && !desc_transfer)) begin
      if (desc_queue.size() > 0 && percent(desc_rate)) begin
        desc_valid = 1;
        desc_data = desc_queue.pop_front();
      end else begin
        desc_valid = 0;
        desc_data = {random32(), random32(), random32(), random32()};
      end
    end

    // request acceptance
    if (req_stall_left > 0) begin
      req_ready = 0;
      req_stall_left--;
    end else if (req_stall_percent > 0 && percent(req_stall_percent)) begin
      req_ready = 0;
      req_stall_left = random_range(req_stall_min, req_stall_max) - 1;
    end else begin
      req_ready = percent(req_ready_percent);
    end

    // returns
    rd_valid = 0;
    rd_tag = 8'(random32());
    rd_data = random256();
    if (!returns_paused && core_reset_seen) begin
      bit injected;
      injected = 0;
      if (duplicate_percent > 0 && percent(duplicate_percent)) injected = drive_duplicate();
      if (!injected && stale_percent > 0 && percent(stale_percent)) injected = drive_stale();
      if (!injected) drive_return();
    end

    // tile sink
    if (tile_pattern) begin
      if (tile_valid && model.tiles.size() > 0 && pattern_tile != model.released && model.line_index == model.released % 8) begin
        pattern_tile = model.released;
        pattern_left = 1 + int'(model.released % 3);
      end
      tile_ready = pattern_left == 0;
      if (pattern_left > 0) pattern_left--;
    end else if (tile_stall_left > 0) begin
      tile_ready = 0;
      tile_stall_left--;
    end else if (tile_stall_percent > 0 && percent(tile_stall_percent)) begin
      tile_ready = 0;
      tile_stall_left = random_range(tile_stall_min, tile_stall_max) - 1;
    end else begin
      tile_ready = percent(tile_ready_percent);
    end
  endfunction

  function automatic void drive_return();
    int candidates[$];
    int pick;
    foreach (pending_due[i]) begin
      if (pending_due[i] <= core_edge && !(hold_active && pending_tag[i] == hold_tag && !pending_old[i])
          && !(late_rows && !pending_old[i] && row_held(pending_tag[i]))) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) return;
    pick = candidates[random_range(0, candidates.size() - 1)];
    rd_valid = 1;
    rd_tag = pending_tag[pick];
    rd_data = line_data(pending_address[pick]);
    if (pending_old[pick] && core_edge > core_release_edge + DRAIN_CYCLES) begin
      fail($sformatf("testbench: return of tag %02x from before the core reset is past the drain window", rd_tag));
    end
    pending_tag.delete(pick);
    pending_address.delete(pick);
    pending_due.delete(pick);
    pending_old.delete(pick);
    pending_issue.delete(pick);
  endfunction

  // one row of each tile returns last, once the tile is the oldest and ten cycles after its other seven rows, the
  // row moving with the slot and its reuse
  function automatic bit row_held(logic [7:0] tag);
    int index;
    longint number;
    index = model.tile_index(tag[7:3]);
    if (index < 0) return 0;
    number = model.released + index;
    if (tag[2:0] != 3'((number + number / SLOTS) % 8)) return 0;
    if (index != 0 || (model.tiles[index].returned | (8'd1 << tag[2:0])) != 8'hff) return 1;
    return core_edge < model.tiles[index].last_return_cycle + 10;
  endfunction

  // a tag whose line was taken and whose slot is not yet released cannot be outstanding
  function automatic bit drive_duplicate();
    int start;
    if (recent_tags.size() == 0 || core_pin_low || core_pin_low_d1 || core_pin_low_d2) return 0;
    start = random_range(0, recent_tags.size() - 1);
    for (int n = 0; n < recent_tags.size(); n++) begin
      logic [7:0] tag;
      int index;
      tag = recent_tags[(start + n) % recent_tags.size()];
      index = model.tile_index(tag[7:3]);
      if (index >= 0 && model.tiles[index].returned[tag[2:0]] && !model.outstanding_address.exists(tag)) begin
        rd_valid = 1;
        rd_tag = tag;
        rd_data = random256();
        injected_duplicates++;
        return 1;
      end
    end
    return 0;
  endfunction

  // a slot that no pending tile can hold has no outstanding tag
  function automatic bit drive_stale();
    if (model.tiles.size() >= SLOTS || core_pin_low || core_pin_low_d1 || core_pin_low_d2) return 0;
    for (int n = 0; n < 4; n++) begin
      logic [4:0] slot;
      slot = 5'(random32());
      if (model.slot_free(slot)) begin
        rd_valid = 1;
        rd_tag = {slot, 3'(random32())};
        rd_data = random256();
        injected_stale++;
        return 1;
      end
    end
    return 0;
  endfunction

  // checks at the edge, from values settled a quarter cycle before it

  function automatic void core_sample();
    longint edge_now;
    realtime now;
    bit in_reset;
    bit first_presentation;
    edge_now = core_edge;
    now = $realtime;
    in_reset = core_pin_low_d2;

    if (in_reset && !core_in_reset) core_reset_asserted(now);
    if (!in_reset && core_in_reset) core_reset_released(now);
    core_in_reset = in_reset;
    if (in_reset) begin
      core_reset_seen = 1;
      core_release_edge = edge_now;
    end
    if (!core_reset_seen) begin
      desc_transfer = 0;
      return;
    end

    if (!model.idle() && edge_now - last_progress_edge > 6000) begin
      fail("watchdog: no request or output line for 6000 cycles with work pending");
      last_progress_edge = edge_now;
    end

    // descriptor port
    if (in_reset && desc_ready) fail("desc_ready is 1 while the core reset is asserted");
    desc_transfer = desc_valid && desc_ready && !in_reset;
    if (desc_transfer) begin
      desc_accept_edge = edge_now;
      descriptors_total++;
      if (model.idle() && edge_now > core_release_edge + DRAIN_CYCLES && desc_data[127:119] == 0) begin
        first_request_edge = edge_now + 6;
      end
      if (model.add_descriptor(desc_data)) begin
        busy_history.change(ANY_VALUE, now, mirror_bound);
      end else begin
        dropped_descriptor_count++;
        dropped_descriptor_history.change(32'(dropped_descriptor_count & 16'hffff), now, mirror_bound);
      end
    end

    // request port
    if (req_valid && in_reset) fail("req_valid is 1 while the core reset is asserted");
    if (req_valid && !in_reset && edge_now <= core_release_edge + DRAIN_CYCLES) begin
      fail($sformatf("req_valid is 1 in the drain window, %0d cycles after the reset", edge_now - core_release_edge));
    end
    if (prev_req_pending && !in_reset) begin
      if (!req_valid) fail("req_valid fell before the request was accepted");
      else if (req_data != prev_req_data) fail($sformatf("req_data changed from %012h to %012h before acceptance", prev_req_data, req_data));
    end
    if (req_valid && !in_reset && first_request_edge != 0) begin
      request_latency_checks++;
      if (edge_now != first_request_edge) begin
        fail($sformatf("first request of a descriptor valid %0d cycles after its transfer, expected 6", edge_now - first_request_edge + 6));
      end
    end
    if (req_valid || in_reset) first_request_edge = 0;
    prev_req_pending = req_valid && !req_ready && !in_reset;
    prev_req_data = req_data;
    if (req_valid && req_ready && !in_reset) begin
      string problems;
      problems = model.check_request(req_data, fold_mask);
      if (problems != "") fail($sformatf("request %012h:%s", req_data, problems));
      pending_tag.push_back(req_data[45:38]);
      pending_address.push_back(req_data[33:0]);
      pending_due.push_back(edge_now + random_range(trip_min, trip_max));
      pending_old.push_back(0);
      pending_issue.push_back(edge_now);
      request_count++;
      last_progress_edge = edge_now;
      if (model.outstanding_address.size() > outstanding_max) outstanding_max = model.outstanding_address.size();
      last_request_bank = int'(req_data[37:34]);
      if (schedule_check) check_schedule(req_data);
      if (request_log_on) begin
        request_log_edge.push_back(edge_now);
        request_log_data.push_back(req_data);
      end
    end

    // return port
    if (rd_valid) begin
      if (in_reset) begin
        returns_ignored++;
      end else if (model.take_return(rd_tag, edge_now)) begin
        returns_taken++;
        recent_tags.push_back(rd_tag);
        if (recent_tags.size() > 24) void'(recent_tags.pop_front());
      end else begin
        if (edge_now <= core_release_edge + DRAIN_CYCLES) returns_in_drain++;
        dropped_return_count++;
        dropped_return_history.change(32'(dropped_return_count & 16'hffff), now, mirror_bound);
      end
    end

    // tile port
    if (tile_valid && in_reset) fail("tile_valid is 1 while the core reset is asserted");
    if (prev_tile_pending && !in_reset) begin
      if (!tile_valid) fail("tile_valid fell before the line was accepted");
      else if (tile_data != prev_tile_data || tile_last != prev_tile_last || tile_user != prev_tile_user) begin
        fail("tile_data, tile_last or tile_user changed before acceptance");
      end
    end
    first_presentation = tile_valid && !in_reset && (!prev_tile_valid || prev_tile_transfer) && model.line_index == 0;
    if (tile_valid && !in_reset && !model.head_complete()) begin
      if (!prev_tile_valid || prev_tile_transfer) fail("tile_valid is 1 while no tile is complete");
    end else if (first_presentation) begin
      longint returned_edge;
      returned_edge = model.tiles[0].last_return_cycle;
      if (prev_tile_done_edge <= returned_edge && last_stall_edge < returned_edge) begin
        int latency;
        latency = int'(edge_now - returned_edge);
        latency_checks++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != TILE_LATENCY) begin
          fail($sformatf("first line of a tile valid %0d cycles after its last return was sampled, expected %0d", latency,
                         TILE_LATENCY));
        end
      end
    end
    prev_tile_pending = tile_valid && !tile_ready && !in_reset;
    prev_tile_valid = tile_valid && !in_reset;
    prev_tile_data = tile_data;
    prev_tile_last = tile_last;
    prev_tile_user = tile_user;
    prev_tile_transfer = tile_valid && tile_ready && !in_reset;
    if (tile_valid && !tile_ready && !in_reset) last_stall_edge = edge_now;
    if (tile_valid && tile_ready && !in_reset) begin
      string problems;
      problems = model.check_output(tile_data, tile_last, tile_user);
      if (problems != "") fail($sformatf("output line:%s", problems));
      line_count++;
      last_progress_edge = edge_now;
      if (model.line_index == 0) prev_tile_done_edge = edge_now;
    end

    if (!in_reset && model.idle() && busy_history.current() != 0) busy_history.change(0, now, mirror_bound);
    if (!in_reset && edge_now == core_release_edge + DRAIN_CYCLES) drain_history.change(0, now, mirror_bound);
  endfunction

  // a head is aged after AGE_LIMIT grants to other banks and then waits for at most 15 older aged heads, and here every
  // head's start is seen at the port, as the first grant of the phase or the grant of the line ahead in its bank.
  function automatic void check_schedule(logic [47:0] data);
    int bank;
    int waited;
    int expected;
    logic [7:0] tag;
    bank = int'(data[37:34]);
    waited = schedule_grants - head_since[bank];
    if (waited > schedule_longest) schedule_longest = waited;
    if (waited > schedule_limit + 15) begin
      fail($sformatf("aging: bank %0d granted after %0d grants to other banks, AGE_LIMIT %0d", bank, waited, schedule_limit));
    end
    head_since[bank] = schedule_grants + 1;
    schedule_grants++;

    if (schedule_exact) begin
      expected = scheduler.grant(tag);
      if (expected != bank || tag != data[45:38]) begin
        fail($sformatf("aging: grant %0d went to bank %0d tag %02x, expected bank %0d tag %02x (AGE_LIMIT %0d)", schedule_grants,
                       bank, data[45:38], expected, tag, schedule_limit));
        schedule_exact = 0;
      end
    end
    schedule_left--;
    if (schedule_left == 0) schedule_check = 0;
  endfunction

  // ring master

  function automatic void ring_drive();
    logic [24:0] entry;
    bit rising;
    ring_edge++;

    ring_pin_low_d2 = ring_pin_low_d1;
    ring_pin_low_d1 = ring_pin_low;
    rising = ring_pin_low && ring_reset_left == 0;
    ring_pin_low = ring_reset_left > 0;
    if (rising) ring_pin_rise = $realtime;
    if (ring_reset_left > 0) ring_reset_left--;
    rst_ring_n = !ring_pin_low;

    // a frame placed in the first cycle after the synchronized reset ends
    if (rising && ring_release_frame.size() > 0) begin
      frame_t frame;
      int id;
      frame = ring_release_frame.pop_front();
      id = ring_next_id++;
      ring_tx.push_front({1'b0, 8'h00, 16'(id)});
      for (int i = 6; i >= 0; i--) ring_tx.push_front({1'b1, frame_byte(frame, i), 16'(id)});
      ring_tx.push_front({1'b0, 8'h00, 16'(id)});
      ring_tx.push_front({1'b0, 8'h00, 16'(id)});
    end

    if (ring_tx.size() > 0) begin
      entry = ring_tx.pop_front();
      ring_in_valid = entry[24];
      ring_in_data = entry[24] ? entry[23:16] : 8'(random32());
      ring_in_id = int'(entry[15:0]);
    end else begin
      ring_in_valid = 0;
      ring_in_data = 8'(random32());
    end
  endfunction

  function automatic void ring_reset_asserted(realtime now);
    out_run_open = 0;
    while (ring_runs.size() > 0) begin
      ring_run_t run;
      run = ring_runs.pop_front();
      if (!run.ignored) ring_cut_write(run, now);
      ring_finished[run.id] = 1;
      ring_answered[run.id] = 0;
    end
    if (in_run_open) in_run.cut = 1;
    ring_reset_from.push_back(now);
    ring_reset_until.push_back(FOREVER);
  endfunction

  // a whole write cut on its way out may have been taken
  function automatic void ring_cut_write(ring_run_t run, realtime now);
    logic [7:0] header;
    header = frame_byte(run.bytes, 0);
    if (run.length != 7 || header != {OP_WRITE, 6'd0} || run.bytes[23]) return;
    if (frame_byte(run.bytes, 1) == REG_FOLD_MASK) fold_history.add_possible(frame_data(run.bytes) & 32'h3f, now);
    if (frame_byte(run.bytes, 1) == REG_AGE_LIMIT) age_history.add_possible(frame_data(run.bytes) & 32'hf, now);
    last_write_end_time = now;
    last_write_end_edge = ring_edge;
  endfunction

  function automatic void ring_reset_released(realtime now);
    realtime expiry;
    expiry = now + mirror_bound;
    ring_reset_until[$] = now;
    refused_count = 0;
    refused_history.restart(0, now);

    // mirrors restart from their reset values until the next publication
    fold_history.add(32'(FOLD_MASK_RESET), now, expiry);
    age_history.add(32'(AGE_LIMIT_RESET), now, expiry);
    drain_history.add(0, now, expiry);
    busy_history.add(0, now, expiry);
    dropped_descriptor_history.add(0, now, expiry);
    dropped_return_history.add(0, now, expiry);
  endfunction

  function automatic void ring_sample();
    longint edge_now;
    realtime now;
    bit in_reset;
    edge_now = ring_edge;
    now = $realtime;
    in_reset = ring_pin_low_d2;

    if (in_reset && !ring_in_reset) ring_reset_asserted(now);
    if (!in_reset && ring_in_reset) ring_reset_released(now);
    ring_in_reset = in_reset;
    if (in_reset) ring_reset_seen = 1;
    if (!ring_reset_seen) return;

    // bytes past the seventh of a run leave unchanged
    if (ring_tail_pending && !in_reset && !(ring_out_valid && ring_out_data == ring_tail_byte)) begin
      fail($sformatf("ring byte %02x past the seventh of its run left as %02x, valid %0b", ring_tail_byte, ring_out_data, ring_out_valid));
    end
    ring_tail_pending = ring_in_valid && in_run_open && !in_run.ignored && !in_run.cut && in_run.length >= 7 && !in_reset;
    ring_tail_byte = ring_in_data;

    // input runs, as the node sees them
    if (ring_in_valid) begin
      if (!in_run_open) begin
        in_run_open = 1;
        in_run.start_edge = edge_now;
        in_run.header_time = now;
        in_run.length = 0;
        in_run.bytes = '0;
        in_run.id = ring_in_id;
        in_run.ignored = in_reset || !node_seen_idle;
        in_run.cut = 0;
      end
      if (in_run.length < 7) in_run.bytes[8 * in_run.length +: 8] = ring_in_data;
      in_run.length++;
    end else if (in_run_open) begin
      in_run_open = 0;
      in_run.end_edge = edge_now;
      in_run.end_time = now;
      if (in_run.cut) in_run.ignored = 1;
      if (in_run.ignored) begin
        ring_finished[in_run.id] = 1;
        ring_answered[in_run.id] = 0;
      end else begin
        ring_runs.push_back(in_run);
      end
    end
    if (in_reset) node_seen_idle = 0;
    else if (!ring_in_valid) node_seen_idle = 1;

    // output runs
    if (ring_out_valid && in_reset) fail("ring_out_valid is 1 while the ring reset is asserted");
    if (ring_out_valid && !in_reset) begin
      if (!out_run_open) begin
        out_run_open = 1;
        out_run_start = edge_now;
        out_run_length = 0;
        out_run_bytes = '0;
      end
      if (out_run_length < 7) out_run_bytes[8 * out_run_length +: 8] = ring_out_data;
      out_run_length++;
    end else if (out_run_open && !in_reset) begin
      out_run_open = 0;
      ring_match_output();
    end
  endfunction

  function automatic void ring_match_output();
    ring_run_t run;
    while (ring_runs.size() > 0 && ring_runs[0].ignored) begin
      run = ring_runs.pop_front();
      ring_finished[run.id] = 1;
      ring_answered[run.id] = 0;
    end
    if (ring_runs.size() == 0) begin
      fail($sformatf("ring output of %0d bytes (%s) matches no input frame", out_run_length, frame_text(out_run_bytes)));
      return;
    end
    run = ring_runs.pop_front();
    if (out_run_start != run.start_edge + RING_NODE_LATENCY) begin
      fail($sformatf("ring output started %0d cycles after its input, expected %0d", out_run_start - run.start_edge,
                     RING_NODE_LATENCY));
    end
    if (out_run_length != run.length) begin
      fail($sformatf("ring output run of %0d bytes for an input run of %0d", out_run_length, run.length));
    end
    ring_finished[run.id] = 1;
    ring_answered[run.id] = 0;
    if (run.length == 7 && out_run_length == 7) begin
      ring_frames_checked++;
      ring_check_frame(run, out_run_bytes);
      ring_response[run.id] = out_run_bytes;
      ring_answered[run.id] = 1;
    end
  endfunction

  function automatic void ring_check_frame(ring_run_t run, frame_t out);
    logic [7:0] address;
    logic [7:0] status;
    logic [7:0] expected;
    address = frame_byte(run.bytes, 1);
    status = frame_byte(out, 2);

    // passed on
    if (!frame_taken(run.bytes)) begin
      if (out != forwarded_frame(run.bytes)) begin
        fail($sformatf("ring frame %s forwarded as %s, expected %s", frame_text(run.bytes), frame_text(out),
                       frame_text(forwarded_frame(run.bytes))));
      end
      return;
    end

    // taken by this node
    if (out[15:0] != {address, run.bytes[7:6], 6'd0}) begin
      fail($sformatf("ring frame %s answered with header and address %s", frame_text(run.bytes), frame_text(out)));
    end
    if (run.bytes[7:6] == OP_WRITE) begin
      ring_check_write(run, out);
      return;
    end
    expected = answer_status(run.bytes, 0);
    if (status != expected) fail($sformatf("read %s answered with status %02x, expected %02x", frame_text(run.bytes), status, expected));
    if (!register_mapped(address)) begin
      if (frame_data(out) != 0) fail($sformatf("read of unmapped address %02x returned %08h", address, frame_data(out)));
    end else begin
      ring_check_read(address, frame_data(out), run.header_time);
    end
  endfunction

  function automatic void ring_check_read(logic [7:0] address, logic [31:0] data, realtime header);
    case (address)
      REG_IDENT: if (data != IDENT_VALUE) fail($sformatf("IDENT read %08h", data));
      REG_FOLD_MASK: begin
        if (!fold_history.allows(data, header, READ_WINDOW)) begin
          fail($sformatf("FOLD_MASK read %08h, allowed:%s", data, fold_history.text()));
        end
      end
      REG_AGE_LIMIT: begin
        if (!age_history.allows(data, header, READ_WINDOW)) begin
          fail($sformatf("AGE_LIMIT read %08h, allowed:%s", data, age_history.text()));
        end
      end
      REG_STATUS: ring_check_status(data, header);
      REG_DROPPED_DESCRIPTORS: begin
        if (!dropped_descriptor_history.allows(data, header, READ_WINDOW)) begin
          fail($sformatf("DROPPED_DESCRIPTORS read %08h, allowed:%s", data, dropped_descriptor_history.text()));
        end
      end
      REG_DROPPED_RETURNS: begin
        if (!dropped_return_history.allows(data, header, READ_WINDOW)) begin
          fail($sformatf("DROPPED_RETURNS read %08h, allowed:%s", data, dropped_return_history.text()));
        end
      end
      REG_REFUSED_WRITES: begin
        if (!refused_history.allows(data, header, READ_WINDOW)) begin
          fail($sformatf("REFUSED_WRITES read %08h, allowed:%s", data, refused_history.text()));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void ring_check_status(logic [31:0] data, realtime header);
    bit ready_low;
    bit ready_high;
    if ((data & 32'hffc0_80fc) != 0) fail($sformatf("STATUS read %08h has bits set outside its fields", data));
    if (data[14:8] > MAX_OUTSTANDING) fail($sformatf("STATUS outstanding count %0d", data[14:8]));
    if (data[21:16] > SLOTS) fail($sformatf("STATUS slots in use %0d", data[21:16]));

    // core ready is read live through a synchronizer
    ready_low = core_reset_covers(header - 5 * RING_PERIOD, header + READ_WINDOW);
    ready_high = !core_reset_touches(header - 6 * RING_PERIOD, header + READ_WINDOW)
        && last_release(1) <= header - 4 * RING_PERIOD;
    if (ready_low && data[0]) fail("STATUS shows core ready while the core reset is asserted");
    if (ready_high && !data[0]) fail("STATUS shows core not ready while the core is out of reset");

    if (!drain_history.allows(32'(data[1]), header, READ_WINDOW)) begin
      fail($sformatf("STATUS drain active %0b, allowed:%s", data[1], drain_history.text()));
    end
    if (!busy_history.allows({16'd0, 2'd0, data[21:16], 1'b0, data[14:8]}, header, READ_WINDOW)) begin
      fail($sformatf("STATUS counts %08h while the engine is idle, allowed:%s", data, busy_history.text()));
    end
  endfunction

  function automatic void ring_check_write(ring_run_t run, frame_t out);
    logic [7:0] address;
    logic [7:0] status;
    logic [31:0] value;
    bit must_refuse;
    bit must_take;
    longint status_edge;
    address = frame_byte(run.bytes, 1);
    status = frame_byte(out, 2);
    value = frame_data(run.bytes);
    if (frame_data(out) != value) fail($sformatf("write frame data %08h came back as %08h", value, frame_data(out)));

    // refusal windows counted in clk_ring edges from the pins and from the previous taken write
    status_edge = run.start_edge + 2;
    must_refuse = run.start_edge - last_write_end_edge >= 1 && run.start_edge - last_write_end_edge <= 3
        && !ring_reset_touches(last_write_end_time, run.header_time);
    must_take = run.start_edge - last_write_end_edge >= 6 && run.start_edge >= ring_edge_after(ring_pin_rise, 6);
    foreach (core_pin_fall[i]) begin
      if (status_edge >= ring_edge_after(core_pin_fall[i], 6) && status_edge <= ring_edge_after(core_pin_rise[i], 2)) begin
        must_refuse = 1;
      end
      if (status_edge >= ring_edge_after(core_pin_fall[i], 1) && status_edge < ring_edge_after(core_pin_rise[i], 6)) begin
        must_take = 0;
      end
    end

    if (!register_writable(address)) begin
      if (status != answer_status(run.bytes, 0)) begin
        fail($sformatf("write %s answered with status %02x, expected %02x", frame_text(run.bytes), status, answer_status(run.bytes, 0)));
      end
      return;
    end
    if (status != answer_status(run.bytes, 0) && status != answer_status(run.bytes, 1)) begin
      fail($sformatf("write %s answered with status %02x, expected %02x or %02x", frame_text(run.bytes), status,
                     answer_status(run.bytes, 0), answer_status(run.bytes, 1)));
      return;
    end
    if (status == answer_status(run.bytes, 0)) begin
      if (must_refuse) fail($sformatf("write %s taken while the core is in reset or a write is pending", frame_text(run.bytes)));
      write_takes_checked += must_take;
      last_write_end_time = run.end_time;
      last_write_end_edge = run.end_edge;

      // a write taken but not yet applied when the core reset comes is lost
      if (core_reset_touches(run.header_time + 2 * RING_PERIOD, run.end_time + 6.0)) begin
        if (address == REG_FOLD_MASK) fold_history.add(value & 32'h3f, run.end_time, UNTIL_RELEASE);
        else age_history.add(value & 32'hf, run.end_time, UNTIL_RELEASE);
      end else if (address == REG_FOLD_MASK) begin
        fold_history.change(value & 32'h3f, run.end_time, write_bound);
        fold_mask = value[5:0];
      end else begin
        age_history.change(value & 32'hf, run.end_time, write_bound);
      end
    end else begin
      if (must_take) fail($sformatf("write %s refused although nothing was pending and the core was ready", frame_text(run.bytes)));
      write_refusals_checked += must_refuse;
      ring_count_refusal(run);
    end
  endfunction

  function automatic void ring_count_refusal(ring_run_t run);
    refused_count++;
    refused_history.change(32'(refused_count & 16'hffff), run.end_time, 1.0);
  endfunction

  // run control

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clock);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clock);
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_left = cycles;
    while (core_reset_left > 0) @(posedge core_clock);
    wait_core(3);
  endtask

  task automatic ring_reset_pulse(int cycles);
    ring_reset_left = cycles;
    while (ring_reset_left > 0) @(posedge ring_clock);
    wait_ring(3);
  endtask

  task automatic wait_drain_end();
    while (core_in_reset || core_edge <= core_release_edge + DRAIN_CYCLES) @(posedge core_clock);
  endtask

  function automatic bit traffic_idle();
    if (desc_queue.size() > 0 || desc_valid || !model.idle()) return 0;
    foreach (pending_old[i]) if (!pending_old[i]) return 0;
    return 1;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(posedge core_clock);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not finished after %0d cycles: %0d tiles and %0d requests outstanding", limit,
                       model.tiles.size(), model.outstanding_address.size()));
        return;
      end
    end
  endtask

  task automatic ring_send(frame_t frame, int gap, output int id);
    id = ring_next_id++;
    for (int i = 0; i < 7; i++) ring_tx.push_back({1'b1, frame_byte(frame, i), 16'(id)});
    repeat (gap) ring_tx.push_back({1'b0, 8'h00, 16'(id)});
  endtask

  task automatic ring_send_bytes(logic [7:0] bytes[$], int gap);
    int id;
    id = ring_next_id++;
    foreach (bytes[i]) ring_tx.push_back({1'b1, bytes[i], 16'(id)});
    repeat (gap) ring_tx.push_back({1'b0, 8'h00, 16'(id)});
  endtask

  task automatic ring_wait(int id, output frame_t response, output bit answered);
    int waited;
    waited = 0;
    response = '0;
    answered = 0;
    while (!ring_finished.exists(id)) begin
      @(posedge ring_clock);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring frame %0d was never answered", id));
        return;
      end
    end
    answered = ring_answered[id];
    if (answered) response = ring_response[id];
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    int id;
    frame_t response;
    bit answered;
    ring_send(make_frame(OP_READ, 6'd0, address, 8'h00, random32()), 1, id);
    ring_wait(id, response, answered);
    data = frame_data(response);
    if (!answered) fail($sformatf("read of %02x got no whole answer", address));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value, output logic [7:0] status);
    int id;
    frame_t response;
    bit answered;
    ring_send(make_frame(OP_WRITE, 6'd0, address, 8'h00, value), 1, id);
    ring_wait(id, response, answered);
    status = frame_byte(response, 2);
    if (!answered) fail($sformatf("write of %02x got no whole answer", address));
  endtask

  // write a configuration register and wait until every later read returns it
  task automatic ring_configure(logic [7:0] address, logic [31:0] value);
    logic [7:0] status;
    ring_write(address, value, status);
    if (status != 8'h81) fail($sformatf("configuration write of %08h to %02x answered %02x", value, address, status));
    wait_ring(write_visible + 1);
  endtask

  // read the configuration after a reset and settle any write that was in flight
  task automatic ring_settle();
    logic [31:0] value;
    ring_read(REG_FOLD_MASK, value);
    if (!fold_history.settled()) begin
      if (!fold_history.resolve(value, $realtime)) fail($sformatf("FOLD_MASK settled at %08h", value));
    end
    fold_mask = value[5:0];
    ring_read(REG_AGE_LIMIT, value);
    if (!age_history.settled()) begin
      if (!age_history.resolve(value, $realtime)) fail($sformatf("AGE_LIMIT settled at %08h", value));
    end
  endtask

  task automatic ring_read_all();
    logic [31:0] value;
    for (int address = 0; address <= 7; address++) ring_read(8'(address), value);
  endtask

  // descriptors

  function automatic logic [33:0] random_stride(int kind);
    case (kind)
      0: return 34'(random_range(1, 8));
      1: return 34'(1) << random_range(0, 12);
      2: return -34'(random_range(1, 64));
      3: return 34'd0;
      4: return random34();
      default: return 34'(random_range(1, 4096));
    endcase
  endfunction

  function automatic logic [127:0] random_descriptor(int max_width, int max_height, int transpose, bit extreme);
    descriptor_t d;
    int kind;
    d.base = random34();
    d.width = random_range(1, max_width);
    d.height = random_range(1, max_height);
    d.transpose = transpose > 1 ? 1'(random32()) : transpose[0];
    d.user = 8'(random32());
    d.reserved = '0;
    kind = extreme ? random_range(0, 5) : random_range(0, 1);
    d.element_stride = random_stride(kind);
    kind = random_range(0, 3);
    if (kind == 0) d.row_stride = d.element_stride * 34'(d.width);
    else if (kind == 1) d.row_stride = random_stride(extreme ? random_range(0, 5) : 5);
    else d.row_stride = 34'(random_range(64, 8192));
    return encode_descriptor(d);
  endfunction

  function automatic logic [127:0] make_descriptor(logic [33:0] base, logic [33:0] element_stride, logic [33:0] row_stride,
                                                  int width, int height, bit transpose, logic [7:0] user);
    descriptor_t d;
    d.base = base;
    d.element_stride = element_stride;
    d.row_stride = row_stride;
    d.width = width;
    d.height = height;
    d.transpose = transpose;
    d.user = user;
    d.reserved = '0;
    return encode_descriptor(d);
  endfunction

  function automatic int queued_lines();
    int lines;
    lines = 0;
    foreach (desc_queue[i]) lines += descriptor_lines(decode_descriptor(desc_queue[i]));
    return lines;
  endfunction

  task automatic set_traffic(int request_ready, int return_min, int return_max, int output_ready);
    req_ready_percent = request_ready;
    req_stall_percent = 0;
    trip_min = return_min;
    trip_max = return_max;
    tile_ready_percent = output_ready;
    tile_stall_percent = 0;
    tile_pattern = 0;
    duplicate_percent = 0;
    stale_percent = 0;
    desc_rate = 100;
  endtask

  // both resets from power-up at their minimum lengths, then wait for the drain window
  task automatic start_run();
    core_reset_left = CORE_RESET_CYCLES;
    ring_reset_left = RING_RESET_CYCLES;
    wait_core(CORE_RESET_CYCLES + 4);
    while (ring_in_reset || !ring_reset_seen) @(posedge ring_clock);
    wait_ring(2);
  endtask

  task automatic finish_run();
    logic [31:0] value;
    $display("requests %0d, output lines %0d, returns taken %0d, duplicates %0d, stale %0d, descriptors %0d",
             request_count, line_count, returns_taken, injected_duplicates, injected_stale, descriptors_total);
    $display("ring frames %0d, certain refusals %0d, certain takes %0d", ring_frames_checked, write_refusals_checked,
             write_takes_checked);
    if (request_latency_checks > 0) $display("descriptor to request latency checked %0d times", request_latency_checks);
    if (latency_checks > 0) $display("tile latency checked %0d times, %0d to %0d cycles", latency_checks, latency_min, latency_max);
    if (errors > 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // runs

  task automatic run_workload();
    longint start_edge;
    longint start_requests;
    longint start_lines;
    longint window;
    logic [31:0] value;
    set_traffic(100, 16, 48, 100);
    start_run();
    while (queued_lines() < 15000) desc_queue.push_back(random_descriptor(8, 3, 2, 0));
    wait_drain_end();
    while (request_count == 0) @(posedge core_clock);
    wait_core(500);
    start_edge = core_edge;
    start_requests = request_count;
    start_lines = line_count;
    ring_read(REG_STATUS, value);
    wait_core(9000);
    ring_read(REG_STATUS, value);
    wait_core(1000);
    window = core_edge - start_edge;
    if (desc_queue.size() == 0) fail("workload: the descriptor stream ran dry inside the measurement window");
    $display("FIGURE req_per_kcycle %0d", (request_count - start_requests) * 1000 / window);
    $display("FIGURE out_lines_per_kcycle %0d", (line_count - start_lines) * 1000 / window);
    wait_idle(20000);
    ring_read_all();
    $display("FIGURE cycles %0d", core_edge);
  endtask

  task automatic random_phase(int transpose, int descriptors);
    int stall_every;
    for (int i = 0; i < descriptors; i++) desc_queue.push_back(random_descriptor(4, 2, transpose, 0));
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value;
      wait_core(400);
      if (i == 2) ring_configure(REG_AGE_LIMIT, 32'(random_range(0, 15)));
      else ring_read(REG_STATUS, value);
    end
    wait_idle(30000);
  endtask

  task automatic run_random();
    logic [31:0] value;
    set_traffic(80, 16, 60, 70);
    req_stall_percent = 2;
    req_stall_min = 1;
    req_stall_max = 24;
    tile_stall_percent = 2;
    tile_stall_min = 1;
    tile_stall_max = 40;
    duplicate_percent = 3;
    stale_percent = 2;
    desc_rate = 60;
    start_run();
    wait_drain_end();

    random_phase(0, 24);
    ring_configure(REG_FOLD_MASK, 32'(random_range(0, 63)));
    random_phase(1, 24);
    ring_configure(REG_FOLD_MASK, 32'h3f);
    req_ready_percent = 50;
    tile_ready_percent = 50;
    random_phase(2, 24);

    // narrow tiles with a wide spread of round trips, so rows return in any order
    req_ready_percent = 90;
    tile_ready_percent = 90;
    trip_min = 16;
    trip_max = 160;
    for (int i = 0; i < 40; i++) desc_queue.push_back(random_descriptor(2, 2, 2, 0));
    wait_idle(30000);

    wait_ring(mirror_age + 2);
    ring_read_all();
    if (injected_duplicates == 0 || injected_stale == 0) fail("random: no duplicate or no stale return was injected");
  endtask

  task automatic run_extremes();
    logic [33:0] top;
    set_traffic(90, 16, 48, 90);
    start_run();

    // reserved bits
    for (int i = 0; i < 3; i++) begin
      descriptor_t d;
      d = decode_descriptor(random_descriptor(2, 1, 2, 0));
      d.reserved = 9'(1) << random_range(0, 8);
      desc_queue.push_back(encode_descriptor(d));
      desc_queue.push_back(random_descriptor(2, 1, 2, 1));
    end

    // largest descriptor, in column mode
    desc_queue.push_back(make_descriptor(random34(), 34'd1, 34'd8, 8, 32, 1, 8'ha5));

    // zero, negative and wrapping strides
    desc_queue.push_back(make_descriptor(random34(), 34'd0, 34'd0, 3, 2, 0, 8'h01));
    desc_queue.push_back(make_descriptor(random34(), 34'd0, 34'd0, 2, 1, 1, 8'h02));
    desc_queue.push_back(make_descriptor(34'd5, -34'd1, -34'd8, 8, 2, 0, 8'h03));
    desc_queue.push_back(make_descriptor(34'd100, -34'd33, 34'd1, 4, 1, 1, 8'h04));
    top = -34'd40;
    desc_queue.push_back(make_descriptor(top, 34'd7, 34'd60, 5, 2, 0, 8'h05));
    desc_queue.push_back(make_descriptor(top, 34'h2_0000_0001, 34'h3_ffff_ff00, 8, 1, 1, 8'h06));
    desc_queue.push_back(make_descriptor(random34(), random34(), random34(), 8, 1, 0, 8'h07));
    desc_queue.push_back(make_descriptor(random34(), 34'd0, 34'd1, 1, 1, 1, 8'h08));
    desc_queue.push_back(make_descriptor(random34(), 34'd512, 34'd1, 8, 1, 0, 8'h09));
    begin
      descriptor_t d;
      d = decode_descriptor(make_descriptor(random34(), 34'd1, 34'd8, 8, 1, 0, 8'h0a));
      d.reserved = 9'h1ff;
      desc_queue.push_back(encode_descriptor(d));
    end
    wait_idle(20000);

    // enough drops to carry into the upper bits of the counter
    for (int i = 0; i < 600; i++) begin
      descriptor_t d;
      d = decode_descriptor(random_descriptor(2, 1, 2, 0));
      d.reserved = 9'(random_range(1, 511));
      desc_queue.push_back(encode_descriptor(d));
    end
    wait_idle(20000);

    // other fold masks
    ring_configure(REG_FOLD_MASK, 32'h0);
    for (int i = 0; i < 6; i++) desc_queue.push_back(random_descriptor(8, 2, 2, 1));
    wait_idle(20000);
    ring_configure(REG_FOLD_MASK, 32'h15);
    for (int i = 0; i < 6; i++) desc_queue.push_back(random_descriptor(8, 2, 2, 1));
    wait_idle(20000);
    ring_configure(REG_FOLD_MASK, 32'hffff_ffe0);
    for (int i = 0; i < 4; i++) desc_queue.push_back(random_descriptor(8, 1, 2, 1));
    wait_idle(20000);

    wait_ring(mirror_age + 2);
    ring_read_all();
    if (dropped_descriptor_count != 604) fail($sformatf("extremes: %0d descriptors dropped, expected 604", dropped_descriptor_count));
  endtask

  task automatic trip_phase(int trip, int descriptors);
    longint start_edge;
    longint start_requests;
    real rate;
    real expected;
    trip_min = trip;
    trip_max = trip;
    outstanding_max = 0;
    for (int i = 0; i < descriptors; i++) begin
      descriptor_t d;
      d = decode_descriptor(random_descriptor(8, 2, 2, 0));
      d.width = 8;
      d.height = 2;
      desc_queue.push_back(encode_descriptor(d));
    end
    wait_core(trip + 300);
    start_edge = core_edge;
    start_requests = request_count;
    wait_core(1000);
    rate = real'(request_count - start_requests) / real'(core_edge - start_edge);
    expected = trip <= 60 ? 1.0 : 64.0 / real'(trip + 4);
    $display("FIGURE trip_%0d_req_per_kcycle %0d", trip, longint'(rate * 1000.0));
    if (rate < 0.99 * expected) fail($sformatf("round trip %0d: %0.3f requests per cycle, expected %0.3f", trip, rate, expected));
    if (outstanding_max > MAX_OUTSTANDING) fail($sformatf("round trip %0d: %0d requests outstanding", trip, outstanding_max));
    if (trip > 60 && outstanding_max != MAX_OUTSTANDING) fail($sformatf("round trip %0d: at most %0d requests outstanding, expected %0d", trip, outstanding_max, MAX_OUTSTANDING));
    wait_idle(20000);
  endtask

  task automatic run_long_trip();
    set_traffic(100, 60, 60, 100);
    start_run();
    wait_drain_end();
    trip_phase(60, 12);
    trip_phase(100, 14);
  endtask

  task automatic long_stall(int transpose);
    logic [31:0] value;
    longint released;
    released = model.released;
    desc_queue.push_back(random_descriptor(8, 1, transpose, 0));
    desc_queue.push_back(make_descriptor(random34(), 34'd3, 34'd100, 8, 8, transpose[0], 8'h33));
    while (model.released < released + 4) @(posedge core_clock);
    tile_stall_left = 600;
    wait_core(400);
    ring_read(REG_STATUS, value);
    if (value[21:16] != SLOTS) fail($sformatf("stall: %0d slots in use during a long stall, expected %0d", value[21:16], SLOTS));
    wait_idle(30000);
  endtask

  task automatic run_stalls();
    set_traffic(100, 16, 48, 100);
    start_run();
    wait_drain_end();

    long_stall(0);
    long_stall(1);

    // random stalls of 1 to 400 cycles, both modes
    tile_stall_percent = 1;
    tile_stall_min = 1;
    tile_stall_max = 400;
    req_ready_percent = 90;
    for (int i = 0; i < 10; i++) desc_queue.push_back(random_descriptor(8, 2, 2, 0));
    wait_idle(40000);

    // core reset while the output is stalled with a line waiting
    tile_stall_percent = 0;
    desc_queue.push_back(random_descriptor(4, 1, 2, 0));
    tile_stall_left = 100000;
    while (!tile_valid) @(posedge core_clock);
    wait_core(20);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core(200);
    tile_stall_left = 0;
    wait_drain_end();
    desc_queue.push_back(random_descriptor(4, 1, 2, 0));
    wait_idle(20000);
  endtask

  task automatic run_directed();
    logic [7:0] first_tag;
    longint first_returned;
    longint second_returned;
    longint gaps;
    int precharges;
    set_traffic(100, 16, 24, 100);
    start_run();
    wait_drain_end();

    // stall at each line k of a tile, both modes
    tile_pattern = 1;
    for (int i = 0; i < 16; i++) desc_queue.push_back(make_descriptor(random34(), 34'd1, 34'd1, 1, 1, i >= 8, 8'(i)));
    wait_idle(5000);
    tile_pattern = 0;
    for (int i = 0; i < 16; i++) desc_queue.push_back(make_descriptor(random34(), 34'd2, 34'd9, 1, 1, i[0], 8'(i)));
    wait_idle(5000);

    // tiles completing one at a time, for the latency
    for (int i = 0; i < 8; i++) begin
      desc_queue.push_back(make_descriptor(random34(), 34'd1, 34'd16, 1, 1, i[0], 8'(i)));
      wait_idle(2000);
    end
    if (latency_checks < 8) fail($sformatf("directed: tile latency checked only %0d times", latency_checks));

    // later tile of a group completes first
    for (int transpose = 0; transpose < 2; transpose++) begin
      first_tag = {5'((model.released + model.tiles.size()) % SLOTS), 3'd7};
      hold_tag = first_tag;
      hold_active = 1;
      desc_queue.push_back(make_descriptor(random34(), 34'd1, 34'd2, 2, 1, transpose[0], 8'h11));
      while (model.tiles.size() < 2 || model.tiles[1].returned != 8'hff) @(posedge core_clock);
      wait_core(12);
      second_returned = model.tiles[1].last_return_cycle;
      hold_active = 0;
      while (model.tiles.size() > 0 && model.tiles[0].returned != 8'hff) @(posedge core_clock);
      first_returned = model.tiles.size() > 0 ? model.tiles[0].last_return_cycle : 0;
      if (first_returned <= second_returned) fail("directed: the second tile did not complete first");
      wait_idle(2000);
    end

    // each row of each slot returning last
    late_rows = 1;
    for (int i = 0; i < SLOTS; i++) begin
      descriptor_t d;
      d = decode_descriptor(random_descriptor(8, 1, 2, 0));
      d.height = 1;
      d.width = 8;
      desc_queue.push_back(encode_descriptor(d));
    end
    wait_idle(20000);
    late_rows = 0;

    // contiguous descriptor on one bank at a time
    ring_configure(REG_FOLD_MASK, 32'h0);
    request_log_on = 1;
    request_log_edge.delete();
    request_log_data.delete();
    desc_queue.push_back(make_descriptor({26'(random32()), 8'h00}, 34'd1, 34'd8, 8, 4, 0, 8'h22));
    wait_idle(5000);
    gaps = request_log_edge[$] - request_log_edge[0] + 1 - request_log_edge.size();
    $display("FIGURE contiguous_request_gaps %0d", gaps);
    if (gaps > 8) fail($sformatf("directed: contiguous descriptor of %0d lines took %0d extra cycles", request_log_edge.size(), gaps));

    // every line on a new row of one bank, with the queue full behind the port
    request_log_edge.delete();
    request_log_data.delete();
    req_stall_left = 80;
    desc_queue.push_back(make_descriptor({25'(random32()), 9'h000}, 34'd512, 34'd4096, 8, 1, 0, 8'h23));
    wait_idle(5000);
    precharges = 0;
    foreach (request_log_data[i]) precharges += request_log_data[i][47];
    $display("FIGURE precharge_hints %0d", precharges);
    if (precharges == 0) fail("directed: no precharge hint on a bank queue full of row misses");
    request_log_on = 0;

    // aging under row hits and group alternation on other banks, each bank group in turn left waiting
    for (int i = 0; i < 12; i++) begin
      int limits[12] = '{15, 9, 5, 2, 0, 12, 7, 3, 1, 10, 6, 14};
      aging_phase(limits[i], i % 4);
    end
    ring_configure(REG_AGE_LIMIT, 32'(AGE_LIMIT_RESET));
    ring_configure(REG_FOLD_MASK, 32'h3f);
  endtask

  // lines queued behind the full outstanding limit all wait before the first grant, so the grant order follows from
  // the scheduler rules alone. eight banks of two groups hold row-hit streams, and the other eight banks one row miss
  // each, pushed last, so those lose every rule but age.
  task automatic aging_phase(int limit, int waiting_group);
    logic [24:0] rows[BANKS];
    bit rows_valid[BANKS];
    logic [127:0] descriptors[2];
    longint start_requests;
    int first_tile;
    int lines;
    int waited;

    ring_configure(REG_AGE_LIMIT, 32'(limit));

    // fill the outstanding limit and hold the returns
    req_ready_percent = 100;
    returns_paused = 1;
    start_requests = request_count;
    desc_queue.push_back(make_descriptor(random34(), 34'd1, 34'd8, 8, 1, 0, 8'h70));
    waited = 0;
    while (request_count < start_requests + MAX_OUTSTANDING && waited < 2000) begin
      @(posedge core_clock);
      waited++;
    end
    wait_core(8);
    if (request_count != start_requests + MAX_OUTSTANDING || model.outstanding_address.size() != MAX_OUTSTANDING) begin
      fail($sformatf("aging: %0d requests outstanding before the phase, expected %0d", model.outstanding_address.size(),
                     MAX_OUTSTANDING));
    end

    // streams and waiting lines, folded with FOLD_MASK 0
    for (int b = 0; b < BANKS; b++) begin
      rows[b] = model.open_row[b];
      rows_valid[b] = model.open_row_valid[b];
    end
    scheduler.start(limit, last_request_bank / 4, rows, rows_valid);
    descriptors[0] = make_descriptor({25'(random32()), 4'(4 * ((waiting_group + 2) % 4)), 5'd0}, 34'd1, 34'd32, 4, 1,
                                     1'(random32()), 8'h71);
    descriptors[1] = make_descriptor({25'(random32()), 4'(4 * waiting_group), 5'd0}, 34'd0, 34'd32, 1, 1, 1'(random32()),
                                     8'h72);
    first_tile = model.tiles.size();
    desc_queue.push_back(descriptors[0]);
    desc_queue.push_back(descriptors[1]);
    while (desc_queue.size() > 0 || desc_valid) @(posedge core_clock);
    wait_core(200);

    // the same lines in walk order, as the generator pushes them
    lines = 0;
    foreach (descriptors[n]) begin
      descriptor_t d;
      d = decode_descriptor(descriptors[n]);
      for (int unsigned r = 0; r < 8 * d.height; r++) begin
        for (int unsigned c = 0; c < d.width; c++) begin
          logic [33:0] address;
          logic [4:0] slot;
          address = line_address(d, r, c);
          slot = 5'(model.released + longint'(first_tile) + longint'((r / 8) * d.width + c));
          scheduler.push(int'(fold_bank(address, fold_mask)), dram_row(address), {slot, 3'(r)});
          lines++;
        end
      end
      first_tile += d.width * d.height;
    end

    // release the returns and follow every grant
    schedule_limit = limit;
    schedule_grants = 0;
    schedule_left = lines;
    schedule_longest = 0;
    foreach (head_since[b]) head_since[b] = 0;
    schedule_exact = 1;
    schedule_check = 1;
    returns_paused = 0;

    // cycles without a grant must not count as passes
    req_ready_percent = 60;
    waited = 0;
    while (schedule_check && waited < 4000) begin
      @(posedge core_clock);
      waited++;
    end
    if (schedule_check) fail($sformatf("aging: %0d lines never requested", schedule_left));
    schedule_check = 0;
    req_ready_percent = 100;
    $display("aging: AGE_LIMIT %0d, %0d lines, longest wait %0d grants, %0d grants decided by age", limit, lines,
             schedule_longest, scheduler.aging_decisions);
    if (schedule_exact && limit > 0 && scheduler.aging_decisions == 0) fail($sformatf("aging: no grant decided by age at AGE_LIMIT %0d", limit));
    wait_idle(5000);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    longint release_edge;
    set_traffic(100, 150, 200, 100);
    start_run();
    wait_drain_end();

    // 64 outstanding, reset, returns during and after it, a descriptor in the first cycle after it
    for (int i = 0; i < 4; i++) desc_queue.push_back(random_descriptor(8, 4, 2, 0));
    while (model.outstanding_address.size() < MAX_OUTSTANDING) begin
      @(posedge core_clock);
      if (core_edge > core_release_edge + DRAIN_CYCLES + 4000) begin
        fail("core_reset: 64 requests never outstanding");
        break;
      end
    end

    // time the reset so that the first returns fall inside it
    while (pending_due.min()[0] > core_edge + 20) @(posedge core_clock);
    desc_queue.delete();
    core_reset_left = CORE_RESET_CYCLES;
    while (!core_in_reset) @(posedge core_clock);
    if (!desc_valid) desc_queue.push_back(make_descriptor(random34(), 34'd1, 34'd8, 2, 1, 1, 8'h44));
    while (core_in_reset) @(posedge core_clock);
    release_edge = core_release_edge;
    wait_core(4);
    if (desc_accept_edge != release_edge + 1) fail($sformatf("core_reset: descriptor offered through the reset accepted %0d cycles after it", desc_accept_edge - release_edge));
    set_traffic(100, 16, 48, 100);
    wait_drain_end();
    wait_idle(5000);
    if (returns_ignored == 0 || returns_in_drain == 0) fail($sformatf("core_reset: %0d returns in the reset and %0d in the drain window", returns_ignored, returns_in_drain));
    wait_ring(mirror_age + 2);
    ring_read(REG_DROPPED_RETURNS, value);

    // reset with transfers held, completing every cycle, or in between, on every port
    for (int i = 0; i < 8; i++) begin
      int waited;
      set_traffic(60, 16, 48, 60);
      duplicate_percent = 2;
      desc_rate = 70;
      for (int n = 0; n < 4; n++) desc_queue.push_back(random_descriptor(4, 2, 2, 0));
      wait_core(150 + i);
      waited = 0;
      while (!(req_valid && tile_valid) && waited < 400) begin
        @(posedge core_clock);
        waited++;
      end
      case (i % 4)
        0: begin
          req_stall_left = 80;
          tile_stall_left = 80;
        end
        1: begin
          req_ready_percent = 100;
          tile_ready_percent = 100;
        end
        3: begin
          req_stall_left = i % 3;
          tile_stall_left = (i + 1) % 3;
        end
        default: ;
      endcase
      core_reset_pulse(CORE_RESET_CYCLES + (i % 2) * random_range(0, 7));
      desc_queue.push_back(random_descriptor(2, 1, 2, 0));
      wait_idle(8000);
    end
    wait_ring(mirror_age + 2);
    ring_read_all();
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [7:0] status;
    int id;
    frame_t response;
    bit answered;
    logic [7:0] bytes[$];
    set_traffic(100, 16, 48, 100);
    start_run();
    wait_ring(mirror_age + 2);

    // register map and defaults
    ring_read_all();
    ring_read(8'h3f, value);
    ring_read(8'hff, value);

    // frames for other nodes and frames already answered
    ring_send(make_frame(OP_READ, 6'd1, REG_IDENT, 8'h00, 32'h1234_5678), 1, id);
    ring_send(make_frame(OP_WRITE, 6'd5, REG_FOLD_MASK, 8'h00, 32'h0000_0001), 1, id);
    ring_send(make_frame(OP_WRITE, 6'd63, REG_AGE_LIMIT, 8'h00, 32'h0000_0002), 2, id);
    ring_send(make_frame(2'b00, 6'd0, REG_FOLD_MASK, 8'h00, 32'h0000_0003), 1, id);
    ring_send(make_frame(2'b11, 6'd0, REG_FOLD_MASK, 8'h5a, 32'h0000_0004), 1, id);
    ring_send(make_frame(OP_WRITE, 6'd0, REG_FOLD_MASK, 8'h81, 32'h0000_0005), 1, id);
    ring_send(make_frame(OP_READ, 6'd0, REG_IDENT, 8'h84, 32'h0000_0006), 1, id);
    ring_send(make_frame(OP_READ, 6'd3, REG_IDENT, 8'h81, 32'h0000_0007), 1, id);
    ring_send(make_frame(OP_WRITE, 6'd1, REG_FOLD_MASK, 8'h82, 32'h0000_0008), 1, id);
    ring_send(make_frame(OP_READ, 6'd0, REG_IDENT, 8'h78, 32'h0000_0009), 1, id);
    ring_send(make_frame(OP_READ, 6'd0, 8'h55, 8'h28, 32'h0000_000a), 3, id);
    ring_wait(id, response, answered);
    wait_ring(write_visible);

    // writes, a read straight after one, read-only and unmapped writes
    ring_send(make_frame(OP_WRITE, 6'd0, REG_FOLD_MASK, 8'h00, 32'h0000_002a), 1, id);
    ring_read(REG_FOLD_MASK, value);
    wait_ring(write_visible);
    ring_read(REG_FOLD_MASK, value);
    ring_configure(REG_AGE_LIMIT, 32'h0000_0003);
    ring_write(REG_IDENT, 32'hffff_ffff, status);
    ring_write(REG_STATUS, 32'hffff_ffff, status);
    ring_write(REG_DROPPED_RETURNS, 32'hffff_ffff, status);
    ring_write(8'h40, 32'hffff_ffff, status);
    wait_ring(write_visible);
    ring_read_all();

    // back-to-back writes, the second refused
    ring_send(make_frame(OP_WRITE, 6'd0, REG_FOLD_MASK, 8'h00, 32'h0000_0011), 1, id);
    ring_send(make_frame(OP_WRITE, 6'd0, REG_FOLD_MASK, 8'h00, 32'h0000_0022), 1, id);
    ring_send(make_frame(OP_WRITE, 6'd0, REG_AGE_LIMIT, 8'h00, 32'h0000_0009), 1, id);
    ring_wait(id, response, answered);
    wait_ring(write_visible);
    ring_read(REG_FOLD_MASK, value);
    ring_read(REG_REFUSED_WRITES, value);

    // malformed runs take no effect
    bytes = {8'h80, REG_FOLD_MASK, 8'h00, 8'h05};
    ring_send_bytes(bytes, 2);
    bytes = {8'h80, REG_FOLD_MASK, 8'h00, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_send_bytes(bytes, 2);
    bytes = {8'h80, REG_FOLD_MASK, 8'h00};
    ring_send_bytes(bytes, 1);
    bytes = {8'h07, 8'h00, 8'h00, 8'h00};
    ring_send_bytes(bytes, 3);

    // a read of this node in a run of nine bytes
    bytes = {8'h40, REG_IDENT, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h5a, 8'ha5};
    ring_send_bytes(bytes, 2);

    // a run of 23 bytes that ends in a whole write frame, so a position count that wraps would take it
    bytes.delete();
    for (int i = 0; i < 16; i++) bytes.push_back(8'(random32()));
    bytes = {bytes, 8'h80, REG_FOLD_MASK, 8'h00, 8'h07, 8'h00, 8'h00, 8'h00};
    ring_send_bytes(bytes, 2);
    wait_ring(write_visible);
    ring_read(REG_FOLD_MASK, value);

    // writes while the core is in reset are refused
    core_reset_left = 500;
    while (!core_in_reset) @(posedge core_clock);
    wait_ring(10);
    ring_read(REG_STATUS, value);
    ring_send(make_frame(OP_WRITE, 6'd0, REG_FOLD_MASK, 8'h00, 32'h0000_0001), 1, id);
    ring_send(make_frame(OP_WRITE, 6'd0, REG_AGE_LIMIT, 8'h00, 32'h0000_0001), 4, id);
    ring_wait(id, response, answered);
    ring_read(REG_FOLD_MASK, value);
    while (core_reset_left > 0) @(posedge core_clock);
    ring_read(REG_STATUS, value);
    wait_ring(write_visible + 2);
    ring_read_all();
    ring_configure(REG_FOLD_MASK, 32'h0000_0019);
    ring_read(REG_FOLD_MASK, value);

    // ring reset in the middle of a write frame, then a frame in the first cycle after it
    ring_send(make_frame(OP_WRITE, 6'd0, REG_FOLD_MASK, 8'h00, 32'h0000_0033), 2, id);
    while (ring_tx.size() > 5) @(posedge ring_clock);
    ring_release_frame.push_back(make_frame(OP_WRITE, 6'd0, REG_FOLD_MASK, 8'h00, 32'h0000_0034));
    ring_reset_pulse(RING_RESET_CYCLES);
    wait_ring(12);
    ring_read(REG_FOLD_MASK, value);
    ring_read(REG_REFUSED_WRITES, value);
    wait_ring(mirror_age);
    ring_read_all();

    // ring reset alone in mid-traffic, with a frame in flight
    req_ready_percent = 80;
    tile_ready_percent = 80;
    for (int i = 0; i < 6; i++) desc_queue.push_back(random_descriptor(4, 2, 2, 0));
    wait_core(300);
    ring_send(make_frame(OP_READ, 6'd0, REG_STATUS, 8'h00, 32'h0), 1, id);
    wait_ring(4);
    ring_reset_pulse(RING_RESET_CYCLES);
    wait_ring(3);
    ring_read(REG_STATUS, value);
    wait_ring(mirror_age);
    ring_read_all();
    ring_configure(REG_AGE_LIMIT, 32'h0000_000c);
    wait_idle(20000);
    wait_ring(mirror_age + 2);
    ring_read_all();
    if (write_refusals_checked < 3) fail($sformatf("ring: only %0d refusals were certain", write_refusals_checked));
  endtask

  task automatic run_reset_sweep();
    logic [31:0] value;
    int id;
    int kind;
    int offset;
    set_traffic(100, 16, 48, 100);
    start_run();
    wait_ring(mirror_age + 2);
    ring_read_all();

    for (int i = 0; i < 27; i++) begin
      kind = i % 3;
      offset = 5 * i - 30;

      // counters and configuration away from their reset values
      desc_queue.push_back(make_descriptor(random34(), 34'd1, 34'd1, 1, 1, 0, 8'h00) | {9'h100, 119'd0});
      desc_queue.push_back(make_descriptor(random34(), 34'd1, 34'd1, 1, 1, 0, 8'h00) | {9'h003, 119'd0});
      ring_configure(REG_AGE_LIMIT, 32'(random_range(0, 7)));

      // a reset placed from before the header of a configuration write to well after its closing idle
      @(posedge ring_clock);
      if (offset < 0) begin
        if (kind != 1) core_reset_left = CORE_RESET_CYCLES;
        if (kind != 0) ring_reset_left = RING_RESET_CYCLES;
        wait_core(-offset);
        ring_send(make_frame(OP_WRITE, 6'd0, REG_FOLD_MASK, 8'h00, 32'(random_range(1, 62))), 1, id);
      end else begin
        ring_send(make_frame(OP_WRITE, 6'd0, REG_FOLD_MASK, 8'h00, 32'(random_range(1, 62))), 1, id);
        wait_core(offset);
        if (kind != 1) core_reset_left = CORE_RESET_CYCLES;
        if (kind != 0) ring_reset_left = RING_RESET_CYCLES;
      end
      while (ring_tx.size() > 0) @(posedge ring_clock);
      if (kind != 0) begin
        while (ring_reset_left > 0 || !ring_in_reset) @(posedge ring_clock);
        while (ring_in_reset) @(posedge ring_clock);
        wait_ring(2);
      end

      // mirrors read during and straight after the reset show only values that existed
      ring_read(REG_FOLD_MASK, value);
      ring_read(REG_DROPPED_DESCRIPTORS, value);
      ring_read(REG_STATUS, value);
      while (core_reset_left > 0 || ring_reset_left > 0 || core_in_reset || ring_in_reset) @(posedge core_clock);
      wait_ring(write_visible + mirror_age + 8);
      ring_settle();
      ring_read(REG_DROPPED_DESCRIPTORS, value);
      ring_read(REG_REFUSED_WRITES, value);

      // the engine works after it
      if (i % 5 == 0) begin
        desc_queue.push_back(random_descriptor(2, 1, 2, 0));
        wait_idle(4000);
      end
    end
    wait_ring(mirror_age + 2);
    ring_read_all();
  endtask

  task automatic run_scan_capture();
    logic [31:0] value;
    descriptor_t dropped;
    set_traffic(90, 16, 48, 90);
    start_run();
    wait_ring(mirror_age + 2);
    ring_read_all();
    wait_drain_end();

    // writes cross to the core and come back through the mirrors
    ring_configure(REG_FOLD_MASK, 32'h0000_0015);
    ring_configure(REG_AGE_LIMIT, 32'h0000_0005);
    ring_read(REG_FOLD_MASK, value);
    ring_read(REG_AGE_LIMIT, value);

    // descriptors in both modes, one of them dropped
    desc_queue.push_back(random_descriptor(4, 2, 0, 0));
    desc_queue.push_back(make_descriptor(random34(), 34'd1, 34'd8, 2, 1, 1, 8'h5c));
    dropped = decode_descriptor(random_descriptor(2, 1, 2, 0));
    dropped.reserved = 9'h040;
    desc_queue.push_back(encode_descriptor(dropped));
    desc_queue.push_back(random_descriptor(3, 1, 2, 0));
    wait_idle(8000);

    wait_ring(mirror_age + 2);
    ring_read_all();
    if (line_count == 0) fail("scan_capture: no output line on scan_clk");
    if (dropped_descriptor_count != 1) fail($sformatf("scan_capture: %0d descriptors dropped, expected 1", dropped_descriptor_count));
  endtask

  // clocks and run

  // in capture mode both functional clock pins keep toggling at the core period, and the roots must take scan_clk
  // alone. clk_ring runs that fast too, because at its own 10 ns period a root that let it through would still see
  // one rising edge per scan_clk cycle, with the inputs already settled.
  task automatic drive_core_clock();
    forever begin
      #(functional_period / 2.0);
      clk_core = !clk_core;
    end
  endtask

  task automatic drive_ring_clock();
    #(ring_phase);
    forever begin
      #((capture_mode ? functional_period : RING_PERIOD) / 2.0);
      clk_ring = !clk_ring;
    end
  endtask

  task automatic drive_scan_clock();
    if (!capture_mode) return;
    #(ring_phase);
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = !scan_clk;
    end
  endtask

  task automatic core_loop();
    forever begin
      @(negedge core_clock);
      core_drive();
      #(core_period / 4.0);
      core_sample();
    end
  endtask

  task automatic watchdog();
    while (core_edge <= watchdog_cycles) @(posedge core_clock);
    fail($sformatf("watchdog: run passed %0d clk_core cycles", watchdog_cycles));
    finish_run();
  endtask

  task automatic ring_loop();
    forever begin
      @(negedge ring_clock);
      ring_drive();
      #(RING_PERIOD / 4.0);
      ring_sample();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8888;
    functional_period = core_period;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(random32());
    ring_phase = real'(random_range(0, 9999)) / 1000.0;
    capture_mode = test_name == "scan_capture";
    if (capture_mode) core_period = SCAN_PERIOD;
    $display("run %s seed %0d, core domain clock %0.4f ns, clk_ring phase %0.3f ns", test_name, seed, core_period, ring_phase);

    // in capture mode the core runs at the ring's rate, so the core side of each handshake phase takes up to four
    // clk_ring cycles instead of less than one, and the mirror bounds are doubled
    mirror_age = capture_mode ? 32 : 16;
    write_visible = capture_mode ? 48 : 24;
    mirror_bound = (mirror_age - 2) * RING_PERIOD + 5.0;
    write_bound = write_visible * RING_PERIOD;

    errors = 0;
    watchdog_cycles = 80000;
    clk_core = 0;
    clk_ring = 0;
    scan_clk = 0;
    scan_mode = capture_mode;
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_ring_n = 0;
    desc_valid = 0;
    desc_data = '0;
    req_ready = 0;
    rd_valid = 0;
    rd_tag = '0;
    rd_data = '0;
    tile_ready = 0;
    ring_in_valid = 0;
    ring_in_data = '0;

    model = new();
    fold_history = new(32'hffff_ffff);
    age_history = new(32'hffff_ffff);
    drain_history = new(32'hffff_ffff);
    busy_history = new(32'hffff_ffff);
    dropped_descriptor_history = new(32'hffff_ffff);
    dropped_return_history = new(32'hffff_ffff);
    refused_history = new(32'hffff_ffff);
    fold_history.restart(32'(FOLD_MASK_RESET), 0.0);
    age_history.restart(32'(AGE_LIMIT_RESET), 0.0);
    drain_history.restart(ANY_VALUE, 0.0);
    busy_history.restart(0, 0.0);
    dropped_descriptor_history.restart(0, 0.0);
    dropped_return_history.restart(0, 0.0);
    refused_history.restart(0, 0.0);
    fold_mask = FOLD_MASK_RESET;
    dropped_descriptor_count = 0;
    dropped_return_count = 0;
    refused_count = 0;

    core_edge = 0;
    core_pin_low = 0;
    core_pin_low_d1 = 0;
    core_pin_low_d2 = 0;
    core_reset_left = 0;
    core_in_reset = 0;
    core_reset_seen = 0;
    core_release_edge = 0;
    desc_rate = 100;
    desc_transfer = 0;
    desc_accept_edge = 0;
    descriptors_total = 0;
    req_ready_percent = 100;
    req_stall_percent = 0;
    req_stall_min = 1;
    req_stall_max = 1;
    req_stall_left = 0;
    trip_min = 16;
    trip_max = 48;
    duplicate_percent = 0;
    stale_percent = 0;
    returns_paused = 0;
    hold_active = 0;
    late_rows = 0;
    hold_tag = '0;
    returns_taken = 0;
    returns_ignored = 0;
    returns_in_drain = 0;
    injected_duplicates = 0;
    injected_stale = 0;
    tile_ready_percent = 100;
    tile_stall_percent = 0;
    tile_stall_min = 1;
    tile_stall_max = 1;
    tile_stall_left = 0;
    tile_pattern = 0;
    pattern_tile = -1;
    pattern_left = 0;
    prev_req_pending = 0;
    prev_req_data = '0;
    prev_tile_pending = 0;
    prev_tile_data = '0;
    prev_tile_last = 0;
    prev_tile_user = '0;
    prev_tile_valid = 0;
    prev_tile_transfer = 0;
    prev_tile_done_edge = 0;
    last_stall_edge = 0;
    last_progress_edge = 0;
    latency_checks = 0;
    first_request_edge = 0;
    request_latency_checks = 0;
    latency_min = 1000;
    latency_max = 0;
    request_count = 0;
    line_count = 0;
    outstanding_max = 0;
    request_log_on = 0;
    last_request_bank = 0;
    scheduler = new();
    schedule_check = 0;
    schedule_exact = 0;
    schedule_limit = 0;
    schedule_grants = 0;
    schedule_left = 0;
    schedule_longest = 0;

    ring_edge = 0;
    ring_pin_low = 0;
    ring_pin_low_d1 = 0;
    ring_pin_low_d2 = 0;
    ring_reset_left = 0;
    ring_in_reset = 0;
    ring_reset_seen = 0;
    ring_next_id = 1;
    ring_in_id = 0;
    node_seen_idle = 0;
    in_run_open = 0;
    out_run_open = 0;
    out_run_start = 0;
    out_run_length = 0;
    out_run_bytes = '0;
    last_write_end_time = -1.0e6;
    last_write_end_edge = -1000;
    ring_pin_rise = 0.0;
    write_refusals_checked = 0;
    ring_frames_checked = 0;
    write_takes_checked = 0;

    fork
      drive_core_clock();
      drive_ring_clock();
      drive_scan_clock();
      core_loop();
      ring_loop();
      watchdog();
    join_none

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "extremes": run_extremes();
      "long_trip": run_long_trip();
      "stalls": run_stalls();
      "directed": run_directed();
      "core_reset": run_core_reset();
      "ring": run_ring();
      "reset_sweep": run_reset_sweep();
      "scan_capture": run_scan_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
