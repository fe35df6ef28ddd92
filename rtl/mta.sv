// Message timing analyzer

module mta
  import mta_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic [15:0] can_rx,

  input  logic        pdu_valid,
  input  logic [63:0] pdu_data,
  output logic        pdu_ready,

  output logic        event_valid,
  output logic [63:0] event_data,
  input  logic        event_ready,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_port_reset;
  logic core_reset_n;
  logic ring_port_reset;
  logic ring_reset_n;

  reset_ctrl u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .port_reset(core_port_reset),
    .logic_reset_n(core_reset_n)
  );

  reset_ctrl u_ring_reset (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .test_mode(test_mode),
    .port_reset(ring_port_reset),
    .logic_reset_n(ring_reset_n)
  );

  // The flow stitches the chains and drives these.
  assign scan_out = 16'd0;

  // time base copies
  logic [47:0] time_can;
  logic [47:0] time_event;
  logic [47:0] time_route;
  logic [47:0] time_station;
  logic tq_tick;

  time_base u_time_base (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .time_can(time_can),
    .time_event(time_event),
    .time_route(time_route),
    .time_station(time_station),
    .tq_tick(tq_tick)
  );

  // configuration from the core station
  logic [15:0] can_config_write;
  logic [1:0] can_config_select;
  logic [31:0] can_config_data;
  logic [15:0][31:0] can_nominal_value;
  logic [15:0][31:0] can_data_value;
  logic [15:0][31:0] can_status_value;
  logic scan_enable;
  logic sweep_enable;
  logic [31:0] route_timeout;
  logic [28:0] map_key;
  logic init_active;
  logic [8:0] init_index;

  // CAN channels
  logic [15:0] channel_valid;
  logic [15:0] channel_ide;
  logic [15:0][28:0] channel_id;
  logic [15:0][3:0] channel_dlc;
  logic [15:0][7:0] channel_age;
  logic [15:0] channel_taken;

  for (genvar channel = 0; channel < 16; channel++) begin : g_can
    can_rx u_can_rx (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .tq_tick(tq_tick),
      .rx(can_rx[channel]),
      .config_write(can_config_write[channel]),
      .config_select(can_config_select),
      .config_data(can_config_data),
      .nominal_value(can_nominal_value[channel]),
      .data_value(can_data_value[channel]),
      .status_value(can_status_value[channel]),
      .header_valid(channel_valid[channel]),
      .header_ide(channel_ide[channel]),
      .header_id(channel_id[channel]),
      .header_dlc(channel_dlc[channel]),
      .header_age(channel_age[channel]),
      .header_taken(channel_taken[channel])
    );
  end

  logic can_valid;
  header_t can_header;
  logic can_ready;

  can_merge u_can_merge (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .channel_valid(channel_valid),
    .channel_ide(channel_ide),
    .channel_id(channel_id),
    .channel_dlc(channel_dlc),
    .channel_age(channel_age),
    .channel_taken(channel_taken),
    .time_now(time_can),
    .can_valid(can_valid),
    .can_header(can_header),
    .can_ready(can_ready)
  );

  // PDU link
  logic pdu_event_valid;
  header_t pdu_event;
  logic pdu_event_ready;

  pdu_input u_pdu_input (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .port_reset(core_port_reset),
    .init_active(init_active),
    .pdu_valid(pdu_valid),
    .pdu_data(pdu_data),
    .pdu_ready(pdu_ready),
    .time_now(time_event),
    .event_valid(pdu_event_valid),
    .event_header(pdu_event),
    .event_ready(pdu_event_ready)
  );

  // slots and deadline scan
  logic slot;
  logic [8:0] scan_entry;
  logic scan_taken;

  deadline_scan u_deadline_scan (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .init_active(init_active),
    .scan_taken(scan_taken),
    .slot(slot),
    .scan_entry(scan_entry)
  );

  // arbiter
  logic config_valid;
  logic config_write;
  logic [13:0] config_address;
  logic [31:0] config_data;
  logic config_taken;
  token_t token_e0;

  event_arbiter u_event_arbiter (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .init_active(init_active),
    .time_now(time_event),
    .can_valid(can_valid),
    .can_header(can_header),
    .can_ready(can_ready),
    .pdu_valid(pdu_event_valid),
    .pdu_header(pdu_event),
    .pdu_ready(pdu_event_ready),
    .slot(slot),
    .scan_enable(scan_enable),
    .scan_entry(scan_entry),
    .scan_taken(scan_taken),
    .config_valid(config_valid),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .config_taken(config_taken),
    .token(token_e0)
  );

  // map
  entry_token_t token_e3;
  logic map_miss;
  logic map_read_valid;
  logic [47:0] map_read_word;

  id_map u_id_map (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .init_active(init_active),
    .init_index(init_index),
    .map_key(map_key),
    .token_in(token_e0),
    .token_out(token_e3),
    .miss(map_miss),
    .read_valid(map_read_valid),
    .read_word(map_read_word)
  );

  // entry state
  logic timing_record_valid;
  logic [63:0] timing_record;
  logic insert_valid;
  logic [8:0] insert_route;
  logic [8:0] insert_destination;
  logic [47:0] insert_stamp;
  logic timing_read_valid;
  logic [31:0] timing_read_data;

  timing_unit u_timing_unit (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .init_active(init_active),
    .init_index(init_index),
    .token_in(token_e3),
    .record_valid(timing_record_valid),
    .record(timing_record),
    .insert_valid(insert_valid),
    .insert_route(insert_route),
    .insert_destination(insert_destination),
    .insert_stamp(insert_stamp),
    .read_valid(timing_read_valid),
    .read_data(timing_read_data)
  );

  // correlator
  logic maximum_record_valid;
  logic [63:0] maximum_record;
  logic full_record_valid;
  logic [63:0] full_record;
  logic lost_record_valid;
  logic [63:0] lost_record;
  logic [31:0] table_full_count;
  logic table_full_clear;
  logic [4:0] table_occupancy;
  logic route_read_valid;
  logic [31:0] route_read_data;

  route_correlator u_route_correlator (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_index(init_index),
    .sweep_enable(sweep_enable),
    .route_timeout(route_timeout),
    .time_now(time_route),
    .token_in(token_e3),
    .insert_valid(insert_valid),
    .insert_route(insert_route),
    .insert_destination(insert_destination),
    .insert_stamp(insert_stamp),
    .maximum_record_valid(maximum_record_valid),
    .maximum_record(maximum_record),
    .full_record_valid(full_record_valid),
    .full_record(full_record),
    .lost_record_valid(lost_record_valid),
    .lost_record(lost_record),
    .table_full_count(table_full_count),
    .table_full_clear(table_full_clear),
    .occupancy(table_occupancy),
    .read_valid(route_read_valid),
    .read_data(route_read_data)
  );

  // records out
  logic [31:0] lost_records;
  logic lost_clear;

  event_buffer u_event_buffer (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .port_reset(core_port_reset),
    .timing_record_valid(timing_record_valid),
    .timing_record(timing_record),
    .maximum_record_valid(maximum_record_valid),
    .maximum_record(maximum_record),
    .full_record_valid(full_record_valid),
    .full_record(full_record),
    .lost_record_valid(lost_record_valid),
    .lost_record(lost_record),
    .lost_records(lost_records),
    .lost_clear(lost_clear),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_ready(event_ready)
  );

  // configuration ring
  logic request;
  logic request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic core_ready;
  logic [31:0] acknowledge_data;

  config_ring u_config_ring (
    .clk(clk_ring),
    .rst_n(ring_reset_n),
    .port_reset(ring_port_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .core_ready(core_ready),
    .acknowledge_data(acknowledge_data)
  );

  core_station u_core_station (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .core_ready(core_ready),
    .acknowledge_data(acknowledge_data),
    .time_now(time_station),
    .init_active(init_active),
    .init_index(init_index),
    .config_valid(config_valid),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .config_taken(config_taken),
    .map_read_valid(map_read_valid),
    .map_read_word(map_read_word),
    .timing_read_valid(timing_read_valid),
    .timing_read_data(timing_read_data),
    .route_read_valid(route_read_valid),
    .route_read_data(route_read_data),
    .map_miss(map_miss),
    .table_full_count(table_full_count),
    .table_full_clear(table_full_clear),
    .lost_records(lost_records),
    .lost_clear(lost_clear),
    .table_occupancy(table_occupancy),
    .scan_enable(scan_enable),
    .sweep_enable(sweep_enable),
    .route_timeout(route_timeout),
    .map_key(map_key),
    .can_config_write(can_config_write),
    .can_config_select(can_config_select),
    .can_config_data(can_config_data),
    .can_nominal_value(can_nominal_value),
    .can_data_value(can_data_value),
    .can_status_value(can_status_value)
  );

endmodule
