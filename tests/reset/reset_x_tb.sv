// Reset from an unknown start

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_FALL = 20.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_CYCLES_AFTER = 1000;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_ring_n = 1'bx;
  logic pdu_ready;
  logic event_valid;
  logic [63:0] event_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

  // Hold the control inputs idle and leave data inputs unknown
  mta dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .can_rx(16'hffff),
    .pdu_valid(1'b0),
    .pdu_data(64'bx),
    .pdu_ready(pdu_ready),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_ready(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(8'bx),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'bx),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // Assert both resets for their minimum time
  initial begin
    $timeformat(-9, 1, " ns", 12);
    #(RESET_FALL - 1.0);
    $display("%t: before reset: pdu_ready %b event_valid %b ring_out_valid %b", $realtime, pdu_ready, event_valid,
             ring_out_valid);
    if (has_unknown(pdu_ready, 1) && has_unknown(event_valid, 1) && has_unknown(ring_out_valid, 1))
      $display("unknown before reset: yes");
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("%t: both resets asserted", $realtime);
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        rst_core_n = 1'b1;
        $display("%t: rst_core_n released after %0d clk_core cycles", $realtime, CORE_RESET_CYCLES);
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        rst_ring_n = 1'b1;
        $display("%t: rst_ring_n released after %0d clk_ring cycles", $realtime, RING_RESET_CYCLES);
      end
    join
  end

  int core_edges = 0;
  int ring_edges = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int unknown = 0;
  int ready_edge = 0;

  // Test each bit on its own
  // Icarus 13 reports $isunknown of a concatenation of these ports as true while every bit is 0 or 1.
  function automatic bit has_unknown(input logic [15:0] value, input int width);
    for (int index = 0; index < width; index++)
      if (value[index] !== 1'b0 && value[index] !== 1'b1) return 1'b1;
    return 1'b0;
  endfunction

  // Count edges from the fall of each reset pin
  always @(posedge clk_core) if ($realtime > RESET_FALL) core_edges++;
  always @(posedge clk_ring) if ($realtime > RESET_FALL) ring_edges++;

  // Check the clk_core outputs from the third edge after the fall
  always @(negedge clk_core) begin
    if (core_edges >= 3) begin
      core_checked++;
      if (has_unknown(pdu_ready, 1) || has_unknown(event_valid, 1) || has_unknown(scan_out, 16)) begin
        if (unknown < 10)
          $display("%t: clk_core edge %0d: pdu_ready %b event_valid %b scan_out %h", $realtime, core_edges,
                   pdu_ready, event_valid, scan_out);
        unknown++;
      end
      if (pdu_ready === 1'b1 && ready_edge == 0) begin
        ready_edge = core_edges;
        $display("%t: pdu_ready rose at clk_core edge %0d", $realtime, core_edges);
      end
      if (core_edges % 200 == 0) $display("%t: %0d clk_core edges", $realtime, core_edges);
    end
  end

  // Check ring_out_valid from the third clk_ring edge after the fall
  always @(negedge clk_ring) begin
    if (ring_edges >= 3) begin
      ring_checked++;
      if (has_unknown(ring_out_valid, 1)) begin
        if (unknown < 10)
          $display("%t: clk_ring edge %0d: ring_out_valid %b", $realtime, ring_edges, ring_out_valid);
        unknown++;
      end
    end
  end

  // Run past the init sweep and report
  initial begin
    wait (core_edges == CORE_RESET_CYCLES + CORE_CYCLES_AFTER);
    @(negedge clk_core);
    $display("checked %0d clk_core and %0d clk_ring cycles, %0d with an unknown control output", core_checked, ring_checked,
             unknown);
    if (unknown > 0 || core_checked == 0 || ring_checked == 0) $display("RESULT unknown outputs");
    else if (ready_edge == 0) $display("RESULT pdu_ready never rose");
    else $display("RESULT clean");
    $finish;
  end

endmodule
