// Configuration ring host

module ring_host (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  longint     core_cycle,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam bit [3:0] STATION = 4'd5;

  int errors = 0;
  int gap_percent = 0;
  int messages = 0;
  bit byte_free = 0;
  bit byte_tracked = 0;
  bit previous_valid = 0;
  bit [7:0] previous_data;
  bit previous_free = 0;
  bit previous_tracked = 0;
  int since_reset = 100;
  bit [7:0] returned[$];
  longint returned_cycle[$];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  typedef struct {
    bit valid;
    bit [7:0] data;
    bit free;
    bit tracked;
  } slot_t;

  slot_t to_send[$];
  bit current_free = 0;
  bit current_tracked = 0;

  // Drive ring_in from this block only, so that the check below always sees the byte that the station sampled.
  // The pass-through check is skipped while the station leaves reset, because ring_out is cleared then.
  always @(posedge clk_ring) begin
    if (!rst_ring_n)
      since_reset = 0;
    else if (since_reset < 100)
      since_reset++;
    if (previous_valid && since_reset > 6) begin
      if (ring_out_valid !== 1'b1) begin
        errors++;
        $display("%0d RING ERROR byte %02h did not come back", core_cycle, previous_data);
      end else if (!previous_free && ring_out_data !== previous_data) begin
        errors++;
        $display("%0d RING ERROR byte %02h came back as %02h", core_cycle, previous_data, ring_out_data);
      end else if (previous_free && ring_out_data[7] !== 1'b0) begin
        errors++;
        $display("%0d RING ERROR filled byte %02h has bit 7 set", core_cycle, ring_out_data);
      end
    end else if (!previous_valid && since_reset > 6 && ring_out_valid !== 1'b0) begin
      errors++;
      $display("%0d RING ERROR ring_out_valid without an input byte", core_cycle);
    end
    if (previous_tracked) begin
      returned.push_back((ring_out_valid === 1'b1) ? ring_out_data : 8'h00);
      returned_cycle.push_back(core_cycle);
    end
    previous_valid = ring_in_valid;
    previous_data = ring_in_data;
    previous_free = current_free;
    previous_tracked = current_tracked;

    if (to_send.size() > 0) begin
      slot_t slot;
      slot = to_send.pop_front();
      ring_in_valid <= slot.valid;
      ring_in_data <= slot.valid ? slot.data : 8'($urandom);
      current_free = slot.free;
      current_tracked = slot.tracked;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'($urandom);
      current_free = 0;
      current_tracked = 0;
    end
  end

  task automatic put(input bit [7:0] value, input bit free, input bit tracked);
    to_send.push_back('{1'b1, value, free, tracked});
  endtask

  task automatic pause(input int cycles);
    repeat (cycles)
      to_send.push_back('{1'b0, 8'h00, 1'b0, 1'b0});
  endtask

  task automatic drain();
    while (to_send.size() > 0)
      @(posedge clk_ring);
    @(posedge clk_ring);
  endtask

  function automatic void build(input bit [2:0] command, input bit [3:0] station, input bit [13:0] address,
                                input bit [31:0] data, output bit [7:0] bytes[9]);
    bytes[0] = {1'b1, command, station};
    bytes[1] = {1'b0, address[13:7]};
    bytes[2] = {1'b0, address[6:0]};
    bytes[3] = {1'b0, data[31:25]};
    bytes[4] = {1'b0, data[24:18]};
    bytes[5] = {1'b0, data[17:11]};
    bytes[6] = {1'b0, data[10:4]};
    bytes[7] = {4'b0, data[3:0]};
    bytes[8] = 8'h00;
  endfunction

  // send one message; status 0 means that nothing was filled in
  task automatic message(input bit [2:0] command, input bit [3:0] station, input bit [13:0] address,
                         input bit [31:0] data, output bit [6:0] status, output bit [31:0] read_data,
                         output longint status_cycle);
    bit [7:0] bytes[9];
    bit [7:0] back[9];
    bit ours;
    build(command, station, address, data, bytes);
    ours = (station == STATION);
    returned.delete();
    returned_cycle.delete();
    for (int i = 0; i < 9; i++) begin
      if (gap_percent > 0 && i > 0 && $urandom_range(99) < gap_percent)
        pause($urandom_range(1, 2));
      put(bytes[i], ours && (i == 8 || (command == 3'd3 && i >= 3 && i <= 7)), 1'b1);
    end
    while (returned.size() < 9)
      @(posedge clk_ring);
    for (int i = 0; i < 9; i++)
      back[i] = returned[i];
    status = back[8][6:0];
    status_cycle = returned_cycle[8];
    read_data = {back[3][6:0], back[4][6:0], back[5][6:0], back[6][6:0], back[7][3:0]};
    messages++;
  endtask

  // send raw bytes, each tracked only by the pass-through check
  task automatic raw(input bit [7:0] bytes[$], input bit free_last);
    foreach (bytes[i])
      put(bytes[i], free_last && i == bytes.size() - 1, 1'b0);
    drain();
  endtask

endmodule
