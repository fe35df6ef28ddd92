// Slot counter and deadline scan pointer

module deadline_scan (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_active,
  input  logic       scan_taken,
  output logic       slot,
  output logic [8:0] scan_entry
);

  logic [2:0] slot_count;

  // Count the slot phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 3'd0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  // Open a slot in every eighth cycle
  assign slot = &slot_count;

  // Advance the scan pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_entry <= 9'd0;
    end else if (scan_taken) begin
      scan_entry <= scan_entry + 9'd1;
    end
  end

endmodule
