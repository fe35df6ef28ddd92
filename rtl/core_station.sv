// Core side of the configuration ring

module core_station
  import mta_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request,
  input  logic              request_write,
  input  logic [13:0]       request_address,
  input  logic [31:0]       request_data,
  output logic              acknowledge,
  output logic              core_ready,
  output logic [31:0]       acknowledge_data,

  input  logic [47:0]       time_now,
  output logic              init_active,
  output logic [8:0]        init_index,

  output logic              config_valid,
  output logic              config_write,
  output logic [13:0]       config_address,
  output logic [31:0]       config_data,
  input  logic              config_taken,

  input  logic              map_read_valid,
  input  logic [47:0]       map_read_word,
  input  logic              timing_read_valid,
  input  logic [31:0]       timing_read_data,
  input  logic              route_read_valid,
  input  logic [31:0]       route_read_data,

  input  logic              map_miss,
  input  logic [31:0]       table_full_count,
  output logic              table_full_clear,
  input  logic [31:0]       lost_records,
  output logic              lost_clear,
  input  logic [4:0]        table_occupancy,

  output logic              scan_enable,
  output logic              sweep_enable,
  output logic [31:0]       route_timeout,
  output logic [28:0]       map_key,

  output logic [15:0]       can_config_write,
  output logic [1:0]        can_config_select,
  output logic [31:0]       can_config_data,
  input  logic [15:0][31:0] can_nominal_value,
  input  logic [15:0][31:0] can_data_value,
  input  logic [15:0][31:0] can_status_value
);

  localparam logic [31:0] ROUTE_TIMEOUT_RESET = 32'd120000;
  localparam logic [31:0] CAN_NOMINAL_FIELDS = 32'h80FF_FFFF;
  localparam logic [31:0] CAN_DATA_FIELDS = 32'h00FF_FFFF;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_GATHER,
    STATE_EXECUTE,
    STATE_TOKEN,
    STATE_LAND,
    STATE_READ,
    STATE_HOLD
  } state_t;

  state_t state;

  // count the init sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= 9'd0;
    end else if (init_active) begin
      init_index <= init_index + 9'd1;
      if (init_index == 9'd511) begin
        init_active <= 1'b0;
      end
    end
  end

  // report ready once the sweep is over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~init_active;
    end
  end

  // synchronize the request
  logic request_seen;
  logic armed;
  logic take;

  // Start with the request seen high, so that only a low that has come
  // through both stages arms the station after a core reset.
  sync_cell #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  assign take = (state == STATE_IDLE) & request_seen & armed & core_ready;

  // Arm only after the request has been seen low, so that a request left
  // up across a core reset is never taken. A request that falls before it
  // is answered (ring reset) re-arms too, and its access ends unanswered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (take) begin
      armed <= 1'b0;
    end
  end

  // copy the ring request
  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    config_write <= request_write;
    config_address <= request_address;
    config_data <= request_data;
  end

  assign can_config_select = config_address[5:4];
  assign can_config_data = config_data;

  // decode the address
  logic pipeline_access;
  logic global_access;
  logic time_low_read;

  assign pipeline_access = ~config_address[13] & (~config_address[12] | (config_address[11:10] == 2'b00));
  assign global_access = (config_address[13:4] == ADDRESS_CONTROL[13:4]);
  assign time_low_read = ~config_write & (config_address == ADDRESS_TIME_LOW);

  logic execute_write;

  assign execute_write = (state == STATE_EXECUTE) & config_write;

  // sequence the access
  logic [2:0] land_count;
  logic finish;

  always_comb begin
    finish = 1'b0;
    case (state)
      STATE_EXECUTE: finish = ~pipeline_access & ~time_low_read;
      STATE_TOKEN: finish = config_taken & time_low_read;
      STATE_LAND: finish = (land_count == 3'd0);
      STATE_READ: finish = map_read_valid | timing_read_valid | route_read_valid;
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      config_valid <= 1'b0;
      acknowledge <= 1'b0;
      land_count <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          state <= STATE_GATHER;
        end

        STATE_GATHER: begin
          state <= STATE_EXECUTE;
        end

        STATE_EXECUTE: begin
          if (!finish) begin
            config_valid <= 1'b1;
            state <= STATE_TOKEN;
          end
        end

        STATE_TOKEN: begin
          if (config_taken) begin
            config_valid <= 1'b0;
            land_count <= 3'd7;
            if (config_write) begin
              state <= STATE_LAND;
            end else begin
              state <= STATE_READ;
            end
          end
        end

        STATE_LAND: begin
          land_count <= land_count - 3'd1;
        end

        STATE_HOLD: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
        end
      endcase

      // answer only a request that is still up
      if (finish & ~armed) begin
        acknowledge <= 1'b1;
        state <= STATE_HOLD;
      end else if (finish) begin
        state <= STATE_IDLE;
      end
    end
  end

  // select a global register
  logic [15:0] time_high;
  logic [31:0] map_misses;
  logic [31:0] global_read_data;

  always_comb begin
    case (config_address[3:0])
      ADDRESS_CONTROL[3:0]: global_read_data = {30'd0, sweep_enable, scan_enable};
      ADDRESS_ROUTE_TIMEOUT[3:0]: global_read_data = route_timeout;
      ADDRESS_MAP_MISSES[3:0]: global_read_data = map_misses;
      ADDRESS_TABLE_FULL[3:0]: global_read_data = table_full_count;
      ADDRESS_LOST_RECORDS[3:0]: global_read_data = lost_records;
      ADDRESS_MAP_KEY[3:0]: global_read_data = {3'd0, map_key};
      ADDRESS_TIME_HIGH[3:0]: global_read_data = {16'd0, time_high};
      ADDRESS_STATUS[3:0]: global_read_data = {19'd0, table_occupancy, 7'd0, ~init_active};
      default: global_read_data = 32'd0;
    endcase
  end

  // Decode the CAN register one cycle ahead, so that the wide read mux
  // starts from one-hot selects instead of the address bits.
  logic [15:0] channel_select;
  logic [2:0] bank_select;
  logic can_access;
  logic [31:0] can_read_data;

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      for (int channel = 0; channel < 16; channel++) begin
        channel_select[channel] <= (config_address[3:0] == channel[3:0]);
      end
      for (int bank = 0; bank < 3; bank++) begin
        bank_select[bank] <= (config_address[13:6] == ADDRESS_CAN_NOMINAL[13:6]) & (config_address[5:4] == bank[1:0]);
      end
    end
  end

  assign can_access = |bank_select;

  // Gather the CAN register in two steps: each group of four channels is
  // selected into a register of its own in the gather cycle, and the four
  // groups are joined in the execute cycle. The receivers sit far apart,
  // and the group registers split the long read wires in two.
  logic [3:0][31:0] can_group_data;

  always_ff @(posedge clk) begin
    if (state == STATE_GATHER) begin
      for (int group = 0; group < 4; group++) begin
        can_group_data[group] <= 32'd0;
        for (int member = 0; member < 4; member++) begin
          if (channel_select[4 * group + member] & bank_select[0]) begin
            can_group_data[group] <= can_nominal_value[4 * group + member] & CAN_NOMINAL_FIELDS;
          end
          if (channel_select[4 * group + member] & bank_select[1]) begin
            can_group_data[group] <= can_data_value[4 * group + member] & CAN_DATA_FIELDS;
          end
          if (channel_select[4 * group + member] & bank_select[2]) begin
            can_group_data[group] <= can_status_value[4 * group + member];
          end
        end
      end
    end
  end

  assign can_read_data = can_group_data[0] | can_group_data[1] | can_group_data[2] | can_group_data[3];

  // capture the read data
  logic [31:0] map_read_fields;

  assign map_read_fields = {map_read_word[44], map_read_word[38], 9'd0, map_read_word[43:39], 7'd0, map_read_word[8:0]};

  always_ff @(posedge clk) begin
    if ((state == STATE_EXECUTE) & ~config_write) begin
      if (global_access) begin
        acknowledge_data <= global_read_data;
      end else if (can_access) begin
        acknowledge_data <= can_read_data;
      end else begin
        acknowledge_data <= 32'd0;
      end
    end else if ((state == STATE_TOKEN) & finish) begin
      acknowledge_data <= time_now[31:0];
    end else if (state == STATE_READ) begin
      if (map_read_valid) begin
        acknowledge_data <= map_read_fields;
      end else if (timing_read_valid) begin
        acknowledge_data <= timing_read_data;
      end else if (route_read_valid) begin
        acknowledge_data <= route_read_data;
      end
    end
  end

  // The TIME_LOW read goes through a slot like a pipeline access, so that
  // it returns the slot time. Nothing in the pipeline answers its token.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= 16'd0;
    end else if ((state == STATE_TOKEN) & finish) begin
      time_high <= time_now[47:32];
    end
  end

  // write the configuration registers
  logic control_write;
  logic timeout_write;
  logic key_write;
  logic key_read;
  logic register_clk;

  assign control_write = execute_write & (config_address == ADDRESS_CONTROL);
  assign timeout_write = execute_write & (config_address == ADDRESS_ROUTE_TIMEOUT);
  assign key_write = execute_write & (config_address == ADDRESS_MAP_KEY);
  assign key_read = (state == STATE_READ) & map_read_valid;

  clock_gate u_register_gate (
    .clk(clk),
    .enable(control_write | timeout_write | key_write | key_read),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_enable <= 1'b1;
      sweep_enable <= 1'b1;
      route_timeout <= ROUTE_TIMEOUT_RESET;
      map_key <= 29'd0;
    end else begin
      if (control_write) begin
        scan_enable <= config_data[0];
        sweep_enable <= config_data[1];
      end
      if (timeout_write) begin
        route_timeout <= config_data;
      end
      if (key_write) begin
        map_key <= config_data[28:0];
      end else if (key_read) begin
        map_key <= map_read_word[37:9];
      end
    end
  end

  // count map misses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_misses <= 32'd0;
    end else if (execute_write & (config_address == ADDRESS_MAP_MISSES)) begin
      map_misses <= 32'd0;
    end else if (map_miss & (map_misses != 32'hFFFF_FFFF)) begin
      map_misses <= map_misses + 32'd1;
    end
  end

  // pulse the clear and write strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_full_clear <= 1'b0;
      lost_clear <= 1'b0;
      can_config_write <= 16'd0;
    end else begin
      table_full_clear <= execute_write & (config_address == ADDRESS_TABLE_FULL);
      lost_clear <= execute_write & (config_address == ADDRESS_LOST_RECORDS);
      for (int channel = 0; channel < 16; channel++) begin
        can_config_write[channel] <= execute_write & can_access & channel_select[channel];
      end
    end
  end

endmodule
