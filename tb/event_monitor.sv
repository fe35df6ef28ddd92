// Event link monitor and sink

module event_monitor (
  input  logic        clk,
  input  longint      cycle,
  input  logic        rst_core_n,
  input  logic        event_valid,
  input  logic [63:0] event_data,
  output logic        event_ready
);

  typedef struct {
    bit [63:0] data;
    longint cycle;
  } taken_t;

  taken_t taken[$];
  int ready_percent = 100;
  bit force_low = 0;
  int errors = 0;
  longint transfers = 0;
  bit waiting = 0;
  bit [63:0] waiting_data;
  int since_reset = 100;
  int power_up_edges = 0;

  initial event_ready = 1'b0;

  always @(posedge clk) begin
    if (!rst_core_n)
      since_reset = 0;
    else if (since_reset < 100)
      since_reset++;
    if (!rst_core_n && power_up_edges <= 3)
      power_up_edges++;

    // check a record that waits for the sink
    if (waiting) begin
      if (!event_valid && since_reset > 5) begin
        errors++;
        $display("%0d EVENT ERROR event_valid dropped before the transfer", cycle);
      end else if (event_valid && event_data !== waiting_data) begin
        errors++;
        $display("%0d EVENT ERROR event_data changed while waiting: %016h to %016h", cycle, waiting_data, event_data);
      end
    end
    if (event_valid && event_ready) begin
      taken.push_back('{event_data, cycle});
      transfers++;
    end
    waiting = event_valid && !event_ready;
    waiting_data = event_data;
    if ($isunknown(event_valid) && since_reset > 5) begin
      errors++;
      $display("%0d EVENT ERROR event_valid unknown", cycle);
    end

    // Hold ready low until the first core reset has cleared the port flops, three edges after the pin fell.
    if (force_low)
      event_ready <= 1'b0;
    else
      event_ready <= ($urandom_range(99) < ready_percent) && power_up_edges > 3;
  end

endmodule
