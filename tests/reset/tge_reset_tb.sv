`timescale 1ns/1ps

module tge_reset_tb;

  localparam realtime CORE_PERIOD = 0.8888;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 1024;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int TAIL_CYCLES = 120;
  localparam int ACT_EDGES = 3;
  localparam int PENDING_LIMIT = 256;
  localparam int ERROR_PRINT_LIMIT = 20;

  integer seed;
  integer first_seed;
  string label;
  int errors;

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

  tge dut (
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rd_valid       (rd_valid),
    .rd_tag         (rd_tag),
    .rd_data        (rd_data),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data),
    .tile_last      (tile_last),
    .tile_user      (tile_user),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // random values
  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
  endfunction

  function automatic logic [255:0] random_levels();
    logic [255:0] value;
    logic [31:0] word;
    for (int i = 0; i < 256; i++) begin
      word = random_word();
      case (word[1:0])
        2'd0: value[i] = 1'b0;
        2'd1: value[i] = 1'b1;
        default: value[i] = 1'bx;
      endcase
    end
    return value;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] word;
    word = random_word();
    return low + int'(word % (high - low + 1));
  endfunction

  function automatic realtime random_time(input realtime low, input realtime high);
    return low + (high - low) * random_range(0, 1000) / 1000.0;
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    clk_ring = 1'b0;
    scan_clk = 1'b0;
  end

  initial begin
    #(random_time(0.0, CORE_PERIOD));
    forever begin
      #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end
  end

  initial begin
    #(random_time(0.0, RING_PERIOD));
    forever begin
      #(RING_PERIOD / 2) clk_ring = ~clk_ring;
    end
  end

  initial begin
    #(random_time(0.0, SCAN_PERIOD));
    forever begin
      #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
    end
  end

  // reset tracking
  // a domain counts as reset after three low edges of its clock, because the synchronizer takes two
  int core_low_edges;
  int ring_low_edges;
  bit core_acted;
  bit ring_acted;
  bit core_in_reset;
  bit ring_in_reset;
  longint core_cycle;

  initial begin
    core_low_edges = 0;
    ring_low_edges = 0;
    core_acted = 0;
    ring_acted = 0;
    core_in_reset = 0;
    ring_in_reset = 0;
    core_cycle = 0;
  end

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (rst_core_n === 1'b0) begin
      core_low_edges = core_low_edges + 1;
    end else begin
      core_low_edges = 0;
    end
    if (core_low_edges >= ACT_EDGES) begin
      core_acted = 1;
    end
    core_in_reset = core_low_edges >= ACT_EDGES;
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b0) begin
      ring_low_edges = ring_low_edges + 1;
    end else begin
      ring_low_edges = 0;
    end
    if (ring_low_edges >= ACT_EDGES) begin
      ring_acted = 1;
    end
    ring_in_reset = ring_low_edges >= ACT_EDGES;
  end

  // checks
  string missed_names [$];
  int missed_counts [$];

  task automatic miss(input string text);
    errors = errors + 1;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("MISS at %0t ps: %s", $realtime, text);
    end
  endtask

  // first miss printed, counts at the end
  task automatic expect_known(input string name, input logic [255:0] value);
    int index;
    if ($isunknown(value)) begin
      index = -1;
      for (int i = 0; i < missed_names.size(); i++) begin
        if (missed_names[i] == name) begin
          index = i;
        end
      end
      if (index < 0) begin
        missed_names.push_back(name);
        missed_counts.push_back(0);
        index = missed_names.size() - 1;
        $display("MISS at %0t ps: %s is unknown", $realtime, name);
      end
      missed_counts[index] = missed_counts[index] + 1;
      errors = errors + 1;
    end
  endtask

  int descriptors_taken;
  int requests_taken;
  int returns_sent;
  int tile_lines;
  int ring_bytes;
  bit desc_fire;
  bit req_fire;
  bit tile_fire;

  initial begin
    descriptors_taken = 0;
    requests_taken = 0;
    returns_sent = 0;
    tile_lines = 0;
    ring_bytes = 0;
    desc_fire = 0;
    req_fire = 0;
    tile_fire = 0;
  end

  always @(negedge clk_core) begin
    desc_fire = desc_valid === 1'b1 && desc_ready === 1'b1;
    req_fire = req_valid === 1'b1 && req_ready === 1'b1;
    tile_fire = tile_valid === 1'b1 && tile_ready === 1'b1;

    if (core_acted) begin
      expect_known("desc_ready", desc_ready);
      expect_known("req_valid", req_valid);
      expect_known("tile_valid", tile_valid);
      expect_known("tile_last", tile_last);
      if (req_valid === 1'b1) begin
        expect_known("req_data", req_data);
      end
      if (tile_valid === 1'b1) begin
        expect_known("tile_data", tile_data);
        expect_known("tile_user", tile_user);
      end
    end

    if (core_in_reset) begin
      if (desc_ready !== 1'b0 || req_valid !== 1'b0 || tile_valid !== 1'b0) begin
        miss($sformatf("port open in core reset: desc_ready %b req_valid %b tile_valid %b", desc_ready, req_valid, tile_valid));
      end
    end

    if (core_acted && ring_acted) begin
      for (int i = 0; i < 8; i++) begin
        expect_known($sformatf("scan_out[%0d]", i), scan_out[i]);
      end
    end

    descriptors_taken = descriptors_taken + desc_fire;
    requests_taken = requests_taken + req_fire;
    tile_lines = tile_lines + tile_fire;
  end

  always @(negedge clk_ring) begin
    if (ring_acted) begin
      expect_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_data", ring_out_data);
        ring_bytes = ring_bytes + 1;
      end
    end
  end

  // descriptor source
  function automatic logic [127:0] random_descriptor();
    logic [127:0] descriptor;
    descriptor = '0;
    descriptor[33:0] = {random_word(), random_word()};
    descriptor[67:34] = {random_word(), random_word()};
    descriptor[101:68] = {random_word(), random_word()};
    descriptor[104:102] = 3'(random_range(0, 3));
    descriptor[109:105] = 5'(random_range(0, 1));
    descriptor[110] = random_word() & 1;
    descriptor[118:111] = random_word();
    if (random_range(0, 7) == 0) begin
      descriptor[127:119] = 9'(random_range(1, 511));
    end
    return descriptor;
  endfunction

  // channel controller with out-of-order returns
  logic [7:0] pending_tag [PENDING_LIMIT];
  longint pending_due [PENDING_LIMIT];
  int pending_count;

  initial begin
    pending_count = 0;
  end

  always @(negedge clk_core) begin
    if (req_valid === 1'b1 && req_ready === 1'b1 && pending_count < PENDING_LIMIT) begin
      pending_tag[pending_count] = req_data[45:38];
      pending_due[pending_count] = core_cycle + random_range(8, 40);
      pending_count = pending_count + 1;
    end
  end

  task automatic drive_return();
    int start;
    int choice;
    choice = -1;
    if (pending_count > 0) begin
      start = random_range(0, pending_count - 1);
      for (int i = 0; i < pending_count; i++) begin
        if (choice < 0 && pending_due[(start + i) % pending_count] <= core_cycle) begin
          choice = (start + i) % pending_count;
        end
      end
    end
    if (choice < 0) begin
      rd_valid = 1'b0;
      rd_tag = 'x;
      rd_data = 'x;
    end else begin
      rd_valid = 1'b1;
      rd_tag = pending_tag[choice];
      rd_data = random_bits();
      returns_sent = returns_sent + 1;
      pending_count = pending_count - 1;
      pending_tag[choice] = pending_tag[pending_count];
      pending_due[choice] = pending_due[pending_count];
    end
  endtask

  // core-side drivers
  // inputs change 200 ps after the edge and are sampled at the falling edge, so zero-delay netlists see no race
  // inputs are unknown before the first reset and once a reset has acted, but carry traffic between the pin falling
  // and the synchronizer taking the reset, because the design and its neighbours still run then
  always @(posedge clk_core) begin
    #0.2;
    if (rst_core_n !== 1'b1 && (core_in_reset || !core_acted)) begin
      desc_valid = random_levels();
      desc_data = random_levels();
      req_ready = random_levels();
      rd_valid = random_levels();
      rd_tag = random_levels();
      rd_data = random_levels();
      tile_ready = random_levels();
      pending_count = 0;
    end else begin
      if (desc_valid !== 1'b1 || desc_fire) begin
        if (random_range(0, 3) != 0) begin
          desc_valid = 1'b1;
          desc_data = random_descriptor();
        end else begin
          desc_valid = 1'b0;
          desc_data = 'x;
        end
      end
      req_ready = random_range(0, 9) != 0;
      tile_ready = random_range(0, 4) != 0;
      drive_return();
    end
    scan_in = random_levels();
  end

  // ring-side driver
  logic [7:0] frame [7];
  int frame_position;
  int frame_gap;

  task automatic next_frame();
    logic [1:0] operation;
    logic [31:0] data;
    case (random_range(0, 3))
      0: operation = 2'b00;
      1: operation = 2'b01;
      default: operation = 2'b10;
    endcase
    data = random_word();
    frame[0] = {operation, 6'(random_range(0, 1))};
    frame[1] = 8'(random_range(0, 7));
    frame[2] = 8'h00;
    frame[3] = data[7:0];
    frame[4] = data[15:8];
    frame[5] = data[23:16];
    frame[6] = data[31:24];
    frame_position = 0;
    frame_gap = random_range(1, 4);
  endtask

  initial begin
    frame_position = 0;
    frame_gap = 1;
  end

  always @(posedge clk_ring) begin
    #1.0;
    if (rst_ring_n !== 1'b1 && (ring_in_reset || !ring_acted)) begin
      ring_in_valid = random_levels();
      ring_in_data = random_levels();
      next_frame();
    end else if (frame_gap > 0) begin
      ring_in_valid = 1'b0;
      ring_in_data = 'x;
      frame_gap = frame_gap - 1;
    end else begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[frame_position];
      frame_position = frame_position + 1;
      if (frame_position == 7) begin
        next_frame();
      end
    end
  end

  // sequence
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  // minimum-length reset pulses
  task automatic core_reset_pulse(input realtime earliest, input realtime latest);
    #(random_time(earliest, latest));
    rst_core_n = 1'b0;
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input realtime earliest, input realtime latest);
    #(random_time(earliest, latest));
    rst_ring_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD);
    rst_ring_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
    if (!$value$plusargs("label=%s", label)) begin
      label = "rtl";
    end
    errors = 0;

    // power-up with every input unknown or random
    desc_valid = random_levels();
    desc_data = random_levels();
    req_ready = random_levels();
    rd_valid = random_levels();
    rd_tag = random_levels();
    rd_data = random_levels();
    tile_ready = random_levels();
    ring_in_valid = random_levels();
    ring_in_data = random_levels();
    scan_in = random_levels();
    scan_mode = random_levels();
    scan_en = random_levels();
    rst_core_n = random_levels();
    rst_ring_n = random_levels();

    #(random_time(1.0, 4.0));
    scan_mode = 1'b0;
    scan_en = 1'b0;

    // both resets at their minimum lengths
    fork
      core_reset_pulse(1.0, 6.0);
      ring_reset_pulse(1.0, 6.0);
    join

    // traffic after the drain window, with a ring reset alone inside it
    core_cycles(DRAIN_CYCLES + TRAFFIC_CYCLES / 2);
    ring_reset_pulse(0.0, RING_PERIOD);
    core_cycles(TRAFFIC_CYCLES / 2);

    // core reset alone in mid-traffic
    core_reset_pulse(0.0, CORE_PERIOD);
    core_cycles(TAIL_CYCLES);

    $display("%s seed %0d: %0d descriptors, %0d requests, %0d returns, %0d tile lines, %0d ring bytes out, %0d misses",
      label, first_seed, descriptors_taken, requests_taken, returns_sent, tile_lines, ring_bytes, errors);
    if (descriptors_taken == 0 || requests_taken == 0 || returns_sent == 0 || tile_lines == 0 || ring_bytes == 0) begin
      miss("traffic did not reach every port, so the data checks did not run");
    end
    for (int i = 0; i < missed_names.size(); i++) begin
      $display("MISS %s unknown at %0d checks", missed_names[i], missed_counts[i]);
    end
    if (errors != 0) begin
      $display("FAIL %s reset simulation", label);
      $fatal(1);
    end
    $display("PASS %s reset simulation", label);
    $finish;
  end

endmodule
