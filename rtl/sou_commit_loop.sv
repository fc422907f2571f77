// Commit loop of one stream

module sou_commit_loop
  import sou_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            freeze,

  output flag_select_t    flag_select,
  input  entry_flags_t    flags0,
  input  entry_flags_t    flags1,

  input  logic [39:0]     cfg_base,
  input  logic [31:0]     cfg_size,
  input  logic [39:0]     cfg_stride,
  input  logic            cfg_size_written,

  output logic [2:0]      queue_count,
  output commit_record_t  queue_record0,
  output commit_record_t  queue_record1,
  input  logic [1:0]      queue_pop,
  input  logic            queue_pop_enable,
  input  logic [1:0]      read_done,

  output logic            swap_wanted,
  output logic [4:0]      swap_context,
  input  logic            swap_load,
  input  context_values_t swap_values,

  output stream_state_t   state,
  output logic            quiet,
  input  logic            state_load,
  input  stream_state_t   state_value,
  input  logic            state_reset
);

  localparam logic [7:0] LAST_SLOT  = 8'(WINDOW_DEPTH - 1);
  localparam int         LAST_INDEX = WINDOW_DEPTH / 2 - 1;
  localparam int         LAST_GROUP = LAST_INDEX / 16;
  localparam int         LAST_WORD  = LAST_INDEX % 16;

  // One-hot index of an entry in one half: {group, word}
  typedef struct packed {
    logic [7:0]  group;
    logic [15:0] word;
  } index_hot_t;

  function automatic logic [7:0] slot_increment(input logic [7:0] slot);
    return (slot == LAST_SLOT) ? 8'd0 : slot + 8'd1;
  endfunction

  function automatic index_hot_t index_decode(input logic [6:0] index);
    index_hot_t hot;
    hot.group = 8'd1 << index[6:4];
    hot.word  = 16'd1 << index[3:0];
    return hot;
  endfunction

  function automatic index_hot_t index_step(input index_hot_t hot);
    index_hot_t next;
    if (hot.group[LAST_GROUP] & hot.word[LAST_WORD]) begin
      next.group = 8'd1;
      next.word  = 16'd1;
    end else begin
      next.group = hot.word[15] ? {hot.group[6:0], hot.group[7]} : hot.group;
      next.word  = {hot.word[14:0], hot.word[15]};
    end
    return next;
  endfunction

  // Stream state
  logic [15:0]     head_seq_q;
  logic [7:0]      head_slot_q;
  logic [7:0]      head_slot_next_q;
  logic            head_odd_q;
  index_hot_t      even_q;
  index_hot_t      odd_q;
  logic [15:0]     read_seq_q;
  logic [7:0]      read_slot_q;
  logic [4:0]      context_q;
  logic [31:0]     committed_q;
  logic [31:0]     pending_q;
  logic [31:0]     written_q;
  logic [31:0]     generated_q;
  logic [31:0]     remaining_q;
  logic            remaining_large_q;
  logic            stalled_q;
  logic            swap_wanted_q;
  logic [4:0]      swap_context_q;
  logic            flush_next_q;
  logic [1:0]      settle_q;
  logic            size_written_q;
  logic            size_written_late_q;
  logic [32:0]     size_difference_q;
  logic [30:0]     region_product_q;
  logic [33:0]     region_base_q;

  // Commit queue, the slot and byte count kept as they are formed
  typedef struct packed {
    logic [39:0] address;
    logic [3:0]  size;
    logic        flush;
  } queued_t;

  queued_t         record [4];
  logic [1:0]      queue_read_q;
  logic [1:0]      queue_write_q;
  logic [2:0]      queue_count_q;

  // Retire decision
  logic            active;
  logic            match0;
  logic            match1;
  logic            fit0;
  logic            fit_pair;
  logic [4:0]      pair_size;
  logic            retire0;
  logic            retire1;
  logic            retire_one;
  logic            swap_start;
  logic [5:0]      bytes0;
  logic            written0;
  logic            written1;

  // Candidates for one and for two retired entries, built beside the decision
  logic [7:0]      committed_low_one;
  logic [7:0]      committed_low_two;
  logic [24:0]     committed_high_plus;
  logic [31:0]     committed_one;
  logic [31:0]     committed_two;
  logic [7:0]      remaining_low_one;
  logic [7:0]      remaining_low_two;
  logic [24:0]     remaining_high_minus;
  logic            remaining_high_nonzero;
  logic            remaining_high_above_one;
  logic [31:0]     remaining_one;
  logic [31:0]     remaining_two;
  logic            remaining_large_one;
  logic            remaining_large_two;
  logic [6:0]      retired_bytes;
  logic [1:0]      retired_written;
  logic [1:0]      retired_generated;
  logic [6:0]      retired_bytes_q;
  logic [1:0]      retired_written_q;
  logic [1:0]      retired_generated_q;
  logic [15:0]     head_seq_plus1;
  logic [15:0]     head_seq_plus2;
  logic [7:0]      head_slot_plus2;
  logic [7:0]      head_slot_plus3;
  index_hot_t      even_step;
  index_hot_t      odd_step;
  logic            even_advance;
  logic            odd_advance;
  logic [6:0]      even_index;
  index_hot_t      even_reload;
  index_hot_t      odd_reload;
  logic [32:0]     size_difference;
  logic            recompute;

  // Read pointer
  logic [7:0]      read_slot_plus1;
  logic [7:0]      read_slot_plus2;
  logic [7:0]      read_slot_next;

  // Queue records
  logic [39:0]     address0;
  logic [33:0]     address0_high_plus;
  logic [6:0]      address1_low;
  logic [39:0]     address1;
  queued_t         new_record0;
  queued_t         new_record1;
  queued_t         even_record;
  queued_t         odd_record;
  logic [1:0]      queue_write_plus1;
  logic [3:0]      record_load;
  logic [8:0]      first_slot_difference;
  logic [7:0]      first_slot;
  queued_t         first_record;
  queued_t         second_record;
  logic [3:0]      record_clk;
  logic [1:0]      retire_count;
  logic [2:0]      queue_count_kept;
  logic [2:0]      queue_count_popped;

  // Decide how many entries retire
  assign active = !freeze & !swap_wanted_q & (settle_q == 2'd0) & !size_written_q & !size_written_late_q;

  assign match0 = flags0.valid & (flags0.context_id == context_q);
  assign match1 = flags1.valid & (flags1.context_id == context_q);

  // Compare words against the registered space, which is exact below 64 bytes
  assign pair_size = {1'b0, flags0.size} + {1'b0, flags1.size};
  assign fit0      = remaining_large_q | (flags0.size <= remaining_q[5:2]);
  assign fit_pair  = remaining_large_q | (pair_size <= {1'b0, remaining_q[5:2]});

  assign retire0    = active & match0 & fit0 & (queue_count_q != 3'd4);
  assign retire1    = retire0 & match1 & fit_pair & (queue_count_q <= 3'd2);
  assign retire_one = retire0 & !retire1;
  assign swap_start = active & flags0.valid & (flags0.context_id != context_q);

  assign bytes0   = {flags0.size, 2'b00};
  assign written0 = flags0.size != 4'd0;
  assign written1 = flags1.size != 4'd0;

  // Offsets: add below bit 7 and select the upper part by the carry
  assign committed_high_plus = committed_q[31:7] + 25'd1;
  assign committed_low_one   = {1'b0, committed_q[6:0]} + {2'b00, bytes0};
  assign committed_low_two   = {1'b0, committed_q[6:0]} + {1'b0, pair_size, 2'b00};
  assign committed_one       = {committed_low_one[7] ? committed_high_plus : committed_q[31:7], committed_low_one[6:0]};
  assign committed_two       = {committed_low_two[7] ? committed_high_plus : committed_q[31:7], committed_low_two[6:0]};


  // Remaining space and its 64-byte flag
  assign remaining_high_minus     = remaining_q[31:7] - 25'd1;
  assign remaining_high_nonzero   = remaining_q[31:7] != 25'd0;
  assign remaining_high_above_one = remaining_q[31:8] != 24'd0;
  assign remaining_low_one        = {1'b0, remaining_q[6:0]} - {2'b00, bytes0};
  assign remaining_low_two        = {1'b0, remaining_q[6:0]} - {1'b0, pair_size, 2'b00};
  assign remaining_one            = {remaining_low_one[7] ? remaining_high_minus : remaining_q[31:7], remaining_low_one[6:0]};
  assign remaining_two            = {remaining_low_two[7] ? remaining_high_minus : remaining_q[31:7], remaining_low_two[6:0]};
  assign remaining_large_one      = remaining_low_one[6] | (remaining_low_one[7] ? remaining_high_above_one : remaining_high_nonzero);
  assign remaining_large_two      = remaining_low_two[6] | (remaining_low_two[7] ? remaining_high_above_one : remaining_high_nonzero);

  // Counters, head sequence and head slots
  // Bytes and entries retired, added to the pending offset and the counts one
  // cycle later: the loop never reads them, and a swap or a save reads them
  // only after the loop has stood still for more than a cycle
  assign retired_bytes     = retire1 ? {pair_size, 2'b00} : (retire0 ? {1'b0, bytes0} : 7'd0);
  assign retired_written   = {1'b0, retire0 & written0} + {1'b0, retire1 & written1};
  assign retired_generated = {1'b0, retire0} + {1'b0, retire1};
  assign head_seq_plus1  = head_seq_q + 16'd1;
  assign head_seq_plus2  = head_seq_q + 16'd2;
  assign head_slot_plus2 = slot_increment(head_slot_next_q);
  assign head_slot_plus3 = slot_increment(head_slot_plus2);

  // Flag select: one retire steps the head's half, two step both halves
  assign even_step    = index_step(even_q);
  assign odd_step     = index_step(odd_q);
  assign even_advance = retire1 | (retire0 & !head_odd_q);
  assign odd_advance  = retire1 | (retire0 & head_odd_q);

  // Flag select rebuilt from the head slot after a load or reset
  assign even_index  = head_slot_q[0] ? head_slot_next_q[7:1] : head_slot_q[7:1];
  assign even_reload = index_decode(even_index);
  assign odd_reload  = index_decode(head_slot_q[7:1]);

  // Recompute the space after a swap, a load or a SIZE write: the difference is
  // registered first and loaded in the next cycle, with the loop held in both
  assign recompute       = (settle_q == 2'd1) | size_written_late_q;
  assign size_difference = {1'b0, cfg_size} - {1'b0, committed_q};

  // Advance the read pointer by the reads performed
  assign read_slot_plus1 = slot_increment(read_slot_q);
  assign read_slot_plus2 = slot_increment(read_slot_plus1);
  assign read_slot_next  = read_done[1] ? read_slot_plus2 : (read_done[0] ? read_slot_plus1 : read_slot_q);

  always_ff @(posedge clk) begin
    if (reset | state_reset) begin
      head_seq_q       <= 16'd0;
      head_slot_q      <= 8'd0;
      head_slot_next_q <= 8'd1;
      context_q        <= 5'd0;
      committed_q      <= 32'd0;
      stalled_q        <= 1'b0;
      swap_wanted_q    <= 1'b0;
      swap_context_q   <= 5'd0;
      flush_next_q     <= 1'b0;
      settle_q         <= 2'd2;
    end else if (state_load) begin
      head_seq_q       <= state_value.head_seq;
      head_slot_q      <= state_value.head_slot;
      context_q        <= state_value.context_id;
      committed_q      <= state_value.committed;
      stalled_q        <= state_value.stalled;
      swap_wanted_q    <= 1'b0;
      flush_next_q     <= 1'b0;
      settle_q         <= 2'd2;
    end else if (swap_load) begin
      context_q        <= swap_context_q;
      committed_q      <= swap_values.committed;
      swap_wanted_q    <= 1'b0;
      flush_next_q     <= 1'b1;
      settle_q         <= 2'd2;
    end else begin
      // Settle: the next slot, offsets and region base take two cycles
      if (settle_q != 2'd0) begin
        settle_q         <= settle_q - 2'd1;
        head_slot_next_q <= slot_increment(head_slot_q);
      end

      if (swap_start) begin
        swap_wanted_q  <= 1'b1;
        swap_context_q <= flags0.context_id;
      end

      if (active) begin
        stalled_q <= match0 & !fit0;
      end

      if (retire1) begin
        head_seq_q       <= head_seq_plus2;
        head_slot_q      <= head_slot_plus2;
        head_slot_next_q <= head_slot_plus3;
        committed_q      <= committed_two;
        flush_next_q     <= 1'b0;
      end else if (retire0) begin
        head_seq_q       <= head_seq_plus1;
        head_slot_q      <= head_slot_next_q;
        head_slot_next_q <= head_slot_plus2;
        committed_q      <= committed_one;
        flush_next_q     <= 1'b0;
      end
    end
  end

  // Pending offset and counts
  always_ff @(posedge clk) begin
    if (reset | state_reset) begin
      pending_q           <= 32'd0;
      written_q           <= 32'd0;
      generated_q         <= 32'd0;
      retired_bytes_q     <= 7'd0;
      retired_written_q   <= 2'd0;
      retired_generated_q <= 2'd0;
    end else begin
      retired_bytes_q     <= retired_bytes;
      retired_written_q   <= retired_written;
      retired_generated_q <= retired_generated;
      if (state_load) begin
        pending_q   <= state_value.pending;
        written_q   <= state_value.written;
        generated_q <= state_value.generated;
      end else if (swap_load) begin
        pending_q   <= swap_values.pending;
        written_q   <= swap_values.written;
        generated_q <= swap_values.generated;
      end else begin
        pending_q   <= pending_q + {25'd0, retired_bytes_q};
        written_q   <= written_q + {30'd0, retired_written_q};
        generated_q <= generated_q + {30'd0, retired_generated_q};
      end
    end
  end

  // Read pointer, advanced by the reads performed in every cycle, swaps included
  always_ff @(posedge clk) begin
    if (reset | state_reset) begin
      read_seq_q  <= 16'd0;
      read_slot_q <= 8'd0;
    end else if (state_load) begin
      read_seq_q  <= state_value.read_seq;
      read_slot_q <= state_value.read_slot;
    end else begin
      read_seq_q  <= read_seq_q + {14'd0, read_done};
      read_slot_q <= read_slot_next;
    end
  end

  // Flag select registers, rebuilt while the loop settles
  always_ff @(posedge clk) begin
    if (reset) begin
      head_odd_q <= 1'b0;
      even_q     <= index_decode(7'd0);
      odd_q      <= index_decode(7'd0);
    end else if (settle_q != 2'd0) begin
      head_odd_q <= head_slot_q[0];
      even_q     <= even_reload;
      odd_q      <= odd_reload;
    end else begin
      if (retire_one) begin
        head_odd_q <= !head_odd_q;
      end
      if (even_advance) begin
        even_q <= even_step;
      end
      if (odd_advance) begin
        odd_q <= odd_step;
      end
    end
  end

  // Remaining space, exact after a recompute and stepped down at each retire
  always_ff @(posedge clk) begin
    if (reset) begin
      remaining_q         <= 32'd0;
      remaining_large_q   <= 1'b0;
      size_written_q      <= 1'b0;
      size_written_late_q <= 1'b0;
      size_difference_q   <= 33'd0;
    end else begin
      size_written_q      <= cfg_size_written;
      size_written_late_q <= size_written_q;
      size_difference_q   <= size_difference;
      if (recompute) begin
        remaining_q       <= size_difference_q[32] ? 32'd0 : size_difference_q[31:0];
        remaining_large_q <= !size_difference_q[32] & (size_difference_q[31:6] != 26'd0);
      end else if (retire1) begin
        remaining_q       <= remaining_two;
        remaining_large_q <= remaining_large_two;
      end else if (retire0) begin
        remaining_q       <= remaining_one;
        remaining_large_q <= remaining_large_one;
      end
    end
  end

  // Region base of the current context, in 64-byte lines: the base is line
  // aligned and the stride is a 32-bit multiple of 64, as the registers hold them
  always_ff @(posedge clk) begin
    if (reset) begin
      region_product_q <= 31'd0;
      region_base_q    <= 34'd0;
    end else begin
      region_product_q <= cfg_stride[31:6] * context_q;
      region_base_q    <= cfg_base[39:6] + {3'd0, region_product_q};
    end
  end

  // Build the records; the second adds at most 32 bytes, so only the low six bits carry
  assign address0           = {region_base_q + {8'd0, committed_q[31:6]}, committed_q[5:0]};
  assign address0_high_plus = address0[39:6] + 34'd1;
  assign address1_low       = {1'b0, address0[5:0]} + {1'b0, bytes0};
  assign address1           = {address1_low[6] ? address0_high_plus : address0[39:6], address1_low[5:0]};

  assign new_record0.address = address0;
  assign new_record0.size    = flags0.size;
  assign new_record0.flush   = flush_next_q;

  assign new_record1.address = address1;
  assign new_record1.size    = flags1.size;
  assign new_record1.flush   = 1'b0;

  // Order the new records by queue position parity, so that each position
  // loads from one source
  assign even_record = queue_write_q[0] ? new_record1 : new_record0;
  assign odd_record  = queue_write_q[0] ? new_record0 : new_record1;

  // Write the queue
  assign retire_count      = {retire1, retire_one};
  assign queue_write_plus1 = queue_write_q + 2'd1;
  assign queue_count_kept   = queue_count_q + {1'b0, retire_count};
  assign queue_count_popped = queue_count_kept - {1'b0, queue_pop};

  for (genvar k = 0; k < 4; k++) begin : g_record
    logic second;
    queued_t record_q;

    assign second         = retire1 & (queue_write_plus1 == 2'(k));
    assign record_load[k] = (retire0 & (queue_write_q == 2'(k))) | second;

    sou_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load[k]),
      .test_enable (scan_en),
      .gated_clk   (record_clk[k])
    );

    always_ff @(posedge record_clk[k]) begin
      record_q <= (k % 2 == 0) ? even_record : odd_record;
    end

    assign record[k] = record_q;
  end

  always_ff @(posedge clk) begin
    if (reset | state_reset | state_load) begin
      queue_read_q  <= 2'd0;
      queue_write_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_read_q  <= queue_pop_enable ? queue_read_q + queue_pop : queue_read_q;
      queue_write_q <= queue_write_q + retire_count;
      queue_count_q <= queue_pop_enable ? queue_count_popped : queue_count_kept;
    end
  end

  // Outputs
  assign flag_select.head_odd   = head_odd_q;
  assign flag_select.even_group = even_q.group;
  assign flag_select.even_word  = even_q.word;
  assign flag_select.odd_group  = odd_q.group;
  assign flag_select.odd_word   = odd_q.word;

  // The queue holds the slots just behind the head, oldest first
  assign first_slot_difference = {1'b0, head_slot_q} - {6'd0, queue_count_q};
  assign first_slot            = first_slot_difference[8] ? 8'(first_slot_difference + 9'(WINDOW_DEPTH)) : first_slot_difference[7:0];
  assign first_record          = record[queue_read_q];
  assign second_record         = record[queue_read_q + 2'd1];

  assign queue_count           = queue_count_q;
  assign queue_record0.slot    = first_slot;
  assign queue_record0.address = first_record.address;
  assign queue_record0.bytes   = {first_record.size, 2'b00};
  assign queue_record0.flush   = first_record.flush;
  assign queue_record1.slot    = slot_increment(first_slot);
  assign queue_record1.address = second_record.address;
  assign queue_record1.bytes   = {second_record.size, 2'b00};
  assign queue_record1.flush   = second_record.flush;
  assign swap_wanted   = swap_wanted_q;
  assign swap_context  = swap_context_q;

  assign state.head_seq   = head_seq_q;
  assign state.read_seq   = read_seq_q;
  assign state.head_slot  = head_slot_q;
  assign state.read_slot  = read_slot_q;
  assign state.context_id = context_q;
  assign state.stalled    = stalled_q;
  assign state.committed  = committed_q;
  assign state.pending    = pending_q;
  assign state.written    = written_q;
  assign state.generated  = generated_q;

  assign quiet = (!flags0.valid | stalled_q) & !swap_wanted_q & (settle_q == 2'd0) & !size_written_q & !size_written_late_q & (queue_count_q == 3'd0);

  // Checks
  assert property (@(posedge clk) disable iff (reset) queue_pop_enable |-> ({1'b0, queue_pop} <= queue_count_q))
    else $error("commit queue popped below empty");

  assert property (@(posedge clk) disable iff (reset) (state_load | swap_load | swap_wanted_q | freeze) |-> (retired_generated_q == 2'd0))
    else $error("stream state read or loaded one cycle after a retire");

  assert property (@(posedge clk) disable iff (reset) queue_count_q <= 3'd4)
    else $error("commit queue over four records");

  assert property (@(posedge clk) disable iff (reset) (settle_q == 2'd0) |-> (head_odd_q == head_slot_q[0]))
    else $error("flag select out of step with the head slot");

  assert property (@(posedge clk) disable iff (reset) (cfg_base[5:0] == 6'd0) & (cfg_stride[39:32] == 8'd0) & (cfg_stride[5:0] == 6'd0))
    else $error("region base not line aligned or stride beyond 32 bits");

endmodule
