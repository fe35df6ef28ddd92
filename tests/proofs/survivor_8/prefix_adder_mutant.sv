// Kogge-Stone adder

module prefix_adder_mutant #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  // Form bit generate and propagate, with the carry in folded into bit 0
  assign half_sum = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  // Combine spans twice as wide at every level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= (1 << level)) begin : g_combine
        assign group_generate[level + 1][position] = group_generate[level][position]
            // mutant: the combine term of bit 20 at level 0 stuck at 1
            | ((level == 0 && position == 20) ? 1'b1
               : (group_propagate[level][position] & group_generate[level][position - (1 << level)]));
      end else begin : g_pass
        assign group_generate[level + 1][position] = group_generate[level][position];
      end
      if (level + 1 < LEVELS) begin : g_propagate
        if (position >= (1 << level)) begin : g_combine
          assign group_propagate[level + 1][position] = group_propagate[level][position]
              & group_propagate[level][position - (1 << level)];
        end else begin : g_pass
          assign group_propagate[level + 1][position] = group_propagate[level][position];
        end
      end
    end
  end

  // Form the sum
  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;
  assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule
