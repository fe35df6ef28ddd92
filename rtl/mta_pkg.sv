// Message timing analyzer package

package mta_pkg;

  // sizes
  localparam int ENTRY_WIDTH = 9;
  localparam int TIME_WIDTH = 48;
  localparam int ID_WIDTH = 29;
  localparam int BUS_WIDTH = 5;
  localparam int ADDRESS_WIDTH = 14;
  localparam int GUARD_CYCLES = 256;
  localparam int TABLE_DEPTH = 16;

  // token kinds in the event pipeline
  localparam logic [2:0] TOKEN_NONE = 3'd0;
  localparam logic [2:0] TOKEN_EVENT = 3'd1;
  localparam logic [2:0] TOKEN_SCAN = 3'd2;
  localparam logic [2:0] TOKEN_WRITE = 3'd3;
  localparam logic [2:0] TOKEN_READ = 3'd4;

  // record kinds
  localparam logic [2:0] RECORD_LATE = 3'd1;
  localparam logic [2:0] RECORD_MISSING = 3'd2;
  localparam logic [2:0] RECORD_ROUTE_LOST = 3'd3;
  localparam logic [2:0] RECORD_ROUTE_MAXIMUM = 3'd4;
  localparam logic [2:0] RECORD_TABLE_FULL = 3'd5;

  // address regions, address[13:9]
  localparam logic [4:0] REGION_PERIOD = 5'd0;
  localparam logic [4:0] REGION_TOLERANCE = 5'd1;
  localparam logic [4:0] REGION_CONTROL = 5'd2;
  localparam logic [4:0] REGION_COUNTS = 5'd3;
  localparam logic [4:0] REGION_JITTER = 5'd4;
  localparam logic [4:0] REGION_ARRIVAL = 5'd5;
  localparam logic [4:0] REGION_ROUTE_LOW = 5'd6;
  localparam logic [4:0] REGION_ROUTE_HIGH = 5'd7;
  localparam logic [4:0] REGION_MAP_LOW = 5'd8;
  localparam logic [4:0] REGION_MAP_HIGH = 5'd9;

  // global registers
  localparam logic [13:0] ADDRESS_CONTROL = 14'h2000;
  localparam logic [13:0] ADDRESS_ROUTE_TIMEOUT = 14'h2001;
  localparam logic [13:0] ADDRESS_MAP_MISSES = 14'h2002;
  localparam logic [13:0] ADDRESS_TABLE_FULL = 14'h2003;
  localparam logic [13:0] ADDRESS_LOST_RECORDS = 14'h2004;
  localparam logic [13:0] ADDRESS_MAP_KEY = 14'h2005;
  localparam logic [13:0] ADDRESS_TIME_LOW = 14'h2006;
  localparam logic [13:0] ADDRESS_TIME_HIGH = 14'h2007;
  localparam logic [13:0] ADDRESS_STATUS = 14'h2008;
  localparam logic [13:0] ADDRESS_CAN_NOMINAL = 14'h2100;
  localparam logic [13:0] ADDRESS_CAN_DATA = 14'h2110;
  localparam logic [13:0] ADDRESS_CAN_STATUS = 14'h2120;

  // frame header from a CAN channel or a PDU port
  typedef struct packed {
    logic [4:0] bus;
    logic ide;
    logic [28:0] id;
    logic [3:0] dlc;
    logic [47:0] stamp;
  } header_t;

  // token at e0 to e2; a scan token carries its entry in address[8:0]
  typedef struct packed {
    logic [2:0] kind;
    header_t header;
    logic [13:0] address;
    logic [31:0] data;
  } token_t;

  // token from e3 on, after the map
  typedef struct packed {
    logic [2:0] kind;
    logic hit;
    logic [8:0] entry;
    logic [47:0] stamp;
    logic [13:0] address;
    logic [31:0] data;
  } entry_token_t;

  // hash of the map key for one way
  function automatic logic [7:0] map_hash(input logic [34:0] key, input logic [7:0] polynomial);
    logic [7:0] remainder;
    remainder = 8'd0;
    for (int bit_index = 34; bit_index >= 0; bit_index--) begin
      if (remainder[7] ^ key[bit_index]) begin
        remainder = {remainder[6:0], 1'b0} ^ polynomial;
      end else begin
        remainder = {remainder[6:0], 1'b0};
      end
    end
    return remainder;
  endfunction

endpackage
