// CAN bit destuffer

module can_destuffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bit_valid,
  input  logic       bit_value,
  input  logic       start,
  input  logic       dynamic,
  output logic       stuff_position,
  output logic       stuff_error,
  output logic       previous_bit,
  output logic [2:0] stuff_count
);

  logic [2:0] run_length;

  // mark the bit after five equal bits as a stuff bit
  assign stuff_position = dynamic & (run_length == 3'd5);
  assign stuff_error = bit_valid & stuff_position & (bit_value == previous_bit);

  // count equal bits, a stuff bit starts the next run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= 3'd0;
      previous_bit <= 1'b1;
      stuff_count <= 3'd0;
    end else if (bit_valid) begin
      previous_bit <= bit_value;
      if (start) begin
        run_length <= 3'd1;
        stuff_count <= 3'd0;
      end else if (dynamic) begin
        if (stuff_position || bit_value != previous_bit) begin
          run_length <= 3'd1;
        end else begin
          run_length <= run_length + 3'd1;
        end
        if (stuff_position) begin
          stuff_count <= stuff_count + 3'd1;
        end
      end
    end
  end

endmodule
