// Upper jitter limit check

// upper limit of the timing unit for an event hit, with the original and the mutated adder
module limit (
  input  logic [47:0] stamp,
  input  logic [47:0] arrival,
  input  logic [31:0] period,
  output logic        high_original,
  output logic        high_mutant
);

  logic [49:0] stamp_wide, arrival_inverted, period_inverted, first_sum, first_carry, high_sum, high_carry;
  logic [49:0] margin_original, margin_mutant;
  logic [47:0] order_difference;
  logic stamp_not_before, wrap;

  assign stamp_wide = {2'd0, stamp};
  assign arrival_inverted = ~{2'd0, arrival};
  assign period_inverted = ~{18'd0, period};
  assign first_sum = stamp_wide ^ arrival_inverted ^ period_inverted;
  assign first_carry = {(stamp_wide[48:0] & arrival_inverted[48:0]) | (stamp_wide[48:0] & period_inverted[48:0])
                        | (arrival_inverted[48:0] & period_inverted[48:0]), 1'b1};
  assign high_sum = first_sum ^ first_carry ^ {{28{1'b1}}, 22'd0};
  assign high_carry = {(first_sum[48:0] & first_carry[48:0])
                       | ((first_sum[48:0] | first_carry[48:0]) & {{27{1'b1}}, 22'd0}), 1'b0};

  prefix_adder #(.WIDTH(50)) u_high_limit (
    .a(high_sum), .b(high_carry), .carry_in(1'b1), .sum(margin_original), .carry_out()
  );

  prefix_adder_mutant #(.WIDTH(50)) u_high_mutant (
    .a(high_sum), .b(high_carry), .carry_in(1'b1), .sum(margin_mutant), .carry_out()
  );

  prefix_adder #(.WIDTH(48)) u_order (
    .a(stamp), .b(~arrival), .carry_in(1'b1), .sum(order_difference), .carry_out(stamp_not_before)
  );

  assign wrap = !stamp_not_before;
  assign high_original = !(margin_original[49] ^ (margin_original[48] && wrap));
  assign high_mutant = !(margin_mutant[49] ^ (margin_mutant[48] && wrap));

endmodule

// every stamp and arrival of the time base below LIMIT, any period
module check (
  input logic [47:0] stamp,
  input logic [47:0] arrival,
  input logic [31:0] period
);

  logic high_original, high_mutant;

  limit u_limit (.stamp, .arrival, .period, .high_original, .high_mutant);

  always @(*) begin
    assume (stamp < `LIMIT && arrival < `LIMIT);
    assert (high_original == high_mutant);
  end

endmodule
