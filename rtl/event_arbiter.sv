// Event arbiter and e0 token register

module event_arbiter
  import mta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [47:0] time_now,
  input  logic        can_valid,
  input  header_t     can_header,
  output logic        can_ready,
  input  logic        pdu_valid,
  input  header_t     pdu_header,
  output logic        pdu_ready,
  input  logic        slot,
  input  logic        scan_enable,
  input  logic [8:0]  scan_entry,
  output logic        scan_taken,
  input  logic        config_valid,
  input  logic        config_write,
  input  logic [13:0] config_address,
  input  logic [31:0] config_data,
  output logic        config_taken,
  output token_t      token
);

  logic open;
  logic [2:0] kind_next;
  header_t header_next;
  logic [2:0] kind;
  header_t header;
  logic [13:0] address;
  logic [31:0] data;

  // Grant the sources
  assign open = ~slot & ~init_active;
  assign can_ready = open;
  assign pdu_ready = open & ~can_valid;
  assign config_taken = slot & ~init_active & config_valid;
  assign scan_taken = slot & ~init_active & ~config_valid & scan_enable;

  // Select the token kind
  always_comb begin
    if (init_active) begin
      kind_next = TOKEN_NONE;
    end else if (slot) begin
      if (config_valid) begin
        kind_next = config_write ? TOKEN_WRITE : TOKEN_READ;
      end else if (scan_enable) begin
        kind_next = TOKEN_SCAN;
      end else begin
        kind_next = TOKEN_NONE;
      end
    end else if (can_valid | pdu_valid) begin
      kind_next = TOKEN_EVENT;
    end else begin
      kind_next = TOKEN_NONE;
    end
  end

  // Select the header and stamp slot tokens
  always_comb begin
    header_next = can_valid ? can_header : pdu_header;
    if (slot) begin
      header_next.stamp = time_now;
    end
  end

  // Load the e0 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= TOKEN_NONE;
    end else begin
      kind <= kind_next;
    end
  end

  always_ff @(posedge clk) begin
    header <= header_next;
    address <= config_valid ? config_address : {5'd0, scan_entry};
    data <= config_data;
  end

  assign token.kind = kind;
  assign token.header = header;
  assign token.address = address;
  assign token.data = data;

endmodule
