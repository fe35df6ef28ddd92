// Time base and time-quantum tick

module time_base (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] time_can,
  output logic [47:0] time_event,
  output logic [47:0] time_route,
  output logic [47:0] time_station,
  output logic        tq_tick
);

  logic [47:0] count;
  logic [47:0] count_next;
  logic low_wrap;
  logic middle_wrap;
  logic [1:0] tick_count;

  // Flag each 16-bit carry a cycle ahead, so that no carry ripples through more than 16 bits.
  // The flags are right only because the count steps by one in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_wrap <= 1'b0;
      middle_wrap <= 1'b0;
    end else begin
      low_wrap <= (count[15:0] == 16'hFFFE);
      middle_wrap <= (count[31:0] == 32'hFFFF_FFFE);
    end
  end

  assign count_next[15:0] = count[15:0] + 16'd1;
  assign count_next[31:16] = count[31:16] + {15'd0, low_wrap};
  assign count_next[47:32] = count[47:32] + {15'd0, middle_wrap};

  // Load each consumer group's copy from the next count, so that every copy equals the count.
  // The keep stops synthesis from merging the equal registers back into one wide fanout.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      time_can <= '0;
      time_event <= '0;
      time_route <= '0;
      time_station <= '0;
    end else begin
      count <= count_next;
      time_can <= count_next;
      time_event <= count_next;
      time_route <= count_next;
      time_station <= count_next;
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
