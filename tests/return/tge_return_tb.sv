`timescale 1ns/1ps

module tge_return_tb;

  localparam realtime PERIOD = 0.8888;
  localparam int RESET_CYCLES = 16;
  localparam int MID_RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 1024;
  localparam int TRAFFIC_CYCLES = 1600;
  localparam int ERROR_PRINT_LIMIT = 20;

  integer seed;
  integer first_seed;
  string label;

  logic clock;
  logic reset;
  logic scan_en;
  logic rd_valid;
  logic [7:0] rd_tag;
  logic [255:0] rd_data;
  logic check_valid;
  logic [7:0] check_tag;
  logic check_outstanding;
  logic write_enable;
  logic [7:0][6:0] write_address;
  logic [7:0] write_half;
  logic [7:0][31:0] write_data;
  logic return_done;
  logic dropped_return;
  logic drain_active;

  tge_return dut (
    .clock             (clock),
    .reset             (reset),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid),
    .rd_tag            (rd_tag),
    .rd_data           (rd_data),
    .check_valid       (check_valid),
    .check_tag         (check_tag),
    .check_outstanding (check_outstanding),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_half        (write_half),
    .write_data        (write_data),
    .return_done       (return_done),
    .dropped_return    (dropped_return),
    .drain_active      (drain_active)
  );

  // random values
  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] word;
    word = random_word();
    return low + int'(word % (high - low + 1));
  endfunction

  // clock
  initial begin
    clock = 1'b0;
    forever begin
      #(PERIOD / 2) clock = ~clock;
    end
  end

  // misses, first of each kind printed
  string missed_names [$];
  int missed_counts [$];
  int errors;
  int checks;

  task automatic miss(input string name, input string text);
    int index;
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
    end
    missed_counts[index] = missed_counts[index] + 1;
    errors = errors + 1;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("MISS at %0t ps: %s, %s", $realtime, name, text);
    end
  endtask

  // port register and write stage model
  logic model_valid;
  logic [7:0] model_tag;
  logic [7:0][31:0] model_data;
  logic model_write_valid;
  logic [7:0][6:0] model_address;
  logic [7:0] model_half;
  logic [7:0][31:0] model_write_data;
  logic drain_seen;
  bit started;
  string edge_kind;
  string stage_kind;

  int holds;
  int loads;
  int reset_loads;
  int stage_loads;

  initial begin
    model_valid = 1'bx;
    model_tag = 'x;
    model_data = 'x;
    model_write_valid = 1'bx;
    model_address = 'x;
    model_half = 'x;
    model_write_data = 'x;
    drain_seen = 1'bx;
    started = 0;
    edge_kind = "";
    stage_kind = "";
    errors = 0;
    checks = 0;
    holds = 0;
    loads = 0;
    reset_loads = 0;
    stage_loads = 0;
  end

  // inputs are read at the edge before the drivers below change them, and drain_active as seen at
  // the falling edge before, so the model never races the design's registers
  always @(posedge clock) begin
    if (reset === 1'b1) begin
      started = 1;
    end
    if (started) begin
      stage_kind = reset ? "write-stage reset load" : model_valid ? "write-stage load" : "write-stage hold";
      if (model_valid | reset) begin
        for (int bank = 0; bank < 8; bank++) begin
          model_write_data[bank] = model_data[3'(bank) - model_tag[2:0]];
        end
        model_address = {8{model_tag[7:1]}};
        model_half = {8{model_tag[0]}};
        stage_loads = stage_loads + (reset !== 1'b1);
      end
      model_write_valid = model_valid & check_outstanding & ~reset;

      if (reset === 1'b1) begin
        edge_kind = rd_valid ? "reset load with rd_valid 1" : "reset load with rd_valid 0";
        reset_loads = reset_loads + (rd_valid === 1'b0);
      end else if (rd_valid === 1'b1) begin
        edge_kind = "load";
        loads = loads + 1;
      end else begin
        edge_kind = "hold";
        holds = holds + 1;
      end
      if (rd_valid | reset) begin
        model_tag = rd_tag;
        model_data = rd_data;
      end
      model_valid = rd_valid & ~reset & ~drain_seen;
    end
  end

  task automatic expect_equal(input string name, input string kind, input logic [255:0] actual, input logic [255:0] expected);
    checks = checks + 1;
    if (actual !== expected) begin
      miss($sformatf("%s %s", name, kind), $sformatf("got %h, expected %h", actual, expected));
    end
  endtask

  always @(negedge clock) begin
    if (started) begin
      expect_equal("check_tag", edge_kind, check_tag, model_tag);
      // return_data is checked inside the design, because it reaches the ports only through the write
      // stage, which samples it just after a load and so hides a missed hold
      expect_equal("return_data", edge_kind, dut.return_data, model_data);
      expect_equal("check_valid", edge_kind, check_valid, model_valid);
      expect_equal("write_enable", stage_kind, write_enable, model_write_valid);
      expect_equal("write_address", stage_kind, write_address, model_address);
      expect_equal("write_half", stage_kind, write_half, model_half);
      expect_equal("write_data", stage_kind, write_data, model_write_data);
    end
    drain_seen = drain_active;
  end

  // drivers
  // inputs change 200 ps after the edge, so the gated clocks of the design see no race
  bit reset_request;

  always @(posedge clock) begin
    #0.2;
    reset = reset_request;
    rd_valid = random_range(0, 1);
    rd_tag = random_word();
    rd_data = random_line();
    check_outstanding = random_range(0, 3) != 0;
  end

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clock);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
    if (!$value$plusargs("label=%s", label)) begin
      label = "return";
    end

    scan_en = 1'b0;
    reset_request = 1;
    reset = 1'b1;
    rd_valid = 1'b0;
    rd_tag = random_word();
    rd_data = random_line();
    check_outstanding = 1'b0;

    // power-up reset, then traffic past the drain window
    cycles(RESET_CYCLES);
    reset_request = 0;
    cycles(TRAFFIC_CYCLES + random_range(0, 100));

    // reset in mid-traffic
    reset_request = 1;
    cycles(MID_RESET_CYCLES);
    reset_request = 0;
    cycles(TRAFFIC_CYCLES);

    if (holds == 0 || loads == 0 || reset_loads == 0 || stage_loads == 0) begin
      miss("traffic", "some kind of edge never occurred, so its checks did not run");
    end
    $display("%s seed %0d: %0d holds, %0d loads, %0d reset edges with rd_valid 0, %0d write-stage loads, %0d checks, %0d misses",
      label, first_seed, holds, loads, reset_loads, stage_loads, checks, errors);
    for (int i = 0; i < missed_names.size(); i++) begin
      $display("MISS %s at %0d checks", missed_names[i], missed_counts[i]);
    end
    if (errors != 0) begin
      $display("FAIL %s simulation", label);
      $fatal(1);
    end
    $display("PASS %s simulation", label);
    $finish;
  end

endmodule
