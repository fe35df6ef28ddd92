// CAN frame encoder self-test
module can_frame_selftest;
  timeunit 1ns;
  timeprecision 1ps;

  import can_frame_pkg::*;

  typedef bit bit_queue_t[$];

  typedef enum int {
    RESULT_GOOD,
    RESULT_STUFF_ERROR,
    RESULT_CRC_ERROR,
    RESULT_FIXED_STUFF_ERROR,
    RESULT_STUFF_COUNT_ERROR,
    RESULT_DELIMITER_ERROR,
    RESULT_PARITY_ERROR,
    RESULT_FORMAT_ERROR
  } result_e;

  // Bit sources for the decoder
  class bit_source;
    bit exhausted;

    virtual function bit next();
      return 1'b1;
    endfunction

    virtual function void switch_rate(bit to_data);
    endfunction

    // Index or time at which the next bit starts
    virtual function real here();
      return 0.0;
    endfunction
  endclass

  class array_source extends bit_source;
    bit bits[$];
    int position;

    function new(bit values[$]);
      bits = values;
      position = 0;
    endfunction

    virtual function bit next();
      if (position >= bits.size()) begin
        exhausted = 1'b1;
        return 1'b1;
      end
      position++;
      return bits[position - 1];
    endfunction

    virtual function real here();
      return real'(position);
    endfunction
  endclass

  class wave_source extends bit_source;
    realtime edge_time[$];
    bit edge_value[$];
    real nominal_ns;
    real data_ns;
    real nominal_point;
    real data_point;
    realtime bit_begin;
    realtime last_sample;
    bit in_data;
    realtime boundaries[$];
    int cursor;
    bit current;

    function new(realtime times[$], bit values[$], realtime start, real nominal_ns, real data_ns,
                 real nominal_point, real data_point);
      edge_time = times;
      edge_value = values;
      this.nominal_ns = nominal_ns;
      this.data_ns = data_ns;
      this.nominal_point = nominal_point;
      this.data_point = data_point;
      in_data = 1'b0;
      cursor = 0;
      current = 1'b1;

      // Hard synchronization on the first falling edge
      bit_begin = -1.0;
      foreach (edge_time[i])
        if (bit_begin < 0.0 && edge_time[i] >= start && edge_value[i] == 1'b0) bit_begin = edge_time[i];
      if (bit_begin < 0.0) exhausted = 1'b1;
    endfunction

    // Samples come in time order, so a cursor walks the edges once
    function bit level(realtime t);
      while (cursor < edge_time.size() && edge_time[cursor] <= t) begin
        current = edge_value[cursor];
        cursor++;
      end
      return current;
    endfunction

    virtual function bit next();
      real length = in_data ? data_ns : nominal_ns;
      real point = in_data ? data_point : nominal_point;
      boundaries.push_back(bit_begin);
      last_sample = bit_begin + point * length;
      bit_begin = bit_begin + length;
      return level(last_sample);
    endfunction

    virtual function void switch_rate(bit to_data);
      if (to_data == in_data) return;
      in_data = to_data;
      if (to_data) bit_begin = last_sample + (1.0 - data_point) * data_ns;
      else bit_begin = last_sample + (1.0 - nominal_point) * nominal_ns;
    endfunction

    virtual function real here();
      return bit_begin;
    endfunction

    // Count edges that fall between bit boundaries
    function int stray_edges(realtime first_time, realtime last_time);
      int stray = 0;
      bit found;
      boundaries.push_back(bit_begin);
      foreach (edge_time[i]) begin
        if (edge_time[i] < first_time || edge_time[i] > last_time) continue;
        found = 1'b0;
        foreach (boundaries[k])
          if (edge_time[i] - boundaries[k] < 0.0015 && boundaries[k] - edge_time[i] < 0.0015) found = 1'b1;
        if (!found) stray++;
      end
      return stray;
    endfunction
  endclass

  // Frame decoder, written apart from the encoder
  class frame_decoder;
    bit_source source;
    result_e result;
    bit tail_bad;
    bit ide;
    bit [28:0] id;
    bit fd;
    bit brs;
    bit rtr;
    bit [3:0] dlc;
    bit [7:0] data[64];
    int bytes;
    int stuff_bits;
    int fixed_stuff_bits;
    bit reserved_bad;
    bit [20:0] crc_difference;
    bit parity_good;
    bit [2:0] stuff_count;
    real delimiter_mark;
    real flag_mark;

    bit failed;
    bit previous;
    bit last;
    int run;
    bit destuffed[$];
    bit raw[$];
    bit crc_message[$];
    bit crc_received[$];
    bit stuff_field[$];
    int width;

    function new(bit_source source);
      this.source = source;
    endfunction

    function void fail(result_e kind);
      if (failed) return;
      failed = 1'b1;
      result = kind;
      source.switch_rate(1'b0);
      flag_mark = source.here();
    endfunction

    function bit take();
      bit value = source.next();
      if (source.exhausted) fail(RESULT_FORMAT_ERROR);
      previous = value;
      return value;
    endfunction

    // Read one bit of the dynamically stuffed region
    function bit dynamic_bit();
      bit value;
      if (failed) return 1'b1;
      if (run == 5) begin
        value = take();
        raw.push_back(value);
        if (value == last) begin
          fail(RESULT_STUFF_ERROR);
          return value;
        end
        stuff_bits++;
        last = value;
        run = 1;
      end
      value = take();
      raw.push_back(value);
      destuffed.push_back(value);
      if (run > 0 && value == last) run++;
      else run = 1;
      last = value;
      return value;
    endfunction

    function void reserved(bit value);
      if (dynamic_bit() != value && !failed) reserved_bad = 1'b1;
    endfunction

    function bit [31:0] dynamic_field(int width);
      bit [31:0] value = '0;
      for (int i = 0; i < width; i++) value = {value[30:0], dynamic_bit()};
      return value;
    endfunction

    function void fixed_stuff_bit();
      bit expected;
      if (failed) return;
      expected = ~previous;
      fixed_stuff_bits++;
      if (take() != expected) fail(RESULT_FIXED_STUFF_ERROR);
    endfunction

    // Divide the whole string with the check bits appended, the initial value folded into its head.
    // The remainder is the received check bits XOR the computed ones.
    static function bit [20:0] remainder(bit message[$], bit check[$], int width, bit [21:0] generator,
                                         bit [20:0] initial_value);
      bit word[$];
      bit [20:0] result = '0;
      word = message;
      for (int i = 0; i < width; i++) word[i] ^= initial_value[width - 1 - i];
      foreach (check[i]) word.push_back(check[i]);
      for (int i = 0; i + width < word.size(); i++)
        if (word[i])
          for (int k = 0; k <= width; k++) word[i + k] ^= generator[width - k];
      for (int i = word.size() - width; i < word.size(); i++) result = {result[19:0], word[i]};
      return result;
    endfunction

    static function bit [21:0] generator_of(int width);
      if (width == 15) return 22'h0C599;
      if (width == 17) return 22'h3685B;
      return 22'h302899;
    endfunction

    static function bit [20:0] initial_of(int width);
      if (width == 15) return '0;
      return 21'd1 << (width - 1);
    endfunction

    function void expect_level(bit value, int count);
      repeat (count)
        if (source.next() != value || source.exhausted) tail_bad = 1'b1;
    endfunction

    function void decode();
      bit [10:0] id_high;
      bit [17:0] id_low;
      bit after_id;
      bit rtr_extended;
      bit [2:0] gray;
      int message_end;

      failed = 1'b0;
      tail_bad = 1'b0;
      reserved_bad = 1'b0;
      crc_difference = '0;
      parity_good = 1'b1;
      stuff_count = '0;
      destuffed = {};
      raw = {};
      crc_message = {};
      crc_received = {};
      stuff_field = {};
      result = RESULT_GOOD;
      run = 0;
      last = 1'b1;
      stuff_bits = 0;
      fixed_stuff_bits = 0;
      delimiter_mark = -1.0;
      flag_mark = -1.0;
      if (source.exhausted) begin
        result = RESULT_FORMAT_ERROR;
        return;
      end

      // Arbitration and control fields
      if (dynamic_bit() != 1'b0) fail(RESULT_FORMAT_ERROR);
      id_high = 11'(dynamic_field(11));
      after_id = dynamic_bit();
      ide = dynamic_bit();
      if (ide) begin
        if (!after_id && !failed) reserved_bad = 1'b1;
        id_low = 18'(dynamic_field(18));
        rtr_extended = dynamic_bit();
        id = {id_high, id_low};
      end else begin
        id = {18'd0, id_high};
      end
      fd = dynamic_bit();
      brs = 1'b0;
      if (fd) begin
        if ((ide ? rtr_extended : after_id) && !failed) reserved_bad = 1'b1;
        reserved(1'b0);
        brs = dynamic_bit();
        if (brs && !failed) source.switch_rate(1'b1);
        reserved(1'b0);
        rtr = 1'b0;
      end else begin
        if (ide) reserved(1'b0);
        rtr = ide ? rtr_extended : after_id;
      end
      dlc = 4'(dynamic_field(4));

      // Data field
      if (dlc <= 8) bytes = dlc;
      else if (!fd) bytes = 8;
      else bytes = (dlc == 9) ? 12 : (dlc == 10) ? 16 : (dlc == 11) ? 20 : (dlc == 12) ? 24 :
                   (dlc == 13) ? 32 : (dlc == 14) ? 48 : 64;
      if (!fd && rtr) bytes = 0;
      foreach (data[k]) data[k] = 8'h00;
      for (int k = 0; k < bytes; k++) data[k] = 8'(dynamic_field(8));

      // CRC field
      if (!fd) begin
        width = 15;
        message_end = destuffed.size();
        for (int i = 0; i < width; i++) crc_received.push_back(dynamic_bit());
        if (!failed && run == 5) begin
          if (take() == last) fail(RESULT_STUFF_ERROR);
          else stuff_bits++;
        end
        for (int i = 0; i < message_end; i++) crc_message.push_back(destuffed[i]);
      end else begin
        width = (bytes > 16) ? 21 : 17;
        crc_message = raw;
        fixed_stuff_bit();
        for (int i = 0; i < 4 + width; i++) begin
          if (failed) break;
          if (i < 4) stuff_field.push_back(take());
          else crc_received.push_back(take());
          if (i % 4 == 3) fixed_stuff_bit();
        end
        foreach (stuff_field[i]) crc_message.push_back(stuff_field[i]);
      end

      // CRC, stuff count and parity
      if (stuff_field.size() == 4) begin
        gray = {stuff_field[0], stuff_field[1], stuff_field[2]};
        stuff_count = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
        parity_good = (^gray) == stuff_field[3];
      end
      if (!failed) crc_difference = remainder(crc_message, crc_received, width, generator_of(width), initial_of(width));

      // CRC delimiter
      if (!failed) begin
        delimiter_mark = source.here();
        if (take() == 1'b0) fail(RESULT_DELIMITER_ERROR);
        source.switch_rate(1'b0);
      end

      if (!failed) begin
        if (crc_difference != 0) result = RESULT_CRC_ERROR;
        else if (fd && !parity_good) result = RESULT_PARITY_ERROR;
        else if (fd && stuff_count != 3'(stuff_bits)) result = RESULT_STUFF_COUNT_ERROR;
      end

      // ACK, end of frame, or error flag and delimiter
      if (!failed && result == RESULT_GOOD) begin
        expect_level(1'b0, 1);
        expect_level(1'b1, 11);
        return;
      end
      if (!failed) begin
        expect_level(1'b1, 2);
        flag_mark = source.here();
      end
      expect_level(1'b0, 6);
      expect_level(1'b1, 11);
    endfunction
  endclass

  // Error kind that each decode result answers
  function automatic result_e expected_result(int error_kind);
    case (error_kind)
      ERROR_NONE: return RESULT_GOOD;
      ERROR_STUFF: return RESULT_STUFF_ERROR;
      ERROR_CRC: return RESULT_CRC_ERROR;
      ERROR_FIXED_STUFF: return RESULT_FIXED_STUFF_ERROR;
      ERROR_STUFF_COUNT: return RESULT_STUFF_COUNT_ERROR;
      default: return RESULT_DELIMITER_ERROR;
    endcase
  endfunction

  int failures = 0;
  int checked_frames = 0;
  int flip_position = -1;
  int seed = 1;

  function automatic void report_miss(string what);
    failures++;
    if (failures <= 20) $display("MISS %s", what);
  endfunction

  function automatic string describe(bit ide, bit [28:0] id, bit fd, bit brs, bit rtr, bit [3:0] dlc, int error_kind);
    return $sformatf("%s %s id=%h brs=%0d rtr=%0d dlc=%0d error_kind=%0d", fd ? "FD" : "classical",
                     ide ? "extended" : "base", id, brs, rtr, dlc, error_kind);
  endfunction

  // Unstuffed bits of the dynamically stuffed region, assembled apart from the encoder
  function automatic bit_queue_t expected_bits(bit ide, bit [28:0] id, bit fd, bit brs, bit rtr, bit [3:0] dlc,
                                               bit [7:0] data[64]);
    bit bits[$];
    bit zeros[$];
    bit [20:0] crc;
    int bytes;

    bits.push_back(1'b0);
    if (ide) begin
      for (int b = 0; b < 11; b++) bits.push_back(id[28 - b]);
      bits.push_back(1'b1);
      bits.push_back(1'b1);
      for (int b = 0; b < 18; b++) bits.push_back(id[17 - b]);
    end else begin
      for (int b = 0; b < 11; b++) bits.push_back(id[10 - b]);
    end
    bits.push_back(fd ? 1'b0 : rtr);
    if (!ide) bits.push_back(1'b0);
    if (fd) begin
      bits.push_back(1'b1);
      bits.push_back(1'b0);
      bits.push_back(brs);
      bits.push_back(1'b0);
    end else begin
      bits.push_back(1'b0);
      if (ide) bits.push_back(1'b0);
    end
    for (int b = 0; b < 4; b++) bits.push_back(dlc[3 - b]);
    bytes = (!fd && rtr) ? 0 : data_bytes(fd, dlc);
    for (int k = 0; k < bytes; k++)
      for (int b = 0; b < 8; b++) bits.push_back(data[k][7 - b]);

    // Classical frames stuff their CRC too
    if (!fd) begin
      repeat (15) zeros.push_back(1'b0);
      crc = frame_decoder::remainder(bits, zeros, 15, frame_decoder::generator_of(15), frame_decoder::initial_of(15));
      for (int b = 14; b >= 0; b--) bits.push_back(crc[b]);
    end
    return bits;
  endfunction

  // Compare a decode with what was sent
  function automatic void check_decode(frame_decoder decoder, string name, bit ide, bit [28:0] id, bit fd,
                                       bit brs, bit rtr, bit [3:0] dlc, bit [7:0] data[64], int error_kind,
                                       real mark);
    result_e expected = expected_result(error_kind);
    real seen_mark;
    bit sent[$];
    bit zeros[$];
    bit [20:0] crc;

    checked_frames++;
    if (decoder.result != expected) begin
      report_miss($sformatf("%s: decoded %s, expected %s", name, decoder.result.name(), expected.name()));
      return;
    end
    if (decoder.tail_bad) report_miss($sformatf("%s: wrong ACK, end of frame or error flag", name));
    if (decoder.reserved_bad) report_miss($sformatf("%s: wrong SRR, RRS, reserved or ESI bit", name));
    if (error_kind == ERROR_CRC && $countones(decoder.crc_difference) != 1)
      report_miss($sformatf("%s: CRC differs in bits %b", name, decoder.crc_difference));
    if (error_kind != ERROR_CRC && decoder.crc_difference != 0)
      report_miss($sformatf("%s: CRC differs in bits %b", name, decoder.crc_difference));
    if (error_kind == ERROR_DELIMITER && fd && (!decoder.parity_good || decoder.stuff_count != 3'(decoder.stuff_bits)))
      report_miss($sformatf("%s: wrong stuff count", name));

    seen_mark = (error_kind == ERROR_NONE) ? decoder.delimiter_mark : decoder.flag_mark;
    if (seen_mark - mark > 0.0015 || mark - seen_mark > 0.0015)
      report_miss($sformatf("%s: mark at %0.3f, expected %0.3f", name, seen_mark, mark));

    // Stuff count and CRC bits before a fixed stuff error must match
    if (error_kind == ERROR_FIXED_STUFF) begin
      repeat (decoder.width) zeros.push_back(1'b0);
      crc = frame_decoder::remainder(decoder.crc_message, zeros, decoder.width, frame_decoder::generator_of(decoder.width),
                                     frame_decoder::initial_of(decoder.width));
      if (decoder.stuff_field.size() != 4 || !decoder.parity_good || decoder.stuff_count != 3'(decoder.stuff_bits))
        report_miss($sformatf("%s: wrong stuff count before the fixed stuff error", name));
      foreach (decoder.crc_received[i])
        if (decoder.crc_received[i] != crc[decoder.width - 1 - i]) begin
          report_miss($sformatf("%s: CRC bit %0d before the fixed stuff error differs", name, i));
          break;
        end
    end

    // Bits before a stuff error must match
    if (error_kind == ERROR_STUFF) begin
      sent = expected_bits(ide, id, fd, brs, rtr, dlc, data);
      for (int i = 0; i < decoder.destuffed.size(); i++) begin
        if (decoder.raw.size() == 6 ? decoder.destuffed[i] != 1'b0 : decoder.destuffed[i] != sent[i]) begin
          report_miss($sformatf("%s: bit %0d before the stuff error differs", name, i));
          break;
        end
      end
      return;
    end

    // Fields must match
    if (decoder.ide != ide || decoder.fd != fd || decoder.dlc != dlc || decoder.rtr != (fd ? 1'b0 : rtr) ||
        decoder.brs != (fd & brs) || decoder.id != (ide ? id : {18'd0, id[10:0]}))
      report_miss($sformatf("%s: header fields differ (id %h dlc %0d)", name, decoder.id, decoder.dlc));
    for (int k = 0; k < decoder.bytes; k++)
      if (decoder.data[k] != data[k]) begin
        report_miss($sformatf("%s: data byte %0d is %h, sent %h", name, k, decoder.data[k], data[k]));
        break;
      end
    if (decoder.bytes != ((!fd && rtr) ? 0 : data_bytes(fd, dlc)))
      report_miss($sformatf("%s: %0d data bytes", name, decoder.bytes));
    if (fd && error_kind != ERROR_FIXED_STUFF && decoder.fixed_stuff_bits != (decoder.bytes > 16 ? 7 : 6))
      report_miss($sformatf("%s: %0d fixed stuff bits", name, decoder.fixed_stuff_bits));
  endfunction

  // Known answers and long division against the shift register
  int crc_misses = 0;

  task automatic check_crc();
    string text = "123456789";
    bit [20:0] known[3] = '{21'h059E, 21'h04F03, 21'h0ED841};
    int widths[3] = '{15, 17, 21};
    bit [20:0] crc;
    bit [7:0] character;
    bit message[$];
    bit check[$];
    bit zeros[$];
    int length;
    int position;

    foreach (widths[w]) begin
      crc = '0;
      for (int c = 0; c < text.len(); c++) begin
        character = text[c];
        for (int b = 7; b >= 0; b--) crc = crc_step(crc, character[b], widths[w]);
      end
      if (crc != known[w]) begin
        crc_misses++;
        report_miss($sformatf("CRC-%0d of \"123456789\" is %h, expected %h", widths[w], crc, known[w]));
      end
      $display("CRC-%0d check value %h (register)", widths[w], crc);

      for (int trial = 0; trial < 300; trial++) begin
        length = 20 + $urandom_range(0, 700);
        message = {};
        for (int i = 0; i < length; i++) message.push_back(1'($urandom));
        crc = crc_init(widths[w]);
        foreach (message[i]) crc = crc_step(crc, message[i], widths[w]);
        check = {};
        for (int b = widths[w] - 1; b >= 0; b--) check.push_back(crc[b]);

        // Division with zeros appended gives the register value itself
        zeros = {};
        repeat (widths[w]) zeros.push_back(1'b0);
        if (frame_decoder::remainder(message, zeros, widths[w], frame_decoder::generator_of(widths[w]),
                                     frame_decoder::initial_of(widths[w])) != crc) begin
          crc_misses++;
          report_miss($sformatf("CRC-%0d register and division give different values, length %0d", widths[w], length));
        end
        if (frame_decoder::remainder(message, check, widths[w], frame_decoder::generator_of(widths[w]),
                                     frame_decoder::initial_of(widths[w])) != 0) begin
          crc_misses++;
          report_miss($sformatf("CRC-%0d register and division differ, length %0d", widths[w], length));
        end

        // A flipped message bit must leave a remainder
        position = $urandom_range(0, length - 1);
        message[position] ^= 1'b1;
        if (frame_decoder::remainder(message, check, widths[w], frame_decoder::generator_of(widths[w]),
                                     frame_decoder::initial_of(widths[w])) == 0) begin
          crc_misses++;
          report_miss($sformatf("CRC-%0d missed a flipped bit, length %0d", widths[w], length));
        end
      end
    end
    $display("crc: %0d misses over 3 known answers and 900 random strings", crc_misses);
  endtask

  function automatic string bit_string(can_bit_queue_t frame, bit marks);
    string text = "";
    foreach (frame[i]) begin
      if (!marks) text = {text, frame[i].value ? "1" : "0"};
      else if (frame[i].kind == KIND_STUFF) text = {text, "s"};
      else if (frame[i].kind == KIND_FIXED_STUFF) text = {text, "f"};
      else text = {text, frame[i].rate == RATE_NOMINAL ? "." : frame[i].rate == RATE_DATA ? "d" : "^"};
    end
    return text;
  endfunction

  // Encode and decode at bit level
  // Keep these totals at module level, because a task variable updated in a loop that
  // also constructs an object reads back as its initial value in Verilator 5.046.
  int encoded_frames = 0;
  int stuff_total = 0;
  int longest = 0;
  int result_count[8];
  int flipped_frames = 0;
  int unnoticed_flips = 0;

  task automatic check_encoding();
    bit [7:0] data[64];
    can_bit_queue_t frame;
    bit values[$];
    array_source source;
    frame_decoder decoder;
    bit [28:0] id;
    int mark;
    int misses_before;
    bit flipped;
    result_e kind;
    bit ide;
    bit fd;
    bit flag;

    foreach (result_count[r]) result_count[r] = 0;
    for (int format = 0; format < 8; format++) begin
      ide = format[0];
      fd = format[1];
      flag = format[2];
      for (int dlc = 0; dlc < 16; dlc++) begin
        for (int error_kind = 0; error_kind <= 5; error_kind++) begin
          if (!fd && (error_kind == ERROR_FIXED_STUFF || error_kind == ERROR_STUFF_COUNT)) continue;
          for (int pattern = 0; pattern < 6; pattern++) begin
            // All-zero and all-one patterns give the longest stuffing runs
            id = (pattern == 0) ? 29'd0 : (pattern == 1) ? 29'h1FFFFFFF : 29'($urandom);
            foreach (data[k])
              data[k] = (pattern == 0) ? 8'h00 : (pattern == 1) ? 8'hFF : (pattern == 2) ? 8'h55 : 8'($urandom);

            encode_frame(ide, id, fd, flag, flag, 4'(dlc), data, error_kind, frame);
            values = {};
            mark = -1;
            foreach (frame[i]) begin
              values.push_back(frame[i].value);
              if (frame[i].timed) mark = i;
              if (frame[i].kind == KIND_STUFF) stuff_total++;
            end
            misses_before = failures;
            flipped = flip_position >= 0 && flip_position < values.size();
            if (flipped) values[flip_position] ^= 1'b1;
            if (values.size() > longest) longest = values.size();

            source = new(values);
            decoder = new(source);
            decoder.decode();
            if (source.position != values.size())
              report_miss($sformatf("%s: decoder stopped at bit %0d of %0d",
                                    describe(ide, id, fd, flag, flag, 4'(dlc), error_kind), source.position, values.size()));
            check_decode(decoder, describe(ide, id, fd, flag, flag, 4'(dlc), error_kind),
                         ide, id, fd, flag, flag, 4'(dlc), data, error_kind, real'(mark));
            result_count[int'(decoder.result)]++;
            encoded_frames++;
            if (flipped) flipped_frames++;
            if (flipped && failures == misses_before) begin
              unnoticed_flips++;
              if (unnoticed_flips <= 5)
                $display("encode: flip unnoticed in %s", describe(ide, id, fd, flag, flag, 4'(dlc), error_kind));
            end
          end
        end
      end
      $display("encode: format %0d (%s %s%s) done, %0d frames so far, %0d misses", format,
               fd ? "FD" : "classical", ide ? "extended" : "base", flag ? (fd ? " brs" : " remote") : "",
               encoded_frames, failures);
    end
    foreach (result_count[r]) begin
      kind = result_e'(r);
      if (result_count[r] > 0) $display("encode: %0d frames decoded as %s", result_count[r], kind.name());
    end
    $display("encode: %0d frames, %0d dynamic stuff bits, longest %0d bus bits", encoded_frames, stuff_total, longest);
    if (flip_position >= 0)
      $display("encode: bit %0d flipped in %0d frames, %0d of them passed unnoticed", flip_position, flipped_frames,
               unnoticed_flips);
  endtask

  // A stuff error in a frame that has no stuff bit of its own
  int unstuffed_id = -1;

  task automatic check_unstuffed_frame();
    bit [7:0] data[64] = '{default: 8'h00};
    can_bit_queue_t frame;
    bit values[$];
    array_source source;
    frame_decoder decoder;
    int stuff;
    int mark;

    for (int id = 0; id < 2048 && unstuffed_id < 0; id++) begin
      encode_frame(1'b0, 29'(id), 1'b0, 1'b0, 1'b1, 4'd10, data, ERROR_NONE, frame);
      stuff = 0;
      foreach (frame[i]) if (frame[i].kind == KIND_STUFF) stuff++;
      if (stuff == 0) unstuffed_id = id;
    end
    if (unstuffed_id < 0) begin
      report_miss("no classical remote frame with DLC 10 is free of stuff bits");
      return;
    end

    encode_frame(1'b0, 29'(unstuffed_id), 1'b0, 1'b0, 1'b1, 4'd10, data, ERROR_STUFF, frame);
    values = {};
    mark = -1;
    foreach (frame[i]) begin
      values.push_back(frame[i].value);
      if (frame[i].timed) mark = i;
    end
    source = new(values);
    decoder = new(source);
    decoder.decode();
    check_decode(decoder, $sformatf("unstuffed id %h", unstuffed_id), 1'b0, 29'(unstuffed_id), 1'b0, 1'b0, 1'b1,
                 4'd10, data, ERROR_STUFF, real'(mark));
    $display("unstuffed: id %h has no stuff bit, stuff error sent as\n  %s", unstuffed_id, bit_string(frame, 0));
  endtask

  // Print some encoded frames
  task automatic print_frames();
    bit [7:0] data[64];
    can_bit_queue_t frame;

    foreach (data[k]) data[k] = 8'(k * 17 + 3);
    data[0] = 8'h00;
    data[1] = 8'hFF;
    $display("frames: bits in bus order, marks s dynamic stuff, f fixed stuff, d data rate, ^ rate switch");

    encode_frame(1'b0, 29'h123, 1'b0, 1'b0, 1'b0, 4'd2, data, ERROR_NONE, frame);
    $display("classical base id 123 dlc 2 data 00 ff\n  %s\n  %s", bit_string(frame, 0), bit_string(frame, 1));
    encode_frame(1'b1, 29'h18DAF110, 1'b0, 1'b0, 1'b1, 4'd8, data, ERROR_NONE, frame);
    $display("classical extended remote id 18daf110 dlc 8\n  %s\n  %s", bit_string(frame, 0), bit_string(frame, 1));
    encode_frame(1'b0, 29'h7FF, 1'b1, 1'b1, 1'b0, 4'd3, data, ERROR_NONE, frame);
    $display("FD base brs id 7ff dlc 3 data 00 ff 25 (CRC-17)\n  %s\n  %s", bit_string(frame, 0), bit_string(frame, 1));
    encode_frame(1'b1, 29'h00000001, 1'b1, 1'b0, 1'b0, 4'd11, data, ERROR_NONE, frame);
    $display("FD extended id 00000001 dlc 11, 20 bytes (CRC-21)\n  %s\n  %s", bit_string(frame, 0), bit_string(frame, 1));
    encode_frame(1'b0, 29'h000, 1'b1, 1'b1, 1'b0, 4'd1, data, ERROR_STUFF, frame);
    $display("FD base brs id 000 dlc 1 data 00, stuff error\n  %s\n  %s", bit_string(frame, 0), bit_string(frame, 1));
  endtask

  // Waveform decode of the drivers
  logic rx_first;
  logic rx_second;
  realtime first_times[$];
  bit first_values[$];
  realtime second_times[$];
  bit second_values[$];

  can_bus_driver u_first (.rx(rx_first));
  can_bus_driver u_second (.rx(rx_second));

  always @(rx_first) begin
    first_times.push_back($realtime);
    first_values.push_back(rx_first);
  end

  always @(rx_second) begin
    second_times.push_back($realtime);
    second_values.push_back(rx_second);
  end

  function automatic void check_wave(string name, realtime times[$], bit values[$], realtime start, realtime finish,
                                     real nominal_ns, real data_ns, real nominal_point, real data_point,
                                     bit ide, bit [28:0] id, bit fd, bit brs, bit rtr, bit [3:0] dlc,
                                     bit [7:0] data[64], int error_kind, realtime delimiter_time);
    wave_source source;
    frame_decoder decoder;
    int stray;

    while (times.size() > 0 && times[0] < start) begin
      void'(times.pop_front());
      void'(values.pop_front());
    end
    source = new(times, values, start, nominal_ns, data_ns, nominal_point, data_point);
    decoder = new(source);
    decoder.decode();
    check_decode(decoder, name, ide, id, fd, brs, rtr, dlc, data, error_kind, delimiter_time);
    if (source.here() - finish > 0.0015 || finish - source.here() > 0.0015)
      report_miss($sformatf("%s: driver returned at %0.3f, frame ends at %0.3f", name, finish, source.here()));
    stray = source.stray_edges(start, finish);
    if (stray != 0) report_miss($sformatf("%s: %0d edges off the bit grid", name, stray));
  endfunction

  task automatic drive_first(int frames, int salt);
    bit [7:0] data[64];
    bit ide;
    bit fd;
    bit brs;
    bit rtr;
    bit [3:0] dlc;
    bit [28:0] id;
    int error_kind;
    realtime start;
    realtime delimiter_time;
    string name;

    for (int n = 0; n < frames; n++) begin
      ide = n[0];
      fd = n[1];
      brs = n[2];
      rtr = !fd && n[3];
      dlc = 4'(n * 5 + salt);
      id = 29'($urandom);
      error_kind = (n / 8) % 6;
      if (!fd && (error_kind == ERROR_FIXED_STUFF || error_kind == ERROR_STUFF_COUNT)) error_kind = ERROR_NONE;
      foreach (data[k]) data[k] = 8'($urandom);
      name = {"first bus: ", describe(ide, id, fd, brs, rtr, dlc, error_kind)};

      start = $realtime;
      u_first.send_frame(ide, id, fd, brs, rtr, dlc, data, error_kind, delimiter_time);
      check_wave(name, first_times, first_values, start, $realtime, u_first.nominal_bit_ns, u_first.data_bit_ns,
                 u_first.nominal_sample_point, u_first.data_sample_point,
                 ide, id, fd, brs, rtr, dlc, data, error_kind, delimiter_time);
      u_first.send_idle(2);
    end
  endtask

  task automatic drive_second(int frames, int salt);
    bit [7:0] data[64];
    bit ide;
    bit fd;
    bit brs;
    bit [3:0] dlc;
    bit [28:0] id;
    int error_kind;
    realtime start;
    realtime delimiter_time;
    string name;

    for (int n = 0; n < frames; n++) begin
      ide = !n[0];
      fd = 1'b1;
      brs = !n[1];
      dlc = 4'(15 - (n * 3 + salt) % 16);
      id = 29'($urandom);
      error_kind = (n + salt) % 6;
      foreach (data[k]) data[k] = (n % 3 == 0) ? 8'h00 : 8'($urandom);
      name = {"second bus: ", describe(ide, id, fd, brs, 1'b0, dlc, error_kind)};

      start = $realtime;
      u_second.send_frame(ide, id, fd, brs, 1'b0, dlc, data, error_kind, delimiter_time);
      check_wave(name, second_times, second_values, start, $realtime, u_second.nominal_bit_ns, u_second.data_bit_ns,
                 u_second.nominal_sample_point, u_second.data_sample_point,
                 ide, id, fd, brs, 1'b0, dlc, data, error_kind, delimiter_time);
      u_second.send_idle(1);
    end
  endtask

  // Drive the buses from their own processes, so the two frames overlap in time
  event start_buses;
  int buses_done = 0;

  initial begin
    @(start_buses);
    drive_first(96, 1);
    buses_done++;
  end

  initial begin
    @(start_buses);
    drive_second(48, 2);
    buses_done++;
  end

  task automatic check_drivers();
    realtime start;
    int frames_before = checked_frames;

    // Check the idle time
    start = $realtime;
    u_first.send_idle(3);
    if ($realtime - start != 3000.0) report_miss($sformatf("send_idle(3) took %0.3f ns", $realtime - start));

    // Run both buses at once, the second at other rates and sample points
    u_second.nominal_bit_ns = 2000.0;
    u_second.data_bit_ns = 475.0;
    u_second.nominal_sample_point = 0.8;
    u_second.data_sample_point = 0.625;
    -> start_buses;
    wait (buses_done == 2);
    $display("drivers: %0d frames decoded from the waveforms, %0d misses in total", checked_frames - frames_before, failures);
  endtask

  initial begin
    void'($value$plusargs("flip_bit=%d", flip_position));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (flip_position >= 0) $display("selftest: flipping bus bit %0d of every encoded frame", flip_position);

    check_crc();
    print_frames();
    check_encoding();
    check_unstuffed_frame();
    check_drivers();

    $display("selftest: %0d frames checked, %0d misses", checked_frames, failures);
    if (failures != 0) $fatal(1, "SELFTEST FAIL");
    $display("SELFTEST PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $fatal(1, "SELFTEST FAIL: watchdog");
  end

endmodule
