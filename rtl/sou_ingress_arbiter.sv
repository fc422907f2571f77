// Ingress arbiter and lane registers

module sou_ingress_arbiter
  import sou_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic [7:0]    port_entry0_valid,
  input  write_req_t    port_entry0_n [8],
  input  logic [7:0]    port_entry1_valid,
  input  write_req_t    port_entry1_n [8],
  input  logic [7:0]    port_entry1_older,
  output logic [7:0]    port_take0,
  output logic [7:0]    port_take1,

  input  logic [15:0]   head_seq [4],
  input  logic [15:0]   read_seq [4],
  input  logic [7:0]    read_slot [4],
  input  logic [15:0]   read_busy_mask,
  output logic          read_displace,

  input  logic          resume_valid,
  input  logic [1:0]    resume_stream,
  input  logic [7:0]    resume_slot,
  input  entry_flags_t  resume_flags0,
  input  entry_flags_t  resume_flags1,
  input  logic [511:0]  resume_data,
  output logic          resume_ready,

  output lane_write_t   lane [2],
  output logic [1:0]    write_valid,
  output logic [1:0]    write_stream [2],
  output logic [7:0]    write_slot [2],
  output logic [255:0]  write_data [2],
  output logic          idle
);

  localparam logic [7:0]  LAST_SLOT  = 8'(WINDOW_DEPTH - 1);

  function automatic logic [7:0] slot_wrap(input logic [8:0] sum);
    return (sum >= 9'(WINDOW_DEPTH)) ? 8'(sum - 9'(WINDOW_DEPTH)) : sum[7:0];
  endfunction

  // Registered copies of the commit pointers
  logic [15:0]  head_q [2][4];
  logic [15:0]  read_seq_q [4];
  logic [7:0]   read_slot_q [4];
  logic [7:0]   head_slot [4];
  logic [1:0]   head_bank_q [4];
  logic [1:0]   bank_offset_q [4];

  // Per port state
  logic [2:0]   wait_q [8];
  logic [3:0]   score_q [8];
  logic [7:0]   entry0_new_q;
  logic [7:0]   pointer_q;
  logic [7:0]   earlier [8];

  // Entry attributes, entry index 2p + k
  write_req_t   entry_n [16];
  write_req_t   entry [16];
  logic [15:0]  entry_valid;
  logic [15:0]  entry_head;
  logic [1:0]   head_bank [16];
  logic [15:0]  head_busy;
  logic [3:0]   busy_by_seq [4];

  // Ordinary candidates (the older entry of each port)
  write_req_t   oldest [8];
  logic [7:0]   oldest_valid;
  logic [7:0]   oldest_taken;
  logic [1:0]   oldest_bank [8];
  logic [7:0]   candidate;
  logic [3:0]   score [8];
  logic         beats [8][8];
  logic         same_class [8][8];

  // Grant selection
  logic [7:0]   pair_port;
  logic [7:0]   pair_first;
  logic         pair_any;
  logic [7:0]   head_port;
  logic [7:0]   head_first;
  logic [7:0]   head_second;
  logic         head_first_any;
  logic         head_second_any;
  logic [15:0]  head_first_entry;
  logic [15:0]  head_second_entry;
  logic [1:0]   head_first_stream;
  logic [1:0]   head_first_bank;
  logic [7:0]   ordinary_first;
  logic [1:0]   first_stream;
  logic [1:0]   first_bank;
  logic         first_meets_head;
  logic [7:0]   ordinary_after_head;
  logic [7:0]   class_best;
  logic [7:0]   ordinary_second;
  logic [15:0]  select0;
  logic [15:0]  select1;
  logic         grant0;
  logic         grant1;
  logic [7:0]   grant0_port;
  logic [7:0]   grant1_port;
  logic [7:0]   pointer_next;

  // Resume writes
  logic [7:0]   resume_slot_next;
  logic         resume_banks_free;

  // Lanes
  logic [1:0]   lane_valid_q;
  logic         lane_recent_q;

  // Slot of each stream's head write
  for (genvar s = 0; s < 4; s++) begin : g_head_slot
    assign head_slot[s] = slot_wrap({1'b0, read_slot[s]} + {1'b0, 8'(head_seq[s] - read_seq[s])});
  end

  // Copy the commit pointers and the bank of each head slot; the heads are
  // kept twice, once for the ports of each edge, to halve their load. Only
  // the bank of the head slot is registered, since nothing reads the rest.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset) begin
        head_q[0][s]      <= 16'd0;
        head_q[1][s]      <= 16'd0;
        read_seq_q[s]     <= 16'd0;
        read_slot_q[s]    <= 8'd0;
        head_bank_q[s]    <= 2'd0;
        bank_offset_q[s]  <= 2'd0;
      end else begin
        head_q[0][s]      <= head_seq[s];
        head_q[1][s]      <= head_seq[s];
        read_seq_q[s]     <= read_seq[s];
        read_slot_q[s]    <= read_slot[s];
        head_bank_q[s]    <= head_slot[s][1:0];
        bank_offset_q[s]  <= read_slot[s][1:0] - read_seq[s][1:0];
      end
    end
  end

  // Bank of a write is its sequence number plus the stream's bank offset, so index
  // the busy mask by the low sequence bits directly
  for (genvar s = 0; s < 4; s++) begin : g_busy
    for (genvar v = 0; v < 4; v++) begin : g_low
      assign busy_by_seq[s][v] = read_busy_mask[{2'(s), 2'(v) + bank_offset_q[s]}];
    end
  end

  // Entry attributes
  for (genvar p = 0; p < 8; p++) begin : g_entry
    logic [1:0]  stream0;
    logic [1:0]  stream1;
    logic [1:0]  oldest_stream;
    logic        oldest_head;
    logic        oldest_busy;
    logic [15:0] distance;
    logic        in_range;
    logic [3:0]  head_match0;
    logic [3:0]  head_match1;

    assign entry_n[2 * p]         = port_entry0_n[p];
    assign entry_n[2 * p + 1]     = port_entry1_n[p];
    assign entry[2 * p]           = ~port_entry0_n[p];
    assign entry[2 * p + 1]       = ~port_entry1_n[p];
    assign entry_valid[2 * p]     = port_entry0_valid[p];
    assign entry_valid[2 * p + 1] = port_entry1_valid[p];

    assign stream0 = entry[2 * p].stream;
    assign stream1 = entry[2 * p + 1].stream;

    // Head writes match the registered head copy; compare with all four heads, then pick
    for (genvar h = 0; h < 4; h++) begin : g_head
      assign head_match0[h] = entry[2 * p].seq == head_q[p / 4][h];
      assign head_match1[h] = entry[2 * p + 1].seq == head_q[p / 4][h];
    end

    assign entry_head[2 * p]     = port_entry0_valid[p] & head_match0[stream0];
    assign entry_head[2 * p + 1] = port_entry1_valid[p] & head_match1[stream1];

    // A head write's bank comes from the registered head bank
    assign head_bank[2 * p]     = head_bank_q[stream0];
    assign head_bank[2 * p + 1] = head_bank_q[stream1];
    assign head_busy[2 * p]     = read_busy_mask[{stream0, head_bank[2 * p]}];
    assign head_busy[2 * p + 1] = read_busy_mask[{stream1, head_bank[2 * p + 1]}];

    // The older entry is the port's only ordinary candidate
    assign oldest[p]       = port_entry1_older[p] ? entry[2 * p + 1] : entry[2 * p];
    assign oldest_valid[p] = port_entry0_valid[p] | port_entry1_valid[p];
    assign oldest_head     = port_entry1_older[p] ? entry_head[2 * p + 1] : entry_head[2 * p];
    assign oldest_taken[p] = port_entry1_older[p] ? port_take1[p] : port_take0[p];
    assign oldest_stream   = oldest[p].stream;

    // Range check by the distance from the window's start
    assign distance = oldest[p].seq - read_seq_q[oldest_stream];
    assign in_range = distance < 16'(WINDOW_DEPTH);

    // Bank from the low sequence bits
    assign oldest_bank[p] = oldest[p].seq[1:0] + bank_offset_q[oldest_stream];
    assign oldest_busy    = busy_by_seq[oldest_stream][oldest[p].seq[1:0]];


    // Ordinary candidate and its score
    assign candidate[p] = oldest_valid[p] & !oldest_head & in_range & !oldest_busy;
    // The score is kept registered while the older entry stays, so only a new one adds its length term
    assign score[p]     = entry0_new_q[p] ? ((4'd8 - oldest[p].size) >> 1) : score_q[p];

    // Pairs and single heads
    assign pair_port[p] = entry_head[2 * p] & entry_head[2 * p + 1];
    assign head_port[p] = entry_head[2 * p] | entry_head[2 * p + 1];
  end

  // Compare every two candidates: higher score, then nearer the pointer
  for (genvar p = 0; p < 8; p++) begin : g_row
    for (genvar q = 0; q < 8; q++) begin : g_column
      assign beats[p][q]      = (score[p] > score[q]) | ((score[p] == score[q]) & earlier[q][p]);
      assign same_class[p][q] = (oldest[p].stream == oldest[q].stream) & (oldest_bank[p] == oldest_bank[q]);
    end
  end

  // First port at or after the pointer that holds two head writes
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_first[p] = pair_port[p];
      for (int q = 0; q < 8; q++) begin
        if (earlier[p][q]) begin
          pair_first[p] = pair_first[p] & !pair_port[q];
        end
      end
    end
  end

  assign pair_any = pair_port != 8'd0;

  // First two ports with a head write, in port order from the pointer
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      head_first[p]  = head_port[p];
      head_second[p] = head_port[p];
      for (int q = 0; q < 8; q++) begin
        if (earlier[p][q]) begin
          head_first[p] = head_first[p] & !head_port[q];
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      head_second[p] = head_second[p] & !head_first[p];
      for (int q = 0; q < 8; q++) begin
        if (earlier[p][q]) begin
          head_second[p] = head_second[p] & (!head_port[q] | head_first[q]);
        end
      end
    end
  end

  assign head_first_any  = head_port != 8'd0;
  assign head_second_any = head_second != 8'd0;

  // Head grants as entries
  always_comb begin
    head_first_entry  = 16'd0;
    head_second_entry = 16'd0;
    head_first_stream = 2'd0;
    head_first_bank   = 2'd0;
    for (int p = 0; p < 8; p++) begin
      head_first_entry[2 * p]      = head_first[p] & entry_head[2 * p];
      head_first_entry[2 * p + 1]  = head_first[p] & !entry_head[2 * p];
      head_second_entry[2 * p]     = head_second[p] & entry_head[2 * p];
      head_second_entry[2 * p + 1] = head_second[p] & !entry_head[2 * p];
    end
    for (int e = 0; e < 16; e++) begin
      if (head_first_entry[e]) begin
        head_first_stream = head_first_stream | entry[e].stream;
        head_first_bank   = head_first_bank | head_bank[e];
      end
    end
  end

  // Ordinary grants by score
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ordinary_first[p] = candidate[p];
      for (int q = 0; q < 8; q++) begin
        if (q != p) begin
          ordinary_first[p] = ordinary_first[p] & (!candidate[q] | beats[p][q]);
        end
      end
    end
  end

  // Beside one head write, the best candidate off that head's bank: the first
  // ordinary grant, or the second when the first shares the head's bank
  always_comb begin
    first_stream = 2'd0;
    first_bank   = 2'd0;
    for (int p = 0; p < 8; p++) begin
      if (ordinary_first[p]) begin
        first_stream = first_stream | oldest[p].stream;
        first_bank   = first_bank | oldest_bank[p];
      end
    end
    first_meets_head = (first_stream == head_first_stream) & (first_bank == head_first_bank);
    for (int p = 0; p < 8; p++) begin
      ordinary_after_head[p] = first_meets_head ? ordinary_second[p] : ordinary_first[p];
    end
  end

  // Second ordinary grant off the first one's bank: the best candidate of its own
  // bank that exactly one other such candidate (the first grant) beats, which needs
  // no wait for the first grant
  always_comb begin
    logic beaten_once;
    logic beaten_twice;
    for (int p = 0; p < 8; p++) begin
      class_best[p] = candidate[p];
      for (int q = 0; q < 8; q++) begin
        if (q != p) begin
          class_best[p] = class_best[p] & !(candidate[q] & same_class[p][q] & beats[q][p]);
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      beaten_once  = 1'b0;
      beaten_twice = 1'b0;
      for (int q = 0; q < 8; q++) begin
        if (q != p) begin
          beaten_twice = beaten_twice | (beaten_once & class_best[q] & beats[q][p]);
          beaten_once  = beaten_once | (class_best[q] & beats[q][p]);
        end
      end
      ordinary_second[p] = class_best[p] & beaten_once & !beaten_twice;
    end
  end

  // Lane selects: pair, then heads, then ordinary writes
  always_comb begin
    select0 = 16'd0;
    select1 = 16'd0;
    for (int p = 0; p < 8; p++) begin
      if (pair_any) begin
        select0[2 * p]     = pair_first[p];
        select1[2 * p + 1] = pair_first[p];
      end else if (head_second_any) begin
        select0[2 * p]     = head_first_entry[2 * p];
        select0[2 * p + 1] = head_first_entry[2 * p + 1];
        select1[2 * p]     = head_second_entry[2 * p];
        select1[2 * p + 1] = head_second_entry[2 * p + 1];
      end else if (head_first_any) begin
        select0[2 * p]     = head_first_entry[2 * p];
        select0[2 * p + 1] = head_first_entry[2 * p + 1];
        select1[2 * p]     = ordinary_after_head[p] & !port_entry1_older[p];
        select1[2 * p + 1] = ordinary_after_head[p] & port_entry1_older[p];
      end else begin
        select0[2 * p]     = ordinary_first[p] & !port_entry1_older[p];
        select0[2 * p + 1] = ordinary_first[p] & port_entry1_older[p];
        select1[2 * p]     = ordinary_second[p] & !port_entry1_older[p];
        select1[2 * p + 1] = ordinary_second[p] & port_entry1_older[p];
      end
    end
  end

  assign grant0 = select0 != 16'd0;
  assign grant1 = select1 != 16'd0;

  // Pops
  for (genvar p = 0; p < 8; p++) begin : g_take
    assign port_take0[p] = select0[2 * p] | select1[2 * p];
    assign port_take1[p] = select0[2 * p + 1] | select1[2 * p + 1];
  end

  // A granted head write on a bank read in its write cycle displaces that read
  always_comb begin
    logic pair_busy;
    logic heads_busy;
    pair_busy  = 1'b0;
    heads_busy = 1'b0;
    for (int p = 0; p < 8; p++) begin
      pair_busy  = pair_busy | (pair_first[p] & (head_busy[2 * p] | head_busy[2 * p + 1]));
      heads_busy = heads_busy | ((head_first_entry[2 * p] | head_second_entry[2 * p]) & head_busy[2 * p]);
      heads_busy = heads_busy | ((head_first_entry[2 * p + 1] | head_second_entry[2 * p + 1]) & head_busy[2 * p + 1]);
    end
    read_displace = pair_any ? pair_busy : heads_busy;
  end

  // Move the pointer one past the last grant, kept one-hot
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      grant0_port[p] = select0[2 * p] | select0[2 * p + 1];
      grant1_port[p] = select1[2 * p] | select1[2 * p + 1];
    end
    if (grant1) begin
      pointer_next = {grant1_port[6:0], grant1_port[7]};
    end else if (grant0) begin
      pointer_next = {grant0_port[6:0], grant0_port[7]};
    end else begin
      pointer_next = pointer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_q <= 8'd1;
    end else begin
      pointer_q <= pointer_next;
    end
  end

  // Port precedence from the pointer: earlier[p][q] is set when port q comes before port p
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) begin
        earlier[p][q] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          if (((q - k + 8) % 8) < ((p - k + 8) % 8)) begin
            earlier[p][q] = earlier[p][q] | pointer_q[k];
          end
        end
      end
    end
  end

  // Count refused cycles of each port's entry 0 and step its score with them
  for (genvar p = 0; p < 8; p++) begin : g_wait
    always_ff @(posedge clk) begin
      if (reset) begin
        entry0_new_q[p] <= 1'b1;
      end else begin
        entry0_new_q[p] <= !oldest_valid[p] | oldest_taken[p];
      end
    end

    always_ff @(posedge clk) begin
      if (reset | !oldest_valid[p] | oldest_taken[p]) begin
        wait_q[p]  <= 3'd0;
        score_q[p] <= 4'd0;
      end else if (wait_q[p] != 3'd7) begin
        wait_q[p]  <= wait_q[p] + 3'd1;
        score_q[p] <= score[p] + 4'd1;
      end else begin
        score_q[p] <= score[p];
      end
    end
  end

  // Resume writes two consecutive slots while the ports are closed
  assign resume_slot_next  = (resume_slot == LAST_SLOT) ? 8'd0 : resume_slot + 8'd1;
  assign resume_banks_free = !read_busy_mask[{resume_stream, resume_slot[1:0]}] & !read_busy_mask[{resume_stream, resume_slot_next[1:0]}];
  assign resume_ready      = resume_valid & (entry_valid == 16'd0) & resume_banks_free;

  // Lanes (cycle 2). Only the grants are registered: a granted entry keeps its
  // place in its port through cycle 2, because a port refills a freed entry one
  // cycle after the pop at the earliest, so the lane multiplexers run in cycle 2
  // from flops and stay off the grant path. The slot is recomputed there from
  // the read pointer, which gives a write in range the same slot in every
  // cycle. Resume data is held by the sequencer in the cycle after its
  // handshake, while its slot, stream and flags are registered here.
  //
  // The lane data goes only into the write stage below, one register pair that
  // all four windows share, so the lane data field stays zero. The stage keeps
  // the data inverted: the skid entries arrive inverted, and the flop's
  // inverting output then gives the true data without an inverter.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [15:0]  select_q;
    logic         resume_q;
    logic [1:0]   resume_stream_q;
    logic [7:0]   resume_slot_q;
    entry_flags_t resume_flags_q;
    logic         resume_clk;
    write_req_t   granted_n;
    logic [7:0]   granted_seq;
    logic [1:0]   granted_stream;
    logic [3:0]   granted_size;
    logic [4:0]   granted_context;
    logic         granted_field_error;
    logic [7:0]   granted_distance;
    logic [7:0]   granted_slot;
    logic         write_valid_q;
    logic [1:0]   write_stream_q;
    logic [7:0]   write_slot_q;
    logic [255:0] write_data_n_q;
    logic         write_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid_q[l] <= 1'b0;
        select_q        <= 16'd0;
        resume_q        <= 1'b0;
      end else begin
        lane_valid_q[l] <= (l == 0) ? (grant0 | resume_ready) : (grant1 | resume_ready);
        select_q        <= (l == 0) ? select0 : select1;
        resume_q        <= resume_ready;
      end
    end

    sou_clock_gate u_resume_gate (
      .clk         (clk),
      .enable      (resume_ready),
      .test_enable (scan_en),
      .gated_clk   (resume_clk)
    );

    always_ff @(posedge resume_clk) begin
      resume_stream_q <= resume_stream;
      resume_slot_q   <= (l == 0) ? resume_slot : resume_slot_next;
      resume_flags_q  <= (l == 0) ? resume_flags0 : resume_flags1;
    end

    // Take the granted entry as it still stands in its port
    always_comb begin
      granted_n = '0;
      for (int e = 0; e < 16; e++) begin
        if (select_q[e]) begin
          granted_n = granted_n | entry_n[e];
        end
      end
    end

    assign granted_seq         = ~granted_n.seq[7:0];
    assign granted_stream      = ~granted_n.stream;
    assign granted_size        = ~granted_n.size;
    assign granted_context     = ~granted_n.context_id;
    assign granted_field_error = ~granted_n.field_error;
    assign granted_distance    = granted_seq - read_seq_q[granted_stream][7:0];
    assign granted_slot        = slot_wrap({1'b0, read_slot_q[granted_stream]} + {1'b0, granted_distance});

    assign lane[l].valid            = lane_valid_q[l];
    assign lane[l].stream           = resume_q ? resume_stream_q : granted_stream;
    assign lane[l].slot             = resume_q ? resume_slot_q : granted_slot;
    assign lane[l].flags.valid      = resume_q ? resume_flags_q.valid : 1'b1;
    assign lane[l].flags.size       = resume_q ? resume_flags_q.size : granted_size;
    assign lane[l].flags.context_id = resume_q ? resume_flags_q.context_id : granted_context;
    assign lane[l].field_error      = !resume_q & granted_field_error;
    assign lane[l].data             = '0;

    // Write stage (cycle 3), shared by the windows. No entry is selected in a
    // resume cycle, so the resume data joins the granted data by an OR.
    always_ff @(posedge clk) begin
      if (reset) begin
        write_valid_q <= 1'b0;
      end else begin
        write_valid_q <= lane_valid_q[l];
      end
    end

    sou_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (lane_valid_q[l]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_stream_q <= lane[l].stream;
      write_slot_q   <= lane[l].slot;
      write_data_n_q <= granted_n.data | ({256{resume_q}} & ~resume_data[256 * l +: 256]);
    end

    assign write_valid[l]  = write_valid_q;
    assign write_stream[l] = write_stream_q;
    assign write_slot[l]   = write_slot_q;
    assign write_data[l]   = ~write_data_n_q;
  end

  // The window writes one cycle after the lanes, so idle waits for that too
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_recent_q <= 1'b0;
    end else begin
      lane_recent_q <= lane_valid_q != 2'd0;
    end
  end

  assign idle = (lane_valid_q == 2'd0) & !lane_recent_q;

  // Checks
  assert property (@(posedge clk) disable iff (reset) !(lane[0].valid & lane[1].valid & (lane[0].stream == lane[1].stream) & (lane[0].slot[1:0] == lane[1].slot[1:0])))
    else $error("two lane writes on one bank");

  assert property (@(posedge clk) disable iff (reset) $onehot0(select0) & $onehot0(select1) & ((select0 & select1) == 16'd0))
    else $error("lane select is not one-hot");

  assert property (@(posedge clk) disable iff (reset) !(resume_valid & (entry_valid != 16'd0)))
    else $error("resume write while a port holds a write");

  assert property (@(posedge clk) disable iff (reset) resume_ready |-> !grant0 & !grant1)
    else $error("resume write granted beside a port write");

endmodule
