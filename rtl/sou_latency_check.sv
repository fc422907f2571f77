// Six-cycle limit check

module sou_latency_check
  import sou_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  input  logic [7:0]    port_entry0_valid,
  input  write_req_t    port_entry0_n [8],
  input  logic [7:0]    port_entry1_valid,
  input  write_req_t    port_entry1_n [8],
  input  lane_write_t   lane [2],

  input  stream_state_t stream_state [4],
  input  entry_flags_t  head_flags [4],
  input  logic          walk_enable
);

  // The head write is seen one cycle after the later of its handshake and the
  // commit of its predecessor, so its valid bit must be set five cycles later
  localparam logic [2:0] LIMIT = 3'd5;

  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic [15:0] head_seq;
    logic [7:0]  head_slot;
    logic [15:0] last_head_q;
    logic [7:0]  held;
    logic [1:0]  in_lane;
    logic        present;
    logic        restart;
    logic        counting_q;
    logic [2:0]  count_q;

    assign head_seq  = stream_state[s].head_seq;
    assign head_slot = stream_state[s].head_slot;

    // Find the head write in a skid entry or a lane
    for (genvar p = 0; p < 8; p++) begin : g_port
      assign held[p] = (port_entry0_valid[p] & (~port_entry0_n[p].stream == 2'(s)) & (~port_entry0_n[p].seq == head_seq)) | (port_entry1_valid[p] & (~port_entry1_n[p].stream == 2'(s)) & (~port_entry1_n[p].seq == head_seq));
    end

    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign in_lane[l] = lane[l].valid & lane[l].flags.valid & (lane[l].stream == 2'(s)) & (lane[l].slot == head_slot);
    end

    assign present = (held != 8'd0) | (in_lane != 2'd0);

    // Count cycles from the first sighting until the valid bit is set
    assign restart = head_seq != last_head_q;

    always_ff @(posedge clk) begin
      if (reset | walk_enable | head_flags[s].valid) begin
        counting_q <= 1'b0;
        count_q    <= 3'd0;
      end else if (restart) begin
        counting_q <= present;
        count_q    <= {2'b00, present};
      end else if (present | counting_q) begin
        counting_q <= 1'b1;
        if (count_q != 3'd7) begin
          count_q <= count_q + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        last_head_q <= 16'd0;
      end else begin
        last_head_q <= head_seq;
      end
    end

    assert property (@(posedge clk) disable iff (reset | walk_enable) (counting_q & (count_q >= LIMIT) & !restart) |-> head_flags[s].valid)
      else $error("stream %0d head write %0d not eligible within six cycles", s, head_seq);
  end

endmodule
