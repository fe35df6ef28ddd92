// Message timing analyzer testbench

`timescale 1ns/1ps

module mta_tb;

  import can_frame_pkg::*;

  localparam bit [6:0] DONE = 7'd1;
  localparam bit [6:0] BUSY = 7'd2;
  localparam bit [6:0] NOT_READY = 7'd3;
  localparam bit [6:0] ABORTED = 7'd4;
  localparam bit [6:0] BAD = 7'd5;

  localparam bit [13:0] PERIOD = 14'h0000;
  localparam bit [13:0] TOLERANCE = 14'h0200;
  localparam bit [13:0] ENTRY_CONTROL = 14'h0400;
  localparam bit [13:0] COUNTS = 14'h0600;
  localparam bit [13:0] JITTER = 14'h0800;
  localparam bit [13:0] ARRIVAL = 14'h0A00;
  localparam bit [13:0] ROUTE_LOW = 14'h0C00;
  localparam bit [13:0] ROUTE_HIGH = 14'h0E00;
  localparam bit [13:0] MAP = 14'h1000;
  localparam bit [13:0] CONTROL = 14'h2000;
  localparam bit [13:0] ROUTE_TIMEOUT = 14'h2001;
  localparam bit [13:0] MAP_MISSES = 14'h2002;
  localparam bit [13:0] TABLE_FULL = 14'h2003;
  localparam bit [13:0] LOST_RECORDS = 14'h2004;
  localparam bit [13:0] MAP_KEY = 14'h2005;
  localparam bit [13:0] TIME_LOW = 14'h2006;
  localparam bit [13:0] TIME_HIGH = 14'h2007;
  localparam bit [13:0] STATUS = 14'h2008;
  localparam bit [13:0] CAN_NOMINAL = 14'h2100;
  localparam bit [13:0] CAN_DATA = 14'h2110;
  localparam bit [13:0] CAN_STATUS = 14'h2120;

  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic [15:0] can_rx;
  logic pdu_valid;
  logic [63:0] pdu_data;
  logic pdu_ready;
  logic event_valid;
  logic [63:0] event_data;
  logic event_ready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  clock_reset_gen u_clock (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n)
  );

  mta dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .can_rx(can_rx),
    .pdu_valid(pdu_valid),
    .pdu_data(pdu_data),
    .pdu_ready(pdu_ready),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_ready(event_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  pdu_driver u_pdu (
    .clk(clk_core),
    .cycle(u_clock.core_cycle),
    .pdu_ready(pdu_ready),
    .pdu_valid(pdu_valid),
    .pdu_data(pdu_data)
  );

  event_monitor u_event (
    .clk(clk_core),
    .cycle(u_clock.core_cycle),
    .rst_core_n(rst_core_n),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_ready(event_ready)
  );

  ring_host u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .core_cycle(u_clock.core_cycle),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  typedef struct {
    bit ide;
    bit [28:0] id;
    bit fd;
    bit brs;
    bit rtr;
    bit [3:0] dlc;
    int error_kind;
    real delay_ns;
    bit ignored;
    int jump_from;
    real jump_ns;
  } can_job_t;

  // Every push to a channel queue also changes can_pending, so the servers and the runs wait on that
  // count. Verilator resumes a process in a wait statement in every evaluation pass until its
  // condition holds, while an event control wakes it only when the variable changes.
  can_job_t can_jobs[16][$];
  int can_pending = 0;

  // bus timing of each channel as its registers hold it: bit lengths and sample points
  real can_bit_ns[16][2];
  real can_sample_point[16][2];
  real can_clock_error[16];
  real can_dominant_delay_ns = 0.0;
  bit can_quick_recovery = 0;

  initial begin
    for (int c = 0; c < 16; c++) begin
      can_bit_ns[c] = '{1000.0, 200.0};
      can_sample_point[c] = '{0.75, 0.75};
      can_clock_error[c] = 0.0;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_can
    can_bus_driver u_driver (.rx(can_rx[c]));

    initial begin
      forever begin
        can_job_t job;
        bit [7:0] data[64];
        realtime delimiter;
        real sample;
        while (can_jobs[c].size() == 0)
          @(can_pending);
        job = can_jobs[c][0];
        if (job.delay_ns > 0.0)
          #(job.delay_ns);
        foreach (data[i])
          data[i] = 8'($urandom);
        u_driver.nominal_bit_ns = can_bit_ns[c][0] * (1.0 + can_clock_error[c]);
        u_driver.data_bit_ns = can_bit_ns[c][1] * (1.0 + can_clock_error[c]);
        u_driver.nominal_sample_point = can_sample_point[c][0];
        u_driver.data_sample_point = can_sample_point[c][1];
        u_driver.quick_recovery = can_quick_recovery;
        u_driver.dominant_delay_ns = can_dominant_delay_ns;
        u_driver.jump_from = job.jump_from;
        u_driver.jump_ns = job.jump_ns;
        u_driver.send_frame(job.ide, job.id, job.fd, job.brs, job.rtr, job.dlc, data, job.error_kind, delimiter);
        sample = (job.fd && job.brs) ? can_sample_point[c][1] * can_bit_ns[c][1] : can_sample_point[c][0] * can_bit_ns[c][0];
        can_finished(c, job, delimiter + sample);
        void'(can_jobs[c].pop_front());
        can_pending--;
      end
    end
  end

  mta_model u_model ();

  // bench state
  string test = "workload";
  int seed = 1;
  int tb_errors = 0;
  longint offset = 0;
  longint last_beat_cycle = 0;
  longint beats_taken = 0;
  longint beat_cycles[$];
  longint records_taken = 0;
  int busy_answers = 0;
  int not_ready_answers = 0;
  int aborted_answers = 0;
  bit [2:0] last_command = 0;
  bit [13:0] last_address;
  bit [31:0] last_data;
  bit [47:0] host_map[4][256];
  bit [28:0] host_map_key = 0;
  bit host_map_key_known = 1;
  longint accepted_now = 0;
  longint can_headers[$];
  bit calibrating = 0;
  int relocations = 0;

  function automatic longint cycle();
    return u_clock.core_cycle;
  endfunction

  function automatic void error(string text);
    tb_errors++;
    if (tb_errors <= 30)
      $display("%0d BENCH ERROR %s", cycle(), text);
  endfunction

  // transfers into the model, at the falling edge so that every process of the rising edge has run
  always @(negedge clk_core) begin
    while (u_pdu.taken.size() > 0) begin
      bit [63:0] data;
      longint at;
      data = u_pdu.taken[0].data;
      at = u_pdu.taken[0].cycle;
      void'(u_pdu.taken.pop_front());
      u_model.push_event(at, at, 1'b0, 5'(16 + data[48]), data[29], data[28:0], offset);
      beats_taken++;
      accepted_now++;
      last_beat_cycle = at;
      beat_cycles.push_back(at);
    end
    while (u_event.taken.size() > 0) begin
      u_model.observe(u_event.taken[0].data, u_event.taken[0].cycle, offset);
      void'(u_event.taken.pop_front());
      records_taken++;
    end
    u_model.advance(cycle());
    if (cycle() % 256 == 0)
      u_model.stale(cycle());
  end

  // Ring and CAN work runs in one server process each, so that Verilator inlines it once.
  typedef struct {
    int kind;
    bit [2:0] command;
    bit [3:0] station;
    bit [13:0] address;
    bit [31:0] data;
  } ring_job_t;

  ring_job_t ring_jobs[$];
  int ring_gap = 3;
  int ring_issued = 0;
  int ring_done = 0;
  bit [6:0] ring_status;
  bit [31:0] ring_data;
  longint ring_at;

  localparam int JOB_MESSAGE = 0;
  localparam int JOB_WRITE = 1;
  localparam int JOB_READ = 2;

  task automatic ring_call(input int kind, input bit [2:0] command, input bit [3:0] station, input bit [13:0] address,
                           input bit [31:0] data, output bit [6:0] status, output bit [31:0] read_data, output longint at);
    int ticket;
    ticket = ring_issued++;
    ring_jobs.push_back('{kind, command, station, address, data});

    // Wait on the counter alone, so that every call shares one trigger. A compare with the
    // local ticket gives each inlined call a trigger of its own, and all of them are
    // evaluated at every time step.
    while (ring_done <= ticket)
      @(ring_done);
    status = ring_status;
    read_data = ring_data;
    at = ring_at;
  endtask

  task automatic message(input bit [2:0] command, input bit [3:0] station, input bit [13:0] address,
                         input bit [31:0] data, output bit [6:0] status, output bit [31:0] read_data, output longint at);
    ring_call(JOB_MESSAGE, command, station, address, data, status, read_data, at);
  endtask

  task automatic write(input bit [13:0] address, input bit [31:0] data);
    bit [6:0] status;
    bit [31:0] read_data;
    longint at;
    ring_call(JOB_WRITE, 3'd1, 4'd5, address, data, status, read_data, at);
  endtask

  task automatic read(input bit [13:0] address, output bit [31:0] data);
    bit [6:0] status;
    longint at;
    ring_call(JOB_READ, 3'd2, 4'd5, address, 0, status, data, at);
  endtask

  // retries that the status asks for
  task automatic server_replay();
    bit [6:0] status;
    bit [31:0] read_data;
    longint at;
    if (last_command != 3'd1)
      return;
    for (int tries = 0; tries < 400; tries++) begin
      u_ring.message(3'd1, 4'd5, last_address, last_data, status, read_data, at);
      if (status == DONE) begin
        u_model.push_write(at - 12, at + 60, last_address, last_data);
        return;
      end
      if (status != BUSY && status != NOT_READY) begin
        error($sformatf("replayed write of %04h answered %0d", last_address, status));
        return;
      end
    end
    error("replayed write never accepted");
  endtask

  task automatic server_request(input bit [2:0] command, input bit [13:0] address, input bit [31:0] data,
                                output bit [6:0] status, output bit [31:0] read_data, output longint at);
    for (int tries = 0; tries < 600; tries++) begin
      u_ring.message(command, 4'd5, address, data, status, read_data, at);
      if (status == BUSY)
        busy_answers++;
      else if (status == NOT_READY)
        not_ready_answers++;
      else if (status == ABORTED) begin
        aborted_answers++;
        if (command == 3'd3)
          return;
        server_replay();
      end else
        return;
    end
    error($sformatf("ring request %0d for %04h never accepted", command, address));
  endtask

  task automatic server_write(input bit [13:0] address, input bit [31:0] data);
    bit [6:0] status;
    bit [31:0] read_data;
    longint at;
    bit valid;
    valid = u_model.address_valid(address, 1'b1);
    server_request(3'd1, address, data, status, read_data, at);
    if (status == DONE && valid) begin
      last_command = 3'd1;
      last_address = address;
      last_data = data;
      u_model.push_write(at - 12, at + 60, address, data);
      if (address == MAP_KEY) begin
        host_map_key = data[28:0];
        host_map_key_known = 1;
      end
    end else if (!(status == BAD && !valid)) begin
      error($sformatf("write of %04h answered %0d", address, status));
    end
  endtask

  task automatic server_read(input bit [13:0] address, output bit [31:0] data);
    bit [6:0] status;
    bit [31:0] read_data;
    longint at;
    bit valid;
    valid = u_model.address_valid(address, 1'b0);
    data = 0;
    for (int rounds = 0; rounds < 20; rounds++) begin
      server_request(3'd2, address, 0, status, read_data, at);
      if (status != DONE) begin
        if (!(status == BAD && !valid))
          error($sformatf("read of %04h answered %0d", address, status));
        return;
      end
      if (!valid)
        error($sformatf("read of unlisted address %04h accepted", address));
      last_command = 3'd2;
      for (int tries = 0; tries < 200; tries++) begin
        longint fetched;
        server_request(3'd3, 14'h0000, 0, status, read_data, fetched);
        if (status != BUSY)
          break;
      end
      if (status == DONE) begin
        data = read_data;
        if (!calibrating)
          u_model.push_read(at + 20, address, data, offset);
        if (address >= MAP && address < MAP + 14'h0400)
          host_map_key_known = 0;
        return;
      end
      if (status != ABORTED) begin
        error($sformatf("fetch after a read of %04h answered %0d", address, status));
        return;
      end
    end
  endtask

  initial begin
    forever begin
      ring_job_t job;
      while (ring_jobs.size() == 0)
        @(ring_issued);
      job = ring_jobs[0];
      ring_at = 0;
      u_ring.pause(ring_gap);
      case (job.kind)
        JOB_WRITE: server_write(job.address, job.data);
        JOB_READ: server_read(job.address, ring_data);
        default: u_ring.message(job.command, job.station, job.address, job.data, ring_status, ring_data, ring_at);
      endcase
      void'(ring_jobs.pop_front());
      ring_done++;
    end
  end

  task automatic read_expect(input bit [13:0] address, input bit [31:0] value, input bit [31:0] mask);
    bit [31:0] data;
    read(address, data);
    if (((data ^ value) & mask) != 0)
      error($sformatf("read of %04h returned %08h, expected %08h", address, data, value));
  endtask

  // wait until the last write has landed
  task automatic sync();
    bit [31:0] data;
    read(STATUS, data);
    if (!data[0])
      error("STATUS.init_done is 0 after the init sweep");
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // map placement by the host rule, with cuckoo moves
  typedef struct {
    int way;
    int set;
    int parent;
  } node_t;

  function automatic bit [34:0] map_key(bit [4:0] bus, bit ide, bit [28:0] id);
    return {bus, ide, id};
  endfunction

  task automatic map_write(input int way, input bit [34:0] key, input int index, input bit valid);
    bit [13:0] address;
    address = MAP + 14'(256 * way) + 14'(u_model.hash(way, key));
    if (valid && (!host_map_key_known || host_map_key != key[28:0]))
      write(MAP_KEY, {3'b000, key[28:0]});
    write(address, {valid, key[29], 9'b0, key[34:30], 7'b0, 9'(index)});
    host_map[way][u_model.hash(way, key)] = valid ? {3'b000, 1'b1, key, 9'(index)} : '0;
  endtask

  // Find a chain of moves by breadth-first search over the occupying keys, then write it back to front.
  task automatic map_place(input bit [34:0] key, input int index);
    node_t nodes[$];
    int found;
    for (int w = 0; w < 4; w++) begin
      if (!host_map[w][u_model.hash(w, key)][44]) begin
        map_write(w, key, index, 1'b1);
        return;
      end
    end
    for (int w = 0; w < 4; w++)
      nodes.push_back('{w, int'(u_model.hash(w, key)), -1});
    found = -1;
    for (int n = 0; n < nodes.size() && n < 4000 && found < 0; n++) begin
      bit [34:0] occupant;
      occupant = host_map[nodes[n].way][nodes[n].set][43:9];
      for (int w = 0; w < 4 && found < 0; w++) begin
        int set;
        set = int'(u_model.hash(w, occupant));
        if (w == nodes[n].way)
          continue;
        nodes.push_back('{w, set, n});
        if (!host_map[w][set][44])
          found = nodes.size() - 1;
      end
    end
    if (found < 0) begin
      error("no cuckoo path found");
      return;
    end
    while (nodes[found].parent >= 0) begin
      int from;
      bit [47:0] word;
      from = nodes[found].parent;
      word = host_map[nodes[from].way][nodes[from].set];
      map_write(nodes[found].way, word[43:9], int'(word[8:0]), 1'b1);
      map_write(nodes[from].way, word[43:9], int'(word[8:0]), 1'b0);
      relocations++;
      found = from;
    end
    map_write(nodes[found].way, key, index, 1'b1);
  endtask

  task automatic entry_setup(input int index, input bit [31:0] period, input bit [31:0] tolerance, input bit [31:0] control);
    write(PERIOD + 14'(index), period);
    write(TOLERANCE + 14'(index), tolerance);
    write(ENTRY_CONTROL + 14'(index), control);
  endtask

  function automatic bit [63:0] beat(bit port, bit ide, bit [28:0] id);
    return {15'($urandom), port, 12'($urandom), 4'($urandom), 2'($urandom), ide, id};
  endfunction

  // time base calibration from the arrival of one beat
  localparam bit [28:0] CALIBRATION_ID = 29'h1ABCDE5;

  task automatic calibrate();
    bit [31:0] arrival;
    longint sent;
    map_place(map_key(5'd17, 1'b1, CALIBRATION_ID), 511);
    entry_setup(511, 32'h7FFFFFFF, 0, 1);
    sync();
    u_pdu.send(beat(1'b1, 1'b1, CALIBRATION_ID), 0);
    u_pdu.wait_idle();
    cycles(4);
    sent = last_beat_cycle;
    calibrating = 1;
    read(ARRIVAL + 14'd511, arrival);
    calibrating = 0;
    offset = sent - longint'(arrival);
    $display("%0d time base calibrated: beat at cycle %0d had time %0d", cycle(), sent, arrival);
  endtask

  // start of every run
  task automatic bring_up();
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 256; s++)
        host_map[w][s] = '0;
    host_map_key = 0;
    host_map_key_known = 1;
    u_clock.start(30, 6);
    repeat (8) @(posedge clk_ring);
    sync();
    calibrate();
  endtask

  task automatic core_reset(input int length, input real phase);
    longint at;
    at = cycle();
    u_model.push_reset(at + 5);
    u_clock.core_reset(length, phase);
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 256; s++)
        host_map[w][s] = '0;
    host_map_key = 0;
    host_map_key_known = 1;
  endtask

  // CAN frames through the sixteen bus drivers, each channel served by its own process
  function automatic void can_finished(input int channel, input can_job_t job, input realtime sampled);
    longint at;
    at = longint'(sampled / u_clock.core_period);
    if (job.ignored)
      return;
    if (job.error_kind == 0) begin
      u_model.push_event(at - 4, at + 14, 1'b1, 5'(channel), job.ide, job.id, offset);
      can_headers.push_back(at);
      u_model.push_can_result(at - 4, channel, 0);
    end else begin
      u_model.push_can_result(cycle(), channel, job.error_kind);
    end
  endfunction

  task automatic can_frame(input int channel, input bit ide, input bit [28:0] id, input bit fd, input bit brs,
                           input bit rtr, input bit [3:0] dlc, input int error_kind);
    can_pending++;
    can_jobs[channel].push_back('{ide, id, fd, brs, rtr, dlc, error_kind, 0.0, 1'b0, -1, 0.0});
  endtask

  // a train of classical base frames on one channel
  task automatic can_start(input int channel, input int frames, input real delay_ns, input int error_kind);
    for (int i = 0; i < frames; i++) begin
      can_pending++;
      can_jobs[channel].push_back('{1'b0, 29'(11'h120 + channel), 1'b0, 1'b0, 1'b0, 4'((channel + i) % 3), error_kind,
                                    (i == 0) ? delay_ns : 0.0, 1'b0, -1, 0.0});
    end
  endtask

  // accepted events per window of 1000 cycles; CAN headers are added once their frames have ended
  longint window_start[$];
  longint window_count[$];

  task automatic measure(input int windows);
    for (int w = 0; w < windows; w++) begin
      window_start.push_back(cycle());
      accepted_now = 0;
      cycles(1000);
      window_count.push_back(accepted_now);
    end
  endtask

  function automatic longint lowest_window();
    longint lowest;
    lowest = 1 << 30;
    foreach (window_start[w]) begin
      longint count;
      count = window_count[w];
      foreach (can_headers[i])
        if (can_headers[i] > window_start[w] && can_headers[i] <= window_start[w] + 1000)
          count++;
      $display("window %0d from cycle %0d: %0d events accepted", w, window_start[w], count);
      if (count < lowest)
        lowest = count;
    end
    return lowest;
  endfunction

  // final check and verdict
  task automatic finish();
    cycles(400);
    u_model.finish(cycle(), 1'b1);
    $display("model: %0d events, %0d hits, %0d records matched, %0d checks", u_model.events_processed,
             u_model.hits_processed, u_model.records_matched, u_model.checks);
    $display("bench: %0d beats, %0d records, ring %0d messages (%0d busy, %0d not ready, %0d aborted)", beats_taken,
             records_taken, u_ring.messages, busy_answers, not_ready_answers, aborted_answers);
    if (tb_errors + u_model.errors + u_pdu.errors + u_event.errors + u_ring.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: bench %0d, model %0d, pdu %0d, event %0d, ring %0d", tb_errors, u_model.errors, u_pdu.errors,
               u_event.errors, u_ring.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // run 1: full rate on both PDU ports with CAN traffic
  task automatic run_workload();
    longint lowest;
    bit [31:0] data;
    u_model.strict_order = 0;
    u_model.pdu_slack = 6;
    bring_up();

    // PDU entries 0 to 23, ports alternating
    for (int k = 0; k < 24; k++) begin
      map_place(map_key(5'(16 + (k % 2)), k[2], 29'h0100_0000 + 29'(k * 77)), k);
      case (k % 4)
        0: entry_setup(k, 25, 2, 1);
        1: entry_setup(k, 20, 0, 1);
        2: entry_setup(k, 30, 0, 1);
        default: entry_setup(k, 26, 1, 1);
      endcase
    end

    // routes 0 to 12 and back (two hops in one pass), 5 to 17
    write(ENTRY_CONTROL + 0, 32'h3 | (12 << 2));
    write(ENTRY_CONTROL + 12, 32'h3 | (0 << 2));
    write(ENTRY_CONTROL + 5, 32'h3 | (17 << 2));

    // entries that never see an event
    for (int k = 100; k < 104; k++)
      entry_setup(k, 300 + 10 * k, 20, 1);

    // CAN entries on channels 0 to 3
    for (int c = 0; c < 4; c++) begin
      map_place(map_key(5'(c), 1'b0, 29'(11'h120 + c)), 200 + c);
      entry_setup(200 + c, 1000, 0, 1);
    end
    sync();
    $display("%0d workload set up", cycle());

    // traffic
    for (int n = 0; n < 20000; n++) begin
      int k;
      k = n % 24;
      u_pdu.send(beat(1'(k % 2), k[2], 29'h0100_0000 + 29'(k * 77)), 0);
    end
    for (int c = 0; c < 4; c++)
      can_start(c, 1 + c % 2, 1000.0 * c + 300.0, 0);
    cycles(1500);
    measure(6);

    // stop the scan before reading, so that no missing report races a read
    write(CONTROL, 32'h2);
    sync();
    u_pdu.beats.delete();
    u_pdu.wait_idle();
    while (can_pending != 0)
      @(can_pending);
    lowest = lowest_window();
    $display("FIGURE accepted_events_per_1000_cycles %0d", lowest);
    if (lowest < 875)
      error($sformatf("lowest window accepted %0d events, below 875", lowest));
    cycles(300);
    for (int k = 0; k < 24; k += 5) begin
      read(COUNTS + 14'(k), data);
      read(JITTER + 14'(k), data);
    end
    for (int k = 100; k < 104; k++)
      read(COUNTS + 14'(k), data);
    read(ROUTE_LOW + 0, data);
    read(ROUTE_HIGH + 0, data);
    read(ROUTE_HIGH + 12, data);
    read(ROUTE_LOW + 5, data);
    read(MAP_MISSES, data);
    read(TABLE_FULL, data);
    read(LOST_RECORDS, data);
    read(STATUS, data);
    for (int c = 0; c < 4; c++)
      read(CAN_STATUS + 14'(c), data);
  endtask

  // run 2: one entry at distances 1 to 4 around configuration writes
  task automatic run_same_entry();
    bit [31:0] data;
    int distances[$];
    bring_up();
    map_place(map_key(5'd16, 1'b0, 29'h55), 5);
    map_place(map_key(5'd17, 1'b0, 29'h56), 6);
    map_place(map_key(5'd16, 1'b1, 29'h57), 7);
    entry_setup(5, 10, 2, 1);
    entry_setup(6, 3, 0, 1);
    entry_setup(7, 32'hFFFFFFFF, 32'hFFFFFFFF, 1);
    write(COUNTS + 5, 32'hFFFD_FFFE);
    write(JITTER + 5, 32'h0002_0001);
    sync();

    // one entry alone
    distances = '{1, 2, 3, 4, 13, 1, 12, 13, 4, 3, 2, 1, 200, 1, 1, 1, 14, 2, 900, 3};
    u_pdu.send(beat(1'b0, 1'b0, 29'h55), 0);
    foreach (distances[i])
      u_pdu.send(beat(1'b0, 1'b0, 29'h55), distances[i] - 1);
    u_pdu.wait_idle();
    write(JITTER + 5, 32'h0000_0000);
    write(COUNTS + 5, 32'h0000_0000);
    write(ENTRY_CONTROL + 5, 32'h1);

    // two entries interleaved, both late every time
    for (int i = 0; i < 24; i++) begin
      u_pdu.send(beat(1'b1, 1'b0, 29'h56), i % 3);
      u_pdu.send(beat(1'b0, 1'b0, 29'h55), i % 4);
    end
    u_pdu.wait_idle();
    write(ENTRY_CONTROL + 6, 32'h1);
    write(COUNTS + 6, 32'h0000_0003);

    // a run of beats at distance 1 and a very long period
    for (int i = 0; i < 12; i++)
      u_pdu.send(beat(1'b0, 1'b1, 29'h57), (i == 6) ? 2 : 0);
    for (int i = 0; i < 12; i++)
      u_pdu.send(beat(1'b1, 1'b0, 29'h56), i % 2);
    u_pdu.wait_idle();

    // read with the scan stopped
    write(CONTROL, 32'h2);
    sync();
    cycles(40);
    for (int k = 5; k < 8; k++) begin
      read(COUNTS + 14'(k), data);
      read(JITTER + 14'(k), data);
      read(ENTRY_CONTROL + 14'(k), data);
      read(ARRIVAL + 14'(k), data);
    end

    // back to back with writes before and after, then let the scan report
    write(JITTER + 5, 32'h8000_7FFF);
    write(COUNTS + 5, 32'hFFFF_0010);
    write(CONTROL, 32'h3);
    sync();
    for (int i = 0; i < 8; i++)
      u_pdu.send(beat(1'b0, 1'b0, 29'h55), (i < 4) ? i : 20);
    u_pdu.wait_idle();
    write(COUNTS + 5, 32'hFFFE_0000);
    cycles(5200);
    write(CONTROL, 32'h2);
    sync();
    for (int k = 5; k < 8; k++) begin
      read(COUNTS + 14'(k), data);
      read(JITTER + 14'(k), data);
      read(ENTRY_CONTROL + 14'(k), data);
    end
  endtask

  // run 8: ring station protocol
  task automatic run_ring();
    bit [31:0] data;
    bit [6:0] status;
    bit [31:0] read_data;
    longint at;
    bit [7:0] bytes[$];
    bit [7:0] frame[9];

    // writes while the core is in reset and in its init sweep
    fork
      u_clock.start(200, 4);
      begin
        repeat (8) @(posedge clk_ring);
        message(3'd1, 4'd5, PERIOD + 3, 32'h1234, status, read_data, at);
        if (status != NOT_READY)
          error($sformatf("write during core reset answered %0d", status));
      end
    join
    not_ready_answers = 0;
    do begin
      message(3'd1, 4'd5, PERIOD + 3, 32'h0000_1234, status, read_data, at);
      if (status == NOT_READY)
        not_ready_answers++;
    end while (status == NOT_READY && not_ready_answers < 100);
    if (status != DONE)
      error($sformatf("write after the init sweep answered %0d", status));
    else
      u_model.push_write(at - 12, at + 60, PERIOD + 3, 32'h0000_1234);
    if (not_ready_answers == 0)
      error("no NOT_READY seen during the init sweep");
    $display("%0d %0d NOT_READY answers during the init sweep", cycle(), not_ready_answers);
    calibrate();

    // back to back writes; a BUSY answer is allowed, retried and counted
    last_command = 3'd1;
    for (int i = 0; i < 8; i++)
      write(TOLERANCE + 14'(i), 32'h100 + i);
    read_expect(TOLERANCE + 3, 32'h103, '1);
    read_expect(PERIOD + 3, 32'h1234, '1);

    // messages for other stations pass unchanged
    for (int s = 0; s < 16; s++)
      if (s != 5) begin
        message(3'd1, 4'(s), PERIOD + 3, 32'hFFFF_FFFF, status, read_data, at);
        if (status != 0)
          error($sformatf("message for station %0d got status %0d", s, status));
      end
    read_expect(PERIOD + 3, 32'h1234, '1);

    // fetch with no read, unknown command, unlisted addresses, read-only writes
    message(3'd3, 4'd5, 0, 0, status, read_data, at);
    if (status != BAD)
      error($sformatf("fetch with no read answered %0d", status));
    for (int c = 4; c < 8; c++) begin
      message(3'(c), 4'd5, PERIOD + 3, 32'h5, status, read_data, at);
      if (status != 0 && status != BAD)
        error($sformatf("command %0d answered %0d", c, status));
    end
    message(3'd0, 4'd5, PERIOD + 3, 32'h5, status, read_data, at);
    write(14'h1400, 1);
    write(14'h2009, 1);
    write(14'h2130, 1);
    write(14'h3FFF, 1);
    write(ARRIVAL + 3, 1);
    write(TIME_LOW, 1);
    write(TIME_HIGH, 1);
    write(STATUS, 1);
    read(14'h1400, data);
    read(14'h20FF, data);
    read(14'h3000, data);

    // global registers and their reset values
    read_expect(CONTROL, 32'h3, '1);
    read_expect(ROUTE_TIMEOUT, 32'd120000, '1);
    read_expect(CAN_NOMINAL + 7, 32'h80249380, 32'h80FFFFFF);
    read_expect(CAN_DATA + 7, 32'h00041080, 32'h00FFFFFF);
    write(ROUTE_TIMEOUT, 32'hDEADBEEF);
    write(MAP_KEY, 32'h1555_AAAA);
    write(CAN_DATA + 2, 32'h0005_1234);
    read(ROUTE_TIMEOUT, data);
    read(MAP_KEY, data);
    read(CAN_DATA + 2, data);
    begin
      longint earliest;
      earliest = cycle() - offset;
      read(TIME_LOW, data);
      if (longint'(data) < earliest || longint'(data) > cycle() - offset)
        error($sformatf("TIME_LOW read %0d outside %0d..%0d", data, earliest, cycle() - offset));
    end
    read(TIME_HIGH, data);
    if (data != 0)
      error($sformatf("TIME_HIGH read %08h", data));

    // a start byte in the middle of a message: the unfinished one passes unchanged
    u_ring.build(3'd1, 4'd5, PERIOD + 4, 32'h0000_0777, frame);
    bytes = '{frame[0], frame[1], frame[2], frame[3]};
    u_ring.raw(bytes, 1'b0);
    message(3'd1, 4'd5, PERIOD + 5, 32'h0000_0555, status, read_data, at);
    if (status != DONE)
      error($sformatf("message after a broken one answered %0d", status));
    else
      u_model.push_write(at - 12, at + 60, PERIOD + 5, 32'h0000_0555);
    u_ring.build(3'd1, 4'd5, PERIOD + 4, 32'h0000_0777, frame);
    bytes = '{frame[0], frame[1], frame[2], frame[3], frame[4], frame[5], frame[6]};
    u_ring.raw(bytes, 1'b0);
    message(3'd2, 4'd5, PERIOD + 5, 0, status, read_data, at);
    if (status != DONE)
      error($sformatf("read after a broken message answered %0d", status));
    message(3'd3, 4'd5, 0, 0, status, read_data, at);
    while (status == BUSY)
      message(3'd3, 4'd5, 0, 0, status, read_data, at);
    if (status != DONE || read_data != 32'h555)
      error($sformatf("fetch answered %0d with %08h", status, read_data));
    last_command = 3'd2;

    // a ring reset released in the middle of a message: that message writes nothing
    u_ring.build(3'd1, 4'd5, PERIOD + 6, 32'h0000_0666, frame);
    fork
      u_clock.ring_reset(4, 3.0);
      begin
        bytes = '{frame[0], frame[1], frame[2], frame[3], frame[4], frame[5], frame[6], frame[7], frame[8]};
        repeat (3) @(posedge clk_ring);
        u_ring.gap_percent = 0;
        u_ring.raw(bytes, 1'b0);
      end
    join
    u_ring.pause(2);
    u_ring.build(3'd1, 4'd5, PERIOD + 6, 32'h0000_0666, frame);
    bytes = '{frame[3], frame[4], frame[5], frame[6], frame[7], frame[8]};
    u_ring.raw(bytes, 1'b0);
    message(3'd3, 4'd5, 0, 0, status, read_data, at);
    if (status != BAD)
      error($sformatf("fetch after a ring reset answered %0d", status));
    read(PERIOD + 6, data);
    if (data == 32'h666)
      error("message cut by the ring reset was written");

    // messages with gaps between their bytes, and a ring clock that drifts
    u_ring.gap_percent = 40;
    for (int i = 0; i < 6; i++)
      write(COUNTS + 14'(i), 32'h0001_0001 * i);
    for (int i = 0; i < 6; i++)
      read(COUNTS + 14'(i), data);
    u_ring.gap_percent = 0;
  endtask

  // beats at exact distances; returns the transfer cycles
  task automatic beats_at(input bit [28:0] ids[$], input int distances[$], output longint at[$]);
    longint first;
    at.delete();
    first = beats_taken;
    foreach (ids[i])
      u_pdu.send(beat(1'(ids[i] % 2), 1'b0, ids[i]), (i == 0) ? 0 : distances[i] - 1);
    u_pdu.wait_idle();
    @(negedge clk_core);
    for (int i = 0; i < ids.size(); i++)
      at.push_back(beat_cycles[beat_cycles.size() - ids.size() + i]);
    for (int i = 1; i < ids.size(); i++)
      if (at[i] - at[i - 1] != distances[i])
        error($sformatf("beat %0d left at distance %0d, wanted %0d", i, at[i] - at[i - 1], distances[i]));
  endtask

  function automatic bit [28:0] route_id(int entry);
    return 29'h300 + 29'(entry);
  endfunction

  // run 5: route correlator
  task automatic run_correlator();
    bit [31:0] data;
    longint at[$];
    int matched[2];
    int phases[2][$];
    int entries[$];
    u_model.strict_order = 1;
    bring_up();
    entries = '{20, 21, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40};
    foreach (entries[i]) begin
      map_place(map_key(5'(16 + entries[i] % 2), 1'b0, route_id(entries[i])), entries[i]);
      entry_setup(entries[i], 100000, 0, 1);
    end
    write(ROUTE_TIMEOUT, 600);
    write(ENTRY_CONTROL + 20, 32'h3 | (21 << 2));
    write(ENTRY_CONTROL + 30, 32'h3 | (31 << 2));
    write(ENTRY_CONTROL + 32, 32'h3 | (33 << 2));
    write(ENTRY_CONTROL + 34, 32'h3 | (35 << 2));
    write(ENTRY_CONTROL + 35, 32'h3 | (36 << 2));
    write(ENTRY_CONTROL + 37, 32'h3 | (38 << 2));
    write(ENTRY_CONTROL + 39, 32'h3 | (40 << 2));
    u_model.external_route[20] = 1;
    sync();

    // destination at 3 and 4 cycles behind its source, at every phase of the slot
    for (int d = 3; d <= 4; d++) begin
      matched[d - 3] = 0;
      for (int p = 0; p < 8; p++) begin
        longint wanted;
        write(ROUTE_LOW + 20, 0);
        sync();
        while (cycle() % 8 != p)
          @(posedge clk_core);
        @(negedge clk_core);
        beats_at('{route_id(20), route_id(21), route_id(21)}, '{0, d, 20}, at);
        cycles(200);
        @(negedge clk_core);
        if (u_model.external.size() != 1) begin
          error($sformatf("distance %0d phase %0d: %0d route records", d, p, u_model.external.size()));
        end else begin
          bit [63:0] word;
          longint t;
          word = u_model.external[0].word;
          t = u_model.external[0].t;
          if (word[63:61] != 3'd4 || word[60:52] != 9'd20)
            error($sformatf("distance %0d: unexpected record %016h", d, word));
          else if (t == at[1]) begin
            matched[d - 3]++;
            phases[d - 3].push_back(int'(at[0] % 8));
          end else if (t != at[2])
            error($sformatf("distance %0d: route record time %0d matches neither destination (%0d, %0d)", d, t, at[1], at[2]));
        end
        u_model.external.delete();
      end
      $display("%0d destination %0d cycles behind: matched in %0d of 8 phases %p", cycle(), d, matched[d - 3], phases[d - 3]);
    end
    if (matched[0] > 1)
      error($sformatf("destination 3 cycles behind matched in %0d phases", matched[0]));
    if (matched[0] == 1 && matched[1] == 7) begin
      int missed;
      missed = 28;
      foreach (phases[1][i])
        missed -= phases[1][i];
      if (missed != (phases[0][0] + 3) % 8)
        error($sformatf("distance 4 failed at phase %0d, but distance 3 matched at phase %0d", missed, phases[0][0]));
    end
    if (matched[1] < 7)
      error($sformatf("destination 4 cycles behind matched in only %0d phases", matched[1]));

    // two inserts for one destination: the first match takes the oldest
    beats_at('{route_id(30), route_id(30), route_id(31), route_id(31)}, '{0, 10, 20, 5}, at);
    cycles(50);

    // two destination events in consecutive cycles take two entries
    beats_at('{route_id(32), route_id(32), route_id(33), route_id(33)}, '{0, 6, 34, 1}, at);
    cycles(50);

    // two hops
    beats_at('{route_id(34), route_id(35), route_id(36)}, '{0, 20, 25}, at);
    beats_at('{route_id(34), route_id(35), route_id(36)}, '{0, 31, 70}, at);
    cycles(50);
    read(STATUS, data);

    // timeouts
    beats_at('{route_id(37), route_id(37), route_id(37)}, '{0, 50, 50}, at);
    cycles(1300);
    read(STATUS, data);

    // a full table
    for (int round = 0; round < 2; round++) begin
      int distances[$];
      bit [28:0] ids[$];
      for (int i = 0; i < 30; i++) begin
        ids.push_back(route_id(39));
        distances.push_back((i == 0) ? 0 : 3);
      end
      beats_at(ids, distances, at);
      cycles(20);
      read(TABLE_FULL, data);
      read(STATUS, data);
      beats_at('{route_id(40), route_id(40), route_id(40)}, '{0, 1, 2}, at);
      cycles(40);
      read(STATUS, data);
      write(TABLE_FULL, 0);
      cycles(1300);
      read(STATUS, data);
    end

    // fill every slot, then match them all, so that the last match takes the last slot
    begin
      int distances[$];
      bit [28:0] ids[$];
      for (int i = 0; i < 32; i++) begin
        ids.push_back(route_id(i < 16 ? 39 : 40));
        distances.push_back((i == 0) ? 0 : 3);
      end
      beats_at(ids, distances, at);
      cycles(50);
      read(TABLE_FULL, data);
      read(STATUS, data);
    end
    foreach (entries[i]) begin
      read(ROUTE_LOW + 14'(entries[i]), data);
      read(ROUTE_HIGH + 14'(entries[i]), data);
    end
    read(TABLE_FULL, data);
    read(MAP_MISSES, data);
  endtask

  // background traffic on placed map keys
  bit map_traffic = 0;
  bit [34:0] map_keys[512];
  int map_placed = 0;

  initial begin
    forever begin
      while (!map_traffic || map_placed <= 2)
        @(map_traffic or map_placed);
      begin
        bit [34:0] key;
        key = map_keys[$urandom_range(map_placed - 2)];
        u_pdu.send({15'($urandom), key[30], 12'($urandom), 4'($urandom), 2'($urandom), key[29:0]}, 0);
        cycles($urandom_range(20, 90));
      end
    end
  end

  // run 4: a full map by cuckoo insertion while traffic runs
  task automatic run_map_full();
    bit [31:0] data;
    u_model.strict_order = 1;
    $readmemh("tests/cases/map_keys.hex", map_keys);
    bring_up();
    write(CONTROL, 32'h2);
    for (int k = 0; k < 8; k++)
      entry_setup(k, 1, 0, 1);
    sync();
    map_traffic = 1;
    for (int k = 0; k < 512; k++) begin
      map_place(map_keys[k], k % 8);
      map_placed = k + 1;
      if (k % 64 == 63)
        $display("%0d %0d keys placed, %0d moves", cycle(), k + 1, relocations);
    end
    sync();
    cycles(200);
    map_traffic = 0;
    u_pdu.wait_idle();
    cycles(100);
    if (relocations == 0)
      error("no key needed a move");
    for (int i = 0; i < 12; i++)
      read(MAP + 14'($urandom_range(1023)), data);
    read(MAP_MISSES, data);
    for (int k = 0; k < 8; k++)
      read(COUNTS + 14'(k), data);
  endtask

  // run 6: deadline edges, a full CAN merge, missing reports and the long interval
  task automatic run_deadline();
    bit [31:0] data;
    longint at[$];
    u_model.strict_order = 0;
    u_model.pdu_slack = 24;
    bring_up();
    map_place(map_key(5'd16, 1'b0, route_id(10)), 10);
    map_place(map_key(5'd17, 1'b0, route_id(11)), 11);
    map_place(map_key(5'd16, 1'b0, route_id(12)), 12);
    entry_setup(10, 200, 50, 1);
    entry_setup(11, 1000, 0, 1);
    for (int c = 0; c < 16; c++) begin
      map_place(map_key(5'(c), 1'b0, 29'(11'h120 + c)), 300 + c);
      entry_setup(300 + c, 2000, 0, 1);
    end
    entry_setup(12, 300, 100, 1);
    read(ARRIVAL + 12, data);

    // sixteen channels end their frames together, twice
    for (int c = 0; c < 16; c++)
      can_start(c, 2, 200.0, 0);
    cycles(3500);

    // exactly P + T and P + T + 1 while the second frames end
    beats_at('{route_id(10), route_id(10), route_id(10), route_id(10), route_id(10)}, '{0, 250, 251, 250, 1}, at);
    beats_at('{route_id(11), route_id(11), route_id(11), route_id(11)}, '{0, 1000, 1001, 999}, at);
    while (can_pending != 0)
      @(can_pending);
    beats_at('{route_id(10), route_id(10)}, '{0, 251}, at);

    // the missing entry is reported once per episode
    cycles(5200);
    u_pdu.send(beat(1'b0, 1'b0, route_id(12)), 0);
    cycles(4700);
    write(CONTROL, 32'h2);
    sync();
    for (int k = 10; k <= 12; k++) begin
      read(COUNTS + 14'(k), data);
      read(JITTER + 14'(k), data);
    end
    for (int c = 0; c < 16; c++)
      read(CAN_STATUS + 14'(c), data);

    // the long interval on a free entry closes the run
    long_interval(7);
  endtask

  // run 7: back-pressure until records are dropped
  task automatic run_backpressure();
    bit [31:0] data;
    u_model.strict_order = 1;
    u_model.deadline_checks = 0;
    bring_up();
    write(CONTROL, 32'h2);
    for (int k = 0; k < 10; k++) begin
      map_place(map_key(5'(16 + k % 2), 1'b0, route_id(k)), k);
      entry_setup(k, 1, 0, 1);
    end
    write(ENTRY_CONTROL + 8, 32'h3 | (9 << 2));
    sync();

    // random ready first, with no loss
    u_event.ready_percent = 30;
    for (int n = 0; n < 400; n++)
      u_pdu.send(beat(1'(n % 2), 1'b0, route_id(n % 8)), n % 3);
    u_pdu.wait_idle();
    cycles(1200);
    read(LOST_RECORDS, data);
    if (data != 0)
      error($sformatf("LOST_RECORDS is %0d with no overflow", data));

    // ready held low until the FIFO and the merge queue are full
    u_model.loss_allowed = 1;
    u_event.force_low = 1;
    for (int n = 0; n < 1400; n++)
      u_pdu.send(beat(1'(n % 2), 1'b0, route_id(n % 8)), 0);

    // Each destination event makes a late and a route maximum record in one cycle, which
    // the full queue must both drop.
    for (int n = 0; n < 24; n++) begin
      u_pdu.send(beat(1'b0, 1'b0, route_id(8)), 10);
      u_pdu.send(beat(1'b1, 1'b0, route_id(9)), 5 + n);
    end
    u_pdu.wait_idle();
    cycles(50);
    read(LOST_RECORDS, data);
    $display("%0d LOST_RECORDS %0d with event_ready low", cycle(), data);
    if (data == 0)
      error("no record was dropped");
    u_event.force_low = 0;
    u_event.ready_percent = 60;
    cycles(3500);
    u_event.ready_percent = 100;
    cycles(2200);
    read(LOST_RECORDS, data);
    cycles(2100);
    $display("%0d LOST_RECORDS %0d, model %0d", cycle(), data, u_model.lost_by_model + u_model.expected.size());
    if (data != u_model.lost_by_model + u_model.expected.size())
      error($sformatf("LOST_RECORDS %0d, model counted %0d", data, u_model.lost_by_model + u_model.expected.size()));
    write(LOST_RECORDS, 0);
    read(LOST_RECORDS, data);
    read(ROUTE_LOW + 8, data);
    read(ROUTE_HIGH + 8, data);
  endtask

  // set up a few PDU entries after a core reset, with a new time base
  task automatic resetup(input int count, input int period);
    calibrate();
    for (int k = 0; k < count; k++) begin
      map_place(map_key(5'(16 + k % 2), 1'b0, route_id(k)), k);
      entry_setup(k, period, 0, 1);
    end
    sync();
  endtask

  task automatic traffic(input int beats, input int gap);
    for (int n = 0; n < beats; n++)
      u_pdu.send(beat(1'(n % 2), 1'b0, route_id(n % 4)), $urandom_range(gap));
  endtask

  task automatic core_reset_later(input int delay, input int length, input real phase);
    cycles(delay);
    core_reset(length, phase);
  endtask

  task automatic wait_ready();
    bit [6:0] status;
    bit [31:0] read_data;
    longint at;
    do begin
      message(3'd2, 4'd5, STATUS, 0, status, read_data, at);
      if (status == ABORTED)
        aborted_answers++;
    end while (status != DONE);
    do
      message(3'd3, 4'd5, 0, 0, status, read_data, at);
    while (status == BUSY);
    if (status != DONE || !read_data[0])
      error($sformatf("STATUS fetch after a reset answered %0d with %08h", status, read_data));
  endtask

  // run 9: each reset alone, at minimum length, together, and during a ring transfer
  task automatic run_resets();
    bit [31:0] data;
    bit [6:0] status;
    bit [31:0] read_data;
    longint at;
    longint released;
    u_model.strict_order = 1;
    bring_up();
    resetup(4, 40);
    write(PERIOD + 9, 32'h999);

    // core reset alone, minimum length, in mid-traffic
    traffic(200, 3);
    cycles(150);
    core_reset(24, 3.1);
    released = cycle();
    u_pdu.send(beat(1'b0, 1'b0, route_id(1)), 0);
    while (pdu_ready !== 1'b1)
      @(pdu_ready);
    if (cycle() - released < 512)
      error($sformatf("pdu_ready rose %0d cycles after the core reset ended", cycle() - released));
    begin
      longint before_rise;
      before_rise = u_pdu.transfers;
      @(posedge clk_core);
      #0.1;
      if (u_pdu.transfers != before_rise + 1)
        error("first beat did not transfer in the cycle pdu_ready rose");
    end
    u_pdu.beats.delete();
    u_pdu.wait_idle();
    read(MAP_MISSES, data);
    read(PERIOD + 9, data);
    read(CONTROL, data);
    read(ROUTE_TIMEOUT, data);
    read(ENTRY_CONTROL + 1, data);
    read(COUNTS + 1, data);
    read(MAP + 14'(u_model.hash(0, map_key(5'd17, 1'b0, route_id(1)))), data);
    resetup(4, 40);

    // ring reset alone, minimum length, in mid-traffic and with a read outstanding
    traffic(300, 2);
    message(3'd2, 4'd5, PERIOD + 9, 0, status, read_data, at);
    u_clock.ring_reset(4, 7.0);
    repeat (8) @(posedge clk_ring);
    message(3'd3, 4'd5, 0, 0, status, read_data, at);
    if (status != BAD)
      error($sformatf("fetch after a ring reset answered %0d", status));
    u_pdu.wait_idle();
    read(PERIOD + 9, data);
    for (int k = 0; k < 4; k++)
      read(COUNTS + 14'(k), data);

    // first message right after the ring reset ends is either ignored or answered in full
    u_clock.ring_reset(4, 1.0);
    message(3'd1, 4'd5, PERIOD + 9, 32'h1999, status, read_data, at);
    $display("%0d first message after the ring reset answered %0d", cycle(), status);
    if (status == DONE)
      u_model.push_write(at - 12, at + 60, PERIOD + 9, 32'h1999);
    else if (status != 0)
      error($sformatf("first message after the ring reset answered %0d", status));
    read(PERIOD + 9, data);

    // both together, core first then ring, overlapping
    traffic(100, 2);
    cycles(100);
    fork
      core_reset(30, 5.5);
      begin
        cycles(10);
        u_clock.ring_reset(6, 11.0);
      end
    join
    repeat (8) @(posedge clk_ring);
    wait_ready();
    read(MAP_MISSES, data);
    read(PERIOD + 9, data);

    // a core reset in each core cycle of one map write through the ring
    for (int k = 0; k < 40; k += 2) begin
      bit [34:0] key;
      bit [13:0] address;
      longint start;
      key = map_key(5'd16, 1'b1, 29'h77000 + 29'(k));
      address = MAP + 14'(u_model.hash(1, key)) + 14'd256;
      write(MAP_KEY, {3'b000, key[28:0]});
      sync();
      start = cycle();
      fork
        core_reset_later(36 + k, 24, 2.0);
      join_none
      message(3'd1, 4'd5, address, {1'b1, 1'b1, 9'b0, 5'd16, 7'b0, 9'd3}, status, read_data, at);
      cycles(40);
      wait_ready();
      read(address, data);
      if (data[31])
        error($sformatf("map write with a core reset %0d cycles into it landed after the reset", 36 + k));
    end
    $display("%0d %0d ABORTED answers", cycle(), aborted_answers);
    if (aborted_answers == 0)
      error("no request was answered ABORTED");

    // In test mode each reset pin drives both resets of its domain directly, so the
    // port stage follows the pin at the next edge and the logic runs while the pin is high.
    u_pdu.wait_idle();
    cycles(50);
    test_mode = 1'b1;
    wait_ready();
    read(PERIOD + 9, data);
    fork
      begin
        bit [7:0] stream[$];
        repeat (16)
          stream.push_back(8'h11);
        u_ring.raw(stream, 1'b0);
      end
      begin
        repeat (4) @(posedge clk_ring);
        #(9.0);
        u_clock.rst_ring_n = 1'b0;
        @(posedge clk_ring);
        #(0.1);
        if (ring_out_valid !== 1'b0)
          error("ring_out_valid high at the first clk_ring edge after rst_ring_n fell in test mode");
        repeat (2) @(posedge clk_ring);
        #(9.0);
        u_clock.rst_ring_n = 1'b1;
        @(posedge clk_ring);
        #(0.1);
        if (ring_out_valid !== 1'b1)
          error("ring_out_valid low at the first clk_ring edge after rst_ring_n rose in test mode");
      end
    join
    u_ring.pause(4);
    wait_ready();
    read(PERIOD + 9, data);

    // core reset pin in test mode
    if (pdu_ready !== 1'b1)
      error("pdu_ready low before the test-mode core reset");
    @(posedge clk_core);
    #(2.0);
    u_model.push_reset(cycle() + 1);
    u_clock.rst_core_n = 1'b0;
    @(posedge clk_core);
    #(0.1);
    if (pdu_ready !== 1'b0)
      error("pdu_ready high at the first clk_core edge after rst_core_n fell in test mode");
    cycles(24);
    #(1.0);
    u_clock.rst_core_n = 1'b1;
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 256; s++)
        host_map[w][s] = '0;
    host_map_key = 0;
    host_map_key_known = 1;
    wait_ready();
    test_mode = 1'b0;
    cycles(10);
    resetup(2, 40);
    traffic(40, 3);
    u_pdu.wait_idle();
    read(COUNTS + 1, data);
  endtask

  // pdu_ready must fall at the first or second edge after the synchronizer
  longint reset_pin_time;

  task automatic watch_pdu_ready();
    int low_from;
    low_from = 0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(posedge clk_core);
      #0.01;
      if (pdu_ready === 1'b1) begin
        low_from = 0;
        if (edge_count >= 3)
          error($sformatf("pdu_ready high %0d edges after the core reset pin fell", edge_count));
      end else if (low_from == 0) begin
        low_from = edge_count;
      end
    end
    $display("%0d pdu_ready low from edge %0d after the core reset pin", cycle(), low_from);
  endtask

  // run 10: core resets at every phase of clk_core during PDU and event transfers
  task automatic run_link_resets();
    real phases[$];
    bit [31:0] data;
    u_model.strict_order = 1;
    phases = '{0.2, 2.0, 4.2, 6.0, 7.6, 8.3};
    bring_up();
    foreach (phases[i]) begin
      resetup(4, 1);
      u_event.ready_percent = 50;
      traffic(400, 0);
      cycles(200 + i);
      @(posedge clk_core);
      #(phases[i]);
      u_model.push_reset(cycle() + 4);
      rst_core_pin_low(24);
      u_event.ready_percent = 100;
      wait_ready();
      u_pdu.wait_idle();
      cycles(50);
      read(MAP_MISSES, data);
      $display("%0d reset at %0.1f ns after the edge: %0d beats missed the cleared map", cycle(), phases[i], data);
    end
  endtask

  task automatic rst_core_pin_low(input int length);
    u_clock.rst_core_n = 1'b0;
    watch_pdu_ready();
    cycles(length - 3);
    #(1.0);
    u_clock.rst_core_n = 1'b1;
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 256; s++)
        host_map[w][s] = '0;
    host_map_key = 0;
    host_map_key_known = 1;
  endtask

  // run 3: CAN frames of every format, with errors
  task automatic run_can_formats();
    bit [31:0] data;
    u_model.strict_order = 0;
    bring_up();
    for (int c = 0; c < 12; c++) begin
      map_place(map_key(5'(c), 1'b0, 29'(11'h120 + c)), 300 + c);
      entry_setup(300 + c, 1, 0, 1);
      map_place(map_key(5'(c), 1'b1, 29'h1234567 + 29'(c)), 320 + c);
      entry_setup(320 + c, 1, 0, 1);
    end
    map_place(map_key(5'd6, 1'b1, 29'(11'h126)), 340);
    entry_setup(340, 1, 0, 1);
    sync();

    // classical base and extended, remote, FD with and without BRS, errors, and one identifier in both formats
    can_frame(0, 1'b0, 29'(11'h120), 1'b0, 1'b0, 1'b0, 4'd0, 0);
    can_frame(0, 1'b0, 29'(11'h120), 1'b0, 1'b0, 1'b0, 4'd8, 0);
    can_frame(1, 1'b1, 29'h1234568, 1'b0, 1'b0, 1'b0, 4'd3, 0);
    can_frame(1, 1'b1, 29'h1234568, 1'b0, 1'b0, 1'b0, 4'd15, 0);
    can_frame(2, 1'b0, 29'(11'h122), 1'b0, 1'b0, 1'b1, 4'd4, 0);
    can_frame(2, 1'b1, 29'h1234569, 1'b0, 1'b0, 1'b1, 4'd8, 0);
    can_frame(2, 1'b0, 29'(11'h122), 1'b0, 1'b0, 1'b1, 4'd0, 0);
    can_frame(3, 1'b0, 29'(11'h123), 1'b1, 1'b1, 1'b0, 4'd9, 0);
    can_frame(3, 1'b0, 29'(11'h123), 1'b1, 1'b1, 1'b0, 4'd15, 0);
    can_frame(4, 1'b1, 29'h123456B, 1'b1, 1'b0, 1'b0, 4'd0, 0);
    can_frame(4, 1'b1, 29'h123456B, 1'b1, 1'b0, 1'b0, 4'd5, 0);
    can_frame(8, 1'b1, 29'h123456F, 1'b1, 1'b1, 1'b0, 4'd10, 0);
    can_frame(8, 1'b1, 29'h123456F, 1'b1, 1'b1, 1'b0, 4'd11, 0);
    can_frame(8, 1'b1, 29'h123456F, 1'b1, 1'b1, 1'b0, 4'd12, 0);
    can_frame(9, 1'b0, 29'(11'h129), 1'b1, 1'b0, 1'b0, 4'd2, 0);
    can_frame(9, 1'b0, 29'(11'h129), 1'b1, 1'b1, 1'b0, 4'd1, 0);
    can_frame(5, 1'b0, 29'(11'h125), 1'b0, 1'b0, 1'b0, 4'd1, 1);
    can_frame(5, 1'b0, 29'(11'h125), 1'b0, 1'b0, 1'b0, 4'd2, 0);
    can_frame(5, 1'b0, 29'(11'h125), 1'b0, 1'b0, 1'b0, 4'd3, 2);
    can_frame(9, 1'b0, 29'(11'h129), 1'b0, 1'b0, 1'b0, 4'd1, 5);
    can_frame(10, 1'b0, 29'(11'h12A), 1'b1, 1'b1, 1'b0, 4'd9, 3);
    can_frame(10, 1'b0, 29'(11'h12A), 1'b1, 1'b1, 1'b0, 4'd3, 0);
    can_frame(4, 1'b1, 29'h123456B, 1'b1, 1'b1, 1'b0, 4'd10, 4);
    can_frame(11, 1'b1, 29'h1234572, 1'b1, 1'b1, 1'b0, 4'd13, 2);
    can_frame(11, 1'b1, 29'h1234572, 1'b1, 1'b1, 1'b0, 4'd1, 0);
    can_frame(0, 1'b0, 29'(11'h120), 1'b1, 1'b1, 1'b0, 4'd14, 5);
    for (int i = 0; i < 2; i++) begin
      can_frame(6, 1'b0, 29'(11'h126), 1'b0, 1'b0, 1'b0, 4'(i), 0);
      can_frame(6, 1'b1, 29'(11'h126), 1'b0, 1'b0, 1'b0, 4'(i), 0);
    end
    can_frame(7, 1'b1, 29'h123456E, 1'b1, 1'b1, 1'b0, 4'd15, 0);
    while (can_pending != 0)
      @(can_pending);
    cycles(300);
    write(CONTROL, 32'h2);
    sync();
    for (int c = 0; c < 12; c++) begin
      read(CAN_STATUS + 14'(c), data);
      read(COUNTS + 14'(300 + c), data);
      read(COUNTS + 14'(320 + c), data);
      read(ARRIVAL + 14'(300 + c), data);
      read(ARRIVAL + 14'(320 + c), data);
    end
    read(COUNTS + 14'(340), data);
    read(MAP_MISSES, data);
    write(CAN_STATUS + 5, 0);
    read(CAN_STATUS + 5, data);
  endtask

  // CAN channel timing registers, with the bus drivers following them
  function automatic bit [31:0] can_timing_word(input int timing[4]);
    return {8'd0, 6'(timing[3] - 1), 6'(timing[2] - 1), 7'(timing[1] - 1), 5'(timing[0] - 1)};
  endfunction

  // timing is prescaler, tseg1, tseg2 and sjw, for the nominal and then the data phase
  task automatic can_timing(input int channel, input bit enable, input int nominal[4], input int data[4]);
    bit [31:0] word;
    word = can_timing_word(nominal);
    word[31] = enable;
    write(CAN_NOMINAL + 14'(channel), word);
    write(CAN_DATA + 14'(channel), can_timing_word(data));
    can_follow(channel, nominal, data);
  endtask

  function automatic void can_follow(input int channel, input int nominal[4], input int data[4]);
    can_bit_ns[channel][0] = 3.0 * u_clock.core_period * nominal[0] * (1 + nominal[1] + nominal[2]);
    can_bit_ns[channel][1] = 3.0 * u_clock.core_period * data[0] * (1 + data[1] + data[2]);
    can_sample_point[channel][0] = real'(1 + nominal[1]) / real'(1 + nominal[1] + nominal[2]);
    can_sample_point[channel][1] = real'(1 + data[1]) / real'(1 + data[1] + data[2]);
  endfunction

  function automatic can_job_t can_job(input int channel, input bit ide, input bit fd, input bit brs, input bit rtr,
                                       input int dlc, input int error_kind);
    bit [28:0] id;
    id = ide ? 29'h1234567 + 29'(channel) : 29'(11'h120 + channel);
    return '{ide, id, fd, brs, rtr, 4'(dlc), error_kind, 0.0, 1'b0, -1, 0.0};
  endfunction

  // Formats and error kinds, with lengths that vary by channel. FD lengths up to DLC 10
  // take CRC-17 and longer ones CRC-21.
  localparam int CAN_FORMATS = 24;

  function automatic can_job_t can_format(input int format, input int c);
    case (format)
      0: return can_job(c, 1'b0, 1'b0, 1'b0, 1'b0, c % 9, ERROR_NONE);
      1: return can_job(c, 1'b1, 1'b0, 1'b0, 1'b0, 8 - c % 9, ERROR_NONE);
      2: return can_job(c, 1'b0, 1'b0, 1'b0, 1'b1, c, ERROR_NONE);
      3: return can_job(c, 1'b1, 1'b0, 1'b0, 1'b1, 15 - c, ERROR_NONE);
      4: return can_job(c, 1'b0, 1'b0, 1'b0, 1'b0, 9 + c % 7, ERROR_NONE);
      5: return can_job(c, 1'b0, 1'b1, 1'b0, 1'b0, c % 11, ERROR_NONE);
      6: return can_job(c, 1'b0, 1'b1, 1'b1, 1'b0, 10 - c % 5, ERROR_NONE);
      7: return can_job(c, 1'b1, 1'b1, 1'b1, 1'b0, 11 + c % 5, ERROR_NONE);
      8: return can_job(c, 1'b1, 1'b1, 1'b0, 1'b0, 11 + c % 2, ERROR_NONE);
      9: return can_job(c, 1'b0, 1'b1, 1'b1, 1'b0, 11 + (c + 3) % 5, ERROR_NONE);
      10: return can_job(c, 1'b1, 1'b1, 1'b0, 1'b0, c % 9, ERROR_NONE);
      11: return can_job(c, 1'b1, 1'b1, 1'b1, 1'b1, 1 + c % 4, ERROR_NONE);
      12: return can_job(c, 1'b0, 1'b1, 1'b1, 1'b0, (c + 2) % 8, ERROR_NONE);
      13: return can_job(c, 1'b0, 1'b0, 1'b0, 1'b0, c % 9, ERROR_STUFF);
      14: return can_job(c, 1'b1, 1'b0, 1'b0, 1'b0, c % 9, ERROR_CRC);
      15: return can_job(c, 1'b0, 1'b0, 1'b0, 1'b0, 2, ERROR_DELIMITER);
      16: return can_job(c, 1'b0, 1'b1, 1'b1, 1'b0, c % 11, ERROR_CRC);
      17: return can_job(c, 1'b1, 1'b1, 1'b0, 1'b0, 11, ERROR_CRC);
      18: return can_job(c, 1'b0, 1'b1, 1'b1, 1'b0, 11 + c % 3, ERROR_FIXED_STUFF);
      19: return can_job(c, 1'b1, 1'b1, 1'b1, 1'b0, c % 11, ERROR_STUFF_COUNT);
      20: return can_job(c, 1'b1, 1'b1, 1'b1, 1'b0, 5, ERROR_STUFF);
      21: return can_job(c, 1'b0, 1'b1, 1'b1, 1'b0, 3, ERROR_DELIMITER);
      22: return can_job(c, 1'b1, 1'b0, 1'b0, 1'b1, c, ERROR_LEADING_STUFF);
      default: return can_job(c, 1'b0, 1'b1, 1'b0, 1'b0, 12, ERROR_STUFF_COUNT);
    endcase
  endfunction

  task automatic can_status_check();
    bit [31:0] data;
    for (int c = 0; c < 16; c++)
      read(CAN_STATUS + 14'(c), data);
  endtask

  // run 11: every format and error kind on every channel at fast bit rates, then counters to saturation
  task automatic run_can_channels();
    bit [31:0] data;
    int nominal[4][4];
    int data_phase[4][4];
    int fastest[4];
    u_model.strict_order = 0;
    bring_up();
    for (int c = 0; c < 16; c++) begin
      map_place(map_key(5'(c), 1'b0, 29'(11'h120 + c)), 300 + c);
      entry_setup(300 + c, 1, 0, 1);
      map_place(map_key(5'(c), 1'b1, 29'h1234567 + 29'(c)), 320 + c);
      entry_setup(320 + c, 1, 0, 1);
    end

    // Use bits of 4 to 8 time quanta and prescalers 1 and 2. Bits of an odd number of
    // clk_core cycles are among them, so that state which toggles per cycle shows.
    nominal = '{'{1, 2, 1, 1}, '{1, 3, 1, 1}, '{2, 2, 1, 1}, '{1, 4, 2, 2}};
    data_phase = '{'{1, 2, 2, 1}, '{1, 2, 1, 1}, '{1, 4, 2, 2}, '{1, 3, 1, 1}};
    fastest = '{1, 2, 1, 1};

    // disabled channels ignore a frame
    for (int c = 0; c < 16; c++)
      can_timing(c, 1'b0, nominal[c % 4], data_phase[c % 4]);
    for (int c = 0; c < 16; c++) begin
      read(CAN_NOMINAL + 14'(c), data);
      read(CAN_DATA + 14'(c), data);
    end
    for (int c = 0; c < 16; c++) begin
      can_job_t job;
      job = can_format(c % 13, c);
      job.ignored = 1'b1;
      can_pending++;
      can_jobs[c].push_back(job);
    end
    while (can_pending != 0)
      @(can_pending);
    for (int c = 0; c < 16; c++)
      can_timing(c, 1'b1, nominal[c % 4], data_phase[c % 4]);
    sync();
    can_status_check();
    $display("%0d channels set to their fast timings", cycle());

    // every format on every channel, each channel starting at another format
    for (int c = 0; c < 16; c++)
      for (int k = 0; k < CAN_FORMATS; k++) begin
        can_pending++;
        can_jobs[c].push_back(can_format((c + k) % CAN_FORMATS, c));
      end
    while (can_pending != 0)
      @(can_pending);
    cycles(200);
    can_status_check();
    read(MAP_MISSES, data);
    write(MAP_MISSES, 0);
    read(MAP_MISSES, data);
    $display("%0d every format sent on every channel", cycle());

    // A CAN header reaches e0 after PDU beats of the same entry that were stamped after its
    // frame end. Its interval wraps, so it is late with the jitter at the positive limit.
    u_model.external_entry[340] = 1;
    map_place(map_key(5'd0, 1'b0, 29'h7E1), 340);
    map_place(map_key(5'd16, 1'b0, 29'h7E1), 340);
    entry_setup(340, 32'h7FFF_FFFF, 0, 1);
    sync();
    u_model.external.delete();
    can_frame(0, 1'b0, 29'h7E1, 1'b0, 1'b0, 1'b0, 4'd1, ERROR_NONE);
    for (int i = 0; i < 1200; i++)
      u_pdu.send(beat(1'b0, 1'b0, 29'h7E1), 0);
    while (can_pending != 0)
      @(can_pending);
    u_pdu.wait_idle();
    cycles(100);
    read(COUNTS + 14'd340, data);
    if (data[15:0] != 16'd1)
      error($sformatf("late count %0d after one CAN header behind later beats", data[15:0]));
    read(JITTER + 14'd340, data);
    if (data != 32'h7FFF_8000)
      error($sformatf("jitter %08h after a wrapped interval among beats far below the period", data));
    @(negedge clk_core);
    if (u_model.external.size() != 1 || u_model.external[0].word[63:52] != {3'd1, 9'd340} ||
        u_model.external[0].word[51:36] != 16'h7FFF)
      error($sformatf("%0d records for the wrapped interval, the first %016h", u_model.external.size(),
                      (u_model.external.size() > 0) ? u_model.external[0].word : 64'd0));

    // transmitters with clocks 0.5% fast and slow
    for (int c = 0; c < 16; c++) begin
      can_clock_error[c] = (c % 2 == 0) ? -0.005 : 0.005;
      can_frame(c, 1'b1, 29'h1234567 + 29'(c), 1'b0, 1'b0, 1'b0, 4'd8, ERROR_NONE);
      can_frame(c, 1'b0, 29'(11'h120 + c), 1'b1, 1'b1, 1'b0, 4'd9, ERROR_NONE);
    end
    while (can_pending != 0)
      @(can_pending);
    for (int c = 0; c < 16; c++)
      can_clock_error[c] = 0.0;

    // Dominant edges 2 time quanta late, against an sjw of 1, so that the channels move
    // the sample point by sjw only. The sample point at half the bit keeps the shortened
    // dominant bit readable, and FD frames keep the nominal rate.
    for (int c = 0; c < 16; c++)
      can_timing(c, 1'b1, '{1, 3, 4, 1}, fastest);
    sync();
    can_dominant_delay_ns = 2.0 * 3.0 * u_clock.core_period;
    for (int c = 0; c < 16; c++) begin
      can_frame(c, 1'b0, 29'(11'h120 + c), 1'b0, 1'b0, 1'b0, 4'(c % 9), ERROR_NONE);
      can_frame(c, 1'b1, 29'h1234567 + 29'(c), 1'b1, 1'b0, 1'b0, 4'd6, ERROR_NONE);
    end
    while (can_pending != 0)
      @(can_pending);
    can_dominant_delay_ns = 0.0;
    can_status_check();

    // Use prescalers 2 and 3 on every channel, nominal and data, so that a time quantum
    // spans several ticks everywhere.
    for (int c = 0; c < 16; c++) begin
      can_timing(c, 1'b1, '{2 + c % 2, 3, 2, 1}, '{3 - c % 2, 2, 1, 1});
      write(CAN_STATUS + 14'(c), 0);
    end
    sync();
    $display("%0d channels at prescalers 2 and 3", cycle());
    for (int c = 0; c < 16; c++) begin
      can_frame(c, 1'b0, 29'(11'h120 + c), 1'b0, 1'b0, 1'b0, 4'd8, ERROR_NONE);
      can_frame(c, 1'b1, 29'h1234567 + 29'(c), 1'b1, 1'b1, 1'b0, 4'd9, ERROR_NONE);
    end
    while (can_pending != 0)
      @(can_pending);
    cycles(200);
    for (int c = 0; c < 16; c++)
      read_expect(CAN_STATUS + 14'(c), 32'h0000_0002, '1);

    // all channels at 4 time quanta a bit
    for (int c = 0; c < 16; c++) begin
      can_timing(c, 1'b1, fastest, fastest);
      write(CAN_STATUS + 14'(c), 0);
    end

    // Channel 0 starts 40 ns after channel 15, and the header of channel 15 waits behind
    // fourteen others in the merge. The route from channel 0 to channel 15 then meets a
    // destination stamped before its source, so the latency wraps and saturates.
    u_model.external_route[342] = 1;
    map_place(map_key(5'd0, 1'b0, 29'h7E2), 342);
    map_place(map_key(5'd15, 1'b0, 29'h7E2), 343);
    entry_setup(342, 32'h7FFF_FFFF, 0, 32'h3 | (343 << 2));
    entry_setup(343, 32'h7FFF_FFFF, 0, 1);
    sync();
    u_model.external.delete();
    for (int c = 0; c < 16; c++) begin
      can_pending++;
      can_jobs[c].push_back('{1'b0, 29'h7E2, 1'b0, 1'b0, 1'b1, 4'd0, ERROR_NONE, (c == 0) ? 40.0 : 0.0, 1'b0, -1, 0.0});
    end
    while (can_pending != 0)
      @(can_pending);
    cycles(100);
    @(negedge clk_core);
    if (u_model.external.size() != 1 || u_model.external[0].word[63:52] != {3'd4, 9'd342} ||
        u_model.external[0].word[51:36] != 16'hFFFF)
      error($sformatf("%0d records for the wrapped latency, the first %016h", u_model.external.size(),
                      (u_model.external.size() > 0) ? u_model.external[0].word : 64'd0));
    read_expect(ROUTE_LOW + 14'd342, 32'hFFFF_FFFF, '1);
    read_expect(ROUTE_HIGH + 14'd342, 32'h0001_FFFF, '1);

    // one PDU entry with a long period and tolerance
    map_place(map_key(5'd16, 1'b0, 29'h5A5A), 344);
    entry_setup(344, 60000, 20000, 1);
    sync();

    // both error counters of every channel to saturation
    can_quick_recovery = 1;
    for (int c = 0; c < 16; c++)
      for (int k = 0; k < 260; k++) begin
        can_pending += 2;
        can_jobs[c].push_back(can_job(c, 1'b0, 1'b0, 1'b0, 1'b0, 0, ERROR_CRC));
        can_jobs[c].push_back(can_job(c, 1'b0, 1'b0, 1'b0, 1'b1, k % 16, ERROR_LEADING_STUFF));
      end
    for (int c = 0; c < 16; c++)
      can_jobs[c].push_back(can_format(c % 13, c));
    can_pending += 16;

    // Meanwhile, beats of one entry at exactly P + T and at P + T + 1, far apart.
    fork
      while (can_pending != 0)
        @(can_pending);
      begin
        longint at[$];
        beats_at('{29'h5A5A, 29'h5A5A, 29'h5A5A}, '{0, 80000, 80001}, at);
      end
    join
    can_quick_recovery = 0;
    cycles(200);
    $display("%0d 260 errors of each kind sent on every channel", cycle());
    for (int c = 0; c < 16; c++) begin
      read(CAN_STATUS + 14'(c), data);
      if (data[31:16] != 16'hFFFF)
        error($sformatf("channel %0d error counters at %04h after 260 errors of each kind", c, data[31:16]));
    end

    // counters restart from zero after a clearing write
    for (int c = 0; c < 16; c++)
      write(CAN_STATUS + 14'(c), 0);
    can_status_check();
    for (int c = 0; c < 16; c++) begin
      read(COUNTS + 14'(300 + c), data);
      read(COUNTS + 14'(320 + c), data);
    end
    read(COUNTS + 14'd344, data);
    read(JITTER + 14'd344, data);
  endtask

  // CAN_STATUS read through the ring alone, for a channel whose error kind the model cannot know
  task automatic can_status_raw(input int channel, output bit [31:0] data);
    bit [6:0] status;
    longint at;
    do
      message(3'd2, 4'd5, CAN_STATUS + 14'(channel), 0, status, data, at);
    while (status == BUSY || status == NOT_READY);
    if (status != DONE)
      error($sformatf("read of CAN_STATUS %0d answered %0d", channel, status));
    do
      message(3'd3, 4'd5, 0, 0, status, data, at);
    while (status == BUSY);
    if (status != DONE)
      error($sformatf("fetch of CAN_STATUS %0d answered %0d", channel, status));
  endtask

  // an FD frame of 8 data bytes whose bit phase jumps at the first recessive-to-dominant edge from bit jump_from
  function automatic can_job_t jump_job(input int channel, input bit ide, input bit brs, input int jump_from,
                                        input real jump_tq, input bit rejected);
    can_job_t job;
    job = can_job(channel, ide, 1'b1, brs, 1'b0, 8, ERROR_NONE);
    job.jump_from = jump_from;
    job.jump_ns = jump_tq * 3.0 * u_clock.core_period;
    job.ignored = rejected;
    return job;
  endfunction

  // run 12: phase jumps at the FDF-to-res edge and at an edge of the data field
  task automatic run_hard_sync();
    bit [31:0] data;
    int reset_nominal[4];
    int reset_data[4];
    int narrow_nominal[4];
    int late_tq;
    int early_tq;
    bit ide[6];
    bit brs[6];
    int jump_from[6];
    real jump_tq[6];
    u_model.strict_order = 0;
    bring_up();

    // A time quantum is one tick at prescaler 1, 3 clk_core cycles (25 ns). At the reset timing a
    // nominal bit is 40 tq, sampled at 30 tq, with sjw 10, and a data bit is 8 tq, sampled at 6 tq.
    reset_nominal = '{1, 29, 10, 10};
    reset_data = '{1, 5, 2, 2};

    // The late jump of 20 tq is 10 tq beyond sjw and still 10 tq ahead of the res sample point.
    // Resynchronization alone would take 10 tq, 1.25 data bits, into the data phase.
    late_tq = 20;

    // At the reset timing tseg2 equals sjw, so an edge earlier than sjw would precede the FDF
    // sample point. The early channels take sjw 2, and their edge comes 7 tq early, 3 tq after
    // that sample point. Resynchronization alone would leave 5 tq against the 2 tq from the
    // data sample point to the end of the bit.
    narrow_nominal = '{1, 29, 10, 2};
    early_tq = 7;

    // Channels 0 to 3 jump at the res bit (unstuffed bit 15 in the base format, 34 in the
    // extended one) and must receive the frame. Channels 4 and 5 make the same jump at the first
    // edge of the data field, 7 bits later, where only the data-phase sjw of 2 tq applies, so
    // they must count an error and report no header for that frame.
    ide = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    brs = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
    jump_tq = '{late_tq, late_tq, -early_tq, -early_tq, late_tq, -early_tq};
    foreach (jump_from[c])
      jump_from[c] = (ide[c] ? 34 : 15) + ((c >= 4) ? 7 : 0);

    for (int c = 0; c < 6; c++) begin
      can_job_t job;
      job = can_job(c, ide[c], 1'b1, 1'b0, 1'b0, 0, ERROR_NONE);
      map_place(map_key(5'(c), ide[c], job.id), 360 + c);
      entry_setup(360 + c, 1, 0, 1);
      if (jump_tq[c] > 0)
        can_follow(c, reset_nominal, reset_data);
      else
        can_timing(c, 1'b1, narrow_nominal, reset_data);
    end
    sync();
    $display("%0d hard sync: late jump %0d tq at sjw 10, early jump %0d tq at sjw 2", cycle(), late_tq, early_tq);

    // Send a plain frame first, so that the jumped frame makes a late record with its frame end.
    // The channels with a jump in the data field must drop that frame and take the next one.
    for (int c = 0; c < 6; c++) begin
      can_pending += 2;
      can_jobs[c].push_back(can_job(c, ide[c], 1'b1, brs[c], 1'b0, 8, ERROR_NONE));
      can_jobs[c].push_back(jump_job(c, ide[c], brs[c], jump_from[c], jump_tq[c], c >= 4));
      if (c >= 4) begin
        can_pending++;
        can_jobs[c].push_back(can_job(c, ide[c], 1'b1, brs[c], 1'b0, 3, ERROR_NONE));
      end
    end
    while (can_pending != 0)
      @(can_pending);
    cycles(300);
    $display("%0d hard sync: frames sent", cycle());

    // frames and errors of each channel
    for (int c = 0; c < 4; c++)
      read_expect(CAN_STATUS + 14'(c), 32'h0000_0002, '1);
    for (int c = 4; c < 6; c++) begin
      can_status_raw(c, data);
      $display("%0d hard sync: channel %0d status %08h after a jump in the data field", cycle(), c, data);
      if (data[15:0] != 16'd2 || data[23:16] + data[31:24] != 8'd1)
        error($sformatf("channel %0d status %08h, expected 2 frames and 1 error", c, data));
      write(CAN_STATUS + 14'(c), 0);
      read_expect(CAN_STATUS + 14'(c), 32'h0, '1);
    end

    // one late record for every channel, and no miss
    for (int c = 0; c < 6; c++) begin
      read_expect(COUNTS + 14'(360 + c), 32'h0000_0001, 32'h0000_FFFF);
      read(ARRIVAL + 14'(360 + c), data);
    end
    read_expect(MAP_MISSES, 32'h0, '1);
  endtask

  // Check every port output in every cycle of a reset, from the third edge after the pin falls
  // to the second edge after it rises. pdu_ready and event_valid stay low through the init sweep.
  bit watch_resets = 0;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  int ring_low_edges = 0;
  int ring_high_edges = 1000;
  longint reset_port_checks = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 1000) begin
      core_high_edges++;
    end
  end

  always @(negedge clk_core) begin
    if (watch_resets && core_low_edges >= 3 && core_high_edges <= 512) begin
      reset_port_checks++;
      if (pdu_ready !== 1'b0 || event_valid !== 1'b0)
        error($sformatf("pdu_ready %b, event_valid %b at edge %0d of the core reset, %0d after its release",
                        pdu_ready, event_valid, core_low_edges, core_high_edges));
      if (core_high_edges <= 2 && event_data !== 64'd0)
        error($sformatf("event_data %016h at edge %0d of the core reset", event_data, core_low_edges));
    end
    if (core_high_edges > 512)
      core_low_edges = 0;
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else if (ring_high_edges < 1000) begin
      ring_high_edges++;
    end
  end

  always @(negedge clk_ring) begin
    if (watch_resets && ring_low_edges >= 3 && ring_high_edges <= 2) begin
      reset_port_checks++;
      if (ring_out_valid !== 1'b0 || ring_out_data !== 8'd0)
        error($sformatf("ring_out_valid %b, ring_out_data %02h at edge %0d of the ring reset", ring_out_valid,
                        ring_out_data, ring_low_edges));
    end
    if (ring_high_edges > 2)
      ring_low_edges = 0;
  end

  // stream bytes that the station passes on, so that the ring port has input in every cycle
  task automatic ring_filler(input int count);
    bit [7:0] stream[$];
    repeat (count)
      stream.push_back(8'h11);
    u_ring.raw(stream, 1'b0);
  endtask

  // run 13: every port in every cycle of each reset alone and of both together, in mid-traffic
  task automatic run_reset_ports();
    bit [31:0] data;
    longint transfers_before;
    real phases[3];
    u_model.strict_order = 1;
    phases = '{0.7, 3.3, 6.1};
    watch_resets = 1;
    bring_up();
    resetup(4, 1);

    // core reset alone, with records waiting and ring bytes passing
    foreach (phases[i]) begin
      u_event.ready_percent = 40;
      traffic(300, 1);
      cycles(150 + 7 * i);
      fork
        core_reset(24, phases[i]);
        ring_filler(12);
      join
      u_event.ready_percent = 100;
      wait_ready();
      u_pdu.wait_idle();
      resetup(4, 1);
      $display("%0d core reset at %0.1f ns after the edge: %0d port checks so far", cycle(), phases[i],
               reset_port_checks);
    end

    // ring reset alone, with PDU beats and records crossing the core ports
    foreach (phases[i]) begin
      u_event.ready_percent = 40;
      traffic(200, 1);
      cycles(40);
      transfers_before = u_pdu.transfers;
      fork
        u_clock.ring_reset(4 + i, 2.0 * phases[i]);
        ring_filler(10 + i);
      join
      if (u_pdu.transfers == transfers_before)
        error("no PDU beat transferred during the ring reset");
      u_event.ready_percent = 100;
      u_pdu.wait_idle();
      read(PERIOD + 1, data);
    end

    // both together, core first and then ring first
    traffic(200, 1);
    cycles(60);
    fork
      core_reset(30, 1.9);
      begin
        cycles(6);
        u_clock.ring_reset(5, 7.0);
      end
      ring_filler(14);
    join
    repeat (8) @(posedge clk_ring);
    wait_ready();
    u_pdu.wait_idle();
    resetup(4, 1);
    traffic(200, 1);
    cycles(60);
    fork
      u_clock.ring_reset(8, 2.0);
      begin
        repeat (2) @(posedge clk_ring);
        core_reset(24, 4.4);
      end
      ring_filler(14);
    join
    repeat (8) @(posedge clk_ring);
    wait_ready();
    u_pdu.wait_idle();
    resetup(4, 1);
    traffic(40, 2);
    u_pdu.wait_idle();
    read(COUNTS + 1, data);
    read(MAP_MISSES, data);
    $display("%0d %0d port checks inside resets", cycle(), reset_port_checks);
    if (reset_port_checks < 3000)
      error($sformatf("only %0d port checks inside resets", reset_port_checks));
  endtask

  // Extended identifiers whose last five bits are recessive, so that a stuff bit stands before RTR
  function automatic bit [28:0] remote_id(input int channel);
    return {4'(channel), 20'h0_0000, 5'h1F};
  endfunction

  // a frame that the channel must drop, because the channel is disabled or leaves the disabled state on it
  task automatic frame_dropped(input int channel, input int dlc);
    can_job_t job;
    job = can_job(channel, 1'b0, 1'b0, 1'b0, 1'b0, dlc, ERROR_NONE);
    job.ignored = 1'b1;
    can_pending++;
    can_jobs[channel].push_back(job);
  endtask

  // a frame after the 10 recessive bits that an enabled channel waits for
  task automatic frame_after_wait(input int channel, input bit ide, input bit [28:0] id, input bit fd, input bit rtr,
                                  input int dlc);
    can_pending++;
    can_jobs[channel].push_back('{ide, id, fd, fd, rtr, 4'(dlc), ERROR_NONE, 12.0 * can_bit_ns[channel][0], 1'b0, -1,
                                  0.0});
  endtask

  // write the enable with the timing unchanged, and wait until the write has landed
  task automatic channel_enable(input int channel, input bit enable, input int timing[4]);
    bit [31:0] word;
    word = can_timing_word(timing);
    word[31] = enable;
    write(CAN_NOMINAL + 14'(channel), word);
    cycles(60);
  endtask

  task automatic check_on_bus(input int channel, input string what);
    if (can_jobs[channel].size() == 0)
      error($sformatf("channel %0d: %s landed after the frame ended", channel, what));
  endtask

  // disable and enable one channel around three frames that it must drop
  task automatic cut_frames(input int channel, input real delay_ns, input int timing[4]);

    // disabled in mid-frame, enabled in bus idle
    frame_dropped(channel, 8);
    #(delay_ns);
    channel_enable(channel, 1'b0, timing);
    check_on_bus(channel, "the disabling write");
    while (can_jobs[channel].size() != 0)
      @(can_pending);
    channel_enable(channel, 1'b1, timing);
    frame_after_wait(channel, 1'b1, remote_id(channel), 1'b0, 1'b1, 15 - channel % 9);
    while (can_jobs[channel].size() != 0)
      @(can_pending);

    // disabled in bus idle, enabled in mid-frame
    channel_enable(channel, 1'b0, timing);
    frame_dropped(channel, 8);
    #(delay_ns);
    channel_enable(channel, 1'b1, timing);
    check_on_bus(channel, "the enabling write");
    frame_after_wait(channel, 1'b0, 29'(11'h120 + channel), 1'b0, 1'b1, channel % 9);
    while (can_jobs[channel].size() != 0)
      @(can_pending);

    // disabled and enabled again within one frame
    frame_dropped(channel, 8);
    #(delay_ns);
    channel_enable(channel, 1'b0, timing);
    channel_enable(channel, 1'b1, timing);
    check_on_bus(channel, "the enabling write");
    frame_after_wait(channel, 1'b0, 29'(11'h120 + channel), 1'b1, 1'b0, 9 + channel % 3);
    frame_after_wait(channel, 1'b1, remote_id(channel), 1'b0, 1'b1, channel % 4);
    while (can_jobs[channel].size() != 0)
      @(can_pending);
  endtask

  function automatic real cut_delay(input int channel);
    return (6.0 + 13.0 * channel / 16.0) * can_bit_ns[channel][0];
  endfunction

  // run 14: channels disabled and enabled again in mid-frame and in bus idle, over the phases of a bit
  task automatic run_channel_enable();
    bit [31:0] data;
    int fast[4];
    u_model.strict_order = 0;
    bring_up();
    fast = '{1, 2, 1, 1};
    for (int c = 0; c < 16; c++) begin
      map_place(map_key(5'(c), 1'b0, 29'(11'h120 + c)), 300 + c);
      map_place(map_key(5'(c), 1'b1, remote_id(c)), 300 + c);
      entry_setup(300 + c, 1, 0, 1);
      can_timing(c, 1'b1, fast, fast);
    end
    sync();
    $display("%0d channels at 12 clk_core cycles a bit", cycle());

    // Work on four channels at a time. The delays step by 13/16 of a bit from channel to channel,
    // so that the writes land at every phase of a bit.
    for (int group = 0; group < 4; group++) begin
      fork
        cut_frames(group, cut_delay(group), fast);
        cut_frames(group + 4, cut_delay(group + 4), fast);
        cut_frames(group + 8, cut_delay(group + 8), fast);
        cut_frames(group + 12, cut_delay(group + 12), fast);
      join
      $display("%0d channels %0d, %0d, %0d and %0d disabled and enabled in mid-frame", cycle(), group, group + 4,
               group + 8, group + 12);
    end
    cycles(200);
    can_status_check();
    for (int c = 0; c < 16; c++)
      read(COUNTS + 14'(300 + c), data);
    read_expect(MAP_MISSES, 32'h0, '1);
  endtask

  // Long interval for the upper jitter limit. The deviation saturates from 2^22 cycles up, and the
  // limit adder takes it in carry-save form. Stamp the second beat just above 3 * 2^20, with the
  // interval between 2^21 and 2^22 cycles, so that bit 20 of both carry-save operands is set and
  // the carry into bit 21 of the limit sum is 0. No stamp below 3 * 2^20 gives that case, and no
  // register sets the time base or an arrival, so the bench runs the time base up to the stamp.
  // That takes about 26 ms of simulated time.
  localparam longint LONG_STAMP = (longint'(3) << 20) + 64;

  task automatic long_interval(input int entry);
    bit [31:0] data;
    longint at[$];
    longint first;
    longint interval;
    int expected;

    // quiet every unit that the interval does not need
    write(CONTROL, 32'h0);
    for (int c = 0; c < 16; c++)
      write(CAN_NOMINAL + 14'(c), 32'h0024_9380);
    map_place(map_key(5'd16, 1'b0, 29'h4C0), entry);
    entry_setup(entry, 0, 0, 1);
    sync();

    // first beat, then the second at the chosen stamp
    beats_at('{29'h4C0}, '{0}, at);
    first = at[0] - offset;
    interval = LONG_STAMP - first;
    $display("%0d first beat at time %0d, second at %0d after %0d cycles", cycle(), first, LONG_STAMP, interval);
    if (interval < (longint'(1) << 21) || interval >= (longint'(1) << 22))
      error($sformatf("interval %0d outside 2^21 to 2^22", interval));

    // wait in steps of whole periods, which wakes the bench once instead of in every cycle
    while (cycle() - offset < LONG_STAMP - 2) begin
      longint remaining;
      remaining = LONG_STAMP - 2 - (cycle() - offset);
      if (remaining > 500000)
        remaining = 500000;
      if (remaining > 4) begin
        #(real'(remaining - 2) * u_clock.core_period);
        $display("%0d time %0d", cycle(), cycle() - offset);
      end else begin
        @(negedge clk_core);
      end
    end
    u_pdu.send(beat(1'b0, 1'b0, 29'h4C0), 0);
    u_pdu.wait_idle();
    @(negedge clk_core);
    if (last_beat_cycle - offset != LONG_STAMP)
      error($sformatf("second beat stamped %0d, wanted %0d", last_beat_cycle - offset, LONG_STAMP));
    cycles(100);

    // J is the deviation over 128, below the limit of 0x7FFF
    expected = int'(interval / 128);
    read(JITTER + 14'(entry), data);
    $display("%0d jitter %08h after an interval of %0d cycles, J %0d", cycle(), data, interval, expected);
    if (data != {16'(expected), 16'(expected)})
      error($sformatf("jitter %08h, expected J %0d as minimum and maximum", data, expected));
    read_expect(COUNTS + 14'(entry), 32'h0000_0001, '1);
  endtask

  // run 15: the long interval alone
  task automatic run_long_interval();
    u_model.strict_order = 1;
    bring_up();
    long_interval(7);
  endtask

  // watchdog
  initial begin
    real limit_us;
    string name;
    limit_us = 1200.0;
    if ($value$plusargs("test=%s", name) && name == "can_channels")
      limit_us = 5000.0;
    if (name == "channel_enable")
      limit_us = 3000.0;
    if (name == "long_interval" || name == "deadline")
      limit_us = 30000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    error($sformatf("watchdog: run %s did not end within %0.0f us", test, limit_us));
    finish();
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("verbose=%d", u_model.verbose));
    void'($value$plusargs("ring_gap=%d", ring_gap));
    if (test == "workload" || test == "ring" || test == "resets")
      u_clock.ring_period = 40.013;
    void'($urandom(seed));
    $display("run %s, seed %0d", test, seed);
    case (test)
      "workload": run_workload();
      "same_entry": run_same_entry();
      "ring": run_ring();
      "correlator": run_correlator();
      "map_full": run_map_full();
      "deadline": run_deadline();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "link_resets": run_link_resets();
      "can_formats": run_can_formats();
      "can_channels": run_can_channels();
      "hard_sync": run_hard_sync();
      "reset_ports": run_reset_ports();
      "channel_enable": run_channel_enable();
      "long_interval": run_long_interval();
      default: error($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
