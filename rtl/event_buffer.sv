// Record merge queue, event FIFO and output stage

module event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset,
  input  logic        timing_record_valid,
  input  logic [63:0] timing_record,
  input  logic        maximum_record_valid,
  input  logic [63:0] maximum_record,
  input  logic        full_record_valid,
  input  logic [63:0] full_record,
  input  logic        lost_record_valid,
  input  logic [63:0] lost_record,
  output logic [31:0] lost_records,
  input  logic        lost_clear,
  output logic        event_valid,
  output logic [63:0] event_data,
  input  logic        event_ready
);

  localparam int QUEUE_DEPTH = 4;

  // list records in merge order
  logic [3:0] record_valid;
  logic [63:0] record_data [4];

  assign record_valid = {lost_record_valid, full_record_valid, maximum_record_valid, timing_record_valid};
  assign record_data[0] = timing_record;
  assign record_data[1] = maximum_record;
  assign record_data[2] = full_record;
  assign record_data[3] = lost_record;

  // hold the merge queue
  logic [63:0] queue [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic drain;

  // rank this cycle's records
  logic [1:0] rank [4];
  logic [2:0] limit;
  logic [3:0] accept;
  logic [2:0] accepted;
  logic [2:0] dropped;

  always_comb begin
    rank[0] = 2'd0;
    for (int index = 1; index < 4; index++) begin
      rank[index] = rank[index - 1] + 2'(record_valid[index - 1]);
    end
  end

  // Take at most three records a cycle and only as many as the queue can hold.
  always_comb begin
    limit = 3'(QUEUE_DEPTH) - queue_count + 3'(drain);
    if (limit > 3'd3) begin
      limit = 3'd3;
    end
    accepted = '0;
    dropped = '0;
    for (int index = 0; index < 4; index++) begin
      accept[index] = record_valid[index] & ({1'b0, rank[index]} < limit);
      accepted = accepted + 3'(accept[index]);
      dropped = dropped + 3'(record_valid[index] & !accept[index]);
    end
  end

  // write accepted records behind the tail
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      for (int index = 0; index < 4; index++) begin
        if (accept[index] && queue_write + rank[index] == 2'(slot)) begin
          queue[slot] <= record_data[index];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count - 3'(drain) + accepted;
      queue_write <= queue_write + accepted[1:0];
      queue_read <= queue_read + 2'(drain);
    end
  end

  // count dropped records
  // Count drops one cycle late to keep the queue's full test off the adder.
  logic [2:0] dropped_late;
  logic [32:0] lost_sum;

  assign lost_sum = {1'b0, lost_records} + {30'd0, dropped_late};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_late <= '0;
    end else begin
      dropped_late <= dropped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_records <= '0;
    end else if (lost_clear) begin
      lost_records <= {29'd0, dropped_late};
    end else if (lost_sum[32]) begin
      lost_records <= 32'hFFFFFFFF;
    end else begin
      lost_records <= lost_sum[31:0];
    end
  end

  // advance the FIFO pointers
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic fifo_full;
  logic fifo_empty;
  logic read_go;

  assign fifo_full = (write_pointer[10] != read_pointer[10]) & (write_pointer[9:0] == read_pointer[9:0]);
  assign fifo_empty = (write_pointer == read_pointer);
  assign drain = (queue_count != 3'd0) & ~fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 11'(drain);
      read_pointer <= read_pointer + 11'(read_go);
    end
  end

  // keep even words in bank 0 and odd words in bank 1
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [1:0][63:0] bank_data;

  assign bank_write[0] = drain & ~write_pointer[0];
  assign bank_write[1] = drain & write_pointer[0];
  assign bank_read[0] = read_go & ~read_pointer[0];
  assign bank_read[1] = read_go & read_pointer[0];

  sram_word u_event_bank0 (
    .clk(clk),
    .enable(bank_write[0] | bank_read[0]),
    .write(bank_write[0]),
    .address(bank_write[0] ? write_pointer[9:1] : read_pointer[9:1]),
    .write_data(queue[queue_read]),
    .read_data(bank_data[0])
  );

  sram_word u_event_bank1 (
    .clk(clk),
    .enable(bank_write[1] | bank_read[1]),
    .write(bank_write[1]),
    .address(bank_write[1] ? write_pointer[9:1] : read_pointer[9:1]),
    .write_data(queue[queue_read]),
    .read_data(bank_data[1])
  );

  // track reads in flight
  logic [1:0] issued;
  logic [1:0] issued_bank;
  logic arriving;
  logic [63:0] arriving_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      issued_bank <= '0;
    end else begin
      issued <= {issued[0], read_go};
      issued_bank <= {issued_bank[0], read_pointer[0]};
    end
  end

  assign arriving = issued[1];
  assign arriving_data = bank_data[issued_bank[1]];

  // shift the output stage and prefetch
  logic [1:0] prefetch_valid;
  logic [63:0] prefetch [2];
  logic pop;
  logic [1:0] held;
  logic [1:0] in_flight;
  logic shifted_valid [3];
  logic [63:0] shifted [3];

  assign pop = event_valid & event_ready;
  assign held = 2'(event_valid) + 2'(prefetch_valid[0]) + 2'(prefetch_valid[1]);
  assign in_flight = 2'(issued[0]) + 2'(issued[1]);

  // A read may start only when every word in flight has a place, counting the word leaving now.
  // The write keeps its bank, so a read that would share it waits a cycle.
  assign read_go = ~fifo_empty & ({1'b0, held} + {1'b0, in_flight} < 3'd3 + 3'(pop)) & ~(drain & (write_pointer[0] == read_pointer[0]));

  always_comb begin
    if (pop) begin
      shifted_valid[0] = prefetch_valid[0];
      shifted_valid[1] = prefetch_valid[1];
      shifted_valid[2] = 1'b0;
      shifted[0] = prefetch[0];
      shifted[1] = prefetch[1];
    end else begin
      shifted_valid[0] = event_valid;
      shifted_valid[1] = prefetch_valid[0];
      shifted_valid[2] = prefetch_valid[1];
      shifted[0] = event_data;
      shifted[1] = prefetch[0];
    end
    shifted[2] = prefetch[1];
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      event_valid <= 1'b0;
      event_data <= '0;
      prefetch_valid <= '0;
    end else begin
      event_valid <= shifted_valid[0] | arriving;
      event_data <= shifted_valid[0] ? shifted[0] : arriving_data;
      prefetch_valid[0] <= shifted_valid[1] | (arriving & shifted_valid[0]);
      prefetch_valid[1] <= shifted_valid[2] | (arriving & shifted_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    prefetch[0] <= shifted_valid[1] ? shifted[1] : arriving_data;
    prefetch[1] <= shifted_valid[2] ? shifted[2] : arriving_data;
  end

endmodule
