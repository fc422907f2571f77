// Retire scheduler and bank read schedule

module sou_retire_scheduler
  import sou_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  input  logic [2:0]     queue_count [4],
  input  commit_record_t queue_record0 [4],
  input  commit_record_t queue_record1 [4],
  output logic [1:0]     queue_pop [4],
  output logic           queue_pop_enable,

  input  logic           read_credit,
  input  logic           read_displace,
  output logic [15:0]    read_busy_mask,

  output read_issue_t    read_issue [2],
  output logic [1:0]     read_issue_save,
  output logic [1:0]     read_issue_flush,
  output logic [1:0]     read_done [4],
  output logic [1:0]     clear_valid [4],
  output logic [7:0]     clear_slot [4][2],

  input  logic           save_read_valid,
  input  logic [1:0]     save_read_stream,
  input  logic [7:0]     save_read_slot,
  input  logic [39:0]    save_read_address,
  output logic           save_read_ready,

  output logic [3:0]     stream_in_flight,
  output logic           reads_idle
);

  // One scheduled read with its packer flags
  typedef struct packed {
    read_issue_t issue;
    logic        save;
    logic        flush;
  } scheduled_read_t;

  // One read without its valid bit
  typedef struct packed {
    logic [1:0]  stream;
    logic [7:0]  slot;
    logic [39:0] address;
    logic [5:0]  bytes;
  } read_fields_t;

  // Stage registers: A is read in R0 - 2, B in R0 - 1
  scheduled_read_t stage_a_q [2];
  scheduled_read_t stage_b_q [2];
  scheduled_read_t stage_r0_q [2];
  logic [1:0]      valid_a_q;
  logic [1:0]      valid_b_q;
  logic [1:0]      valid_r0_q;
  logic [1:0]      save_a_q;
  logic [1:0]      save_b_q;
  logic [1:0]      save_r0_q;
  logic [1:0]      flush_a_q;
  logic [1:0]      flush_b_q;
  logic [1:0]      flush_r0_q;
  read_fields_t    fields_a_n_q [2];
  read_fields_t    fields_b_q [2];
  read_fields_t    fields_r0_n_q [2];
  logic            advance_clk;
  logic [15:0]     busy_mask_q;
  logic [1:0]      pointer_q;

  // Decision
  logic [3:0]      has_two;
  logic [3:0]      has_one;
  logic            pair_found;
  logic [1:0]      pair_stream;
  logic            first_found;
  logic [1:0]      first_stream;
  logic            second_found;
  logic [1:0]      second_stream;
  logic [1:0]      candidate;
  logic            issue_enable;
  logic            records_issue;
  scheduled_read_t decided [2];
  logic [15:0]     decided_mask;
  logic [1:0]      pointer_next;
  logic [7:0]      save_slot_next;

  // Streams holding records
  for (genvar s = 0; s < 4; s++) begin : g_count
    assign has_two[s] = queue_count[s] >= 3'd2;
    assign has_one[s] = queue_count[s] != 3'd0;
  end

  // Prefer two records of one stream, in round-robin order from the pointer
  always_comb begin
    pair_found    = 1'b0;
    pair_stream   = 2'd0;
    first_found   = 1'b0;
    first_stream  = 2'd0;
    second_found  = 1'b0;
    second_stream = 2'd0;
    for (int i = 0; i < 4; i++) begin
      candidate = pointer_q + 2'(i);
      if (has_two[candidate] & !pair_found) begin
        pair_found  = 1'b1;
        pair_stream = candidate;
      end
      if (has_one[candidate] & first_found & !second_found) begin
        second_found  = 1'b1;
        second_stream = candidate;
      end
      if (has_one[candidate] & !first_found) begin
        first_found  = 1'b1;
        first_stream = candidate;
      end
    end
  end

  assign issue_enable  = read_credit & !read_displace;
  assign records_issue = issue_enable & !save_read_valid & first_found;

  // Build the two reads; a save pair is line aligned, so the second address only sets bit 5
  assign save_slot_next = {save_read_slot[7:1], 1'b1};

  always_comb begin
    decided[0] = '0;
    decided[1] = '0;
    if (save_read_valid) begin
      decided[0].issue.valid   = 1'b1;
      decided[0].issue.stream  = save_read_stream;
      decided[0].issue.slot    = save_read_slot;
      decided[0].issue.address = save_read_address;
      decided[0].issue.bytes   = 6'd32;
      decided[0].save          = 1'b1;
      decided[1].issue.valid   = 1'b1;
      decided[1].issue.stream  = save_read_stream;
      decided[1].issue.slot    = save_slot_next;
      decided[1].issue.address = {save_read_address[39:6], 1'b1, save_read_address[4:0]};
      decided[1].issue.bytes   = 6'd32;
      decided[1].save          = 1'b1;
    end else if (pair_found) begin
      decided[0].issue.valid   = 1'b1;
      decided[0].issue.stream  = pair_stream;
      decided[0].issue.slot    = queue_record0[pair_stream].slot;
      decided[0].issue.address = queue_record0[pair_stream].address;
      decided[0].issue.bytes   = queue_record0[pair_stream].bytes;
      decided[0].flush         = queue_record0[pair_stream].flush;
      decided[1].issue.valid   = 1'b1;
      decided[1].issue.stream  = pair_stream;
      decided[1].issue.slot    = queue_record1[pair_stream].slot;
      decided[1].issue.address = queue_record1[pair_stream].address;
      decided[1].issue.bytes   = queue_record1[pair_stream].bytes;
      decided[1].flush         = queue_record1[pair_stream].flush;
    end else begin
      decided[0].issue.valid   = first_found;
      decided[0].issue.stream  = first_stream;
      decided[0].issue.slot    = queue_record0[first_stream].slot;
      decided[0].issue.address = queue_record0[first_stream].address;
      decided[0].issue.bytes   = queue_record0[first_stream].bytes;
      decided[0].flush         = queue_record0[first_stream].flush;
      decided[1].issue.valid   = second_found;
      decided[1].issue.stream  = second_stream;
      decided[1].issue.slot    = queue_record0[second_stream].slot;
      decided[1].issue.address = queue_record0[second_stream].address;
      decided[1].issue.bytes   = queue_record0[second_stream].bytes;
      decided[1].flush         = queue_record0[second_stream].flush;
    end
  end

  // Pop the records that issue; the enable comes last, as a displacement arrives late
  assign queue_pop_enable = records_issue;

  for (genvar s = 0; s < 4; s++) begin : g_pop
    logic pop_pair;
    logic pop_first;
    logic pop_second;

    assign pop_pair     = pair_found & (pair_stream == 2'(s));
    assign pop_first    = !pair_found & (first_stream == 2'(s));
    assign pop_second   = !pair_found & second_found & (second_stream == 2'(s));
    assign queue_pop[s] = pop_pair ? 2'd2 : {1'b0, pop_first | pop_second};
  end

  // Move the pointer one past the last stream served
  always_comb begin
    if (pair_found) begin
      pointer_next = pair_stream + 2'd1;
    end else if (second_found) begin
      pointer_next = second_stream + 2'd1;
    end else begin
      pointer_next = first_stream + 2'd1;
    end
  end

  // Banks that the decided reads take
  always_comb begin
    decided_mask = 16'd0;
    for (int k = 0; k < 2; k++) begin
      if (decided[k].issue.valid) begin
        decided_mask[{decided[k].issue.stream, decided[k].issue.slot[1:0]}] = 1'b1;
      end
    end
  end

  // Schedule stages; a displaced read holds stage A and leaves a bubble in B
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a_q   <= 2'd0;
      valid_b_q   <= 2'd0;
      valid_r0_q  <= 2'd0;
      save_a_q    <= 2'd0;
      save_b_q    <= 2'd0;
      save_r0_q   <= 2'd0;
      flush_a_q   <= 2'd0;
      flush_b_q   <= 2'd0;
      flush_r0_q  <= 2'd0;
      busy_mask_q <= 16'd0;
      pointer_q   <= 2'd0;
    end else begin
      valid_r0_q <= valid_b_q;
      save_r0_q  <= save_b_q;
      flush_r0_q <= flush_b_q;
      if (read_displace) begin
        valid_b_q <= 2'd0;
        save_b_q  <= 2'd0;
        flush_b_q <= 2'd0;
      end else begin
        valid_b_q <= valid_a_q;
        save_b_q  <= save_a_q;
        flush_b_q <= flush_a_q;
        if (issue_enable & (save_read_valid | first_found)) begin
          valid_a_q   <= {decided[1].issue.valid, decided[0].issue.valid};
          save_a_q    <= {decided[1].save, decided[0].save};
          flush_a_q   <= {decided[1].flush, decided[0].flush};
          busy_mask_q <= decided_mask;
        end else begin
          valid_a_q   <= 2'd0;
          save_a_q    <= 2'd0;
          flush_a_q   <= 2'd0;
          busy_mask_q <= 16'd0;
        end
      end
      if (records_issue) begin
        pointer_q <= pointer_next;
      end
    end
  end

  // Read fields need no reset, valid guards them. They alternate in polarity
  // from stage to stage, so every flop's inverting output drives the next one.
  sou_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (!read_displace),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_fields
    read_fields_t decided_fields;

    assign decided_fields.stream  = decided[k].issue.stream;
    assign decided_fields.slot    = decided[k].issue.slot;
    assign decided_fields.address = decided[k].issue.address;
    assign decided_fields.bytes   = decided[k].issue.bytes;

    always_ff @(posedge advance_clk) begin
      fields_a_n_q[k] <= ~decided_fields;
      fields_b_q[k]   <= ~fields_a_n_q[k];
    end

    always_ff @(posedge clk) begin
      fields_r0_n_q[k] <= ~fields_b_q[k];
    end

    assign stage_a_q[k]  = '{issue: '{valid: valid_a_q[k], stream: ~fields_a_n_q[k].stream, slot: ~fields_a_n_q[k].slot, address: ~fields_a_n_q[k].address, bytes: ~fields_a_n_q[k].bytes}, save: save_a_q[k], flush: flush_a_q[k]};
    assign stage_b_q[k]  = '{issue: '{valid: valid_b_q[k], stream: fields_b_q[k].stream, slot: fields_b_q[k].slot, address: fields_b_q[k].address, bytes: fields_b_q[k].bytes}, save: save_b_q[k], flush: flush_b_q[k]};
    assign stage_r0_q[k] = '{issue: '{valid: valid_r0_q[k], stream: ~fields_r0_n_q[k].stream, slot: ~fields_r0_n_q[k].slot, address: ~fields_r0_n_q[k].address, bytes: ~fields_r0_n_q[k].bytes}, save: save_r0_q[k], flush: flush_r0_q[k]};
  end

  // Reads of this cycle
  for (genvar k = 0; k < 2; k++) begin : g_issue
    assign read_issue[k]       = stage_r0_q[k].issue;
    assign read_issue_save[k]  = stage_r0_q[k].save;
    assign read_issue_flush[k] = stage_r0_q[k].flush;
  end

  // Performed reads free their slots
  for (genvar s = 0; s < 4; s++) begin : g_done
    logic [1:0] performed;
    logic [1:0] pending;

    for (genvar k = 0; k < 2; k++) begin : g_lane
      assign performed[k]     = stage_r0_q[k].issue.valid & !stage_r0_q[k].save & (stage_r0_q[k].issue.stream == 2'(s));
      assign pending[k]       = (stage_a_q[k].issue.valid & !stage_a_q[k].save & (stage_a_q[k].issue.stream == 2'(s))) | (stage_b_q[k].issue.valid & !stage_b_q[k].save & (stage_b_q[k].issue.stream == 2'(s)));
      assign clear_slot[s][k] = stage_r0_q[k].issue.slot;
    end

    assign clear_valid[s]      = performed;
    assign read_done[s]        = {1'b0, performed[0]} + {1'b0, performed[1]};
    assign stream_in_flight[s] = (performed != 2'd0) | (pending != 2'd0);
  end

  assign read_busy_mask  = busy_mask_q;
  assign save_read_ready = save_read_valid & issue_enable;
  assign reads_idle      = !(stage_a_q[0].issue.valid | stage_a_q[1].issue.valid | stage_b_q[0].issue.valid | stage_b_q[1].issue.valid | stage_r0_q[0].issue.valid | stage_r0_q[1].issue.valid);

  // Checks
  assert property (@(posedge clk) disable iff (reset) save_read_valid |-> ((save_read_address[5:0] == 6'd0) & !save_read_slot[0]))
    else $error("save read of a slot pair that is not line aligned");

  assert property (@(posedge clk) disable iff (reset) read_displace |-> (busy_mask_q != 16'd0))
    else $error("read displaced with no read scheduled");

endmodule
