// Clocks and resets of the testbench

module clock_reset_gen (
  output logic clk_core,
  output logic clk_ring,
  output logic rst_core_n,
  output logic rst_ring_n
);

  real core_period = 8.333;
  real ring_period = 40.0;
  real ring_phase = 13.7;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  initial begin
    clk_core = 1'b0;
    clk_ring = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
  end

  // Place edges from absolute times so that a fractional period does not accumulate rounding.
  initial begin
    realtime next;
    next = core_period;
    forever begin
      #(next - $realtime);
      clk_core = 1'b1;
      core_cycle++;
      #(core_period / 2.0);
      clk_core = 1'b0;
      next = next + core_period;
    end
  end

  initial begin
    realtime next;
    next = ring_phase;
    forever begin
      #(next - $realtime);
      clk_ring = 1'b1;
      ring_cycle++;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      next = next + ring_period;
    end
  end

  // assert a reset some time after a clock edge, for a number of that clock's cycles
  task automatic core_reset(input int cycles, input real phase_ns);
    @(posedge clk_core);
    #(phase_ns);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(phase_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles, input real phase_ns);
    @(posedge clk_ring);
    #(phase_ns);
    rst_ring_n = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    #(phase_ns);
    rst_ring_n = 1'b1;
  endtask

  // release both resets at the start of a run
  task automatic start(input int core_cycles, input int ring_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge clk_core);
        #(1.3);
        rst_core_n = 1'b1;
      end
      begin
        repeat (ring_cycles) @(posedge clk_ring);
        #(2.1);
        rst_ring_n = 1'b1;
      end
    join
  endtask

endmodule
