// Frame decoder miter

module miter (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic bit_valid,
  input logic bit_value
);

  logic [38:0] original;
  logic [38:0] mutant;
  reg started = 1'b0;

  can_frame_decoder u_original (
    .clk, .rst_n, .clear, .bit_valid, .bit_value,
    .hard_sync_mode(original[0]), .data_phase(original[1]), .frame_good(original[2]), .crc_error(original[3]),
    .stuff_form_error(original[4]), .ide(original[5]), .identifier(original[34:6]), .dlc(original[38:35])
  );

  can_frame_decoder_mutant u_mutant (
    .clk, .rst_n, .clear, .bit_valid, .bit_value,
    .hard_sync_mode(mutant[0]), .data_phase(mutant[1]), .frame_good(mutant[2]), .crc_error(mutant[3]),
    .stuff_form_error(mutant[4]), .ide(mutant[5]), .identifier(mutant[34:6]), .dlc(mutant[38:35])
  );

  // start both from reset
  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (!rst_n);

  // Compare every register as well as the ports, so that k-induction closes. The extended
  // identifier counts down to 0 before the RTR state (5'd6), which is why the mutant's clear changes nothing.
  always @(*)
    if (started) begin
      assert (original == mutant);
      assert (u_original.state == u_mutant.state);
      assert (u_original.count == u_mutant.count);
      assert (u_original.group == u_mutant.group);
      assert (u_original.rtr == u_mutant.rtr);
      assert (u_original.flexible == u_mutant.flexible);
      assert (u_original.long_crc == u_mutant.long_crc);
      assert (u_original.stuff_count_received == u_mutant.stuff_count_received);
      assert (u_original.u_destuffer.run_length == u_mutant.u_destuffer.run_length);
      assert (u_original.u_destuffer.previous_bit == u_mutant.u_destuffer.previous_bit);
      assert (u_original.u_destuffer.stuff_count == u_mutant.u_destuffer.stuff_count);
      assert (u_original.u_crc.crc15 == u_mutant.u_crc.crc15);
      assert (u_original.u_crc.crc17 == u_mutant.u_crc.crc17);
      assert (u_original.u_crc.crc21 == u_mutant.u_crc.crc21);
      assert (u_original.state != 5'd6 || u_original.count == 9'd0);
    end

endmodule
