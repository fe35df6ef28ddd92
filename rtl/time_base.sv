// Time base and time-quantum tick

module time_base (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] time_now,
  output logic        tq_tick
);

  logic [1:0] tick_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 48'd1;
    end
  end

  // Tick every third cycle for the 40 MHz CAN time quantum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 2'd0;
      tq_tick <= 1'b0;
    end else begin
      tq_tick <= (tick_count == 2'd1);
      if (tick_count == 2'd2) begin
        tick_count <= 2'd0;
      end else begin
        tick_count <= tick_count + 2'd1;
      end
    end
  end

endmodule
