// CAN header merge

module can_merge (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        channel_valid,
  input  logic [15:0]        channel_ide,
  input  logic [15:0][28:0]  channel_id,
  input  logic [15:0][3:0]   channel_dlc,
  input  logic [15:0][7:0]   channel_age,
  output logic [15:0]        channel_taken,
  input  logic [47:0]        time_now,
  output logic               can_valid,
  output mta_pkg::header_t   can_header,
  input  logic               can_ready
);

  localparam int CHANNELS = 16;
  localparam int CHANNELS_PER_STAGE = 8;
  localparam int STAGES = CHANNELS / CHANNELS_PER_STAGE;

  typedef struct packed {
    logic        valid;
    logic [3:0]  channel;
    logic        ide;
    logic [28:0] id;
    logic [3:0]  dlc;
    logic [7:0]  age;
  } slot_t;

  slot_t [STAGES-1:0]   stage;
  slot_t [STAGES-1:0]   stage_input;
  slot_t [CHANNELS:1]   bus;
  logic  [STAGES-1:0]   stage_load;
  logic  [STAGES-1:0]   stage_advance;

  mta_pkg::header_t     pushed;
  logic                 head_valid;
  logic                 push;

  // Advance every stage that is empty or whose content moves on. The last stage and the
  // output register form the queue toward the arbiter.
  assign stage_advance[STAGES-1] = stage[STAGES-1].valid & (~head_valid | can_ready);
  assign stage_load[STAGES-1] = ~stage[STAGES-1].valid | ~head_valid | can_ready;

  for (genvar stage_index = STAGES - 2; stage_index >= 0; stage_index--) begin : g_ready
    assign stage_advance[stage_index] = stage[stage_index].valid & stage_load[stage_index + 1];
    assign stage_load[stage_index] = ~stage[stage_index].valid | stage_load[stage_index + 1];
  end

  // Pass the bus down the column. A channel adds its header where the bus is empty and its
  // stage register is empty, so that the take never waits on the queue.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_chain
    localparam int STAGE_INDEX = channel / CHANNELS_PER_STAGE;

    slot_t upstream;

    if (channel % CHANNELS_PER_STAGE == 0) begin : g_stage_entry
      if (STAGE_INDEX == 0) begin : g_first
        assign upstream = '0;
      end else begin : g_next
        assign upstream = stage[STAGE_INDEX - 1];
      end
    end else begin : g_within_stage
      assign upstream = bus[channel];
    end

    assign channel_taken[channel] = channel_valid[channel] & ~upstream.valid & ~stage[STAGE_INDEX].valid;

    always_comb begin
      if (channel_taken[channel]) begin
        bus[channel + 1].valid = 1'b1;
        bus[channel + 1].channel = 4'(channel);
        bus[channel + 1].ide = channel_ide[channel];
        bus[channel + 1].id = channel_id[channel];
        bus[channel + 1].dlc = channel_dlc[channel];
        bus[channel + 1].age = channel_age[channel];
      end else begin
        bus[channel + 1] = upstream;
      end
    end
  end


  // register each stage, every held age grows by one a cycle
  for (genvar stage_index = 0; stage_index < STAGES; stage_index++) begin : g_stage
    localparam int LAST_CHANNEL = (stage_index + 1) * CHANNELS_PER_STAGE;

    assign stage_input[stage_index] = stage_load[stage_index] ? bus[LAST_CHANNEL] : stage[stage_index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage[stage_index] <= '0;
      end else begin
        stage[stage_index].valid <= stage_input[stage_index].valid;
        stage[stage_index].channel <= stage_input[stage_index].channel;
        stage[stage_index].ide <= stage_input[stage_index].ide;
        stage[stage_index].id <= stage_input[stage_index].id;
        stage[stage_index].dlc <= stage_input[stage_index].dlc;
        if (stage_input[stage_index].age != 8'hFF) begin
          stage[stage_index].age <= stage_input[stage_index].age + 8'd1;
        end else begin
          stage[stage_index].age <= 8'hFF;
        end
      end
    end
  end

  // Stamp on entry to the output register. An age of a is held a + 1 cycles after the
  // delimiter sample, and time_now plus the inverted age is time_now - a - 1.
  assign push = stage_advance[STAGES-1];

  always_comb begin
    pushed.bus = {1'b0, stage[STAGES-1].channel};
    pushed.ide = stage[STAGES-1].ide;
    pushed.id = stage[STAGES-1].id;
    pushed.dlc = stage[STAGES-1].dlc;
    pushed.stamp = time_now + ~{40'd0, stage[STAGES-1].age};
  end

  // drive the port from the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (push) begin
      head_valid <= 1'b1;
    end else if (can_ready) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      can_header <= '0;
    end else if (push) begin
      can_header <= pushed;
    end
  end

  assign can_valid = head_valid;

endmodule
