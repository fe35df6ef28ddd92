// CAN frame encoding
package can_frame_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ERROR_NONE = 0;
  localparam int ERROR_STUFF = 1;
  localparam int ERROR_CRC = 2;
  localparam int ERROR_FIXED_STUFF = 3;
  localparam int ERROR_STUFF_COUNT = 4;
  localparam int ERROR_DELIMITER = 5;
  localparam int ERROR_LEADING_STUFF = 6;

  // Length class of a bus bit
  typedef enum bit [1:0] {
    RATE_NOMINAL,
    RATE_DATA,
    RATE_TO_DATA,
    RATE_TO_NOMINAL
  } bit_rate_e;

  typedef enum bit [1:0] {
    KIND_FRAME,
    KIND_STUFF,
    KIND_FIXED_STUFF
  } bit_kind_e;

  typedef struct packed {
    bit value;
    bit_kind_e kind;
    bit_rate_e rate;
    bit timed;
  } can_bit_t;

  typedef can_bit_t can_bit_queue_t[$];

  // Data field length
  function automatic int data_bytes(input bit fd, input bit [3:0] dlc);
    if (dlc <= 4'd8) return int'(dlc);
    if (!fd) return 8;
    case (dlc)
      4'd9: return 12;
      4'd10: return 16;
      4'd11: return 20;
      4'd12: return 24;
      4'd13: return 32;
      4'd14: return 48;
      default: return 64;
    endcase
  endfunction

  function automatic int crc_width(input bit fd, input int bytes);
    if (!fd) return 15;
    return (bytes > 16) ? 21 : 17;
  endfunction

  function automatic bit [20:0] crc_init(input int width);
    if (width == 15) return '0;
    return 21'd1 << (width - 1);
  endfunction

  // Shift one bit into the CRC register
  function automatic bit [20:0] crc_step(input bit [20:0] crc, input bit value, input int width);
    bit [20:0] poly;
    bit feedback;
    poly = (width == 15) ? 21'h4599 : (width == 17) ? 21'h1685B : 21'h102899;
    feedback = crc[width-1] ^ value;
    crc = crc << 1;
    if (feedback) crc ^= poly;
    return crc & ((21'd1 << width) - 21'd1);
  endfunction

  // Build SOF to the end of the data field, unstuffed
  function automatic void frame_head(input bit ide, input bit [28:0] id, input bit fd, input bit brs,
                                     input bit rtr, input bit [3:0] dlc, input bit [7:0] data[64],
                                     output bit head[$], output int brs_index);
    int bytes;

    head = {};
    brs_index = -1;
    head.push_back(1'b0);

    if (ide) begin
      for (int b = 28; b >= 18; b--) head.push_back(id[b]);
      head.push_back(1'b1);
      head.push_back(1'b1);
      for (int b = 17; b >= 0; b--) head.push_back(id[b]);
      head.push_back(fd ? 1'b0 : rtr);
    end else begin
      for (int b = 10; b >= 0; b--) head.push_back(id[b]);
      head.push_back(fd ? 1'b0 : rtr);
      head.push_back(1'b0);
    end

    // FDF, or r0 in the base format
    head.push_back(fd);
    if (fd) begin
      head.push_back(1'b0);
      brs_index = head.size();
      head.push_back(brs);
      head.push_back(1'b0);
    end else if (ide) begin
      head.push_back(1'b0);
    end

    for (int b = 3; b >= 0; b--) head.push_back(dlc[b]);

    bytes = (fd || !rtr) ? data_bytes(fd, dlc) : 0;
    for (int k = 0; k < bytes; k++)
      for (int b = 7; b >= 0; b--) head.push_back(data[k][b]);

    if (!(fd && brs)) brs_index = -1;
  endfunction

  // Bus position of the first recessive-to-dominant edge at or after unstuffed bit head_index
  function automatic int jump_edge(input can_bit_queue_t frame, input int head_index);
    int first;
    int field;
    first = -1;
    field = 0;
    foreach (frame[i]) begin
      if (frame[i].kind == KIND_FRAME) begin
        if (field == head_index && first < 0)
          first = i;
        field++;
      end
    end
    if (first < 1)
      return -1;
    for (int i = first; i < frame.size(); i++)
      if (frame[i - 1].value && !frame[i].value)
        return i;
    return -1;
  endfunction

  function automatic can_bit_t make_bit(input bit value, input bit_kind_e kind, input bit_rate_e rate);
    can_bit_t result;
    result.value = value;
    result.kind = kind;
    result.rate = rate;
    result.timed = 1'b0;
    return result;
  endfunction

  // Encode a whole frame as bus bits, up to the end of intermission
  function automatic void encode_frame(input bit ide, input bit [28:0] id, input bit fd, input bit brs,
                                       input bit rtr, input bit [3:0] dlc, input bit [7:0] data[64],
                                       input int error_kind, output can_bit_queue_t frame);
    bit head[$];
    bit field[$];
    int brs_index;
    int bytes;
    int width;
    int run;
    int stuff_count;
    int bad;
    bit last;
    bit [20:0] crc;
    bit [2:0] count;
    bit [2:0] gray;
    bit_rate_e rate;
    bit_rate_e crc_rate;
    can_bit_t item;

    frame = {};
    if (error_kind < ERROR_NONE || error_kind > ERROR_LEADING_STUFF)
      $fatal(1, "can_frame_pkg: unknown error kind %0d", error_kind);
    if (!fd && (error_kind == ERROR_FIXED_STUFF || error_kind == ERROR_STUFF_COUNT))
      $fatal(1, "can_frame_pkg: error kind %0d needs an FD frame", error_kind);

    frame_head(ide, id, fd, brs, rtr, dlc, data, head, brs_index);
    bytes = (fd || !rtr) ? data_bytes(fd, dlc) : 0;
    width = crc_width(fd, bytes);
    crc_rate = (brs_index >= 0) ? RATE_DATA : RATE_NOMINAL;

    // Classical CRC over the unstuffed bits, then stuffed with them
    if (!fd) begin
      crc = crc_init(width);
      foreach (head[i]) crc = crc_step(crc, head[i], width);
      if (error_kind == ERROR_CRC) crc[0] = ~crc[0];
      for (int b = width - 1; b >= 0; b--) head.push_back(crc[b]);
    end

    // Insert dynamic stuff bits
    run = 0;
    last = 1'b1;
    stuff_count = 0;
    foreach (head[i]) begin
      if (brs_index < 0 || i < brs_index) rate = RATE_NOMINAL;
      else if (i == brs_index) rate = RATE_TO_DATA;
      else rate = RATE_DATA;
      frame.push_back(make_bit(head[i], KIND_FRAME, rate));

      if (run > 0 && head[i] == last) run++;
      else run = 1;
      last = head[i];

      // An FD frame puts its first fixed stuff bit where a last dynamic one would go
      if (run == 5 && (!fd || i < head.size() - 1)) begin
        last = ~last;
        run = 1;
        stuff_count++;
        frame.push_back(make_bit(last, KIND_STUFF, (rate == RATE_NOMINAL) ? RATE_NOMINAL : RATE_DATA));
      end
    end

    // Stuff count, CRC and fixed stuff bits of an FD frame
    if (fd) begin
      crc = crc_init(width);
      foreach (frame[i]) crc = crc_step(crc, frame[i].value, width);

      count = 3'(stuff_count);
      if (error_kind == ERROR_STUFF_COUNT) count = count + 3'd1;
      gray = count ^ (count >> 1);
      field = {};
      for (int b = 2; b >= 0; b--) field.push_back(gray[b]);
      field.push_back(^gray);
      foreach (field[i]) crc = crc_step(crc, field[i], width);
      if (error_kind == ERROR_CRC) crc[0] = ~crc[0];
      for (int b = width - 1; b >= 0; b--) field.push_back(crc[b]);

      frame.push_back(make_bit(~frame[$].value, KIND_FIXED_STUFF, crc_rate));
      foreach (field[i]) begin
        frame.push_back(make_bit(field[i], KIND_FRAME, crc_rate));
        if (i % 4 == 3) frame.push_back(make_bit(~field[i], KIND_FIXED_STUFF, crc_rate));
      end
    end

    // Cut the frame after the first bad bit
    bad = -1;
    if (error_kind == ERROR_STUFF) begin
      for (int i = frame.size() - 1; i >= 0 && bad < 0; i--)
        if (frame[i].kind == KIND_STUFF) bad = i;

      // Without any stuff bit, force six dominant bits from SOF into the identifier
      if (bad < 0) begin
        for (int i = 1; i <= 5; i++) frame[i].value = 1'b0;
        bad = 5;
      end else begin
        frame[bad].value = frame[bad - 1].value;
      end
    end else if (error_kind == ERROR_LEADING_STUFF) begin
      for (int i = 1; i <= 5; i++) frame[i].value = 1'b0;
      bad = 5;
    end else if (error_kind == ERROR_FIXED_STUFF) begin
      for (int i = frame.size() - 1; i >= 0 && bad < 0; i--)
        if (frame[i].kind == KIND_FIXED_STUFF) bad = i;
      frame[bad].value = ~frame[bad].value;
    end
    if (bad >= 0) begin
      while (frame.size() > bad + 1) void'(frame.pop_back());
      if (frame[bad].rate == RATE_DATA) frame[bad].rate = RATE_TO_NOMINAL;
    end

    // CRC delimiter
    if (bad < 0) begin
      item = make_bit(error_kind != ERROR_DELIMITER, KIND_FRAME, (brs_index >= 0) ? RATE_TO_NOMINAL : RATE_NOMINAL);
      item.timed = (error_kind != ERROR_DELIMITER);
      frame.push_back(item);
    end

    // ACK and end of frame
    if (error_kind == ERROR_NONE) begin
      frame.push_back(make_bit(1'b0, KIND_FRAME, RATE_NOMINAL));
      repeat (11) frame.push_back(make_bit(1'b1, KIND_FRAME, RATE_NOMINAL));
    end else begin
      // Nobody acknowledges a frame with a bad CRC, and its error flag follows the ACK delimiter
      if (error_kind == ERROR_CRC || error_kind == ERROR_STUFF_COUNT)
        repeat (2) frame.push_back(make_bit(1'b1, KIND_FRAME, RATE_NOMINAL));

      // Error flag, error delimiter and intermission
      item = make_bit(1'b0, KIND_FRAME, RATE_NOMINAL);
      item.timed = 1'b1;
      frame.push_back(item);
      repeat (5) frame.push_back(make_bit(1'b0, KIND_FRAME, RATE_NOMINAL));
      repeat (11) frame.push_back(make_bit(1'b1, KIND_FRAME, RATE_NOMINAL));
    end
  endfunction

endpackage
