// Commit engine

module sou_commit
  import sou_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // Windows
  output flag_select_t    flag_select [4],
  input  entry_flags_t    select_flags0 [4],
  input  entry_flags_t    select_flags1 [4],
  output logic [1:0]      clear_valid [4],
  output logic [7:0]      clear_slot [4][2],

  // Pointers to the arbiter
  output logic [15:0]     head_seq [4],
  output logic [15:0]     read_seq [4],
  output logic [7:0]      read_slot [4],
  output logic [15:0]     read_busy_mask,
  input  logic            read_displace,

  // Reads
  output read_issue_t     read_issue [2],
  output logic [1:0]      read_issue_save,
  output logic [1:0]      read_issue_flush,
  input  logic            read_credit,

  // Configuration and status
  input  logic [39:0]     cfg_base [4],
  input  logic [31:0]     cfg_size [4],
  input  logic [39:0]     cfg_stride [4],
  input  logic [3:0]      cfg_size_written,
  output logic [3:0]      stalled,
  output logic [4:0]      context_id [4],
  output logic [3:0]      flush_request,
  output logic [3:0]      records_queued,

  // Context swap with the tables
  output logic            swap_req,
  output logic [1:0]      swap_stream,
  output logic [4:0]      swap_old_context,
  output context_values_t swap_old,
  output logic [4:0]      swap_new_context,
  input  logic            swap_ack,
  input  context_values_t swap_new,

  // Preemption
  output logic            idle_or_stalled,
  output stream_state_t   state_out [4],
  input  logic            state_load,
  input  logic [1:0]      state_load_stream,
  input  stream_state_t   state_load_value,
  input  logic            walk_enable,
  input  logic [1:0]      walk_stream,
  input  logic [7:0]      walk_slot,
  output entry_flags_t    walk_flags0,
  output entry_flags_t    walk_flags1,
  input  logic            save_read_valid,
  input  logic [1:0]      save_read_stream,
  input  logic [7:0]      save_read_slot,
  input  logic [39:0]     save_read_address,
  output logic            save_read_ready,
  input  logic            state_reset
);

  localparam logic [7:0] LAST_SLOT = 8'(WINDOW_DEPTH - 1);

  // Loop connections
  flag_select_t    loop_select [4];
  logic [2:0]      queue_count [4];
  commit_record_t  queue_record0 [4];
  commit_record_t  queue_record1 [4];
  logic [1:0]      queue_pop [4];
  logic            queue_pop_enable;
  logic [1:0]      read_done [4];
  logic [3:0]      swap_wanted;
  logic [4:0]      swap_context [4];
  logic [3:0]      swap_load;
  logic [3:0]      quiet;
  logic [3:0]      stream_in_flight;
  logic            reads_idle;
  logic [6:0]      walk_even_index;
  flag_select_t    walk_select;
  logic            freeze_q;

  // Swap service
  logic            swap_busy_q;
  logic [1:0]      swap_stream_q;
  logic [1:0]      swap_pointer_q;
  logic            swap_pick_found;
  logic [1:0]      swap_pick;
  logic [1:0]      swap_candidate;

  // Status registers
  logic            idle_or_stalled_q;
  entry_flags_t    walk_flags0_q;
  entry_flags_t    walk_flags1_q;

  // Flag select of the walk, decoded as the loops keep theirs
  assign walk_even_index        = !walk_slot[0] ? walk_slot[7:1] : ((walk_slot == LAST_SLOT) ? 7'd0 : walk_slot[7:1] + 7'd1);
  assign walk_select.head_odd   = walk_slot[0];
  assign walk_select.even_group = 8'd1 << walk_even_index[6:4];
  assign walk_select.even_word  = 16'd1 << walk_even_index[3:0];
  assign walk_select.odd_group  = 8'd1 << walk_slot[7:5];
  assign walk_select.odd_word   = 16'd1 << walk_slot[4:1];

  // Stream loops
  // Register the freeze to keep it off the loop path. While frozen, every window
  // shows the walk slots, so the walk stream only picks the flags to return.
  always_ff @(posedge clk) begin
    if (reset) begin
      freeze_q <= 1'b0;
    end else begin
      freeze_q <= walk_enable;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream
    sou_commit_loop #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_loop (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .freeze           (freeze_q),
      .flag_select      (loop_select[s]),
      .flags0           (select_flags0[s]),
      .flags1           (select_flags1[s]),
      .cfg_base         (cfg_base[s]),
      .cfg_size         (cfg_size[s]),
      .cfg_stride       (cfg_stride[s]),
      .cfg_size_written (cfg_size_written[s]),
      .queue_count      (queue_count[s]),
      .queue_record0    (queue_record0[s]),
      .queue_record1    (queue_record1[s]),
      .queue_pop        (queue_pop[s]),
      .queue_pop_enable (queue_pop_enable),
      .read_done        (read_done[s]),
      .swap_wanted      (swap_wanted[s]),
      .swap_context     (swap_context[s]),
      .swap_load        (swap_load[s]),
      .swap_values      (swap_new),
      .state            (state_out[s]),
      .quiet            (quiet[s]),
      .state_load       (state_load & (state_load_stream == 2'(s))),
      .state_value      (state_load_value),
      .state_reset      (state_reset)
    );

    // Walk the windows for a save
    assign flag_select[s] = freeze_q ? walk_select : loop_select[s];

    assign head_seq[s]      = state_out[s].head_seq;
    assign read_seq[s]      = state_out[s].read_seq;
    assign read_slot[s]     = state_out[s].read_slot;
    assign stalled[s]       = state_out[s].stalled;
    assign context_id[s]    = state_out[s].context_id;
    assign swap_load[s]     = swap_ack & swap_busy_q & (swap_stream_q == 2'(s));
    assign flush_request[s] = state_out[s].stalled & (queue_count[s] == 3'd0) & !stream_in_flight[s];
    assign records_queued[s] = (queue_count[s] != 3'd0) | stream_in_flight[s];
  end

  // Read schedule
  sou_retire_scheduler u_scheduler (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .queue_count       (queue_count),
    .queue_record0     (queue_record0),
    .queue_record1     (queue_record1),
    .queue_pop         (queue_pop),
    .queue_pop_enable  (queue_pop_enable),
    .read_credit       (read_credit),
    .read_displace     (read_displace),
    .read_busy_mask    (read_busy_mask),
    .read_issue        (read_issue),
    .read_issue_save   (read_issue_save),
    .read_issue_flush  (read_issue_flush),
    .read_done         (read_done),
    .clear_valid       (clear_valid),
    .clear_slot        (clear_slot),
    .save_read_valid   (save_read_valid),
    .save_read_stream  (save_read_stream),
    .save_read_slot    (save_read_slot),
    .save_read_address (save_read_address),
    .save_read_ready   (save_read_ready),
    .stream_in_flight  (stream_in_flight),
    .reads_idle        (reads_idle)
  );

  // Pick the next stream to swap, round robin
  always_comb begin
    swap_pick_found = 1'b0;
    swap_pick       = 2'd0;
    for (int i = 0; i < 4; i++) begin
      swap_candidate = swap_pointer_q + 2'(i);
      if (swap_wanted[swap_candidate] & !swap_pick_found) begin
        swap_pick_found = 1'b1;
        swap_pick       = swap_candidate;
      end
    end
  end

  // One swap at a time; the request holds until the ack
  always_ff @(posedge clk) begin
    if (reset | state_reset) begin
      swap_busy_q    <= 1'b0;
      swap_stream_q  <= 2'd0;
      swap_pointer_q <= 2'd0;
    end else if (swap_busy_q) begin
      if (swap_ack) begin
        swap_busy_q <= 1'b0;
      end
    end else if (swap_pick_found) begin
      swap_busy_q    <= 1'b1;
      swap_stream_q  <= swap_pick;
      swap_pointer_q <= swap_pick + 2'd1;
    end
  end

  assign swap_req         = swap_busy_q;
  assign swap_stream      = swap_stream_q;
  assign swap_old_context = state_out[swap_stream_q].context_id;
  assign swap_old.committed = state_out[swap_stream_q].committed;
  assign swap_old.pending   = state_out[swap_stream_q].pending;
  assign swap_old.written   = state_out[swap_stream_q].written;
  assign swap_old.generated = state_out[swap_stream_q].generated;
  assign swap_new_context = swap_context[swap_stream_q];

  // Status and walk flags
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_or_stalled_q <= 1'b0;
      walk_flags0_q     <= '0;
      walk_flags1_q     <= '0;
    end else begin
      idle_or_stalled_q <= (quiet == 4'hf) & reads_idle & !swap_busy_q;
      walk_flags0_q     <= select_flags0[walk_stream];
      walk_flags1_q     <= select_flags1[walk_stream];
    end
  end

  assign idle_or_stalled = idle_or_stalled_q;
  assign walk_flags0     = walk_flags0_q;
  assign walk_flags1     = walk_flags1_q;

  // Checks
  assert property (@(posedge clk) disable iff (reset) swap_ack |-> swap_busy_q)
    else $error("swap acknowledged with no swap requested");

endmodule
