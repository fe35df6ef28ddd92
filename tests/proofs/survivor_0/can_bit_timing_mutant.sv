// CAN bit timing

module can_bit_timing_mutant (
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
  logic [6:0]  tseg1_field;
  logic [5:0]  tseg2_field;
  logic [5:0]  sjw_field;
  logic [7:0]  sjw;

  logic [4:0]  quantum_count;
  logic [7:0]  segment_count;
  logic        phase2;
  logic        last_sample;
  logic        synced;

  logic        edge_found;
  logic        late_restart;
  logic        early_restart;
  logic        restart;
  logic [7:0]  sjw_operand;
  logic [7:0]  adjusted_count;
  logic [7:0]  adjusted_next;
  logic        held_quantum_end;
  logic        held_segment_end;
  logic        adjusted_segment_end;
  logic        base_phase2;
  logic [7:0]  base_count;
  logic [7:0]  base_next;
  logic [4:0]  base_quantum;
  logic        quantum_end;
  logic        segment_end;
  logic        sample_point;

  // select the phase timing, fields hold value minus one
  assign timing = data_phase ? data_timing : nominal_timing;
  assign prescaler = timing[4:0];
  assign tseg1_field = timing[11:5];
  assign tseg2_field = timing[17:12];
  assign sjw_field = timing[23:18];
  assign sjw = {2'b0, sjw_field} + 8'd1;

  // detect the first dominant tick after a recessive sample, once per bit
  assign edge_found = tq_tick & ~line & last_sample & ~synced;

  // Restart the bit when the phase error is within sjw, else move the sample point by sjw.
  // The tick that sees the edge closes the time quantum that holds it, which is the new sync segment.
  // The early test compares the fields, since tseg2 < sjw + count is tseg2 - 1 < sjw - 1 + count.
  assign late_restart = ~phase2 & (segment_count <= sjw);
  assign early_restart = phase2 & ({3'b0, tseg2_field} < {3'b0, sjw_field} + {1'b0, segment_count});
  assign restart = edge_found & (hard_sync_mode | late_restart | early_restart);

  // move the count by sjw
  // Phase 2 adds sjw and phase 1 subtracts it, the second sum is one more.
  assign sjw_operand = phase2 ? {2'b0, sjw_field} : ~{2'b0, sjw_field};

  prefix_adder #(.WIDTH(8)) u_adjusted (
    .a(segment_count),
    .b(sjw_operand),
    .carry_in(phase2),
    .sum(adjusted_count),
    .carry_out()
  );

  prefix_adder #(.WIDTH(8)) u_adjusted_next (
    .a(segment_count),
    .b(phase2 ? sjw : sjw_operand),
    .carry_in(1'b1),
    .sum(adjusted_next),
    .carry_out()
  );

  // test the segment end for each position
  // A count reaches a segment of n quanta when it exceeds the field n - 1.
  assign held_quantum_end = quantum_count >= prescaler;
  assign held_segment_end = phase2 ? (segment_count > {2'b0, tseg2_field}) : (segment_count > {1'b0, tseg1_field});
  assign adjusted_segment_end = phase2 ? (adjusted_count > {2'b0, tseg2_field}) : (adjusted_count > {1'b0, tseg1_field});

  // take the position before this tick
  // A restart begins phase 1 at count zero, which never ends the segment.
  assign base_phase2 = restart ? 1'b0 : phase2;
  assign base_quantum = restart ? 5'd0 : quantum_count;

  always_comb begin
    if (restart) begin
      base_count = 8'd0;
      base_next = 8'd1;
      quantum_end = (prescaler == 5'd0);
      segment_end = 1'b0;
    end else if (edge_found) begin
      base_count = adjusted_count;
      base_next = adjusted_next;
      quantum_end = held_quantum_end;
      segment_end = adjusted_segment_end;
    end else begin
      base_count = segment_count;
      base_next = segment_count + 8'd1;
      quantum_end = held_quantum_end;
      segment_end = held_segment_end;
    end
  end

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
        segment_count <= base_next;
        phase2 <= base_phase2;
      end else begin
        quantum_count <= 5'd0;
        segment_count <= base_phase2 ? 8'd0 : 8'd1;
        phase2 <= ~base_phase2;
      end
    end
  end

  // mutant: sample_valid without its reset
  always_ff @(posedge clk) begin
    if (clear) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= sample_point;
    end
  end

  // sample once at the end of tseg1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sample <= 1'b1;
      synced <= 1'b0;
      sample_value <= 1'b1;
    end else if (clear) begin
      last_sample <= 1'b1;
      synced <= 1'b0;
      sample_value <= 1'b1;
    end else begin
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
