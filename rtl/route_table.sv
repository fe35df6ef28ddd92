// Route correlator table

module route_table
  import mta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        match_request,
  input  logic [8:0]  match_destination,
  output logic        match_found,
  output logic [8:0]  match_route,
  output logic [47:0] match_stamp,

  input  logic        insert_valid,
  input  logic [8:0]  insert_route,
  input  logic [8:0]  insert_destination,
  input  logic [47:0] insert_stamp,
  output logic        insert_refused,

  input  logic        sweep_go,
  input  logic [47:0] time_now,
  input  logic [31:0] route_timeout,
  output logic        lost_record_valid,
  output logic [63:0] lost_record,

  output logic [4:0]  occupancy
);

  localparam int DEPTH = TABLE_DEPTH;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][8:0] destination;
  logic [DEPTH-1:0][8:0] route;
  logic [DEPTH-1:0][47:0] stamp;

  // insertion order
  logic [DEPTH-1:0][DEPTH-1:0] ahead;

  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] take;
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] insert_slot;
  logic [DEPTH-1:0] retire;
  logic retire_pending;
  logic table_change;
  logic state_clk;

  // compare with every valid destination
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      candidate[index] = match_request & valid[index] & (destination[index] == match_destination);
    end
  end

  // take the oldest match
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      take[index] = candidate[index] & ~|(candidate & ahead[index]);
    end
  end

  always_comb begin
    match_found = |candidate;
    match_route = '0;
    match_stamp = '0;
    for (int index = 0; index < DEPTH; index++) begin
      match_route = match_route | ({9{take[index]}} & route[index]);
      match_stamp = match_stamp | ({48{take[index]}} & stamp[index]);
    end
  end

  // find the lowest free slot
  always_comb begin
    free_slot = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (!valid[index]) begin
        free_slot = '0;
        free_slot[index] = 1'b1;
      end
    end
  end

  assign insert_slot = {DEPTH{insert_valid}} & free_slot;
  assign insert_refused = insert_valid & (&valid);

  // Gate the table state clock on the match request and the pending retirement, not on a taken or
  // retired entry. The take logic is about 20 gates deep and ends at a clock gate clocked ahead of
  // its registers. A request or retirement that changes no entry reloads the same state.
  assign table_change = |insert_slot | match_request | retire_pending;

  clock_gate u_state_gate (
    .clk(clk),
    .enable(table_change),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  // Free a taken entry at e4, so that the event one cycle behind no longer sees it.
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= insert_slot | (valid & ~take & ~retire);
    end
  end

  // store entries and their age
  for (genvar row = 0; row < DEPTH; row++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(insert_slot[row]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      destination[row] <= insert_destination;
      route[row] <= insert_route;
      stamp[row] <= insert_stamp;
    end

    assign ahead[row][row] = 1'b0;

    // A new entry is younger than every other one, so its row clears and its column sets.
    // ahead[i][j] is set when entry j was inserted before entry i.
    for (genvar column = row + 1; column < DEPTH; column++) begin : g_age
      logic older;

      always_ff @(posedge state_clk) begin
        if (insert_slot[column]) begin
          older <= 1'b1;
        end else if (insert_slot[row]) begin
          older <= 1'b0;
        end
      end

      assign ahead[column][row] = older;
      assign ahead[row][column] = ~older;
    end
  end

  // register the timeout bound
  // The bound serves the next cycle, whose time is one higher, so G - 1 is subtracted here.
  logic [48:0] threshold;

  always_ff @(posedge clk) begin
    threshold <= {1'b0, time_now} - 49'(GUARD_CYCLES - 1) - {17'd0, route_timeout};
  end

  // check the entry at the pointer
  logic [4:0] pointer;
  logic sweep_valid;
  logic [47:0] sweep_stamp;
  logic expired;
  logic [4:0] retire_index;

  assign sweep_valid = valid[pointer];
  assign sweep_stamp = stamp[pointer];
  assign expired = sweep_valid & ~threshold[48] & (sweep_stamp < threshold[47:0]);

  // A pending retirement holds the pointer for one cycle, so the record data stays put.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      retire_pending <= 1'b0;
      retire_index <= '0;
    end else begin
      retire_pending <= sweep_go & ~retire_pending & expired;
      if (sweep_go && !retire_pending) begin
        retire_index <= pointer;
        if (pointer == 5'(DEPTH - 1)) begin
          pointer <= '0;
        end else begin
          pointer <= pointer + 5'd1;
        end
      end
    end
  end

  // capture the route-lost record
  always_ff @(posedge clk) begin
    if (sweep_go && !retire_pending && expired) begin
      lost_record <= {RECORD_ROUTE_LOST, route[pointer], 7'd0, destination[pointer], sweep_stamp[35:0]};
    end
  end

  // retire unless a match takes the entry
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      retire[index] = retire_pending & (retire_index == 5'(index)) & valid[index] & ~take[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_record_valid <= 1'b0;
    end else begin
      lost_record_valid <= |retire;
    end
  end

  // count valid entries
  logic [4:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int index = 0; index < DEPTH; index++) begin
      valid_count = valid_count + 5'(valid[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= valid_count;
    end
  end

endmodule
