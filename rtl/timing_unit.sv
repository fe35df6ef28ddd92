// Entry timing state and update

module timing_unit
  import mta_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_active,
  input  logic [8:0]   init_index,
  input  entry_token_t token_in,
  output logic         record_valid,
  output logic [63:0]  record,
  output logic         insert_valid,
  output logic [8:0]   insert_route,
  output logic [8:0]   insert_destination,
  output logic [47:0]  insert_stamp,
  output logic         read_valid,
  output logic [31:0]  read_data
);

  typedef struct packed {
    logic event_hit;
    logic scan;
    logic write_period;
    logic write_tolerance;
    logic write_control;
    logic write_counts;
    logic write_jitter;
    logic read_period;
    logic read_tolerance;
    logic read_state;
    logic register_read;
    logic [2:0] region;
  } action_t;

  typedef struct packed {
    logic [47:0] arrival;
    logic enabled;
    logic seen;
    logic missing_reported;
    logic route_source;
    logic [8:0] destination;
    logic [15:0] late_count;
    logic [15:0] missing_count;
    logic [15:0] jitter_min;
    logic [15:0] jitter_max;
  } entry_state_t;

  // Decode the token at e3
  logic [4:0] region_in;
  logic is_event_hit;
  logic is_scan;
  logic is_write;
  logic is_read;
  action_t action_in;

  assign region_in = token_in.address[13:9];
  assign is_event_hit = (token_in.kind == TOKEN_EVENT) && token_in.hit;
  assign is_scan = (token_in.kind == TOKEN_SCAN);
  assign is_write = (token_in.kind == TOKEN_WRITE);
  assign is_read = (token_in.kind == TOKEN_READ);

  always_comb begin
    action_in.event_hit = is_event_hit;
    action_in.scan = is_scan;
    action_in.write_period = is_write && (region_in == REGION_PERIOD);
    action_in.write_tolerance = is_write && (region_in == REGION_TOLERANCE);
    action_in.write_control = is_write && (region_in == REGION_CONTROL);
    action_in.write_counts = is_write && (region_in == REGION_COUNTS);
    action_in.write_jitter = is_write && (region_in == REGION_JITTER);
    action_in.read_period = is_event_hit || is_scan || (is_read && (region_in == REGION_PERIOD));
    action_in.read_tolerance = is_event_hit || is_scan || (is_read && (region_in == REGION_TOLERANCE));
    action_in.register_read = is_read && (region_in <= REGION_ARRIVAL);
    action_in.read_state = is_event_hit || is_scan || action_in.write_control || action_in.write_counts
                           || action_in.write_jitter
                           || (is_read && (region_in >= REGION_CONTROL) && (region_in <= REGION_ARRIVAL));
    action_in.region = region_in[2:0];
  end

  // Carry the token to e6
  action_t action_e4;
  action_t action_e5;
  action_t action_e6;
  logic [8:0] entry_e4;
  logic [8:0] entry_e5;
  logic [8:0] entry_e6;
  logic [47:0] stamp_e4;
  logic [47:0] stamp_e5;
  logic [47:0] stamp_e6;
  logic [31:0] data_e4;
  logic [31:0] data_e5;
  logic [31:0] data_e6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      action_e4 <= '0;
      action_e5 <= '0;
      action_e6 <= '0;
    end else begin
      action_e4 <= action_in;
      action_e5 <= action_e4;
      action_e6 <= action_e5;
    end
  end

  always_ff @(posedge clk) begin
    entry_e4 <= token_in.entry;
    entry_e5 <= entry_e4;
    entry_e6 <= entry_e5;
    stamp_e4 <= token_in.stamp;
    stamp_e5 <= stamp_e4;
    stamp_e6 <= stamp_e5;
    data_e4 <= token_in.data;
    data_e5 <= data_e4;
    data_e6 <= data_e5;
  end

  // Hold the three youngest results
  // The entries of the two younger ones are enough, because the select is
  // decided one stage early.
  logic [1:0] forward_valid;
  logic [1:0][8:0] forward_entry;
  entry_state_t [2:0] forward_state;
  logic write_arrival_low;
  logic write_arrival_high;
  logic write_counts;
  logic write_jitter;

  // Connect the timing banks
  logic [31:0] arrival_low_word;
  logic [31:0] arrival_high_word;
  logic [31:0] period_word;
  logic [31:0] tolerance_word;
  logic [31:0] counts_word;
  logic [31:0] jitter_word;
  logic [8:0] write_address;
  logic arrival_high_enable;
  logic counts_enable;
  logic jitter_enable;
  logic [31:0] arrival_high_data;
  logic [31:0] counts_data;
  logic [31:0] jitter_data;

  // Run the init sweep through the write-back pins of the flag, count and jitter banks.
  assign write_address = init_active ? init_index : forward_entry[0];
  assign arrival_high_enable = init_active || write_arrival_high;
  assign counts_enable = init_active || write_counts;
  assign jitter_enable = init_active || write_jitter;
  assign arrival_high_data = init_active ? 32'd0
                             : {3'd0, forward_state[0].destination, forward_state[0].route_source,
                                forward_state[0].missing_reported, forward_state[0].seen,
                                forward_state[0].enabled, forward_state[0].arrival[47:32]};
  assign counts_data = init_active ? 32'd0
                       : {forward_state[0].missing_count, forward_state[0].late_count};
  assign jitter_data = init_active ? 32'h8000_7FFF
                       : {forward_state[0].jitter_max, forward_state[0].jitter_min};

  sram_bank u_arrival_low (
    .clk(clk),
    .read_enable(action_e4.read_state),
    .read_address(entry_e4),
    .read_data(arrival_low_word),
    .write_enable(write_arrival_low),
    .write_address(write_address),
    .write_data(forward_state[0].arrival[31:0])
  );

  sram_bank u_arrival_high (
    .clk(clk),
    .read_enable(action_e4.read_state),
    .read_address(entry_e4),
    .read_data(arrival_high_word),
    .write_enable(arrival_high_enable),
    .write_address(write_address),
    .write_data(arrival_high_data)
  );

  // Write period and tolerance at e5, so that no later read meets the write
  // on the same word in one edge. The macro has no collision handling.
  sram_bank u_period (
    .clk(clk),
    .read_enable(action_e4.read_period),
    .read_address(entry_e4),
    .read_data(period_word),
    .write_enable(action_e4.write_period),
    .write_address(entry_e4),
    .write_data(data_e4)
  );

  sram_bank u_tolerance (
    .clk(clk),
    .read_enable(action_e4.read_tolerance),
    .read_address(entry_e4),
    .read_data(tolerance_word),
    .write_enable(action_e4.write_tolerance),
    .write_address(entry_e4),
    .write_data(data_e4)
  );

  sram_bank u_counts (
    .clk(clk),
    .read_enable(action_e4.read_state),
    .read_address(entry_e4),
    .read_data(counts_word),
    .write_enable(counts_enable),
    .write_address(write_address),
    .write_data(counts_data)
  );

  sram_bank u_jitter (
    .clk(clk),
    .read_enable(action_e4.read_state),
    .read_address(entry_e4),
    .read_data(jitter_word),
    .write_enable(jitter_enable),
    .write_address(write_address),
    .write_data(jitter_data)
  );

  // Pick the forwarding source at e5 against the tokens that will be the
  // three youngest results one cycle later, so that e6 sees a one-hot select.
  logic match_first;
  logic match_second;
  logic match_third;
  logic [3:0] select_e6;

  assign match_first = action_e6.read_state && (entry_e6 == entry_e5);
  assign match_second = forward_valid[0] && (forward_entry[0] == entry_e5);
  assign match_third = forward_valid[1] && (forward_entry[1] == entry_e5);

  always_ff @(posedge clk) begin
    select_e6[0] <= match_first;
    select_e6[1] <= !match_first && match_second;
    select_e6[2] <= !match_first && !match_second && match_third;
    select_e6[3] <= !match_first && !match_second && !match_third;
  end

  // Select the state seen at e6
  entry_state_t memory_state;
  entry_state_t state;

  always_comb begin
    memory_state.arrival = {arrival_high_word[15:0], arrival_low_word};
    memory_state.enabled = arrival_high_word[16];
    memory_state.seen = arrival_high_word[17];
    memory_state.missing_reported = arrival_high_word[18];
    memory_state.route_source = arrival_high_word[19];
    memory_state.destination = arrival_high_word[28:20];
    memory_state.late_count = counts_word[15:0];
    memory_state.missing_count = counts_word[31:16];
    memory_state.jitter_min = jitter_word[15:0];
    memory_state.jitter_max = jitter_word[31:16];
  end

  assign state = ({$bits(entry_state_t){select_e6[0]}} & forward_state[0])
                 | ({$bits(entry_state_t){select_e6[1]}} & forward_state[1])
                 | ({$bits(entry_state_t){select_e6[2]}} & forward_state[2])
                 | ({$bits(entry_state_t){select_e6[3]}} & memory_state);

  // Check the interval
  // Every check is the sign of a sum that is exact in 50 bits, added from
  // carry-save operands so that no check waits for another carry chain.
  // An event stamped before its arrival wraps the 48-bit interval, which
  // adds 2^48 and can only flip the sign.
  logic [49:0] stamp_wide;
  logic [49:0] arrival_inverted;
  logic [49:0] period_inverted;
  logic [49:0] tolerance_inverted;
  logic [49:0] offset_inverted;
  logic [49:0] first_sum;
  logic [49:0] first_carry;
  logic [49:0] second_sum;
  logic [49:0] second_carry;
  logic [49:0] third_sum;
  logic [49:0] third_carry;
  logic [49:0] high_sum;
  logic [49:0] high_carry;
  logic [49:0] low_sum;
  logic [49:0] low_carry;
  logic [49:0] margin;
  logic [49:0] high_margin;
  logic [49:0] low_margin;
  logic [47:0] order_difference;
  logic margin_overflow;
  logic high_overflow;
  logic low_overflow;
  logic stamp_not_before;
  logic wrap;
  logic due;
  logic deviation_high;
  logic deviation_low;

  assign stamp_wide = {2'd0, stamp_e6};
  assign arrival_inverted = ~{2'd0, state.arrival};
  assign period_inverted = ~{18'd0, period_word};
  assign tolerance_inverted = ~{18'd0, tolerance_word};

  // Add stamp, arrival and period in carry-save form
  // The ones of each two's complement ride in the free carry bit 0 and in the
  // carry in of the adder. One of them is left out of the margin, so that a
  // margin of zero or more means strictly greater.
  assign first_sum = stamp_wide ^ arrival_inverted ^ period_inverted;
  assign first_carry = {(stamp_wide[48:0] & arrival_inverted[48:0]) | (stamp_wide[48:0] & period_inverted[48:0])
                        | (arrival_inverted[48:0] & period_inverted[48:0]), 1'b1};

  // Subtract tolerance and guard for the margin
  // The guard applies to a scan token only.
  assign offset_inverted = ~(action_e6.scan ? 50'(GUARD_CYCLES) : 50'd0);
  assign second_sum = first_sum ^ first_carry ^ tolerance_inverted;
  assign second_carry = {(first_sum[48:0] & first_carry[48:0]) | (first_sum[48:0] & tolerance_inverted[48:0])
                         | (first_carry[48:0] & tolerance_inverted[48:0]), 1'b1};
  assign third_sum = second_sum ^ second_carry ^ offset_inverted;
  assign third_carry = {(second_sum[48:0] & second_carry[48:0]) | (second_sum[48:0] & offset_inverted[48:0])
                        | (second_carry[48:0] & offset_inverted[48:0]), 1'b0};

  prefix_adder #(.WIDTH(50)) u_margin (
    .a(third_sum),
    .b(third_carry),
    .carry_in(1'b1),
    .sum(margin),
    .carry_out(margin_overflow)
  );

  // Offset the deviation by 2^22 both ways for saturation
  assign high_sum = first_sum ^ first_carry ^ {{28{1'b1}}, 22'd0};
  assign high_carry = {(first_sum[48:0] & first_carry[48:0])
                       | ((first_sum[48:0] | first_carry[48:0]) & {{27{1'b1}}, 22'd0}), 1'b0};
  assign low_sum = first_sum ^ first_carry ^ {27'd0, 1'b1, 22'd0};
  assign low_carry = {(first_sum[48:0] & first_carry[48:0])
                      | ((first_sum[48:0] | first_carry[48:0]) & {26'd0, 1'b1, 22'd0}), 1'b0};

  prefix_adder #(.WIDTH(50)) u_high_limit (
    .a(high_sum),
    .b(high_carry),
    .carry_in(1'b1),
    .sum(high_margin),
    .carry_out(high_overflow)
  );

  prefix_adder #(.WIDTH(50)) u_low_limit (
    .a(low_sum),
    .b(low_carry),
    .carry_in(1'b1),
    .sum(low_margin),
    .carry_out(low_overflow)
  );

  // Compare stamp with arrival
  prefix_adder #(.WIDTH(48)) u_order (
    .a(stamp_e6),
    .b(~state.arrival),
    .carry_in(1'b1),
    .sum(order_difference),
    .carry_out(stamp_not_before)
  );

  assign wrap = action_e6.event_hit && !stamp_not_before;
  assign due = !(margin[49] ^ (margin[48] && wrap));
  assign deviation_high = !(high_margin[49] ^ (high_margin[48] && wrap));
  assign deviation_low = low_margin[49] ^ (low_margin[48] && wrap);

  // Update the jitter extremes
  // Compare the sample with the extremes straight from the carry-save deviation,
  // bits 23:7 with the carry out of bits 6:0. The compare is exact whenever the
  // sample is not saturated, and saturation overrides it.
  logic [15:0] jitter_sample;
  logic [15:0] deviation_sample;
  logic sample_overflow;
  logic [6:0] fraction_sum;
  logic fraction_carry;
  logic [16:0] sample_sum;
  logic [16:0] sample_carry;
  logic [16:0] minimum_wide;
  logic [16:0] maximum_wide;
  logic [16:0] minimum_sum;
  logic [16:0] minimum_carry;
  logic [16:0] maximum_sum;
  logic [16:0] maximum_carry;
  logic [16:0] minimum_difference;
  logic [16:0] maximum_difference;
  logic minimum_overflow;
  logic maximum_overflow;
  logic below_minimum;
  logic above_maximum;
  logic take_minimum;
  logic take_maximum;

  // Carry out of the fraction bits
  prefix_adder #(.WIDTH(7)) u_fraction (
    .a(first_sum[6:0]),
    .b(first_carry[6:0]),
    .carry_in(1'b1),
    .sum(fraction_sum),
    .carry_out(fraction_carry)
  );

  // Add the sample bits
  prefix_adder #(.WIDTH(16)) u_sample (
    .a(first_sum[22:7]),
    .b(first_carry[22:7]),
    .carry_in(fraction_carry),
    .sum(deviation_sample),
    .carry_out(sample_overflow)
  );

  assign sample_sum = first_sum[23:7];
  assign sample_carry = first_carry[23:7];
  assign minimum_wide = {state.jitter_min[15], state.jitter_min};
  assign maximum_wide = {state.jitter_max[15], state.jitter_max};

  // Subtract the minimum from the sample
  assign minimum_sum = sample_sum ^ sample_carry ^ ~minimum_wide;
  assign minimum_carry = {(sample_sum[15:0] & sample_carry[15:0]) | (sample_sum[15:0] & ~minimum_wide[15:0])
                          | (sample_carry[15:0] & ~minimum_wide[15:0]), 1'b1};

  prefix_adder #(.WIDTH(17)) u_minimum_compare (
    .a(minimum_sum),
    .b(minimum_carry),
    .carry_in(fraction_carry),
    .sum(minimum_difference),
    .carry_out(minimum_overflow)
  );

  // Subtract the sample from the maximum
  assign maximum_sum = maximum_wide ^ ~sample_sum ^ ~sample_carry;
  assign maximum_carry = {(maximum_wide[15:0] & ~sample_sum[15:0]) | (maximum_wide[15:0] & ~sample_carry[15:0])
                          | (~sample_sum[15:0] & ~sample_carry[15:0]), 1'b1};

  prefix_adder #(.WIDTH(17)) u_maximum_compare (
    .a(maximum_sum),
    .b(maximum_carry),
    .carry_in(!fraction_carry),
    .sum(maximum_difference),
    .carry_out(maximum_overflow)
  );

  assign below_minimum = minimum_difference[16];
  assign above_maximum = maximum_difference[16];
  assign take_minimum = deviation_low || (!deviation_high && below_minimum);
  assign take_maximum = deviation_high || (!deviation_low && above_maximum);

  always_comb begin
    if (deviation_high) begin
      jitter_sample = 16'h7FFF;
    end else if (deviation_low) begin
      jitter_sample = 16'h8000;
    end else begin
      jitter_sample = deviation_sample;
    end
  end

  // Count with saturation
  logic [15:0] late_count_increment;
  logic [15:0] missing_count_increment;
  logic late_count_full;
  logic missing_count_full;
  logic [15:0] late_count_next;
  logic [15:0] missing_count_next;

  prefix_adder #(.WIDTH(16)) u_late_increment (
    .a(state.late_count),
    .b(16'd0),
    .carry_in(1'b1),
    .sum(late_count_increment),
    .carry_out(late_count_full)
  );

  prefix_adder #(.WIDTH(16)) u_missing_increment (
    .a(state.missing_count),
    .b(16'd0),
    .carry_in(1'b1),
    .sum(missing_count_increment),
    .carry_out(missing_count_full)
  );

  assign late_count_next = late_count_full ? state.late_count : late_count_increment;
  assign missing_count_next = missing_count_full ? state.missing_count : missing_count_increment;

  // Update the entry
  logic active_hit;
  logic late;
  logic missing;
  entry_state_t result;

  assign active_hit = action_e6.event_hit && state.enabled;
  assign late = active_hit && state.seen && due;
  assign missing = action_e6.scan && state.enabled && !state.missing_reported && due;

  always_comb begin
    result = state;
    if (active_hit) begin
      result.arrival = stamp_e6;
      result.seen = 1'b1;
      result.missing_reported = 1'b0;
      if (state.seen) begin
        if (take_minimum) begin
          result.jitter_min = jitter_sample;
        end
        if (take_maximum) begin
          result.jitter_max = jitter_sample;
        end
        if (due) begin
          result.late_count = late_count_next;
        end
      end
    end
    if (missing) begin
      result.missing_reported = 1'b1;
      result.missing_count = missing_count_next;
    end
    if (action_e6.write_control) begin
      result.arrival = stamp_e6;
      result.enabled = data_e6[0];
      result.seen = 1'b0;
      result.missing_reported = 1'b0;
      result.route_source = data_e6[1];
      result.destination = data_e6[10:2];
    end
    if (action_e6.write_counts) begin
      result.late_count = data_e6[15:0];
      result.missing_count = data_e6[31:16];
    end
    if (action_e6.write_jitter) begin
      result.jitter_min = data_e6[15:0];
      result.jitter_max = data_e6[31:16];
    end
  end

  // Offer a route insert
  assign insert_valid = active_hit && state.route_source;
  assign insert_route = entry_e6;
  assign insert_destination = state.destination;
  assign insert_stamp = stamp_e6;

  // Register the result at e7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= '0;
      write_arrival_low <= 1'b0;
      write_arrival_high <= 1'b0;
      write_counts <= 1'b0;
      write_jitter <= 1'b0;
    end else begin
      forward_valid <= {forward_valid[0], action_e6.read_state};
      write_arrival_low <= active_hit || action_e6.write_control;
      write_arrival_high <= active_hit || missing || action_e6.write_control;
      write_counts <= late || missing || action_e6.write_counts;
      write_jitter <= (active_hit && state.seen) || action_e6.write_jitter;
    end
  end

  always_ff @(posedge clk) begin
    forward_entry <= {forward_entry[0], entry_e6};
    forward_state[0] <= result;
    forward_state[1] <= forward_state[0];
    forward_state[2] <= forward_state[1];
  end

  // Make late and missing records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= late || missing;
    end
  end

  always_ff @(posedge clk) begin
    if (action_e6.event_hit) begin
      record <= {RECORD_LATE, entry_e6, jitter_sample, stamp_e6[35:0]};
    end else begin
      record <= {RECORD_MISSING, entry_e6, missing_count_next, stamp_e6[35:0]};
    end
  end

  // Answer register reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= action_e6.register_read;
    end
  end

  always_ff @(posedge clk) begin
    case (action_e6.region)
      REGION_PERIOD[2:0]: read_data <= period_word;
      REGION_TOLERANCE[2:0]: read_data <= tolerance_word;
      REGION_CONTROL[2:0]: read_data <= {3'd0, state.destination, state.route_source, state.missing_reported,
                                         state.seen, state.enabled, state.arrival[47:32]};
      REGION_COUNTS[2:0]: read_data <= {state.missing_count, state.late_count};
      REGION_JITTER[2:0]: read_data <= {state.jitter_max, state.jitter_min};
      default: read_data <= state.arrival[31:0];
    endcase
  end

endmodule
