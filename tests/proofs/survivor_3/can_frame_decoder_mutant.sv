// CAN frame field sequencer

module can_frame_decoder_mutant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        bit_valid,
  input  logic        bit_value,
  output logic        hard_sync_mode,
  output logic        data_phase,
  output logic        frame_good,
  output logic        crc_error,
  output logic        stuff_form_error,
  output logic        ide,
  output logic [28:0] identifier,
  output logic [3:0]  dlc
);

  typedef enum logic [4:0] {
    STATE_WAIT,
    STATE_IDLE,
    STATE_IDENTIFIER_BASE,
    STATE_SRR,
    STATE_IDE,
    STATE_IDENTIFIER_EXTENDED,
    STATE_RTR,
    STATE_FDF,
    STATE_R0,
    STATE_RES,
    STATE_BRS,
    STATE_ESI,
    STATE_DLC,
    STATE_DATA,
    STATE_CRC,
    STATE_FIXED,
    STATE_DELIMITER
  } state_t;

  localparam logic [8:0] RECESSIVE_BITS = 9'd10;

  state_t      state;
  logic [8:0]  count;
  logic [2:0]  group;
  logic        rtr;
  logic        flexible;
  logic        long_crc;
  logic [3:0]  stuff_count_received;

  logic        start;
  logic        dynamic;
  logic        stuff_position;
  logic        destuff_error;
  logic        previous_bit;
  logic [2:0]  stuff_count;
  logic        field_bit;
  logic        shift_classical;
  logic        shift_flexible;
  logic        crc15_zero;
  logic        crc17_zero;
  logic        crc21_zero;
  logic [3:0]  dlc_next;
  logic [5:0]  last_byte;
  logic        no_data;
  logic [2:0]  stuff_count_gray;
  logic        stuff_count_bad;
  logic        crc_bad;
  logic        fixed_stuff_error;

  // detect the start of frame, a dominant sample while idle
  assign start = bit_valid & (state == STATE_IDLE) & ~bit_value;

  // destuff up to the data field, in classical frames up to the CRC sequence
  always_comb begin
    case (state)
      STATE_WAIT,
      STATE_IDLE,
      STATE_FIXED: dynamic = 1'b0;
      STATE_CRC,
      STATE_DELIMITER: dynamic = ~flexible;
      default: dynamic = 1'b1;
    endcase
  end

  can_destuffer u_destuffer (
    .clk(clk),
    .rst_n(rst_n),
    .bit_valid(bit_valid),
    .bit_value(bit_value),
    .start(start),
    .dynamic(dynamic),
    .stuff_position(stuff_position),
    .stuff_error(destuff_error),
    .previous_bit(previous_bit),
    .stuff_count(stuff_count)
  );

  assign field_bit = bit_valid & ~stuff_position;

  // feed CRC-15 without stuff bits, CRC-17 and CRC-21 with them but without fixed stuff bits
  always_comb begin
    shift_classical = 1'b0;
    shift_flexible = 1'b0;
    case (state)
      STATE_WAIT,
      STATE_IDLE,
      STATE_DELIMITER: begin
      end
      STATE_CRC: begin
        shift_classical = field_bit;
      end
      STATE_FIXED: begin
        shift_flexible = bit_valid & (group != 3'd0);
      end
      default: begin
        shift_classical = field_bit;
        shift_flexible = bit_valid;
      end
    endcase
  end

  can_crc u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .shift_classical(shift_classical),
    .shift_flexible(shift_flexible),
    .bit_value(bit_value),
    .crc15_zero(crc15_zero),
    .crc17_zero(crc17_zero),
    .crc21_zero(crc21_zero)
  );

  // decode the index of the last data byte
  assign dlc_next = {dlc[2:0], bit_value};

  always_comb begin
    if (dlc_next <= 4'd8) begin
      last_byte = {2'd0, dlc_next} - 6'd1;
    end else if (!flexible) begin
      last_byte = 6'd7;
    end else begin
      case (dlc_next)
        4'd9: last_byte = 6'd11;
        4'd10: last_byte = 6'd15;
        4'd11: last_byte = 6'd19;
        4'd12: last_byte = 6'd23;
        4'd13: last_byte = 6'd31;
        4'd14: last_byte = 6'd47;
        default: last_byte = 6'd63;
      endcase
    end
  end

  assign no_data = (rtr & ~flexible) | (dlc_next == 4'd0);

  // check the stuff count, Gray code with even parity
  assign stuff_count_gray = stuff_count ^ {1'b0, stuff_count[2:1]};
  assign stuff_count_bad = (stuff_count_received[3:1] != stuff_count_gray) | (^stuff_count_received);
  assign crc_bad = flexible ? ((long_crc ? ~crc21_zero : ~crc17_zero) | stuff_count_bad) : ~crc15_zero;
  assign fixed_stuff_error = bit_valid & (state == STATE_FIXED) & (group == 3'd0) & (bit_value == previous_bit);

  // hard-synchronize while idle and at the FDF-to-res edge of an FD frame
  assign hard_sync_mode = (state == STATE_WAIT) | (state == STATE_IDLE) | (state == STATE_RES);

  // step through the fields, one received bit at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_WAIT;
      count <= 9'd0;
      group <= 3'd0;
      rtr <= 1'b0;
      flexible <= 1'b0;
      long_crc <= 1'b0;
      stuff_count_received <= 4'd0;
      data_phase <= 1'b0;
      ide <= 1'b0;
      identifier <= 29'd0;
      dlc <= 4'd0;
    end else if (clear) begin
      state <= STATE_WAIT;
      count <= 9'd0;
      data_phase <= 1'b0;
    end else if (destuff_error || fixed_stuff_error) begin
      state <= STATE_WAIT;
      count <= 9'd0;
      data_phase <= 1'b0;
    end else if (field_bit) begin
      case (state)
        STATE_WAIT: begin
          if (!bit_value) begin
            count <= 9'd0;
          end else if (count == RECESSIVE_BITS - 9'd1) begin
            state <= STATE_IDLE;
          end else begin
            count <= count + 9'd1;
          end
        end
        STATE_IDLE: begin
          if (!bit_value) begin
            state <= STATE_IDENTIFIER_BASE;
            count <= 9'd10;
            identifier <= 29'd0;
            flexible <= 1'b0;
          end
        end
        STATE_IDENTIFIER_BASE: begin
          identifier <= {identifier[27:0], bit_value};
          if (count == 9'd0) begin
            state <= STATE_SRR;
          end else begin
            count <= count - 9'd1;
          end
        end
        STATE_SRR: begin
          rtr <= bit_value;
          state <= STATE_IDE;
        end
        STATE_IDE: begin
          ide <= bit_value;
          if (bit_value) begin
            state <= STATE_IDENTIFIER_EXTENDED;
            count <= 9'd17;
          end else begin
            state <= STATE_FDF;
          end
        end
        STATE_IDENTIFIER_EXTENDED: begin
          identifier <= {identifier[27:0], bit_value};
          if (count == 9'd0) begin
            state <= STATE_RTR;
          end else begin
            count <= count - 9'd1;
          end
        end
        STATE_RTR: begin
          // mutant: count cleared in the RTR state
          count <= 9'd0;
          rtr <= bit_value;
          state <= STATE_FDF;
        end
        STATE_FDF: begin
          flexible <= bit_value;
          count <= 9'd3;
          if (bit_value) begin
            state <= STATE_RES;
          end else if (ide) begin
            state <= STATE_R0;
          end else begin
            state <= STATE_DLC;
          end
        end
        STATE_R0: begin
          state <= STATE_DLC;
        end
        STATE_RES: begin
          state <= STATE_BRS;
        end
        STATE_BRS: begin
          data_phase <= bit_value;
          state <= STATE_ESI;
        end
        STATE_ESI: begin
          state <= STATE_DLC;
        end
        STATE_DLC: begin
          dlc <= dlc_next;
          if (count != 9'd0) begin
            count <= count - 9'd1;
          end else begin
            long_crc <= flexible & (dlc_next > 4'd10);
            group <= 3'd0;
            if (!no_data) begin
              state <= STATE_DATA;
              count <= {last_byte, 3'b111};
            end else if (flexible) begin
              state <= STATE_FIXED;
              count <= (dlc_next > 4'd10) ? 9'd24 : 9'd20;
            end else begin
              state <= STATE_CRC;
              count <= 9'd14;
            end
          end
        end
        STATE_DATA: begin
          if (count != 9'd0) begin
            count <= count - 9'd1;
          end else if (flexible) begin
            state <= STATE_FIXED;
            count <= long_crc ? 9'd24 : 9'd20;
          end else begin
            state <= STATE_CRC;
            count <= 9'd14;
          end
        end
        STATE_CRC: begin
          if (count != 9'd0) begin
            count <= count - 9'd1;
          end else begin
            state <= STATE_DELIMITER;
          end
        end
        STATE_FIXED: begin
          group <= (group == 3'd4) ? 3'd0 : group + 3'd1;
          if (group != 3'd0) begin
            if (count >= (long_crc ? 9'd21 : 9'd17)) begin
              stuff_count_received <= {stuff_count_received[2:0], bit_value};
            end
            if (count != 9'd0) begin
              count <= count - 9'd1;
            end else begin
              state <= STATE_DELIMITER;
            end
          end
        end
        STATE_DELIMITER: begin
          state <= STATE_WAIT;
          count <= 9'd0;
          data_phase <= 1'b0;
        end
        default: begin
          state <= STATE_WAIT;
          count <= 9'd0;
        end
      endcase
    end
  end

  // Report the frame end, a dominant delimiter counts before the CRC. A sample that was
  // held while the clock stopped must not count when a disabled channel is written.
  assign frame_good = ~clear & field_bit & (state == STATE_DELIMITER) & bit_value & ~crc_bad;
  assign crc_error = ~clear & field_bit & (state == STATE_DELIMITER) & bit_value & crc_bad;
  assign stuff_form_error = ~clear & (destuff_error | fixed_stuff_error | (field_bit & (state == STATE_DELIMITER) & ~bit_value));

endmodule
