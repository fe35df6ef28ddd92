// Reset sequencer for one clock domain

module reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_reset,
  output logic logic_reset_n
);

  logic request;
  logic request_delayed;
  logic request_delayed_twice;
  logic logic_reset_n_q;

  // Synchronize both edges of the pin, so that no flop is cleared
  // between clock edges and the port flops never see a mid-cycle change.
  sync_cell #(.RESET_VALUE(1'b1)) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(~rst_n),
    .q(request)
  );

  always_ff @(posedge clk) begin
    request_delayed <= request;
    request_delayed_twice <= request_delayed;
    logic_reset_n_q <= ~request;
  end

  // Ports enter reset first and leave it one edge after the logic.
  always_comb begin
    if (test_mode) begin
      port_reset = ~rst_n;
      logic_reset_n = rst_n;
    end else begin
      port_reset = request | request_delayed_twice;
      logic_reset_n = logic_reset_n_q;
    end
  end

endmodule
