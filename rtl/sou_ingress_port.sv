// Producer port skid buffer

module sou_ingress_port
  import sou_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_stream,
  input  logic [4:0]   in_context,
  input  logic [5:0]   in_bytes,
  input  logic [15:0]  in_seq,
  output logic         in_ready,
  input  logic         accept_enable,

  output logic         entry0_valid,
  output write_req_t   entry0_n,
  output logic         entry1_valid,
  output write_req_t   entry1_n,
  output logic         entry1_older,
  input  logic         take0,
  input  logic         take1,
  output logic         empty
);

  // The two entries stay where they were captured, and a flag tells which is
  // older, so a pop never moves a payload and no pop reaches a payload gate
  logic       ready_q;
  logic       entry0_valid_q;
  logic       entry1_valid_q;
  logic       entry1_older_q;
  write_req_t entry0_q;
  write_req_t entry1_q;

  logic       capture;
  logic       field_error;
  write_req_t incoming;
  logic       entry0_load;
  logic       entry1_load;
  logic       entry0_valid_next;
  logic       entry1_valid_next;
  logic       entry0_clk;
  logic       entry1_clk;

  // Field check: bytes above 32 or not a multiple of 4
  assign field_error = (in_bytes[1:0] != 2'b00) | (in_bytes[5] & (in_bytes[4:0] != 5'd0));

  assign incoming.seq         = in_seq;
  assign incoming.stream      = in_stream;
  assign incoming.context_id  = in_context;
  assign incoming.size        = field_error ? 4'd0 : in_bytes[5:2];
  assign incoming.field_error = field_error;
  assign incoming.data        = in_data;

  // Capture into entry 0 when it is free at the start of the cycle, else into entry 1;
  // ready is registered, so a capture never meets two held entries
  assign capture     = in_valid & ready_q;
  assign entry0_load = capture & !entry0_valid_q;
  assign entry1_load = capture & entry0_valid_q;

  assign entry0_valid_next = (entry0_valid_q & !take0) | entry0_load;
  assign entry1_valid_next = (entry1_valid_q & !take1) | entry1_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry0_valid_q <= 1'b0;
      entry1_valid_q <= 1'b0;
      entry1_older_q <= 1'b0;
      ready_q        <= 1'b0;
    end else begin
      entry0_valid_q <= entry0_valid_next;
      entry1_valid_q <= entry1_valid_next;
      ready_q        <= accept_enable & !(entry0_valid_next & entry1_valid_next);
      if (entry0_load) begin
        entry1_older_q <= 1'b1;
      end else if (entry1_load) begin
        entry1_older_q <= 1'b0;
      end
    end
  end

  // Payload registers
  sou_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  sou_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= incoming;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= incoming;
  end

  // Outputs. The entries leave inverted because every flop has only an
  // inverting output, which then drives the arbiter without an inverter.
  assign in_ready     = ready_q;
  assign entry0_valid = entry0_valid_q;
  assign entry0_n     = ~entry0_q;
  assign entry1_valid = entry1_valid_q;
  assign entry1_n     = ~entry1_q;
  assign entry1_older = entry1_valid_q & (entry1_older_q | !entry0_valid_q);
  assign empty        = !entry0_valid_q & !entry1_valid_q;

  // Checks
  assert property (@(posedge clk) disable iff (reset) capture |-> !(entry0_valid_q & entry1_valid_q))
    else $error("port captured a write with both entries full");

  assert property (@(posedge clk) disable iff (reset) take0 |-> entry0_valid_q)
    else $error("port entry 0 taken while empty");

  assert property (@(posedge clk) disable iff (reset) take1 |-> entry1_valid_q)
    else $error("port entry 1 taken while empty");

endmodule
