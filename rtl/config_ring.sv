// Configuration ring station

module config_ring
  import mta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] acknowledge_data
);

  localparam logic [3:0] STATION = 4'd5;

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_FETCH = 2'd3;

  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_BUSY = 3'd2;
  localparam logic [2:0] STATUS_NOT_READY = 3'd3;
  localparam logic [2:0] STATUS_ABORTED = 3'd4;
  localparam logic [2:0] STATUS_BAD = 3'd5;

  // synchronize the crossing
  logic acknowledge_seen;
  logic core_ready_seen;

  // Start with the acknowledge seen high, so that after a ring reset no
  // request is raised before a low acknowledge has come through.
  sync_cell #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ready),
    .q(core_ready_seen)
  );

  // classify the byte
  logic start_byte;
  logic message_byte;
  logic [3:0] position;

  assign start_byte = ring_in_valid & ring_in_data[7];
  assign message_byte = ring_in_valid & ~ring_in_data[7] & (position != 4'd0);

  // follow the message
  logic addressed;
  logic [1:0] command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 4'd0;
      addressed <= 1'b0;
      command <= 2'd0;
    end else if (start_byte) begin
      position <= 4'd1;
      addressed <= (ring_in_data[3:0] == STATION) & (ring_in_data[6:4] != 3'd0) & (ring_in_data[6:4] <= 3'd3);
      command <= ring_in_data[5:4];
    end else if (message_byte) begin
      if (position == 4'd8) begin
        position <= 4'd0;
      end else begin
        position <= position + 4'd1;
      end
    end
  end

  // track the handshake
  logic handshake_idle;
  logic captured;
  logic accept;

  assign handshake_idle = ~request & ~acknowledge_seen;

  // Load the address and data bytes straight into the request register.
  // The core copies it only while the request is up, so it may change only
  // while the handshake is idle, from the first address byte on.
  logic capture_byte;

  assign capture_byte = message_byte & addressed & captured & handshake_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else if (message_byte & (position == 4'd1)) begin
      captured <= addressed & handshake_idle;
    end else if (!handshake_idle) begin
      captured <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (message_byte & addressed & handshake_idle & (position == 4'd1)) begin
      request_address[13:7] <= ring_in_data[6:0];
    end
    if (capture_byte & (position == 4'd2)) begin
      request_address[6:0] <= ring_in_data[6:0];
    end
    if (capture_byte & (position == 4'd3)) begin
      request_data[31:25] <= ring_in_data[6:0];
    end
    if (capture_byte & (position == 4'd4)) begin
      request_data[24:18] <= ring_in_data[6:0];
    end
    if (capture_byte & (position == 4'd5)) begin
      request_data[17:11] <= ring_in_data[6:0];
    end
    if (capture_byte & (position == 4'd6)) begin
      request_data[10:4] <= ring_in_data[6:0];
    end
    if (capture_byte & (position == 4'd7)) begin
      request_data[3:0] <= ring_in_data[3:0];
    end
    if (accept) begin
      request_write <= (command == COMMAND_WRITE);
    end
  end

  // decode the address
  logic entry_region;
  logic arrival_region;
  logic map_region;
  logic global_writable;
  logic global_read_only;
  logic can_region;
  logic address_bad;

  assign entry_region = (request_address[13:12] == 2'b00);
  assign arrival_region = (request_address[13:9] == REGION_ARRIVAL);
  assign map_region = (request_address[13:10] == 4'b0100);
  assign global_writable = (request_address[13:4] == ADDRESS_CONTROL[13:4]) & (request_address[3:0] <= ADDRESS_MAP_KEY[3:0]);
  assign global_read_only = (request_address[13:4] == ADDRESS_CONTROL[13:4]) & (request_address[3:0] >= ADDRESS_TIME_LOW[3:0]) & (request_address[3:0] <= ADDRESS_STATUS[3:0]);
  assign can_region = (request_address[13:6] == ADDRESS_CAN_NOMINAL[13:6]) & (request_address[5:4] != 2'b11);

  always_comb begin
    if (command == COMMAND_WRITE) begin
      address_bad = ~((entry_region & ~arrival_region) | map_region | global_writable | can_region);
    end else begin
      address_bad = ~(entry_region | map_region | global_writable | global_read_only | can_region);
    end
  end

  // Decide a fetch at byte 3. A fetch is held off while a write is in
  // flight too, because the host takes any answer other than BUSY as the
  // end of its last write.
  logic fetch_message;
  logic fetch_done;
  logic fetch_busy;
  logic read_full;
  logic [31:0] read_buffer;

  assign fetch_message = addressed & (command == COMMAND_FETCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_done <= 1'b0;
      fetch_busy <= 1'b0;
    end else if (message_byte & (position == 4'd3)) begin
      fetch_done <= read_full & handshake_idle;
      fetch_busy <= ~handshake_idle;
    end
  end

  // answer at byte 8
  logic status_byte;
  logic aborted;
  logic [2:0] status;

  assign status_byte = message_byte & addressed & (position == 4'd8);

  always_comb begin
    accept = 1'b0;
    if (aborted) begin
      status = STATUS_ABORTED;
    end else if (!core_ready_seen) begin
      status = STATUS_NOT_READY;
    end else if (command == COMMAND_FETCH) begin
      if (fetch_done) begin
        status = STATUS_DONE;
      end else if (fetch_busy) begin
        status = STATUS_BUSY;
      end else begin
        status = STATUS_BAD;
      end
    end else if (!(captured & handshake_idle)) begin
      status = STATUS_BUSY;
    end else if (address_bad) begin
      status = STATUS_BAD;
    end else begin
      status = STATUS_DONE;
      accept = status_byte;
    end
  end

  // raise and drop the request
  logic request_lost;
  logic request_answered;

  assign request_answered = request & acknowledge_seen;
  assign request_lost = request & ~acknowledge_seen & ~core_ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (request_answered | request_lost) begin
        request <= 1'b0;
      end

      if (request_lost) begin
        aborted <= 1'b1;
      end else if (status_byte) begin
        aborted <= 1'b0;
      end
    end
  end

  // keep the read data
  logic fetch_taken;
  logic read_answered;

  assign fetch_taken = status_byte & fetch_message & (status == STATUS_DONE);
  assign read_answered = request_answered & ~request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_full <= 1'b0;
    end else if (accept & (command == COMMAND_READ)) begin
      read_full <= 1'b0;
    end else if (read_answered) begin
      read_full <= 1'b1;
    end else if (fetch_taken) begin
      read_full <= 1'b0;
    end
  end

  // The core holds its read data while the acknowledge is high.
  always_ff @(posedge clk) begin
    if (read_answered) begin
      read_buffer <= acknowledge_data;
    end
  end

  // fill the outgoing byte
  logic fetch_fill;
  logic [7:0] out_byte;

  assign fetch_fill = (position == 4'd3) ? (read_full & handshake_idle) : fetch_done;

  always_comb begin
    out_byte = ring_in_data;
    if (message_byte & fetch_message & fetch_fill) begin
      case (position)
        4'd3: out_byte = {1'b0, read_buffer[31:25]};
        4'd4: out_byte = {1'b0, read_buffer[24:18]};
        4'd5: out_byte = {1'b0, read_buffer[17:11]};
        4'd6: out_byte = {1'b0, read_buffer[10:4]};
        4'd7: out_byte = {4'd0, read_buffer[3:0]};
        default: out_byte = ring_in_data;
      endcase
    end
    if (status_byte) begin
      out_byte = {5'd0, status};
    end
  end

  // register the port stage
  always_ff @(posedge clk) begin
    if (port_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_byte;
    end
  end

endmodule
