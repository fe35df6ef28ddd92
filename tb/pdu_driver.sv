// PDU link driver

module pdu_driver (
  input  logic        clk,
  input  longint      cycle,
  input  logic        pdu_ready,
  output logic        pdu_valid,
  output logic [63:0] pdu_data
);

  typedef struct {
    bit [63:0] data;
    int gap;
  } beat_t;

  typedef struct {
    bit [63:0] data;
    longint cycle;
  } taken_t;

  beat_t beats[$];
  taken_t taken[$];
  int idle = 0;
  int errors = 0;
  longint transfers = 0;
  bit hold_off = 0;

  initial begin
    pdu_valid = 1'b0;
    pdu_data = '0;
  end

  // Drive random data while idle so that a beat taken without pdu_valid shows up as a wrong event.
  always @(posedge clk) begin
    if (pdu_valid && pdu_ready) begin
      taken.push_back('{pdu_data, cycle});
      transfers++;
      void'(beats.pop_front());
      idle = 0;
    end
    if (pdu_valid && !pdu_ready) begin
      pdu_valid <= 1'b1;
    end else if (beats.size() > 0 && !hold_off && idle >= beats[0].gap) begin
      pdu_valid <= 1'b1;
      pdu_data <= beats[0].data;
    end else begin
      pdu_valid <= 1'b0;
      pdu_data <= {$urandom, $urandom};
      idle++;
    end
  end

  task automatic send(input bit [63:0] data, input int gap);
    beats.push_back('{data, gap});
  endtask

  task automatic wait_idle();
    while (beats.size() > 0 || pdu_valid)
      @(posedge clk);
  endtask

endmodule
