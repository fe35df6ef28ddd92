// Stamp order check

// The mutant feeds the order adder bit 34 of ~arrival as if arrival[34] were 0.
module check (
  input logic [47:0] stamp,
  input logic [47:0] arrival
);

  logic [47:0] arrival_mutant;
  logic [47:0] difference_original, difference_mutant;
  logic not_before_original, not_before_mutant;

  assign arrival_mutant = {arrival[47:35], 1'b0, arrival[33:0]};

  prefix_adder #(.WIDTH(48)) u_order (
    .a(stamp), .b(~arrival), .carry_in(1'b1), .sum(difference_original), .carry_out(not_before_original)
  );

  prefix_adder #(.WIDTH(48)) u_order_mutant (
    .a(stamp), .b(~arrival_mutant), .carry_in(1'b1), .sum(difference_mutant), .carry_out(not_before_mutant)
  );

  // every stamp and arrival of the time base below LIMIT
  always @(*) begin
    assume (stamp < `LIMIT && arrival < `LIMIT);
    assert (not_before_original == not_before_mutant);
  end

endmodule
