// CAN FD receive channel

module can_rx_mutant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tq_tick,
  input  logic        rx,
  input  logic        config_write,
  input  logic [1:0]  config_select,
  input  logic [31:0] config_data,
  output logic [31:0] nominal_value,
  output logic [31:0] data_value,
  output logic [31:0] status_value,
  output logic        header_valid,
  output logic        header_ide,
  output logic [28:0] header_id,
  output logic [3:0]  header_dlc,
  output logic [7:0]  header_age,
  input  logic        header_taken
);

  localparam logic [1:0] SELECT_NOMINAL = 2'd0;
  localparam logic [1:0] SELECT_DATA = 2'd1;
  localparam logic [1:0] SELECT_STATUS = 2'd2;
  localparam logic [23:0] NOMINAL_RESET = 24'h249380;
  localparam logic [23:0] DATA_RESET = 24'h041080;

  logic        channel_clock;
  logic        gated_clk;
  logic        nominal_clk;
  logic        data_clk;
  logic        header_clk;
  logic        tick_clk;
  logic        bit_clk;
  logic        status_clk;
  logic        channel_enable;
  logic [23:0] nominal_timing;
  logic [23:0] data_timing;
  logic [15:0] frame_count;
  logic [7:0]  crc_error_count;
  logic [7:0]  stuff_form_count;
  logic        status_clear;
  logic [15:0] frame_base;
  logic [7:0]  crc_error_base;
  logic [7:0]  stuff_form_base;

  logic        line;
  logic        clear;
  logic        hard_sync_mode;
  logic        data_phase;
  logic        sample_valid;
  logic        sample_value;
  logic        frame_good;
  logic        crc_error;
  logic        stuff_form_error;
  logic        frame_ide;
  logic [28:0] frame_identifier;
  logic [3:0]  frame_dlc;

  // Keep the clock while a header waits, so that its age runs and the merge can take it.
  assign channel_clock = channel_enable | config_write | header_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(channel_clock),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // clock each configuration register only by its own write
  clock_gate u_nominal_gate (
    .clk(clk),
    .enable(config_write & (config_select == SELECT_NOMINAL)),
    .test_enable(scan_en),
    .gated_clk(nominal_clk)
  );

  always_ff @(posedge nominal_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 1'b1;
      nominal_timing <= NOMINAL_RESET;
    end else begin
      channel_enable <= config_data[31];
      nominal_timing <= config_data[23:0];
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(config_write & (config_select == SELECT_DATA)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_timing <= DATA_RESET;
    end else begin
      data_timing <= config_data[23:0];
    end
  end

  assign nominal_value = {channel_enable, 7'd0, nominal_timing};
  assign data_value = {8'd0, data_timing};

  // hold the receive path in the waiting state while disabled
  sync_cell #(.RESET_VALUE(1'b1)) u_sync (
    .clk(gated_clk),
    .rst_n(rst_n),
    .d(rx),
    .q(line)
  );

  assign clear = ~channel_enable;

  // Clock the bit timing on ticks and the decoder on samples. Each enable also takes a
  // clear, which may come with no tick, in the enabling write after the clock stopped.
  // The strobe keeps the tick clock for one more cycle, so that it falls.
  // These gates take the channel gate's enable into their own and run from clk, so that the
  // registers behind them sit one gate below the clock tree, as the other registers of the channel do.
  clock_gate u_tick_gate (
    .clk(clk),
    // wrong version: the clear no longer opens the gate
    .enable(channel_clock & (tq_tick | sample_valid)),
    .test_enable(scan_en),
    .gated_clk(tick_clk)
  );

  clock_gate u_bit_gate (
    .clk(clk),
    .enable(channel_clock & (sample_valid | clear)),
    .test_enable(scan_en),
    .gated_clk(bit_clk)
  );

  can_bit_timing u_bit_timing (
    .clk(tick_clk),
    .rst_n(rst_n),
    .clear(clear),
    .tq_tick(tq_tick),
    .line(line),
    .hard_sync_mode(hard_sync_mode),
    .data_phase(data_phase),
    .nominal_timing(nominal_timing),
    .data_timing(data_timing),
    .sample_valid(sample_valid),
    .sample_value(sample_value)
  );

  can_frame_decoder u_frame_decoder (
    .clk(bit_clk),
    .rst_n(rst_n),
    .clear(clear),
    .bit_valid(sample_valid),
    .bit_value(sample_value),
    .hard_sync_mode(hard_sync_mode),
    .data_phase(data_phase),
    .frame_good(frame_good),
    .crc_error(crc_error),
    .stuff_form_error(stuff_form_error),
    .ide(frame_ide),
    .identifier(frame_identifier),
    .dlc(frame_dlc)
  );

  // count frames and errors, an event in the cycle of a clearing write still counts
  assign status_clear = config_write & (config_select == SELECT_STATUS);
  assign frame_base = status_clear ? 16'd0 : frame_count;
  assign crc_error_base = status_clear ? 8'd0 : crc_error_count;
  assign stuff_form_base = status_clear ? 8'd0 : stuff_form_count;

  // clock the counters on samples and clearing writes
  clock_gate u_status_gate (
    .clk(clk),
    .enable(channel_clock & (sample_valid | status_clear)),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      crc_error_count <= 8'd0;
      stuff_form_count <= 8'd0;
    end else begin
      frame_count <= frame_base + {15'd0, frame_good};
      if (crc_error && crc_error_base != 8'hFF) begin
        crc_error_count <= crc_error_base + 8'd1;
      end else begin
        crc_error_count <= crc_error_base;
      end
      if (stuff_form_error && stuff_form_base != 8'hFF) begin
        stuff_form_count <= stuff_form_base + 8'd1;
      end else begin
        stuff_form_count <= stuff_form_base;
      end
    end
  end

  assign status_value = {stuff_form_count, crc_error_count, frame_count};

  // Hold one header. Its age is 0 in the cycle after the delimiter sample and 1 when it is loaded.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_age <= 8'd0;
    end else if (frame_good) begin
      header_valid <= 1'b1;
      header_age <= 8'd1;
    end else if (header_valid) begin
      header_valid <= ~header_taken;
      if (header_age != 8'hFF) begin
        header_age <= header_age + 8'd1;
      end
    end
  end

  clock_gate u_header_gate (
    .clk(gated_clk),
    .enable(frame_good),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_ide <= 1'b0;
      header_id <= 29'd0;
      header_dlc <= 4'd0;
    end else begin
      header_ide <= frame_ide;
      header_id <= frame_identifier;
      header_dlc <= frame_dlc;
    end
  end

endmodule
