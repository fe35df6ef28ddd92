// Message timing analyzer reference model

module mta_model;

  localparam longint GUARD = 256;
  localparam longint DELAY = 2000;
  localparam int TABLE_SIZE = 16;
  localparam longint SWEEP = 4096;

  typedef enum int {ITEM_EVENT, ITEM_WRITE, ITEM_READ, ITEM_MISSING, ITEM_LOST, ITEM_RESET, ITEM_CAN} item_kind_e;

  // Times are counted in bench cycles, which never restart; the bench converts DUT timestamps.
  typedef struct {
    item_kind_e kind;
    longint key_time;
    longint t_lo;
    longint t_hi;
    bit is_can;
    bit [4:0] bus;
    bit ide;
    bit [28:0] id;
    int error_kind;
    bit [13:0] address;
    bit [31:0] data;
    bit [63:0] record;
    longint record_time;
    longint offset;
    int epoch;
  } item_t;

  typedef struct {
    int kind;
    int entry;
    int value_lo;
    int value_hi;
    longint t_lo;
    longint t_hi;
    int epoch;
    int event_seq;
    longint made;
  } expect_t;

  typedef struct {
    bit [63:0] word;
    longint t;
    longint cycle;
    int epoch;
  } observed_t;

  typedef struct {
    int destination;
    longint t_lo;
    longint t_hi;
    longint e0_lo;
    longint e0_hi;
    int route;
  } route_entry_t;

  // bench settings
  bit strict_order = 1;
  bit loss_allowed = 0;
  bit deadline_checks = 1;
  longint pdu_slack = 1;
  int errors = 0;
  int checks = 0;
  int verbose = 0;

  // entry state
  bit enabled[512];
  bit seen[512];
  bit missing_reported[512];
  bit route_source[512];
  int route_destination[512];
  longint arrival_lo[512];
  longint arrival_hi[512];
  bit arrival_known[512];
  int arrival_event[512];
  int config_at_arrival[512];
  bit previous_valid[512];
  longint previous_lo[512];
  longint previous_hi[512];
  bit previous_missing[512];
  longint last_event[512];
  longint period[512];
  longint tolerance[512];
  bit timing_known[512];
  bit period_written[512];
  bit tolerance_written[512];
  int late_count[512];
  int missing_count[512];
  bit counts_known[512];
  int jitter_min[512];
  int jitter_max[512];
  bit jitter_known[512];
  int route_min[512];
  int route_max[512];
  int route_count[512];
  bit route_known[512];
  bit external_route[512];
  bit external_entry[512];

  // map and globals
  bit [47:0] map_word[4][256];
  bit [1:0] control;
  longint route_timeout;
  longint map_misses;
  longint table_full;
  longint lost_records;
  bit [28:0] map_key;
  bit [31:0] can_nominal[16];
  bit [31:0] can_data[16];
  int can_frames[16];
  int can_crc_errors[16];
  int can_stuff_errors[16];
  route_entry_t route_table[$];

  // queues
  item_t items[$];
  expect_t expected[$];
  observed_t observed[$];
  observed_t external[$];
  longint now;
  int epoch;
  int event_seq;
  int config_count;
  int lost_by_model;
  int records_matched;
  int events_processed;
  int hits_processed;
  int epoch_of_reset;
  longint scan_enabled_at;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("%0d MODEL ERROR %s", now, text);
  endfunction

  function automatic longint saturate(longint value, longint limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic bit [7:0] hash(int way, bit [34:0] key);
    bit [7:0] poly;
    bit [7:0] r;
    case (way)
      0: poly = 8'h07;
      1: poly = 8'h1D;
      2: poly = 8'h2F;
      default: poly = 8'h9B;
    endcase
    r = 8'h00;
    for (int i = 34; i >= 0; i--) begin
      bit top;
      top = r[7] ^ key[i];
      r = {r[6:0], 1'b0} ^ (top ? poly : 8'h00);
    end
    return r;
  endfunction

  function automatic bit [34:0] make_key(bit [4:0] bus, bit ide, bit [28:0] id);
    return {bus, ide, id};
  endfunction

  function automatic int lookup(bit [34:0] key);
    for (int w = 0; w < 4; w++) begin
      bit [47:0] word;
      word = map_word[w][hash(w, key)];
      if (word[44] && word[43:9] == key)
        return int'(word[8:0]);
    end
    return -1;
  endfunction

  // reset of the core
  function automatic void core_reset();
    for (int i = 0; i < 512; i++) begin
      enabled[i] = 0;
      seen[i] = 0;
      missing_reported[i] = 0;
      route_source[i] = 0;
      route_destination[i] = 0;
      arrival_known[i] = 0;
      arrival_lo[i] = 0;
      arrival_hi[i] = 0;
      arrival_event[i] = -1;
      previous_valid[i] = 0;
      late_count[i] = 0;
      missing_count[i] = 0;
      counts_known[i] = 1;
      jitter_min[i] = 32767;
      jitter_max[i] = -32768;
      jitter_known[i] = 1;
      route_min[i] = 24'hFFFFFF;
      route_max[i] = 0;
      route_count[i] = 0;
      route_known[i] = 1;
    end
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 256; s++)
        map_word[w][s] = '0;
    control = 2'b11;
    scan_enabled_at = now;
    route_timeout = 120000;
    map_misses = 0;
    table_full = 0;
    lost_records = 0;
    lost_by_model = 0;
    map_key = '0;
    for (int c = 0; c < 16; c++) begin
      can_nominal[c] = 32'h80249380;
      can_data[c] = 32'h00041080;
      can_frames[c] = 0;
      can_crc_errors[c] = 0;
      can_stuff_errors[c] = 0;
    end
    route_table.delete();
  endfunction

  initial begin
    for (int i = 0; i < 512; i++) begin
      timing_known[i] = 0;
      period_written[i] = 0;
      tolerance_written[i] = 0;
      external_route[i] = 0;
      external_entry[i] = 0;
    end
    core_reset();
    now = 0;
    epoch = 0;
  end

  // item queue, kept in key_time order
  // Epochs are counted from the reset times, so that a record or event just before a reset stays in the old one.
  longint reset_keys[$];

  function automatic int epoch_at(longint cycle);
    int count;
    count = 0;
    foreach (reset_keys[i])
      if (reset_keys[i] <= cycle)
        count++;
    return count;
  endfunction

  function automatic void push(item_t item);
    int position;
    if (item.kind != ITEM_RESET)
      item.epoch = epoch_at(item.key_time);
    if (item.key_time < now)
      fail($sformatf("item kind %0d pushed at %0d behind model time", item.kind, item.key_time));
    position = items.size();
    while (position > 0 && items[position - 1].key_time > item.key_time)
      position--;
    items.insert(position, item);
  endfunction

  function automatic void push_event(longint t_lo, longint t_hi, bit is_can, bit [4:0] bus, bit ide, bit [28:0] id, longint offset);
    item_t item;
    item.kind = ITEM_EVENT;
    item.key_time = t_lo;
    item.t_lo = t_lo;
    item.t_hi = t_hi;
    item.is_can = is_can;
    item.bus = bus;
    item.ide = ide;
    item.id = id;
    item.offset = offset;
    push(item);
  endfunction

  function automatic void push_can_result(longint t, int channel, int error_kind);
    item_t item;
    item.kind = ITEM_CAN;
    item.key_time = t;
    item.bus = 5'(channel);
    item.error_kind = error_kind;
    push(item);
  endfunction

  function automatic void push_write(longint t_lo, longint t_hi, bit [13:0] address, bit [31:0] data);
    item_t item;
    item.kind = ITEM_WRITE;
    item.key_time = t_lo;
    item.t_lo = t_lo;
    item.t_hi = t_hi;
    item.address = address;
    item.data = data;
    push(item);
  endfunction

  function automatic void push_read(longint t, bit [13:0] address, bit [31:0] data, longint offset);
    item_t item;
    item.kind = ITEM_READ;
    item.key_time = t;
    item.address = address;
    item.data = data;
    item.offset = offset;
    push(item);
  endfunction

  function automatic void push_reset(longint t);
    item_t item;
    item.kind = ITEM_RESET;
    item.key_time = t;
    reset_keys.push_back(t);
    item.epoch = reset_keys.size();
    push(item);
    epoch++;
  endfunction

  // records that leave on event_data
  function automatic void observe(bit [63:0] word, longint cycle, longint offset);
    observed_t record;
    int kind;
    record.word = word;
    record.t = longint'(word[35:0]) + offset;
    record.cycle = cycle;
    record.epoch = epoch_at(cycle);
    kind = int'(word[63:61]);
    if (kind == 2 || kind == 3) begin
      item_t item;
      if (kind == 3 && external_route[word[60:52]]) begin
        external.push_back(record);
        return;
      end
      item.kind = (kind == 2) ? ITEM_MISSING : ITEM_LOST;
      item.key_time = (kind == 2) ? record.t : cycle - 8;
      if (item.key_time < now)
        item.key_time = now;
      item.record = word;
      item.record_time = record.t;
      item.t_lo = cycle;
      push(item);
    end else if ((kind == 4 || kind == 5) && external_route[word[60:52]] || kind == 1 && external_entry[word[60:52]]) begin
      external.push_back(record);
    end else if (kind == 1 || kind == 4 || kind == 5) begin
      observed.push_back(record);
      match();
    end else begin
      fail($sformatf("record of unknown kind %0d: %016h", kind, word));
    end
  endfunction

  function automatic void expect_record(int kind, int entry, int value_lo, int value_hi, longint t_lo, longint t_hi, int seq, int item_epoch);
    expect_t record;
    record.kind = kind;
    record.entry = entry;
    record.value_lo = value_lo;
    record.value_hi = value_hi;
    record.t_lo = t_lo;
    record.t_hi = t_hi;
    record.event_seq = seq;
    record.epoch = item_epoch;
    record.made = now;
    expected.push_back(record);
    match();
  endfunction

  function automatic bit fits(expect_t e, observed_t o);
    int value;
    if (e.epoch != o.epoch)
      return 0;
    if (int'(o.word[63:61]) != e.kind || int'(o.word[60:52]) != e.entry)
      return 0;
    value = (e.kind == 1) ? int'($signed(o.word[51:36])) : int'(o.word[51:36]);
    if (value < e.value_lo || value > e.value_hi)
      return 0;
    return (o.t >= e.t_lo && o.t <= e.t_hi);
  endfunction

  function automatic string show_expect(expect_t e);
    return $sformatf("kind %0d entry %0d value %0d..%0d time %0d..%0d", e.kind, e.entry, e.value_lo, e.value_hi, e.t_lo, e.t_hi);
  endfunction

  function automatic string show_record(observed_t o);
    return $sformatf("kind %0d entry %0d value %0d time %0d (%016h, left at %0d)", o.word[63:61], o.word[60:52],
                     $signed(o.word[51:36]), o.t, o.word, o.cycle);
  endfunction

  function automatic void matched(expect_t e, observed_t o);
    records_matched++;
    checks++;
    if (e.kind == 1 && e.t_lo != e.t_hi && arrival_event[e.entry] == e.event_seq) begin
      arrival_lo[e.entry] = o.t;
      arrival_hi[e.entry] = o.t;
    end
  endfunction

  function automatic void match();
    if (strict_order) begin
      while (expected.size() > 0 && observed.size() > 0) begin
        if (fits(expected[0], observed[0])) begin
          matched(expected[0], observed[0]);
          void'(expected.pop_front());
          void'(observed.pop_front());
        end else if (loss_allowed && expected[0].epoch == observed[0].epoch) begin
          lost_by_model++;
          void'(expected.pop_front());
        end else begin
          fail($sformatf("record %s, expected %s", show_record(observed[0]), show_expect(expected[0])));
          void'(expected.pop_front());
          void'(observed.pop_front());
        end
      end
    end else begin
      for (int o = 0; o < observed.size(); o++) begin
        for (int e = 0; e < expected.size(); e++) begin
          if (fits(expected[e], observed[o])) begin
            matched(expected[e], observed[o]);
            expected.delete(e);
            observed.delete(o);
            o--;
            break;
          end
        end
      end
    end
  endfunction

  // correlator visibility from the e0 windows of source and destination
  function automatic int visible(route_entry_t entry, longint e0_lo, longint e0_hi);
    if (e0_lo - entry.e0_hi >= 4)
      return 1;
    if (e0_hi - entry.e0_lo <= 3)
      return 0;
    return -1;
  endfunction

  function automatic int jitter_of(longint interval, longint p);
    longint deviation;
    longint j;
    deviation = interval - p;
    j = deviation >>> 7;
    if (j > 32767)
      j = 32767;
    if (j < -32768)
      j = -32768;
    return int'(j);
  endfunction

  function automatic void process_event(item_t item);
    bit [34:0] key;
    int index;
    int seq;
    longint e0_lo;
    longint e0_hi;
    int found;
    events_processed++;
    seq = event_seq++;
    key = make_key(item.bus, item.ide, item.id);
    index = lookup(key);
    if (verbose && item.is_can)
      $display("%0d model: CAN event bus %0d id %0h at %0d..%0d hits entry %0d", now, item.bus, item.id, item.t_lo, item.t_hi, index);
    if (index < 0) begin
      map_misses = saturate(map_misses + 1, 64'hFFFFFFFF);
      return;
    end
    hits_processed++;
    if (external_entry[index])
      return;
    e0_lo = item.t_lo;
    e0_hi = item.is_can ? item.t_hi + 72 : item.t_hi + pdu_slack;

    // match the oldest insert for this destination
    found = -1;
    foreach (route_table[i]) begin
      if (route_table[i].destination == index) begin
        int v;
        v = visible(route_table[i], e0_lo, e0_hi);
        if (v < 0)
          fail($sformatf("bench ambiguity: destination %0d at %0d..%0d too close to its insert at %0d..%0d",
                         index, e0_lo, e0_hi, route_table[i].e0_lo, route_table[i].e0_hi));
        if (v != 0) begin
          found = i;
          break;
        end
      end
    end

    // entry update
    if (enabled[index]) begin
      if (!seen[index]) begin
        seen[index] = 1;
      end else begin
        longint interval_lo;
        longint interval_hi;
        longint limit;
        int j_lo;
        int j_hi;
        interval_lo = item.t_lo - arrival_hi[index];
        interval_hi = item.t_hi - arrival_lo[index];
        limit = period[index] + tolerance[index];
        j_lo = jitter_of(interval_lo, period[index]);
        j_hi = jitter_of(interval_hi, period[index]);
        if (!timing_known[index])
          fail($sformatf("bench used entry %0d without period and tolerance", index));
        if (j_lo == j_hi) begin
          if (j_lo < jitter_min[index])
            jitter_min[index] = j_lo;
          if (j_lo > jitter_max[index])
            jitter_max[index] = j_lo;
        end else begin
          jitter_known[index] = 0;
        end
        if (interval_lo > limit) begin
          if (late_count[index] < 16'hFFFF)
            late_count[index]++;
          expect_record(1, index, j_lo, j_hi, item.t_lo, item.t_hi, seq, item.epoch);
        end else if (interval_hi > limit) begin
          fail($sformatf("bench ambiguity: lateness of entry %0d undecided, interval %0d..%0d limit %0d",
                         index, interval_lo, interval_hi, limit));
          counts_known[index] = 0;
        end
      end
      previous_valid[index] = 1;
      previous_lo[index] = arrival_lo[index];
      previous_hi[index] = arrival_hi[index];
      previous_missing[index] = missing_reported[index];
      last_event[index] = item.t_lo;
      arrival_lo[index] = item.t_lo;
      arrival_hi[index] = item.t_hi;
      arrival_known[index] = 1;
      arrival_event[index] = seq;
      config_at_arrival[index] = config_count;
      missing_reported[index] = 0;
    end

    // route word update
    if (found >= 0) begin
      route_entry_t entry;
      longint latency_lo;
      longint latency_hi;
      int route;
      entry = route_table[found];
      route_table.delete(found);
      route = entry.route;
      latency_lo = item.t_lo - entry.t_hi;
      latency_hi = item.t_hi - entry.t_lo;
      if (route_count[route] < 16'hFFFF)
        route_count[route]++;
      if (latency_lo != latency_hi)
        route_known[route] = 0;
      if (saturate(latency_lo, 24'hFFFFFF) < route_min[route])
        route_min[route] = int'(saturate(latency_lo, 24'hFFFFFF));
      if (saturate(latency_lo, 24'hFFFFFF) > route_max[route]) begin
        route_max[route] = int'(saturate(latency_lo, 24'hFFFFFF));
        expect_record(4, route, int'(saturate(latency_lo / 128, 16'hFFFF)), int'(saturate(latency_hi / 128, 16'hFFFF)),
                      item.t_lo, item.t_hi, seq, item.epoch);
      end else if (saturate(latency_hi, 24'hFFFFFF) > route_max[route]) begin
        fail($sformatf("bench ambiguity: route %0d maximum undecided", route));
      end
    end

    // insert a route
    if (enabled[index] && route_source[index] && !external_route[index]) begin
      if (route_table.size() < TABLE_SIZE) begin
        route_entry_t entry;
        entry.destination = route_destination[index];
        entry.t_lo = item.t_lo;
        entry.t_hi = item.t_hi;
        entry.e0_lo = e0_lo;
        entry.e0_hi = e0_hi;
        entry.route = index;
        route_table.push_back(entry);
      end else begin
        table_full = saturate(table_full + 1, 64'hFFFFFFFF);
        if (table_full == 1)
          expect_record(5, index, route_destination[index], route_destination[index], item.t_lo, item.t_hi, seq, item.epoch);
      end
    end
  endfunction

  // entry check of a missing record, against the state before the latest event if needed
  function automatic void process_missing(item_t item);
    int index;
    longint s;
    int value;
    bit now_ok;
    bit before_ok;
    index = int'(item.record[60:52]);
    s = item.record_time;
    value = int'(item.record[51:36]);
    checks++;
    if (verbose)
      $display("%0d model: missing record for entry %0d at %0d, arrival %0d, left at %0d", now, index, s, arrival_lo[index], item.t_lo);
    if (!control[0]) begin
      fail($sformatf("missing record for entry %0d with the scan disabled", index));
      return;
    end
    now_ok = enabled[index] && !missing_reported[index] && timing_known[index] &&
             (s - GUARD - arrival_lo[index] > period[index] + tolerance[index]);
    before_ok = enabled[index] && previous_valid[index] && !previous_missing[index] && last_event[index] >= s - 80 &&
                (s - GUARD - previous_lo[index] > period[index] + tolerance[index]);
    if (!now_ok && !before_ok) begin
      fail($sformatf("false missing record for entry %0d at %0d (enabled %0d reported %0d arrival %0d..%0d period %0d tolerance %0d)",
                     index, s, enabled[index], missing_reported[index], arrival_lo[index], arrival_hi[index],
                     period[index], tolerance[index]));
      return;
    end
    if (missing_count[index] < 16'hFFFF)
      missing_count[index]++;
    if (counts_known[index] && value != missing_count[index])
      fail($sformatf("missing record for entry %0d has count %0d, expected %0d", index, value, missing_count[index]));
    if (now_ok)
      missing_reported[index] = 1;
    if (verbose)
      $display("%0d model: entry %0d missing at %0d", now, index, s);
  endfunction

  function automatic void process_lost(item_t item);
    int route;
    int destination;
    longint t_insert;
    longint left;
    int found;
    route = int'(item.record[60:52]);
    destination = int'(item.record[44:36]);
    t_insert = item.record_time;
    left = item.t_lo;
    checks++;
    if (!control[1])
      fail($sformatf("route lost record for route %0d with the sweep disabled", route));
    found = -1;
    foreach (route_table[i])
      if (found < 0 && route_table[i].route == route && route_table[i].destination == destination &&
          t_insert >= route_table[i].t_lo && t_insert <= route_table[i].t_hi)
        found = i;
    if (found < 0) begin
      fail($sformatf("route lost record for route %0d destination %0d insert %0d matches no table entry", route, destination, t_insert));
      return;
    end
    route_table.delete(found);
    if (left - GUARD - t_insert <= route_timeout)
      fail($sformatf("route %0d lost too early: insert %0d, record left at %0d, timeout %0d", route, t_insert, left, route_timeout));
    if (item.record[51:45] != 0)
      fail("route lost record with value bits 15:9 set");
  endfunction

  function automatic void process_can(item_t item);
    int c;
    c = int'(item.bus);
    case (item.error_kind)
      0: can_frames[c] = (can_frames[c] + 1) & 16'hFFFF;
      2, 4: can_crc_errors[c] = int'(saturate(can_crc_errors[c] + 1, 255));
      default: can_stuff_errors[c] = int'(saturate(can_stuff_errors[c] + 1, 255));
    endcase
  endfunction

  function automatic bit address_valid(bit [13:0] address, bit write);
    if (address < 14'h0A00)
      return 1;
    if (address < 14'h0C00)
      return !write;
    if (address < 14'h1000)
      return 1;
    if (address < 14'h1400)
      return 1;
    if (address >= 14'h2000 && address <= 14'h2005)
      return 1;
    if (address >= 14'h2006 && address <= 14'h2008)
      return !write;
    if (address >= 14'h2100 && address < 14'h2130)
      return 1;
    return 0;
  endfunction

  function automatic void process_write(item_t item);
    int index;
    bit [31:0] d;
    index = int'(item.address[8:0]);
    d = item.data;
    config_count++;
    if (item.address < 14'h0200) begin
      period[index] = d;
      period_written[index] = 1;
      timing_known[index] = period_written[index] && tolerance_written[index];
    end else if (item.address < 14'h0400) begin
      tolerance[index] = d;
      tolerance_written[index] = 1;
      timing_known[index] = period_written[index] && tolerance_written[index];
    end else if (item.address < 14'h0600) begin
      enabled[index] = d[0];
      route_source[index] = d[1];
      route_destination[index] = int'(d[10:2]);
      seen[index] = 0;
      missing_reported[index] = 0;
      arrival_lo[index] = item.t_lo;
      arrival_hi[index] = item.t_hi;
      arrival_known[index] = 1;
      arrival_event[index] = -1;
      config_at_arrival[index] = config_count;
      previous_valid[index] = 0;
    end else if (item.address < 14'h0800) begin
      late_count[index] = int'(d[15:0]);
      missing_count[index] = int'(d[31:16]);
      counts_known[index] = 1;
    end else if (item.address < 14'h0A00) begin
      jitter_min[index] = int'($signed(d[15:0]));
      jitter_max[index] = int'($signed(d[31:16]));
      jitter_known[index] = 1;
    end else if (item.address >= 14'h0C00 && item.address < 14'h1000) begin
      route_min[index] = 24'hFFFFFF;
      route_max[index] = 0;
      route_count[index] = 0;
      route_known[index] = 1;
    end else if (item.address >= 14'h1000 && item.address < 14'h1400) begin
      map_word[item.address[9:8]][item.address[7:0]] = {3'b000, d[31], d[20:16], d[30], map_key, d[8:0]};
    end else begin
      case (item.address)
        14'h2000: begin
          if (d[0] && !control[0])
            scan_enabled_at = item.t_hi;
          control = d[1:0];
        end
        14'h2001: route_timeout = d;
        14'h2002: map_misses = 0;
        14'h2003: table_full = 0;
        14'h2004: begin
          lost_records = 0;
          lost_by_model = 0;
        end
        14'h2005: map_key = d[28:0];
        default: begin
          if (item.address >= 14'h2100 && item.address < 14'h2110)
            can_nominal[item.address[3:0]] = d;
          else if (item.address >= 14'h2110 && item.address < 14'h2120)
            can_data[item.address[3:0]] = d;
          else if (item.address >= 14'h2120 && item.address < 14'h2130) begin
            can_frames[item.address[3:0]] = 0;
            can_crc_errors[item.address[3:0]] = 0;
            can_stuff_errors[item.address[3:0]] = 0;
          end
        end
      endcase
    end
  endfunction

  // expected read data and the bits that the model knows
  function automatic void read_value(bit [13:0] address, longint offset, output bit [31:0] value, output bit [31:0] mask);
    int index;
    index = int'(address[8:0]);
    value = 0;
    mask = 32'hFFFFFFFF;
    if (address < 14'h0C00 && external_entry[index]) begin
      mask = 0;
      return;
    end
    if (address < 14'h0200) begin
      value = 32'(period[index]);
      if (!period_written[index])
        mask = 0;
    end else if (address < 14'h0400) begin
      value = 32'(tolerance[index]);
      if (!tolerance_written[index])
        mask = 0;
    end else if (address < 14'h0600) begin
      longint a;
      a = arrival_lo[index] - offset;
      value = {3'b000, 9'(route_destination[index]), route_source[index], missing_reported[index], seen[index],
               enabled[index], a[47:32]};
      if (!arrival_known[index] || ((arrival_lo[index] - offset) >> 32) != ((arrival_hi[index] - offset) >> 32))
        mask[15:0] = 0;
    end else if (address < 14'h0800) begin
      value = {16'(missing_count[index]), 16'(late_count[index])};
      if (!counts_known[index])
        mask = 0;
    end else if (address < 14'h0A00) begin
      value = {16'(jitter_max[index]), 16'(jitter_min[index])};
      if (!jitter_known[index])
        mask = 0;
    end else if (address < 14'h0C00) begin
      value = 32'(arrival_lo[index] - offset);
      if (!arrival_known[index] || arrival_lo[index] != arrival_hi[index])
        mask = 0;
    end else if (address < 14'h0E00) begin
      value = {8'(route_max[index]), 24'(route_min[index])};
      if (!route_known[index] || external_route[index])
        mask = 0;
    end else if (address < 14'h1000) begin
      value = {16'(route_count[index]), 16'(route_max[index] >> 8)};
      if (!route_known[index] || external_route[index])
        mask = 0;
    end else if (address < 14'h1400) begin
      bit [47:0] word;
      word = map_word[address[9:8]][address[7:0]];
      value = {word[44], word[38], 9'b0, word[43:39], 7'b0, word[8:0]};
    end else begin
      case (address)
        14'h2000: value = {30'b0, control};
        14'h2001: value = 32'(route_timeout);
        14'h2002: value = 32'(map_misses);
        14'h2003: value = 32'(table_full);
        14'h2004: begin
          value = 32'(lost_by_model);
          if (loss_allowed)
            mask = 0;
        end
        14'h2005: value = {3'b000, map_key};
        14'h2008: value = {19'b0, 5'(route_table.size()), 7'b0, 1'b1};
        default: begin
          if (address >= 14'h2100 && address < 14'h2110) begin
            value = can_nominal[address[3:0]];
            mask = 32'h80FFFFFF;
          end else if (address >= 14'h2110 && address < 14'h2120) begin
            value = can_data[address[3:0]];
            mask = 32'h00FFFFFF;
          end else if (address >= 14'h2120 && address < 14'h2130) begin
            value = {8'(can_stuff_errors[address[3:0]]), 8'(can_crc_errors[address[3:0]]), 16'(can_frames[address[3:0]])};
          end else begin
            mask = 0;
          end
        end
      endcase
    end
  endfunction

  function automatic void process_read(item_t item);
    bit [31:0] value;
    bit [31:0] mask;
    read_value(item.address, item.offset, value, mask);
    checks++;
    config_count++;
    if (((value ^ item.data) & mask) != 0)
      fail($sformatf("read of %04h returned %08h, expected %08h (mask %08h)", item.address, item.data, value, mask));
    if (item.address >= 14'h1000 && item.address < 14'h1400)
      map_key = map_word[item.address[9:8]][item.address[7:0]][37:9];
    if (item.address >= 14'h0A00 && item.address < 14'h0C00 && arrival_known[item.address[8:0]] &&
        arrival_lo[item.address[8:0]] != arrival_hi[item.address[8:0]]) begin
      longint a;
      a = (arrival_lo[item.address[8:0]] - item.offset) & 64'hFFFFFFFF00000000 | longint'(item.data);
      a = a + item.offset;
      if (a < arrival_lo[item.address[8:0]] || a > arrival_hi[item.address[8:0]])
        fail($sformatf("arrival of entry %0d read as %0d, outside %0d..%0d", item.address[8:0], a,
                       arrival_lo[item.address[8:0]], arrival_hi[item.address[8:0]]));
      arrival_lo[item.address[8:0]] = a;
      arrival_hi[item.address[8:0]] = a;
    end
  endfunction

  function automatic void process_reset();
    foreach (observed[i])
      if (observed[i].epoch < epoch_of_reset)
        fail($sformatf("record %s matches nothing before the reset", show_record(observed[i])));
    for (int i = observed.size() - 1; i >= 0; i--)
      if (observed[i].epoch < epoch_of_reset)
        observed.delete(i);
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].epoch < epoch_of_reset)
        expected.delete(i);
    core_reset();
  endfunction

  // missing and route-lost deadlines
  function automatic void deadlines();
    if (!deadline_checks)
      return;
    if (control[0]) begin
      for (int i = 0; i < 512; i++) begin
        if (enabled[i] && !missing_reported[i] && timing_known[i] && arrival_known[i]) begin
          longint limit;
          limit = arrival_hi[i] + period[i] + tolerance[i] + GUARD;
          if (limit < scan_enabled_at)
            limit = scan_enabled_at;
          limit = limit + SWEEP + 8 * (config_count - config_at_arrival[i]) + 100;
          if (now > limit) begin
            fail($sformatf("entry %0d not reported missing by %0d (arrival %0d..%0d)", i, limit, arrival_lo[i], arrival_hi[i]));
            missing_reported[i] = 1;
          end
        end
      end
    end
    if (control[1]) begin
      for (int i = route_table.size() - 1; i >= 0; i--) begin
        if (now > route_table[i].t_hi + GUARD + route_timeout + TABLE_SIZE * 8 + 100) begin
          fail($sformatf("route %0d insert at %0d not lost in time", route_table[i].route, route_table[i].t_lo));
          route_table.delete(i);
        end
      end
    end
  endfunction

  // advance the model to a bench cycle
  function automatic void advance(longint cycle);
    longint target;
    target = cycle - DELAY;
    while (items.size() > 0 && items[0].key_time <= target) begin
      item_t item;
      item = items.pop_front();
      now = item.key_time;
      case (item.kind)
        ITEM_EVENT: process_event(item);
        ITEM_WRITE: process_write(item);
        ITEM_READ: process_read(item);
        ITEM_MISSING: process_missing(item);
        ITEM_LOST: process_lost(item);
        ITEM_CAN: process_can(item);
        ITEM_RESET: begin
          epoch_of_reset = item.epoch;
          process_reset();
        end
        default: ;
      endcase
    end
    if (target > now)
      now = target;
    if (now % 64 == 0)
      deadlines();
  endfunction

  // final checks once the DUT is drained
  function automatic void finish(longint cycle, bit stale_check);
    advance(cycle + DELAY);
    match();
    foreach (observed[i])
      fail($sformatf("unexpected record %s", show_record(observed[i])));
    if (!loss_allowed)
      foreach (expected[i])
        fail($sformatf("record never seen: %s", show_expect(expected[i])));
    else
      lost_by_model += expected.size();
    expected.delete();
    observed.delete();
  endfunction

  // records still waiting for a partner after a long time
  function automatic void stale(longint cycle);
    if (loss_allowed)
      return;
    foreach (observed[i])
      if (cycle - observed[i].cycle > 3 * DELAY) begin
        fail($sformatf("record matches nothing: %s", show_record(observed[i])));
        observed.delete(i);
        break;
      end
    foreach (expected[i])
      if (now - expected[i].made > 2000) begin
        fail($sformatf("record never seen: %s", show_expect(expected[i])));
        expected.delete(i);
        break;
      end
  endfunction

endmodule
