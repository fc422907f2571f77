// Front ends for the eight producer ports

`timescale 1ns/1ps

module sou_tb_producers #(
  parameter int DEPTH = 256
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           ready,
  output logic [7:0]           valid,
  output logic [7:0][255:0]    data,
  output logic [7:0][1:0]      stream,
  output logic [7:0][4:0]      context_id,
  output logic [7:0][5:0]      bytes,
  output logic [7:0][15:0]     seq,
  input  logic [63:0]          west_base,
  input  logic [63:0]          south_base,
  input  logic                 west_hold,
  input  logic                 south_hold
);

  import sou_ref_pkg::*;

  localparam int LAG_MAX = 6;

  // writes waiting to be presented, per stream and per port
  write_t lists [STREAMS][$];
  write_t stash_lists [2][STREAMS][$];
  write_t directed [8][$];
  write_t one_shot [8];
  logic [7:0] one_shot_valid;
  logic [7:0] one_shot_taken;

  // front-end settings
  logic [3:0] serves [8];
  int offer_percent [8];
  int lag [8];
  bit paused;

  // front-end state
  logic [7:0] valid_q;
  write_t current [8];
  logic [63:0] base_history [8][LAG_MAX + 1];
  int base_age [8];
  int next_stream [8];
  sou_random rng;
  longint unsigned presented_total;
  int waiting_at_hold;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 7 + 3);
    paused = 1'b0;
    presented_total = 0;
    waiting_at_hold = 0;
    valid_q = '0;
    one_shot_valid = '0;
    one_shot_taken = '0;
    for (int p = 0; p < 8; p++) begin
      serves[p] = 4'b1111;
      offer_percent[p] = 100;
      lag[p] = 0;
      base_age[p] = 0;
      next_stream[p] = 0;
      current[p] = '0;
      for (int i = 0; i <= LAG_MAX; i++) begin
        base_history[p][i] = '0;
      end
    end
  end

  // Drive the ports; no port offers anything in reset
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      valid[p] = valid_q[p] & rst_n;
      data[p] = current[p].data;
      stream[p] = current[p].stream;
      context_id[p] = current[p].context_id;
      bytes[p] = current[p].bytes;
      seq[p] = current[p].seq;
    end
  end

  function automatic bit in_window(int p, write_t w);
    logic [15:0] base;
    base = base_history[p][lag[p]][16*w.stream +: 16];
    return int'(16'(w.seq - base)) < DEPTH;
  endfunction

  // Present the next write of a port
  function automatic bit pick(int p, output write_t w);
    int s;
    if (one_shot_valid[p]) begin
      w = one_shot[p];
      one_shot_taken[p] = 1'b1;
      return 1'b1;
    end
    if (directed[p].size() != 0) begin
      w = directed[p].pop_front();
      return 1'b1;
    end
    if (paused || base_age[p] <= lag[p] || rng.below(100) >= offer_percent[p]) begin
      return 1'b0;
    end
    for (int i = 0; i < STREAMS; i++) begin
      s = (next_stream[p] + i) % STREAMS;
      if (serves[p][s] && lists[s].size() != 0 && in_window(p, lists[s][0])) begin
        w = lists[s].pop_front();
        next_stream[p] = (s + 1) % STREAMS;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    logic hold;
    logic [63:0] base_pins;
    logic [7:0] next_valid;
    write_t w;
    next_valid = valid_q;
    if (!rst_n) begin
      next_valid = '0;
      for (int p = 0; p < 8; p++) begin
        base_age[p] = 0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        hold = (p < 4) ? west_hold : south_hold;
        base_pins = (p < 4) ? west_base : south_base;

        // Sample the base while hold is low, and forget it while hold is high
        if (hold) begin
          base_age[p] = 0;
        end else begin
          for (int i = LAG_MAX; i > 0; i--) begin
            base_history[p][i] = base_history[p][i - 1];
          end
          base_history[p][0] = base_pins;
          if (base_age[p] <= LAG_MAX) begin
            base_age[p]++;
          end
        end

        // A presented write stays until it is taken
        if (next_valid[p] && ready[p]) begin
          next_valid[p] = 1'b0;
        end
        if (!next_valid[p] && !hold) begin
          if (pick(p, w)) begin
            current[p] <= w;
            next_valid[p] = 1'b1;
            presented_total++;
          end
        end
      end
    end
    one_shot_valid = '0;
    valid_q <= next_valid;
  end

  // Software-side controls
  function automatic void push(write_t w);
    lists[w.stream].push_back(w);
  endfunction

  function automatic void push_directed(int p, write_t w);
    directed[p].push_back(w);
  endfunction

  // Offer a write at the next edge only, and forget it if the port cannot present it then
  function automatic void offer_once(int p, write_t w);
    one_shot[p] = w;
    one_shot_valid[p] = 1'b1;
    one_shot_taken[p] = 1'b0;
  endfunction

  function automatic bit offer_taken(int p);
    return one_shot_taken[p];
  endfunction

  function automatic void configure(int p, logic [3:0] streams, int percent, int base_lag);
    serves[p] = streams;
    offer_percent[p] = percent;
    lag[p] = (base_lag > LAG_MAX) ? LAG_MAX : base_lag;
  endfunction

  function automatic void set_paused(bit value);
    paused = value;
  endfunction

  // Forget every write not yet presented, as a core reset does
  function automatic void clear();
    for (int s = 0; s < STREAMS; s++) begin
      lists[s].delete();
    end
    for (int p = 0; p < 8; p++) begin
      directed[p].delete();
    end
  endfunction

  // Keep a job's unpresented writes aside while another job runs
  function automatic void stash(int slot);
    for (int s = 0; s < STREAMS; s++) begin
      stash_lists[slot][s] = lists[s];
      lists[s].delete();
    end
  endfunction

  function automatic void unstash(int slot);
    for (int s = 0; s < STREAMS; s++) begin
      lists[s] = stash_lists[slot][s];
      stash_lists[slot][s].delete();
    end
  endfunction

  // Take a write out of a stream's list
  function automatic bit take(int s, logic [15:0] number, output write_t w);
    for (int i = 0; i < lists[s].size(); i++) begin
      if (lists[s][i].seq == number) begin
        w = lists[s][i];
        lists[s].delete(i);
        return 1'b1;
      end
    end
    w = '0;
    return 1'b0;
  endfunction

  function automatic int remaining();
    int total;
    total = 0;
    for (int s = 0; s < STREAMS; s++) begin
      total += lists[s].size();
    end
    for (int p = 0; p < 8; p++) begin
      total += directed[p].size() + int'(valid_q[p]);
    end
    return total;
  endfunction

  function automatic int remaining_stream(int s);
    return lists[s].size();
  endfunction

  function automatic int presenting();
    return $countones(valid_q);
  endfunction

endmodule
