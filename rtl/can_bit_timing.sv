// CAN bit timing

module can_bit_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        tq_tick,
  input  logic        line,
  input  logic        hard_sync_mode,
  input  logic        data_phase,
  input  logic [23:0] nominal_timing,
  input  logic [23:0] data_timing,
  output logic        sample_valid,
  output logic        sample_value
);

  logic [23:0] timing;
  logic [4:0]  prescaler;
  logic [7:0]  tseg1;
  logic [7:0]  tseg2;
  logic [7:0]  sjw;
  logic [8:0]  early_reach;

  logic [4:0]  quantum_count;
  logic [7:0]  segment_count;
  logic        phase2;
  logic        last_sample;
  logic        synced;

  logic        edge_found;
  logic        late_restart;
  logic        early_restart;
  logic        restart;
  logic        adjust;
  logic [7:0]  adjusted_count;
  logic        base_phase2;
  logic [7:0]  base_count;
  logic [4:0]  base_quantum;
  logic        quantum_end;
  logic        segment_end;
  logic        sample_point;

  // select the phase timing, fields hold value minus one
  assign timing = data_phase ? data_timing : nominal_timing;
  assign prescaler = timing[4:0];
  assign tseg1 = {1'b0, timing[11:5]} + 8'd1;
  assign tseg2 = {2'b0, timing[17:12]} + 8'd1;
  assign sjw = {2'b0, timing[23:18]} + 8'd1;

  // detect the first dominant tick after a recessive sample, once per bit
  assign edge_found = tq_tick & ~line & last_sample & ~synced;

  // Restart the bit when the phase error is within sjw, else move the sample point by sjw.
  // The tick that sees the edge closes the time quantum that holds it, which is the new sync segment.
  assign late_restart = ~phase2 & (segment_count <= sjw);
  assign early_reach = {1'b0, sjw} + {1'b0, segment_count};
  assign early_restart = phase2 & ({1'b0, tseg2} < early_reach);
  assign restart = edge_found & (hard_sync_mode | late_restart | early_restart);
  assign adjust = edge_found & ~restart;
  assign adjusted_count = phase2 ? segment_count + sjw : segment_count - sjw;

  // take the position before this tick
  assign base_phase2 = restart ? 1'b0 : phase2;
  assign base_quantum = restart ? 5'd0 : quantum_count;

  always_comb begin
    if (restart) begin
      base_count = 8'd0;
    end else if (adjust) begin
      base_count = adjusted_count;
    end else begin
      base_count = segment_count;
    end
  end

  assign quantum_end = base_quantum >= prescaler;
  assign segment_end = base_phase2 ? (base_count >= tseg2) : (base_count >= tseg1);
  assign sample_point = tq_tick & quantum_end & segment_end & ~base_phase2;

  // advance one tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quantum_count <= 5'd0;
      segment_count <= 8'd0;
      phase2 <= 1'b0;
    end else if (clear) begin
      quantum_count <= 5'd0;
      segment_count <= 8'd0;
      phase2 <= 1'b0;
    end else if (tq_tick) begin
      if (!quantum_end) begin
        quantum_count <= base_quantum + 5'd1;
        segment_count <= base_count;
        phase2 <= base_phase2;
      end else if (!segment_end) begin
        quantum_count <= 5'd0;
        segment_count <= base_count + 8'd1;
        phase2 <= base_phase2;
      end else begin
        quantum_count <= 5'd0;
        segment_count <= base_phase2 ? 8'd0 : 8'd1;
        phase2 <= ~base_phase2;
      end
    end
  end

  // sample once at the end of tseg1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sample <= 1'b1;
      synced <= 1'b0;
      sample_valid <= 1'b0;
      sample_value <= 1'b1;
    end else if (clear) begin
      last_sample <= 1'b1;
      synced <= 1'b0;
      sample_valid <= 1'b0;
      sample_value <= 1'b1;
    end else begin
      sample_valid <= sample_point;
      if (sample_point) begin
        last_sample <= line;
        sample_value <= line;
        synced <= 1'b0;
      end else if (edge_found) begin
        synced <= 1'b1;
      end
    end
  end

endmodule
