// PDU link input

module pdu_input
  import mta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset,
  input  logic        init_active,
  input  logic        pdu_valid,
  input  logic [63:0] pdu_data,
  output logic        pdu_ready,
  input  logic [47:0] time_now,
  output logic        event_valid,
  output header_t     event_header,
  input  logic        event_ready
);

  logic transfer;
  logic take;
  logic link_valid;
  logic link_valid_next;
  logic link_port;
  logic link_ide;
  logic [28:0] link_id;
  logic [3:0] link_dlc;
  logic [47:0] link_stamp;
  logic skid_valid;
  logic skid_valid_next;
  logic skid_port;
  logic skid_ide;
  logic [28:0] skid_id;
  logic [3:0] skid_dlc;
  logic [47:0] skid_stamp;

  // Match the handshakes
  assign transfer = pdu_valid & pdu_ready;
  assign take = link_valid & event_ready;

  // Count the beats held after this edge
  // The skid register fills only while the link register is held, and
  // pdu_ready is low whenever the skid is full, so no transfer arrives then.
  always_comb begin
    if (take) begin
      link_valid_next = skid_valid | transfer;
    end else begin
      link_valid_next = link_valid | transfer;
    end
    skid_valid_next = link_valid & ~take & (skid_valid | transfer);
  end

  // Update the port-stage flags
  // pdu_ready is computed from this cycle's take rather than from the held
  // state alone. It then stays high while the arbiter takes a beat in every
  // cycle, which the rate of seven events in eight needs.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      link_valid <= 1'b0;
      skid_valid <= 1'b0;
      pdu_ready <= 1'b0;
    end else begin
      link_valid <= link_valid_next;
      skid_valid <= skid_valid_next;
      pdu_ready <= ~init_active & ~skid_valid_next;
    end
  end

  // Load the link register from the skid or the port
  always_ff @(posedge clk) begin
    if (take | ~link_valid) begin
      if (skid_valid) begin
        link_port <= skid_port;
        link_ide <= skid_ide;
        link_id <= skid_id;
        link_dlc <= skid_dlc;
        link_stamp <= skid_stamp;
      end else begin
        link_port <= pdu_data[48];
        link_ide <= pdu_data[29];
        link_id <= pdu_data[28:0];
        link_dlc <= pdu_data[35:32];
        link_stamp <= time_now;
      end
    end
  end

  // Load the skid register while it is empty
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_port <= pdu_data[48];
      skid_ide <= pdu_data[29];
      skid_id <= pdu_data[28:0];
      skid_dlc <= pdu_data[35:32];
      skid_stamp <= time_now;
    end
  end

  // Present the header to the arbiter
  assign event_valid = link_valid;
  assign event_header.bus = {4'b1000, link_port};
  assign event_header.ide = link_ide;
  assign event_header.id = link_id;
  assign event_header.dlc = link_dlc;
  assign event_header.stamp = link_stamp;

endmodule
