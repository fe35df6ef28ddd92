// Lockstep bench of the CAN receive clock gates

module can_gating_lockstep;
  timeunit 1ns;
  timeprecision 1ps;

  import can_frame_pkg::*;

  localparam logic [1:0] SELECT_NOMINAL = 2'd0;
  localparam logic [1:0] SELECT_DATA = 2'd1;
  localparam logic [1:0] SELECT_STATUS = 2'd2;
  localparam logic [1:0] SELECT_NONE = 2'd3;
  localparam int OUTPUT_BITS = 32 + 32 + 32 + 1 + 1 + 29 + 4 + 8;
  localparam int PATH_BITS = 7 + 1 + 29 + 4;

  typedef enum int {
    TICK_THIRD,
    TICK_RANDOM,
    TICK_BURST
  } tick_mode_e;

  typedef enum int {
    TAKE_RANDOM,
    TAKE_NEVER,
    TAKE_ALWAYS
  } take_mode_e;

  // ports of both receivers
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        tq_tick = 1'b0;
  logic        rx = 1'b1;
  logic        config_write = 1'b0;
  logic [1:0]  config_select = 2'd0;
  logic [31:0] config_data = 32'd0;
  logic        header_taken = 1'b0;

  wire [31:0]  reference_nominal_value;
  wire [31:0]  reference_data_value;
  wire [31:0]  reference_status_value;
  wire         reference_header_valid;
  wire         reference_header_ide;
  wire [28:0]  reference_header_id;
  wire [3:0]   reference_header_dlc;
  wire [7:0]   reference_header_age;

  wire [31:0]  gated_nominal_value;
  wire [31:0]  gated_data_value;
  wire [31:0]  gated_status_value;
  wire         gated_header_valid;
  wire         gated_header_ide;
  wire [28:0]  gated_header_id;
  wire [3:0]   gated_header_dlc;
  wire [7:0]   gated_header_age;

  wire [OUTPUT_BITS-1:0] reference_outputs;
  wire [OUTPUT_BITS-1:0] gated_outputs;
  wire [PATH_BITS-1:0]   reference_path;
  wire [PATH_BITS-1:0]   gated_path;

  can_rx_reference u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tq_tick(tq_tick),
    .rx(rx),
    .config_write(config_write),
    .config_select(config_select),
    .config_data(config_data),
    .nominal_value(reference_nominal_value),
    .data_value(reference_data_value),
    .status_value(reference_status_value),
    .header_valid(reference_header_valid),
    .header_ide(reference_header_ide),
    .header_id(reference_header_id),
    .header_dlc(reference_header_dlc),
    .header_age(reference_header_age),
    .header_taken(header_taken)
  );

  can_rx u_gated (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tq_tick(tq_tick),
    .rx(rx),
    .config_write(config_write),
    .config_select(config_select),
    .config_data(config_data),
    .nominal_value(gated_nominal_value),
    .data_value(gated_data_value),
    .status_value(gated_status_value),
    .header_valid(gated_header_valid),
    .header_ide(gated_header_ide),
    .header_id(gated_header_id),
    .header_dlc(gated_header_dlc),
    .header_age(gated_header_age),
    .header_taken(header_taken)
  );

  assign reference_outputs = {reference_nominal_value, reference_data_value, reference_status_value,
                              reference_header_valid, reference_header_ide, reference_header_id,
                              reference_header_dlc, reference_header_age};
  assign gated_outputs = {gated_nominal_value, gated_data_value, gated_status_value,
                          gated_header_valid, gated_header_ide, gated_header_id,
                          gated_header_dlc, gated_header_age};

  // Compare the receive path between the submodules too. Its registers equal the reference's
  // in every cycle, so a stale register shows here long before a frame reaches the ports.
  assign reference_path = {u_reference.sample_valid, u_reference.sample_value, u_reference.hard_sync_mode,
                           u_reference.data_phase, u_reference.frame_good, u_reference.crc_error,
                           u_reference.stuff_form_error, u_reference.frame_ide, u_reference.frame_identifier,
                           u_reference.frame_dlc};
  assign gated_path = {u_gated.sample_valid, u_gated.sample_value, u_gated.hard_sync_mode,
                       u_gated.data_phase, u_gated.frame_good, u_gated.crc_error,
                       u_gated.stuff_form_error, u_gated.frame_ide, u_gated.frame_identifier,
                       u_gated.frame_dlc};

  // run the clock, any period serves a cycle comparison
  always #4 clk = ~clk;

  // stimulus state
  int unsigned     seed;
  longint unsigned state;
  longint unsigned cycle = 0;
  longint unsigned cycle_limit;
  bit              checking = 1'b0;
  bit              ports_only = 1'b0;
  tick_mode_e      tick_mode = TICK_THIRD;
  int              tick_phase = 0;
  int              tick_percent = 50;
  take_mode_e      take_mode = TAKE_RANDOM;
  int              take_odds = 4;
  int              write_odds = 3000;
  bit              random_words = 1'b0;
  bit              channel_on = 1'b1;
  int              enable_countdown = 0;
  int              scan_countdown = 0;
  int              nominal[4];
  int              data[4];

  // tallies
  int              frame_segments = 0;
  int              random_segments = 0;
  int              resets = 0;
  int              frames_sent = 0;
  int              frames_with_error = 0;
  int              good_frames = 0;
  int              crc_errors = 0;
  int              stuff_errors = 0;
  int              headers = 0;
  int              writes = 0;
  int              disables = 0;
  int              enables = 0;
  int              status_clears = 0;
  int              scan_pulses = 0;
  int              clear_edges = 0;
  int              clear_strobes = 0;
  longint unsigned tick_cycles[3] = '{0, 0, 0};
  bit              last_header_valid = 1'b0;

  // Draw from an xorshift generator of our own, because Verilator reseeds $random on every
  // call with a seed argument, which repeats after some ten thousand draws.
  function automatic int unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int range(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  // Count the edges of the channel clock that see a clear, the case the new enables must cover.
  always @(posedge u_reference.gated_clk) begin
    if (rst_n && u_reference.clear) begin
      clear_edges++;
      if (u_reference.sample_valid) clear_strobes++;
    end
  end

  // report a difference and stop
  task automatic fail(input string reason);
    $display("lockstep: FAIL at cycle %0d: %s", cycle, reason);
    $display("lockstep:   signal          reference  gated");
    $display("lockstep:   nominal_value   %h   %h", reference_nominal_value, gated_nominal_value);
    $display("lockstep:   data_value      %h   %h", reference_data_value, gated_data_value);
    $display("lockstep:   status_value    %h   %h", reference_status_value, gated_status_value);
    $display("lockstep:   header_valid    %b          %b", reference_header_valid, gated_header_valid);
    $display("lockstep:   header_ide      %b          %b", reference_header_ide, gated_header_ide);
    $display("lockstep:   header_id       %h   %h", reference_header_id, gated_header_id);
    $display("lockstep:   header_dlc      %h          %h", reference_header_dlc, gated_header_dlc);
    $display("lockstep:   header_age      %h         %h", reference_header_age, gated_header_age);
    $display("lockstep:   receive_path    %h   %h", reference_path, gated_path);
    $display("lockstep: %0d frames sent, %0d configuration writes, %0d channel disables before the failure",
             frames_sent, writes, disables);
    $fatal(1, "lockstep: %s", reason);
  endtask

  // compare all outputs once per cycle, before the inputs move
  task automatic compare();
    if (!checking) return;
    if (reference_outputs !== gated_outputs) fail("outputs differ");
    if (!ports_only && reference_path !== gated_path) fail("receive path differs");
    if (rst_n && $isunknown(reference_outputs)) fail("reference output unknown after reset");
    if (u_reference.frame_good) good_frames++;
    if (u_reference.crc_error) crc_errors++;
    if (u_reference.stuff_form_error) stuff_errors++;
    if (reference_header_valid && !last_header_valid) headers++;
    last_header_valid = reference_header_valid;
  endtask

  function automatic logic [23:0] timing_word(input int timing[4]);
    return {6'(timing[3] - 1), 6'(timing[2] - 1), 7'(timing[1] - 1), 5'(timing[0] - 1)};
  endfunction

  // note a write for the tallies and the channel state
  function automatic void note_write(input logic [1:0] select, input logic [31:0] value);
    writes++;
    if (select == SELECT_STATUS) status_clears++;
    if (select == SELECT_NOMINAL) begin
      if (channel_on && !value[31]) begin
        disables++;
        enable_countdown = range(1, 4000);
      end
      if (!channel_on && value[31]) enables++;
      channel_on = value[31];
    end
  endfunction

  // pick a random write, keeping the frame timing unless the segment is free
  function automatic void random_write();
    int kind;
    logic [31:0] value;

    kind = range(0, 99);
    value = draw();
    if (kind < 35) begin
      config_select = SELECT_STATUS;
    end else if (kind < 55) begin
      config_select = SELECT_NOMINAL;
      if (!random_words) value = {1'b1, 7'(draw()), timing_word(nominal)};
      else value[31] = range(0, 3) != 0;
    end else if (kind < 70) begin
      config_select = SELECT_DATA;
      if (!random_words) value = {8'(draw()), timing_word(data)};
    end else if (kind < 80) begin
      config_select = SELECT_NONE;
    end else begin
      config_select = SELECT_NOMINAL;
      if (!random_words) value = {1'b0, 7'(draw()), timing_word(nominal)};
      else value[31] = 1'b0;
    end
    config_write = 1'b1;
    config_data = value;
    note_write(config_select, value);
  endfunction

  // advance one cycle and drive every input except rx
  task automatic step(input bit free_writes = 1'b1);
    @(negedge clk);
    compare();
    cycle++;
    if (cycle % 1000000 == 0) begin
      $display("lockstep: %0d cycles, %0d frames sent, %0d good, %0d writes, %0d disables",
               cycle, frames_sent, good_frames, writes, disables);
    end

    // time quantum tick
    tick_cycles[tick_mode]++;
    case (tick_mode)
      TICK_THIRD: begin
        tick_phase = (tick_phase == 2) ? 0 : tick_phase + 1;
        tq_tick = tick_phase == 0;
      end
      TICK_RANDOM: tq_tick = range(0, 99) < tick_percent;
      default: tq_tick = range(0, 7) != 0;
    endcase

    // configuration bus, random while idle
    config_write = 1'b0;
    config_select = 2'(draw());
    config_data = draw();
    if (free_writes) begin
      if (!channel_on && enable_countdown > 0) enable_countdown--;
      if (!channel_on && enable_countdown == 0) begin
        config_write = 1'b1;
        config_select = SELECT_NOMINAL;
        config_data = random_words ? {1'b1, 31'(draw())} : {1'b1, 7'(draw()), timing_word(nominal)};
        note_write(config_select, config_data);
      end else if (range(1, write_odds) == 1) begin
        random_write();
      end
    end

    // header handshake
    case (take_mode)
      TAKE_RANDOM: header_taken = range(1, take_odds) == 1;
      TAKE_NEVER: header_taken = 1'b0;
      default: header_taken = 1'b1;
    endcase

    // rare scan shift pulses, which open every gate
    if (scan_countdown > 0) begin
      scan_countdown--;
      scan_en = 1'b1;
    end else begin
      scan_en = 1'b0;
      if (range(1, 250000) == 1) begin
        scan_countdown = range(1, 20);
        scan_pulses++;
      end
    end
  endtask

  // write one register in the next cycle
  task automatic write(input logic [1:0] select, input logic [31:0] value);
    step(1'b0);
    config_write = 1'b1;
    config_select = select;
    config_data = value;
    note_write(select, value);
  endtask

  // Assert the reset between clock edges, never on one, so both receivers see the same order.
  task automatic reset_pulse();
    int offsets[6] = '{1, 2, 3, 5, 6, 7};

    step();
    #(offsets[range(0, 5)]);
    rst_n = 1'b0;
    repeat (range(1, 4)) step(1'b0);
    rst_n = 1'b1;
    nominal = '{1, 29, 10, 10};
    data = '{1, 5, 2, 2};
    channel_on = 1'b1;
    resets++;
  endtask

  // bit length in cycles as the transmitter sees it, three cycles per tick
  function automatic real bit_length(input bit_rate_e rate);
    real nominal_bit;
    real data_bit;
    real nominal_point;
    real data_point;

    nominal_bit = 3.0 * nominal[0] * (1 + nominal[1] + nominal[2]);
    data_bit = 3.0 * data[0] * (1 + data[1] + data[2]);
    nominal_point = real'(1 + nominal[1]) / real'(1 + nominal[1] + nominal[2]);
    data_point = real'(1 + data[1]) / real'(1 + data[1] + data[2]);
    case (rate)
      RATE_DATA: return data_bit;
      RATE_TO_DATA: return nominal_point * nominal_bit + (1.0 - data_point) * data_bit;
      RATE_TO_NOMINAL: return data_point * data_bit + (1.0 - nominal_point) * nominal_bit;
      default: return nominal_bit;
    endcase
  endfunction

  // send one encoded frame with clock error, edge jitter and now and then a phase jump
  task automatic send_frame();
    bit ide;
    bit fd;
    bit brs;
    bit rtr;
    bit [28:0] id;
    bit [3:0] dlc;
    bit [7:0] payload[64];
    int error_kind;
    int jump_bit;
    real jump;
    real rate;
    real elapsed;
    longint sent;
    longint target;
    can_bit_queue_t frame;

    ide = range(0, 1);
    fd = range(0, 1);
    brs = fd && range(0, 3) != 0;
    rtr = !fd && range(0, 7) == 0;
    id = draw();
    dlc = range(0, 15);
    foreach (payload[k]) payload[k] = draw();
    error_kind = ERROR_NONE;
    if (range(0, 4) == 0) begin
      error_kind = fd ? range(ERROR_STUFF, ERROR_LEADING_STUFF) : int'(draw() % 4);
      if (!fd && error_kind == ERROR_FIXED_STUFF) error_kind = ERROR_DELIMITER;
      if (!fd && error_kind == ERROR_NONE) error_kind = ERROR_LEADING_STUFF;
    end
    encode_frame(ide, id, fd, brs, rtr, dlc, payload, error_kind, frame);
    frames_sent++;
    if (error_kind != ERROR_NONE) frames_with_error++;

    rate = 1.0 + 0.0001 * range(-100, 100);
    jump_bit = (range(0, 9) == 0) ? range(1, frame.size() - 1) : -1;
    jump = 3.0 * nominal[0] * range(-2 * nominal[3], 2 * nominal[3]);
    elapsed = 0.0;
    sent = 0;
    foreach (frame[i]) begin
      rx = frame[i].value;
      elapsed += bit_length(frame[i].rate) * rate;
      if (i == jump_bit) elapsed += jump;
      target = longint'(elapsed) + range(-1, 1);
      if (target <= sent) target = sent + 1;
      while (sent < target) begin
        step();
        sent++;
      end
    end
  endtask

  // pick a timing that the frames can use
  function automatic void pick_timing();
    if (range(0, 7) == 0) begin
      nominal = '{1, 29, 10, 10};
      data = '{1, 5, 2, 2};
    end else begin
      nominal[0] = range(1, 2);
      nominal[1] = range(3, 14);
      nominal[2] = range(2, 6);
      nominal[3] = range(1, nominal[2]);
      data[0] = range(1, 2);
      data[1] = range(1, 5);
      data[2] = range(1, 3);
      data[3] = range(1, data[2]);
    end
  endfunction

  function automatic void pick_handshake();
    case (range(0, 5))
      0: take_mode = TAKE_NEVER;
      1: take_mode = TAKE_ALWAYS;
      default: take_mode = TAKE_RANDOM;
    endcase
    take_odds = range(1, 400);
  endfunction

  // frames at a matching timing with the tick every third cycle
  task automatic frame_segment();
    frame_segments++;
    tick_mode = TICK_THIRD;
    random_words = 1'b0;
    case (range(0, 2))
      0: write_odds = 1000;
      1: write_odds = 10000;
      default: write_odds = 100000;
    endcase
    pick_handshake();
    pick_timing();
    write(SELECT_NOMINAL, {1'b1, 7'(draw()), timing_word(nominal)});
    write(SELECT_DATA, {8'(draw()), timing_word(data)});
    rx = 1'b1;
    repeat (range(11, 20) * int'(bit_length(RATE_NOMINAL))) step();
    repeat (range(1, 8)) begin
      send_frame();
      rx = 1'b1;
      repeat (range(0, 8) * int'(bit_length(RATE_NOMINAL))) step();
    end
  endtask

  // random line, ticks and register words
  task automatic random_segment();
    longint unsigned segment_end;
    int longest;

    random_segments++;
    tick_mode = tick_mode_e'(range(0, 2));
    tick_phase = range(0, 2);
    tick_percent = range(5, 95);
    random_words = 1'b1;
    write_odds = (range(0, 1) == 0) ? 50 : 500;
    pick_handshake();
    case (range(0, 2))
      0: longest = 8;
      1: longest = 100;
      default: longest = 2000;
    endcase
    segment_end = cycle + range(2000, 80000);
    while (cycle < segment_end) begin
      rx = range(0, 1);
      repeat (range(1, longest)) step();
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 20000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    ports_only = $test$plusargs("ports_only");
    $display("lockstep: seed %0d, %0d cycles, comparing %s", seed, cycle_limit,
             ports_only ? "the ports" : "the ports and the receive path");

    // reset both and start comparing
    nominal = '{1, 29, 10, 10};
    data = '{1, 5, 2, 2};
    #1 rst_n = 1'b0;
    checking = 1'b1;
    repeat (3) step(1'b0);
    rst_n = 1'b1;

    while (cycle < cycle_limit) begin
      if (range(0, 15) == 0) reset_pulse();
      if (range(0, 3) == 0) random_segment();
      else frame_segment();
    end

    $display("lockstep: %0d cycles, %0d frame segments, %0d random segments, %0d resets",
             cycle, frame_segments, random_segments, resets);
    $display("lockstep: %0d frames sent, %0d of them with an error", frames_sent, frames_with_error);
    $display("lockstep: %0d good frames, %0d CRC errors, %0d stuff or form errors, %0d headers",
             good_frames, crc_errors, stuff_errors, headers);
    $display("lockstep: %0d configuration writes, %0d channel disables, %0d enables, %0d status clears",
             writes, disables, enables, status_clears);
    $display("lockstep: %0d channel clock edges with clear, %0d of them with a held sample strobe",
             clear_edges, clear_strobes);
    $display("lockstep: %0d scan pulses, tick cycles %0d every third, %0d random, %0d in bursts",
             scan_pulses, tick_cycles[TICK_THIRD], tick_cycles[TICK_RANDOM], tick_cycles[TICK_BURST]);

    // Reject a run whose stimulus missed the cases that matter.
    if (good_frames == 0 || crc_errors == 0 || stuff_errors == 0) fail("stimulus reached no good or bad frame");
    if (disables == 0 || enables == 0 || status_clears == 0) fail("stimulus wrote no disable, enable or status clear");
    if (clear_edges == 0) fail("no channel clock edge saw a clear");
    $display("lockstep: PASS, %s equal in each of %0d cycles",
             ports_only ? "all outputs" : "all outputs and the receive path", cycle);
    $finish;
  end

endmodule
