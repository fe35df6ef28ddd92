// Scan chain flush testbench

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MARGIN = 96;
  localparam int MAX_STEPS = 4096;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit on_ring [CHAINS];
  bit pattern [CHAINS][MAX_STEPS];
  int first_wrong [CHAINS];
  int checked [CHAINS];
  int steps;

  // Hold shift mode with both reset pins high
  // In test mode the pins drive the resets directly, so every flop stays out of reset.
  mta dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .clk_ring(clk_ring),
    .rst_ring_n(1'b1),
    .can_rx(16'hffff),
    .pdu_valid(1'b0),
    .pdu_data(64'd0),
    .pdu_ready(),
    .event_valid(),
    .event_data(),
    .event_ready(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Read chain lengths and clocks
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]))
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("clock_%0d=%%s", chain), clock_name))
        $fatal(1, "no clock for chain %0d", chain);
      if (clock_name == "clk_ring") on_ring[chain] = 1'b1;
      else if (clock_name == "clk_core") on_ring[chain] = 1'b0;
      else $fatal(1, "chain %0d has an unknown clock %s", chain, clock_name);
      if (length[chain] < 1) $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
    steps = longest + MARGIN;
    if (steps > MAX_STEPS) $fatal(1, "chains longer than %0d flops", MAX_STEPS - MARGIN);
  end

  // Make a pseudo-random pattern for each chain
  // A shifted copy of such a pattern differs within a few bits, so a chain one flop short or long fails early.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      state = 31'h1234567 ^ (31'(chain) << 8) ^ 31'(chain + 1);
      for (int step = 0; step < MAX_STEPS; step++) begin
        pattern[chain][step] = state[0];
        state = {state[29:0], state[30] ^ state[27]};
      end
      first_wrong[chain] = -1;
      checked[chain] = 0;
    end
  end

  // Shift one clock domain
  task automatic shift(input bit ring, input realtime half_period);
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (on_ring[chain] == ring) scan_in[chain] = pattern[chain][step];
      #(half_period);
      if (ring) clk_ring = 1'b1;
      else clk_core = 1'b1;
      #(half_period);
      if (ring) clk_ring = 1'b0;
      else clk_core = 1'b0;

      // Compare scan_out after edge step + 1 with the bit shifted in at edge step + 1 - length
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        if (on_ring[chain] != ring) continue;
        source = step + 1 - length[chain];
        if (source < 0) continue;
        checked[chain]++;
        if (scan_out[chain] !== pattern[chain][source] && first_wrong[chain] < 0)
          first_wrong[chain] = step + 1;
      end
      if ((step + 1) % 200 == 0) $display("%s: %0d shift cycles", ring ? "clk_ring" : "clk_core", step + 1);
    end
  endtask

  // Shift one domain at a time and report each chain
  // The other clock stays low, so a flop clocked from the wrong domain breaks its chain.
  initial begin
    int failed;
    #1;
    $display("shifting %0d cycles on clk_core, then on clk_ring", steps);
    shift(1'b0, 4.0);
    shift(1'b1, 20.0);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      clock_name = on_ring[chain] ? "clk_ring" : "clk_core";
      if (first_wrong[chain] < 0 && checked[chain] > 0) begin
        $display("chain %2d  %s  %4d flops  flushed, %0d bits compared", chain, clock_name, length[chain], checked[chain]);
      end else begin
        $display("chain %2d  %s  %4d flops  FAIL, first wrong bit at shift cycle %0d", chain, clock_name, length[chain],
                 first_wrong[chain]);
        failed++;
      end
    end
    if (failed == 0) $display("RESULT all %0d chains flushed", CHAINS);
    else $display("RESULT %0d of %0d chains did not flush", failed, CHAINS);
    $finish;
  end

endmodule
