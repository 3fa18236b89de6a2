`timescale 1ns/1ps

module tge_scan_tb;

  localparam int CHAINS = 8;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam int CHECKED_BITS = 256;
  localparam int HISTORY = 65536;
  localparam int ERROR_PRINT_LIMIT = 8;

  integer seed;
  integer first_seed;
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int value;
  int errors;

  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // functional inputs stay unknown throughout, so the shift must not depend on them
  tge dut (
    .desc_valid     (1'bx),
    .desc_ready     (),
    .desc_data      ('x),
    .req_valid      (),
    .req_ready      (1'bx),
    .req_data       (),
    .rd_valid       (1'bx),
    .rd_tag         ('x),
    .rd_data        ('x),
    .tile_valid     (),
    .tile_ready     (1'bx),
    .tile_data      (),
    .tile_last      (),
    .tile_user      (),
    .clk_core       (1'b0),
    .clk_ring       (1'b0),
    .scan_clk       (scan_clk),
    .rst_core_n     (1'bx),
    .rst_ring_n     (1'bx),
    .ring_in_valid  (1'bx),
    .ring_in_data   ('x),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bit history [CHAINS][HISTORY];
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "no inversion given for chain %0d", chain);
      end
      invert[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    if (longest + CHECKED_BITS > HISTORY) begin
      $fatal(1, "chains longer than the testbench history");
    end
    errors = 0;

    scan_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    #(SCAN_PERIOD / 2);

    // bit k enters on rising edge k + 1 and must reach scan_out after edge k + length, so it is compared at the falling edge after that
    for (int edge_count = 0; edge_count < longest + CHECKED_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== (history[chain][edge_count - length[chain]] ^ invert[chain])) begin
            mismatches[chain] = mismatches[chain] + 1;
            errors = errors + 1;
            if (errors <= ERROR_PRINT_LIMIT) begin
              $display("MISS chain %0d: bit %0d reads %b at scan_out", chain, edge_count - length[chain], scan_out[chain]);
            end
          end
        end
        history[chain][edge_count] = $random(seed);
        scan_in[chain] = history[chain][edge_count];
      end
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d mismatches", chain, length[chain],
        invert[chain] ? "inverting" : "non-inverting", checked[chain], mismatches[chain]);
    end
    if (errors != 0) begin
      $display("FAIL scan shift simulation, seed %0d", first_seed);
      $fatal(1);
    end
    $display("PASS scan shift simulation, seed %0d", first_seed);
    $finish;
  end

endmodule
