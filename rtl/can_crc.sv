// CAN CRC-15, CRC-17 and CRC-21

module can_crc (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic shift_classical,
  input  logic shift_flexible,
  input  logic bit_value,
  output logic crc15_zero,
  output logic crc17_zero,
  output logic crc21_zero
);

  localparam logic [14:0] POLYNOMIAL_15 = 15'h4599;
  localparam logic [16:0] POLYNOMIAL_17 = 17'h1685B;
  localparam logic [20:0] POLYNOMIAL_21 = 21'h102899;
  localparam logic [16:0] INITIAL_17 = 17'h10000;
  localparam logic [20:0] INITIAL_21 = 21'h100000;

  logic [14:0] crc15;
  logic [16:0] crc17;
  logic [20:0] crc21;

  function automatic logic [14:0] step15(input logic [14:0] value, input logic data);
    return {value[13:0], 1'b0} ^ ((value[14] ^ data) ? POLYNOMIAL_15 : 15'd0);
  endfunction

  function automatic logic [16:0] step17(input logic [16:0] value, input logic data);
    return {value[15:0], 1'b0} ^ ((value[16] ^ data) ? POLYNOMIAL_17 : 17'd0);
  endfunction

  function automatic logic [20:0] step21(input logic [20:0] value, input logic data);
    return {value[19:0], 1'b0} ^ ((value[20] ^ data) ? POLYNOMIAL_21 : 21'd0);
  endfunction

  // Shift most significant bit first. The start of frame is always dominant, so the
  // first step from the initial values is a constant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc15 <= 15'd0;
    end else if (start) begin
      crc15 <= step15(15'd0, 1'b0);
    end else if (shift_classical) begin
      crc15 <= step15(crc15, bit_value);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc17 <= 17'd0;
      crc21 <= 21'd0;
    end else if (start) begin
      crc17 <= step17(INITIAL_17, 1'b0);
      crc21 <= step21(INITIAL_21, 1'b0);
    end else if (shift_flexible) begin
      crc17 <= step17(crc17, bit_value);
      crc21 <= step21(crc21, bit_value);
    end
  end

  // check for a zero remainder after the received sequence
  assign crc15_zero = crc15 == 15'd0;
  assign crc17_zero = crc17 == 17'd0;
  assign crc21_zero = crc21 == 21'd0;

endmodule
