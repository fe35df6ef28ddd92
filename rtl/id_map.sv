// Four-way hashed ID map

module id_map
  import mta_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_active,
  input  logic [8:0]   init_index,
  input  logic [28:0]  map_key,
  input  token_t       token_in,
  output entry_token_t token_out,
  output logic         miss,
  output logic         read_valid,
  output logic [47:0]  read_word
);

  localparam logic [31:0] POLYNOMIALS = 32'h9B2F1D07;

  // Find the key bits behind each hash bit
  // The hash starts from zero, so it is linear in the key and each hash bit
  // is a balanced XOR of its key bits. Calling map_hash on the key directly
  // maps to a chain about twenty gates deep.
  function automatic logic [1119:0] hash_masks();
    logic [7:0] remainder;
    hash_masks = '0;
    for (int way = 0; way < 4; way++) begin
      for (int key_bit = 0; key_bit < 35; key_bit++) begin
        remainder = map_hash(35'd1 << key_bit, POLYNOMIALS[way * 8 +: 8]);
        for (int hash_bit = 0; hash_bit < 8; hash_bit++) begin
          hash_masks[(way * 8 + hash_bit) * 35 + key_bit] = remainder[hash_bit];
        end
      end
    end
  endfunction

  localparam logic [1119:0] HASH_MASKS = hash_masks();

  logic [34:0] key;
  logic is_event;
  logic map_access;
  logic map_write;
  logic [3:0] way_enable;
  logic [3:0] way_write;
  logic [3:0][7:0] way_set;
  logic [3:0][7:0] way_hash;
  logic [7:0] direct_set;
  logic [47:0] write_word;
  logic [3:0][47:0] way_word;

  logic [2:0] kind_e1;
  logic [34:0] key_e1;
  logic [47:0] stamp_e1;
  logic [13:0] address_e1;
  logic [31:0] data_e1;

  logic [2:0] kind_e2;
  logic [34:0] key_e2;
  logic [47:0] stamp_e2;
  logic [13:0] address_e2;
  logic [31:0] data_e2;

  logic [3:0] way_hit;
  logic any_hit;
  logic [8:0] hit_entry;
  logic event_e2;
  logic map_read_e2;

  logic [2:0] kind_e3;
  logic hit_e3;
  logic [8:0] entry_e3;
  logic [47:0] stamp_e3;
  logic [13:9] region_e3;
  logic [31:0] data_e3;

  // Decode the e0 token
  assign key = {token_in.header.bus, token_in.header.ide, token_in.header.id};
  assign is_event = token_in.kind == TOKEN_EVENT;
  assign map_access = (token_in.kind == TOKEN_WRITE || token_in.kind == TOKEN_READ) && token_in.address[13:10] == 4'b0100;
  assign map_write = token_in.kind == TOKEN_WRITE;

  // Hash the key and select the set for every way
  assign direct_set = init_active ? init_index[7:0] : token_in.address[7:0];

  for (genvar way = 0; way < 4; way++) begin : g_way
    for (genvar hash_bit = 0; hash_bit < 8; hash_bit++) begin : g_hash
      assign way_hash[way][hash_bit] = ^(key & HASH_MASKS[(way * 8 + hash_bit) * 35 +: 35]);
    end

    assign way_set[way] = (init_active | map_access) ? direct_set : way_hash[way];
    assign way_enable[way] = init_active | (map_access ? token_in.address[9:8] == way : is_event);
    assign way_write[way] = init_active | (map_access & map_write & token_in.address[9:8] == way);
  end

  // Build the word to write
  assign write_word = init_active ? 48'd0 : {3'b000, token_in.data[31], token_in.data[20:16], token_in.data[30], map_key, token_in.data[8:0]};

  // Place the map ways
  sram_map u_map_way0 (
    .clk(clk),
    .enable(way_enable[0]),
    .write(way_write[0]),
    .address(way_set[0]),
    .write_data(write_word),
    .read_data(way_word[0])
  );

  sram_map u_map_way1 (
    .clk(clk),
    .enable(way_enable[1]),
    .write(way_write[1]),
    .address(way_set[1]),
    .write_data(write_word),
    .read_data(way_word[1])
  );

  sram_map u_map_way2 (
    .clk(clk),
    .enable(way_enable[2]),
    .write(way_write[2]),
    .address(way_set[2]),
    .write_data(write_word),
    .read_data(way_word[2])
  );

  sram_map u_map_way3 (
    .clk(clk),
    .enable(way_enable[3]),
    .write(way_write[3]),
    .address(way_set[3]),
    .write_data(write_word),
    .read_data(way_word[3])
  );

  // Carry the token to e2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_e1 <= TOKEN_NONE;
      kind_e2 <= TOKEN_NONE;
    end else begin
      kind_e1 <= token_in.kind;
      kind_e2 <= kind_e1;
    end
  end

  always_ff @(posedge clk) begin
    key_e1 <= key;
    stamp_e1 <= token_in.header.stamp;
    address_e1 <= token_in.address;
    data_e1 <= token_in.data;
    key_e2 <= key_e1;
    stamp_e2 <= stamp_e1;
    address_e2 <= address_e1;
    data_e2 <= data_e1;
  end

  // Compare every way with the key
  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_hit[way] = way_word[way][44] && way_word[way][43:9] == key_e2;
  end

  // Take the lowest way that hits
  assign hit_entry = way_hit[0] ? way_word[0][8:0] :
                     way_hit[1] ? way_word[1][8:0] :
                     way_hit[2] ? way_word[2][8:0] :
                     way_word[3][8:0];

  assign any_hit = |way_hit;
  assign event_e2 = kind_e2 == TOKEN_EVENT;
  assign map_read_e2 = kind_e2 == TOKEN_READ && address_e2[13:10] == 4'b0100;

  // Load the e3 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_e3 <= TOKEN_NONE;
      hit_e3 <= 1'b0;
      miss <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      kind_e3 <= kind_e2;
      hit_e3 <= event_e2 & any_hit;
      miss <= event_e2 & ~any_hit;
      read_valid <= map_read_e2;
    end
  end

  always_ff @(posedge clk) begin
    entry_e3 <= event_e2 ? hit_entry : address_e2[8:0];
    stamp_e3 <= stamp_e2;
    region_e3 <= address_e2[13:9];
    data_e3 <= data_e2;
  end

  // Capture the map read word
  // The register loads in every cycle and holds the word only in the cycle of
  // read_valid.
  always_ff @(posedge clk) begin
    read_word <= (way_word[0] & {48{address_e2[9:8] == 2'd0}})
               | (way_word[1] & {48{address_e2[9:8] == 2'd1}})
               | (way_word[2] & {48{address_e2[9:8] == 2'd2}})
               | (way_word[3] & {48{address_e2[9:8] == 2'd3}});
  end

  // Drive the e3 token
  // A slot token's entry is its address[8:0], so the two share flops.
  assign token_out.kind = kind_e3;
  assign token_out.hit = hit_e3;
  assign token_out.entry = entry_e3;
  assign token_out.stamp = stamp_e3;
  assign token_out.address = {region_e3, entry_e3};
  assign token_out.data = data_e3;

endmodule
