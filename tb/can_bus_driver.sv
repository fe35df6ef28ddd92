// CAN bus driver
module can_bus_driver (
  output logic rx = 1'b1
);
  timeunit 1ns;
  timeprecision 1ps;

  import can_frame_pkg::*;

  real nominal_bit_ns = 1000.0;
  real data_bit_ns = 200.0;

  // Sample points as a fraction of the bit, needed for the bits that switch the rate
  real nominal_sample_point = 0.75;
  real data_sample_point = 0.75;

  // Leave out the error flag and go recessive at once after an error, to shorten long error runs
  bit quick_recovery = 0;

  // Delay the recessive-to-dominant edges after the start of frame, a phase error that the
  // receiver must resynchronize to. The dominant bit is shortened by the same time.
  real dominant_delay_ns = 0.0;

  // Move the transmitter's bit phase by jump_ns at the first recessive-to-dominant edge at or
  // after unstuffed bit jump_from (SOF is bit 0), and keep the new phase to the end of the frame.
  // A negative jump brings the edge early and shortens the recessive bit before it.
  int jump_from = -1;
  real jump_ns = 0.0;

  // A rate switch takes effect at the sample point, so BRS and the CRC delimiter
  // are part nominal and part data bit, as ISO 11898-1 has the transmitter do.
  function automatic real bit_length(input bit_rate_e rate);
    case (rate)
      RATE_DATA: return data_bit_ns;
      RATE_TO_DATA: return nominal_sample_point * nominal_bit_ns + (1.0 - data_sample_point) * data_bit_ns;
      RATE_TO_NOMINAL: return data_sample_point * data_bit_ns + (1.0 - nominal_sample_point) * nominal_bit_ns;
      default: return nominal_bit_ns;
    endcase
  endfunction

  task automatic send_idle(input int bits);
    rx = 1'b1;
    #(bits * nominal_bit_ns);
  endtask

  task automatic send_frame(input bit ide, input bit [28:0] id, input bit fd, input bit brs,
                            input bit rtr, input bit [3:0] dlc, input bit [7:0] data[64],
                            input int error_kind, output realtime delimiter_time);
    can_bit_queue_t frame;
    realtime start;
    real elapsed;
    int jump_bit;

    encode_frame(ide, id, fd, brs, rtr, dlc, data, error_kind, frame);
    delimiter_time = 0.0;

    // cut the frame at its error flag and send only the recessive bits that the receiver waits for
    if (quick_recovery && error_kind != ERROR_NONE) begin
      while (frame.size() > 0 && !frame[$].timed)
        void'(frame.pop_back());
      void'(frame.pop_back());
      repeat (11) frame.push_back(make_bit(1'b1, KIND_FRAME, RATE_NOMINAL));
    end

    jump_bit = -1;
    if (jump_from >= 0) begin
      jump_bit = jump_edge(frame, jump_from);
      if (jump_bit < 0)
        $fatal(1, "can_bus_driver: no recessive-to-dominant edge after bit %0d", jump_from);
    end

    // Wait for absolute bit ends so that rounding to 1 ps never accumulates
    start = $realtime;
    elapsed = 0.0;
    foreach (frame[i]) begin
      if (frame[i].timed) delimiter_time = $realtime;
      if (dominant_delay_ns > 0.0 && i > 0 && rx && !frame[i].value)
        #(dominant_delay_ns);
      rx = frame[i].value;
      elapsed += bit_length(frame[i].rate);
      if (i + 1 == jump_bit)
        elapsed += jump_ns;
      #(start + elapsed - $realtime);
    end
  endtask

endmodule
