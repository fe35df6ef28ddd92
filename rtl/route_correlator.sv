// Route correlator

module route_correlator
  import mta_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_active,
  input  logic [8:0]   init_index,
  input  logic         sweep_enable,
  input  logic [31:0]  route_timeout,
  input  logic [47:0]  time_now,
  input  entry_token_t token_in,
  input  logic         insert_valid,
  input  logic [8:0]   insert_route,
  input  logic [8:0]   insert_destination,
  input  logic [47:0]  insert_stamp,
  output logic         maximum_record_valid,
  output logic [63:0]  maximum_record,
  output logic         full_record_valid,
  output logic [63:0]  full_record,
  output logic         lost_record_valid,
  output logic [63:0]  lost_record,
  output logic [31:0]  table_full_count,
  input  logic         table_full_clear,
  output logic [4:0]   occupancy,
  output logic         read_valid,
  output logic [31:0]  read_data
);

  localparam logic [63:0] ROUTE_INIT = {16'd0, 24'd0, 24'hFFFFFF};

  // decode the e3 token
  logic event_hit;
  logic route_region;
  logic route_read;
  logic route_write;

  assign event_hit = (token_in.kind == TOKEN_EVENT) & token_in.hit;
  assign route_region = (token_in.address[13:9] == REGION_ROUTE_LOW) | (token_in.address[13:9] == REGION_ROUTE_HIGH);
  assign route_read = (token_in.kind == TOKEN_READ) & route_region;
  assign route_write = (token_in.kind == TOKEN_WRITE) & route_region;

  // search and fill the table
  logic match_found;
  logic [8:0] match_route;
  logic [47:0] match_stamp;
  logic insert_refused;
  logic hit_e5;

  route_table u_route_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_request(event_hit),
    .match_destination(token_in.entry),
    .match_found(match_found),
    .match_route(match_route),
    .match_stamp(match_stamp),
    .insert_valid(insert_valid),
    .insert_route(insert_route),
    .insert_destination(insert_destination),
    .insert_stamp(insert_stamp),
    .insert_refused(insert_refused),
    .sweep_go(sweep_enable & ~hit_e5),
    .time_now(time_now),
    .route_timeout(route_timeout),
    .lost_record_valid(lost_record_valid),
    .lost_record(lost_record),
    .occupancy(occupancy)
  );

  // register at e4
  logic hit_e4;
  logic found_e4;
  logic read_e4;
  logic write_e4;
  logic [8:0] route_e4;
  logic half_e4;
  logic [47:0] event_stamp_e4;
  logic [47:0] taken_stamp_e4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_e4 <= 1'b0;
      found_e4 <= 1'b0;
      read_e4 <= 1'b0;
      write_e4 <= 1'b0;
    end else begin
      hit_e4 <= event_hit;
      found_e4 <= match_found;
      read_e4 <= route_read;
      write_e4 <= route_write;
    end
  end

  always_ff @(posedge clk) begin
    route_e4 <= match_route | ({9{route_read | route_write}} & token_in.address[8:0]);
    half_e4 <= token_in.address[9];
    event_stamp_e4 <= token_in.stamp;
    taken_stamp_e4 <= match_stamp;
  end

  // subtract the low halves
  logic [23:0] latency_low;
  logic low_carry;

  prefix_adder #(.WIDTH(24)) u_latency (
    .a(event_stamp_e4[23:0]),
    .b(~taken_stamp_e4[23:0]),
    .carry_in(1'b1),
    .sum(latency_low),
    .carry_out(low_carry)
  );

  // test the high halves
  // The upper half of the difference is zero when the high halves are equal, or when they
  // are one apart and the low half borrows. Both tests are carry-free.
  logic [23:0] step_sum;
  logic [23:0] step_carry;
  logic high_equal;
  logic high_step;
  logic latency_over;
  logic [23:0] latency_saturated;

  assign step_sum = event_stamp_e4[47:24] ^ ~taken_stamp_e4[47:24];
  assign step_carry = {event_stamp_e4[46:24] | ~taken_stamp_e4[46:24], 1'b0};
  assign high_equal = (event_stamp_e4[47:24] == taken_stamp_e4[47:24]);
  assign high_step = (step_sum == step_carry);

  // saturate the latency
  assign latency_over = low_carry ? !high_equal : !high_step;
  assign latency_saturated = latency_over ? 24'hFFFFFF : latency_low;

  // pick banks from the live-value table
  logic [511:0] live_bank;
  logic read_request;
  logic read_bank;
  logic write_bank;
  logic [1:0] bank_read;
  logic [1:0] bank_write;

  logic writeback_valid;
  logic writeback_init;
  logic [8:0] writeback_route;
  logic [63:0] writeback_word;

  // The write takes the bank that the read of the same cycle leaves free.
  assign read_request = found_e4 | read_e4;
  assign read_bank = live_bank[route_e4];
  assign write_bank = read_request & ~read_bank;
  assign bank_read[0] = read_request & ~read_bank;
  assign bank_read[1] = read_request & read_bank;
  assign bank_write[0] = writeback_valid & (writeback_init | ~write_bank);
  assign bank_write[1] = writeback_valid & (writeback_init | write_bank);

  // The init sweep clears the table through the write-back, so it needs no reset.
  always_ff @(posedge clk) begin
    if (writeback_valid) begin
      live_bank[writeback_route] <= write_bank;
    end
  end

  // read and write the route banks
  logic [1:0][63:0] bank_data;

  sram_word u_route_bank0 (
    .clk(clk),
    .enable(bank_read[0] | bank_write[0]),
    .write(bank_write[0]),
    .address(bank_read[0] ? route_e4 : writeback_route),
    .write_data(writeback_word),
    .read_data(bank_data[0])
  );

  sram_word u_route_bank1 (
    .clk(clk),
    .enable(bank_read[1] | bank_write[1]),
    .write(bank_write[1]),
    .address(bank_read[1] ? route_e4 : writeback_route),
    .write_data(writeback_word),
    .read_data(bank_data[1])
  );

  // register at e5
  logic found_e5;
  logic read_e5;
  logic write_e5;
  logic [8:0] route_e5;
  logic half_e5;
  logic bank_e5;
  logic over_e5;
  logic [23:0] latency_e5;
  logic [35:0] event_time_e5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_e5 <= 1'b0;
      found_e5 <= 1'b0;
      read_e5 <= 1'b0;
      write_e5 <= 1'b0;
    end else begin
      hit_e5 <= hit_e4;
      found_e5 <= found_e4;
      read_e5 <= read_e4;
      write_e5 <= write_e4;
    end
  end

  always_ff @(posedge clk) begin
    route_e5 <= route_e4;
    half_e5 <= half_e4;
    bank_e5 <= read_bank;
    over_e5 <= latency_over;
    latency_e5 <= latency_saturated;
    event_time_e5 <= event_stamp_e4[35:0];
  end

  // select forwarding, youngest first
  logic found_e6;
  logic read_e6;
  logic write_e6;
  logic [8:0] route_e6;
  logic writeback_older_valid;
  logic [8:0] writeback_older_route;
  logic [2:0] forward;

  assign forward[0] = (found_e6 | write_e6) & (route_e6 == route_e5);
  assign forward[1] = ~forward[0] & writeback_valid & (writeback_route == route_e5);
  assign forward[2] = ~forward[0] & ~forward[1] & writeback_older_valid & (writeback_older_route == route_e5);

  // register at e6
  logic half_e6;
  logic bank_e6;
  logic over_e6;
  logic [23:0] latency_e6;
  logic [35:0] event_time_e6;
  logic [2:0] forward_e6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_e6 <= 1'b0;
      read_e6 <= 1'b0;
      write_e6 <= 1'b0;
    end else begin
      found_e6 <= found_e5;
      read_e6 <= read_e5;
      write_e6 <= write_e5;
    end
  end

  always_ff @(posedge clk) begin
    route_e6 <= route_e5;
    half_e6 <= half_e5;
    bank_e6 <= bank_e5;
    over_e6 <= over_e5;
    latency_e6 <= latency_e5;
    event_time_e6 <= event_time_e5;
    forward_e6 <= forward;
  end

  // take the current route word
  logic [63:0] writeback_older_word;
  logic [63:0] writeback_oldest_word;
  logic [63:0] stored_word;
  logic [15:0] stored_count;
  logic [23:0] stored_maximum;
  logic [23:0] stored_minimum;

  always_comb begin
    if (forward_e6[0]) begin
      stored_word = writeback_word;
    end else if (forward_e6[1]) begin
      stored_word = writeback_older_word;
    end else if (forward_e6[2]) begin
      stored_word = writeback_oldest_word;
    end else begin
      stored_word = bank_data[bank_e6];
    end
  end

  assign stored_count = stored_word[63:48];
  assign stored_maximum = stored_word[47:24];
  assign stored_minimum = stored_word[23:0];

  // update count and extremes
  // A latency beyond 24 bits is a new maximum even when the stored maximum is saturated.
  logic new_maximum;
  logic [15:0] updated_count;
  logic [23:0] updated_maximum;
  logic [23:0] updated_minimum;
  logic [15:0] record_value;

  assign new_maximum = over_e6 | (latency_e6 > stored_maximum);
  assign updated_count = (stored_count == 16'hFFFF) ? stored_count : stored_count + 16'd1;
  assign updated_maximum = new_maximum ? latency_e6 : stored_maximum;
  assign updated_minimum = (latency_e6 < stored_minimum) ? latency_e6 : stored_minimum;
  assign record_value = latency_e6[23] ? 16'hFFFF : latency_e6[22:7];

  // keep the write-back and two copies

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_init <= 1'b0;
      writeback_older_valid <= 1'b0;
    end else begin
      writeback_valid <= init_active | found_e6 | write_e6;
      writeback_init <= init_active;
      writeback_older_valid <= writeback_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      writeback_route <= init_index;
    end else begin
      writeback_route <= route_e6;
    end
    if (init_active || write_e6) begin
      writeback_word <= ROUTE_INIT;
    end else begin
      writeback_word <= {updated_count, updated_maximum, updated_minimum};
    end
    writeback_older_route <= writeback_route;
    writeback_older_word <= writeback_word;
    writeback_oldest_word <= writeback_older_word;
  end

  // register records and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maximum_record_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      maximum_record_valid <= found_e6 & new_maximum;
      read_valid <= read_e6;
    end
  end

  always_ff @(posedge clk) begin
    maximum_record <= {RECORD_ROUTE_MAXIMUM, route_e6, record_value, event_time_e6};
    read_data <= half_e6 ? stored_word[63:32] : stored_word[31:0];
  end

  // count refused inserts
  // A clear in the cycle of a refusal leaves the count at one and makes the record.
  logic full_first;

  assign full_first = insert_refused & (table_full_clear | (table_full_count == 32'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_full_count <= '0;
      full_record_valid <= 1'b0;
    end else begin
      full_record_valid <= full_first;
      if (table_full_clear) begin
        table_full_count <= {31'd0, insert_refused};
      end else if (insert_refused && table_full_count != 32'hFFFFFFFF) begin
        table_full_count <= table_full_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    full_record <= {RECORD_TABLE_FULL, insert_route, 7'd0, insert_destination, insert_stamp[35:0]};
  end

endmodule
