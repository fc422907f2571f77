// Read path and line packer

module sou_read_path
  import sou_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6,
  parameter int READ_AHEAD = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [255:0] bank_rdata [16],
  input  read_issue_t  read_issue [2],
  input  logic [1:0]   read_issue_save,
  input  logic [1:0]   read_issue_flush,
  output logic         read_credit,

  input  logic [3:0]   flush_request,
  input  logic [3:0]   records_queued,
  input  logic         flush_all,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [3:0]   line_id,
  output logic [39:6]  line_addr,
  output logic [511:0] line_data,
  output logic [63:0]  line_strb,

  output logic         idle
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam logic [COUNT_W-1:0] DEPTH_COUNT = COUNT_W'(QUEUE_DEPTH);
  localparam int FLIGHT_W = $clog2(QUEUE_DEPTH + READ_AHEAD + 4);
  localparam logic [FLIGHT_W-1:0] AHEAD_COUNT = FLIGHT_W'(READ_AHEAD + 1);
  localparam logic [4:0] IDLE_LIMIT = 5'd16;
  localparam logic [2:0] SAVE_ID = 3'd4;

  // One record as the packer sees it
  typedef struct packed {
    logic        valid;
    logic [1:0]  stream;
    logic        save;
    logic        restart;
    logic [39:2] address;
    logic [3:0]  words;
  } record_t;

  // Two records read in one cycle, with their place in the stream
  typedef struct packed {
    record_t first;
    record_t second;
    logic    first_follows;
    logic    second_follows;
    logic    second_joins;
    logic    first_ends;
    logic    second_ends;
    logic    both_end;
  } pair_t;

  // One line on its way to the AXI master
  typedef struct packed {
    logic [2:0]   id;
    logic [33:0]  address;  // bits 39:6
    logic [15:0]  strobe;
    logic [511:0] data;
  } line_t;

  // Rotate a record left by whole 32-bit words within its eight words
  function automatic logic [255:0] rotate_record(input logic [255:0] value, input logic [2:0] amount);
    logic [255:0] result;
    result = value;
    if (amount[0]) begin
      result = {result[223:0], result[255:224]};
    end
    if (amount[1]) begin
      result = {result[191:0], result[255:192]};
    end
    if (amount[2]) begin
      result = {result[127:0], result[255:128]};
    end
    return result;
  endfunction

  // Rotate a word mask left
  function automatic logic [15:0] rotate_mask(input logic [15:0] value, input logic [3:0] amount);
    logic [15:0] result;
    result = value;
    if (amount[0]) begin
      result = {result[14:0], result[15]};
    end
    if (amount[1]) begin
      result = {result[13:0], result[15:14]};
    end
    if (amount[2]) begin
      result = {result[11:0], result[15:12]};
    end
    if (amount[3]) begin
      result = {result[7:0], result[15:8]};
    end
    return result;
  endfunction

  // Widen a word mask to byte strobes
  function automatic logic [63:0] expand_strobes(input logic [15:0] mask);
    logic [63:0] result;
    for (int j = 0; j < 16; j++) begin
      result[4*j +: 4] = {4{mask[j]}};
    end
    return result;
  endfunction

  // Words below a position
  function automatic logic [15:0] below(input logic [3:0] position);
    return (16'h1 << position) - 16'h1;
  endfunction

  // Take the records and bank selects at R0

  record_t    stage1_record [2];
  logic       stage1_channel [2];
  logic [7:0] stage1_select [2][2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_stage1
    logic       packed_record;
    logic [2:0] channel_bank;

    assign packed_record = read_issue[lane].valid & (read_issue[lane].bytes != 6'd0);
    assign channel_bank = {read_issue[lane].stream, read_issue[lane].slot[0]};

    always_ff @(posedge clk) begin
      if (reset) begin
        stage1_record[lane]    <= '0;
        stage1_channel[lane]   <= 1'b0;
        stage1_select[0][lane] <= '0;
        stage1_select[1][lane] <= '0;
      end else begin
        stage1_record[lane].valid   <= packed_record;
        stage1_record[lane].stream  <= read_issue[lane].stream;
        stage1_record[lane].save    <= read_issue_save[lane];
        stage1_record[lane].restart <= read_issue_flush[lane];
        stage1_record[lane].address <= read_issue[lane].address[39:2];
        stage1_record[lane].words   <= read_issue[lane].bytes[5:2];
        stage1_channel[lane]        <= read_issue[lane].slot[1];
        for (int channel = 0; channel < 2; channel++) begin
          stage1_select[channel][lane] <= '0;
          if (packed_record && read_issue[lane].slot[1] == channel[0]) begin
            stage1_select[channel][lane][channel_bank] <= 1'b1;
          end
        end
      end
    end
  end

  // Register the first mux level of each channel at R1

  // Channel A holds banks 0 and 1 of every stream, channel B banks 2 and 3
  logic [255:0] channel_data [2][2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [255:0] selected;
      logic [255:0] selected_q;
      logic         gated_clk;

      always_comb begin
        selected = '0;
        for (int k = 0; k < 8; k++) begin
          if (stage1_select[channel][lane][k]) begin
            selected = selected | bank_rdata[(k / 2) * 4 + channel * 2 + (k % 2)];
          end
        end
      end

      sou_clock_gate u_gate (
        .clk         (clk),
        .enable      (|stage1_select[channel][lane]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        selected_q <= selected;
      end

      assign channel_data[channel][lane] = selected_q;
    end
  end

  // Track where each stream's previous record ended, in read order
  logic [37:0] last_end [STREAMS];  // address bits 39:2
  logic        last_save [STREAMS];
  logic        last_known [STREAMS];

  logic [39:2] first_end;
  logic [39:2] second_end;
  logic        first_follows;
  logic        second_same_stream;
  logic        second_joins;
  logic        second_follows;
  logic [4:0]  first_reach;
  logic        second_ends;
  logic        both_end;

  assign first_end  = stage1_record[0].address + 38'(stage1_record[0].words);
  assign second_end = stage1_record[1].address + 38'(stage1_record[1].words);

  // A record marked as the first after a context swap starts a new line
  assign first_follows = !stage1_record[0].restart
                       & last_known[stage1_record[0].stream]
                       & (last_end[stage1_record[0].stream] == stage1_record[0].address)
                       & (last_save[stage1_record[0].stream] == stage1_record[0].save);

  assign second_same_stream = stage1_record[0].valid & (stage1_record[0].stream == stage1_record[1].stream);
  assign second_joins = second_same_stream
                      & !stage1_record[1].restart
                      & (first_end == stage1_record[1].address)
                      & (stage1_record[0].save == stage1_record[1].save);
  assign second_follows = second_same_stream ? second_joins
                        : !stage1_record[1].restart
                          & last_known[stage1_record[1].stream]
                          & (last_end[stage1_record[1].stream] == stage1_record[1].address)
                          & (last_save[stage1_record[1].stream] == stage1_record[1].save);

  assign first_reach  = {1'b0, stage1_record[0].address[5:2]} + {1'b0, stage1_record[0].words};
  assign second_ends  = ({1'b0, stage1_record[1].address[5:2]} + {1'b0, stage1_record[1].words}) >= 5'd16;
  assign both_end     = ({1'b0, first_reach} + {2'b0, stage1_record[1].words}) >= 6'd16;

  for (genvar s = 0; s < STREAMS; s++) begin : g_last
    always_ff @(posedge clk) begin
      if (reset) begin
        last_end[s]   <= '0;
        last_save[s]  <= 1'b0;
        last_known[s] <= 1'b0;
      end else if (stage1_record[1].valid && stage1_record[1].stream == s) begin
        last_end[s]   <= second_end;
        last_save[s]  <= stage1_record[1].save;
        last_known[s] <= 1'b1;
      end else if (stage1_record[0].valid && stage1_record[0].stream == s) begin
        last_end[s]   <= first_end;
        last_save[s]  <= stage1_record[0].save;
        last_known[s] <= 1'b1;
      end
    end
  end

  pair_t stage2_pair;
  logic  stage2_channel [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_pair       <= '0;
      stage2_channel[0] <= 1'b0;
      stage2_channel[1] <= 1'b0;
    end else begin
      stage2_pair.first          <= stage1_record[0];
      stage2_pair.second         <= stage1_record[1];
      stage2_pair.first_follows  <= first_follows;
      stage2_pair.second_follows <= second_follows;
      stage2_pair.second_joins   <= second_joins;
      stage2_pair.first_ends     <= first_reach[4];
      stage2_pair.second_ends    <= second_ends;
      stage2_pair.both_end       <= both_end;
      stage2_channel[0]          <= stage1_channel[0];
      stage2_channel[1]          <= stage1_channel[1];
    end
  end

  // Take the last mux level at R2, into the pair queue or straight to the packer

  logic [255:0] stage2_data [2];
  logic         stage2_valid;

  logic [255:0] stage2_raw [2];

  assign stage2_raw[0] = stage2_channel[0] ? channel_data[1][0] : channel_data[0][0];
  assign stage2_raw[1] = stage2_channel[1] ? channel_data[1][1] : channel_data[0][1];

  // Rotate each record to its word position in the line, once for every stream
  assign stage2_data[0] = rotate_record(stage2_raw[0], stage2_pair.first.address[4:2]);
  assign stage2_data[1] = rotate_record(stage2_raw[1], stage2_pair.second.address[4:2]);
  assign stage2_valid = stage2_pair.first.valid | stage2_pair.second.valid;

  // Pairs wait here only while the packer cannot take them
  pair_t                queue_pair [QUEUE_DEPTH];
  logic [255:0]         queue_first_data [QUEUE_DEPTH];
  logic [255:0]         queue_second_data [QUEUE_DEPTH];
  logic [POINTER_W-1:0] queue_head;
  logic [POINTER_W-1:0] queue_tail;
  logic [COUNT_W-1:0]   queue_count;
  logic                 head_first_done;

  logic                 from_queue;
  pair_t                pair;
  logic [255:0]         first_data;
  logic [255:0]         second_data;
  logic                 first_pending;
  logic                 second_pending;

  pair_t                head_pair_q;
  pair_t                after_head_pair;
  logic [255:0]         head_first_data;
  logic [255:0]         head_second_data;
  logic [POINTER_W-1:0] after_head;

  // Select the head entry's data, the pointer never passing the last entry
  always_comb begin
    head_first_data  = queue_first_data[0];
    head_second_data = queue_second_data[0];
    for (int e = 1; e < QUEUE_DEPTH; e++) begin
      if (queue_head == POINTER_W'(e)) begin
        head_first_data  = queue_first_data[e];
        head_second_data = queue_second_data[e];
      end
    end
  end

  // The head's records are kept in a register of their own, so the step starts from flops
  assign after_head = (queue_head == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;

  always_comb begin
    after_head_pair = queue_pair[0];
    for (int e = 1; e < QUEUE_DEPTH; e++) begin
      if (after_head == POINTER_W'(e)) begin
        after_head_pair = queue_pair[e];
      end
    end
  end

  assign from_queue     = queue_count != '0;
  assign pair           = from_queue ? head_pair_q : stage2_pair;
  assign first_data     = from_queue ? head_first_data : stage2_data[0];
  assign second_data    = from_queue ? head_second_data : stage2_data[1];
  assign first_pending  = pair.first.valid & !(from_queue & head_first_done);
  assign second_pending = pair.second.valid;

  // Take one step, a flush or the pending records of the pair

  logic         open [STREAMS];
  logic [33:0]  open_address [STREAMS];  // address bits 39:6
  logic         open_save [STREAMS];
  logic [4:0]   idle_count [STREAMS];
  logic [15:0]  buffer_strobe [STREAMS];
  logic [511:0] buffer_data [STREAMS];

  logic [3:0]   flush_request_q;
  logic [3:0]   idle_hold_q;
  logic         flush_all_q;
  logic [1:0]   fifo_count;
  logic         fifo_pop;
  logic [1:0]   fifo_free;

  logic [1:0]   first_stream;
  logic [1:0]   second_stream;
  logic         first_blocked;
  logic         second_blocked;
  logic         flush_due [STREAMS];
  logic         any_flush_due;
  logic [1:0]   due_stream;

  logic         want_flush;
  logic [1:0]   flush_stream;
  logic         want_first;
  logic         want_second;
  logic         joined;
  logic         first_line_out;
  logic         second_line_out;
  logic [1:0]   lines_needed;
  logic         step;
  logic         flush_go;
  logic         first_go;
  logic         second_go;

  assign first_stream  = pair.first.stream;
  assign second_stream = pair.second.stream;

  // A record that does not follow the open line of its stream waits for its flush
  assign first_blocked  = open[first_stream] & !pair.first_follows;
  assign second_blocked = open[second_stream] & !pair.second_follows;

  for (genvar s = 0; s < STREAMS; s++) begin : g_due
    assign flush_due[s] = open[s] & (((idle_count[s] == IDLE_LIMIT) & !idle_hold_q[s]) | flush_request_q[s] | flush_all_q);
  end

  always_comb begin
    any_flush_due = 1'b0;
    due_stream    = 2'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (flush_due[s]) begin
        any_flush_due = 1'b1;
        due_stream    = 2'(s);
      end
    end
  end

  // Pick the step
  always_comb begin
    want_flush   = 1'b0;
    flush_stream = due_stream;
    want_first   = 1'b0;
    want_second  = 1'b0;
    joined       = 1'b0;
    if (any_flush_due) begin
      want_flush = 1'b1;
    end else if (first_pending) begin
      if (first_blocked) begin
        want_flush   = 1'b1;
        flush_stream = first_stream;
      end else begin
        want_first = 1'b1;
        if (second_pending && pair.second_joins) begin
          want_second = 1'b1;
          joined      = 1'b1;
        end else if (second_pending && second_stream != first_stream && !second_blocked) begin
          want_second = 1'b1;
        end
      end
    end else if (second_pending) begin
      if (second_blocked) begin
        want_flush   = 1'b1;
        flush_stream = second_stream;
      end else begin
        want_second = 1'b1;
      end
    end
  end

  // Count the lines that the step sends, and take it only with room for them
  assign first_line_out  = want_first & (joined ? pair.both_end : pair.first_ends);
  assign second_line_out = want_second & !joined & pair.second_ends;

  always_comb begin
    if (want_flush) begin
      lines_needed = 2'd1;
    end else begin
      lines_needed = {1'b0, first_line_out} + {1'b0, second_line_out};
    end
  end

  assign fifo_pop  = line_valid & line_ready;
  assign fifo_free = 2'd2 - fifo_count + {1'b0, fifo_pop};
  assign step      = !reset & (lines_needed <= fifo_free);
  assign flush_go  = step & want_flush;
  assign first_go  = step & want_first;
  assign second_go = step & want_second;

  // Place the records' words in the line

  logic [3:0]   first_position;
  logic [3:0]   second_position;
  logic [15:0]  first_mask;
  logic [15:0]  second_mask;
  logic         first_step_ends;
  logic         second_step_ends;
  logic [15:0]  first_wrap;
  logic [15:0]  second_wrap;
  logic [14:0]  first_keep;
  logic [14:0]  second_keep;
  logic [15:0]  first_send;
  logic [15:0]  second_send;

  assign first_position  = pair.first.address[5:2];
  assign second_position = pair.second.address[5:2];

  // Word j of the line takes word j mod 8 of a rotated record, inside the record's mask
  assign first_mask  = rotate_mask(below(pair.first.words), first_position);
  assign second_mask = rotate_mask(below(pair.second.words), second_position);

  // Words below the step's first position belong to the next line
  assign first_step_ends  = joined ? pair.both_end : pair.first_ends;
  assign second_step_ends = joined ? pair.both_end : pair.second_ends;
  assign first_wrap       = below(first_position);
  assign second_wrap      = joined ? below(first_position) : below(second_position);

  // Keep what stays in the buffer, send what completes a line
  // A kept word is never the last of its line
  assign first_keep  = first_go ? 15'(first_mask & (first_step_ends ? first_wrap : 16'hffff)) : 15'h0;
  assign second_keep = second_go ? 15'(second_mask & (second_step_ends ? second_wrap : 16'hffff)) : 15'h0;
  assign first_send  = first_go ? (first_mask & ~first_wrap) : 16'h0;
  assign second_send = second_go ? (second_mask & ~second_wrap) : 16'h0;

  // Count the next line address ahead of the step, off its select path
  logic [39:6] first_after;
  logic [39:6] second_after;

  assign first_after  = pair.first.address[39:6] + 34'd1;
  assign second_after = pair.second.address[39:6] + 34'd1;

  // Per-stream lines

  for (genvar s = 0; s < STREAMS; s++) begin : g_line
    logic        first_here;
    logic        second_here;
    logic        taken;
    logic        flushed;
    logic        ends;
    logic [39:6] start_address;
    logic [39:6] after_address;
    logic        start_save;
    logic [15:0] current;
    logic [15:0] keep_next;
    logic [15:0] mask_here;
    logic [15:0] wrap_here;

    assign first_here  = first_go & (first_stream == s);
    assign second_here = second_go & (second_stream == s);
    assign taken       = first_here | second_here;
    assign flushed     = flush_go & (flush_stream == s);
    assign ends        = first_here ? first_step_ends : second_step_ends;
    assign wrap_here   = first_here ? first_wrap : second_wrap;

    assign mask_here = (first_here ? first_mask : 16'h0) | (second_here ? second_mask : 16'h0);
    assign current   = mask_here & ~wrap_here;
    assign keep_next = mask_here & wrap_here;

    always_comb begin
      if (open[s]) begin
        start_address = open_address[s];
        after_address = open_address[s] + 34'd1;
        start_save    = open_save[s];
      end else if (want_first && first_stream == s) begin
        start_address = pair.first.address[39:6];
        after_address = first_after;
        start_save    = pair.first.save;
      end else begin
        start_address = pair.second.address[39:6];
        after_address = second_after;
        start_save    = pair.second.save;
      end
    end

    // Line state
    always_ff @(posedge clk) begin
      if (reset) begin
        open[s]          <= 1'b0;
        open_address[s]  <= '0;
        open_save[s]     <= 1'b0;
        buffer_strobe[s] <= '0;
        idle_count[s]    <= '0;
      end else begin
        if (flushed) begin
          open[s]          <= 1'b0;
          buffer_strobe[s] <= '0;
        end else if (taken && ends) begin
          open[s]          <= keep_next != 16'h0;
          open_address[s]  <= after_address;
          open_save[s]     <= start_save;
          buffer_strobe[s] <= keep_next;
        end else if (taken) begin
          open[s]          <= 1'b1;
          open_address[s]  <= start_address;
          open_save[s]     <= start_save;
          buffer_strobe[s] <= buffer_strobe[s] | current;
        end
        if (taken) begin
          idle_count[s] <= '0;
        end else if (idle_count[s] != IDLE_LIMIT) begin
          idle_count[s] <= idle_count[s] + 5'd1;
        end
      end
    end

    // Load only the words that a record writes; the strobes tell which words hold data
    for (genvar j = 0; j < 15; j++) begin : g_word
      logic        from_first;
      logic        from_second;
      logic        gated_clk;
      logic [31:0] word_q;

      assign from_first  = first_keep[j] & (first_stream == s);
      assign from_second = second_keep[j] & (second_stream == s);

      sou_clock_gate u_gate (
        .clk         (clk),
        .enable      (from_first | from_second),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word_q <= from_first ? first_data[32*(j%8) +: 32] : second_data[32*(j%8) +: 32];
      end

      assign buffer_data[s][32*j +: 32] = word_q;
    end

    // A line never stays open with its last word written
    assign buffer_data[s][511:480] = 32'b0;
  end

  // Count the records of each stream past R0 that the packer has not taken
  // The takes are subtracted a cycle late, to keep the count off the step's
  // path, so the count stays high for one cycle after the last take.
  localparam int HELD_W = $clog2(2 * QUEUE_DEPTH + 5);

  logic              taken_first_q [STREAMS];
  logic              taken_second_q [STREAMS];
  logic [HELD_W-1:0] held_count [STREAMS];
  logic [3:0]        records_held;

  for (genvar s = 0; s < STREAMS; s++) begin : g_held
    logic [1:0] entering;

    assign entering = {1'b0, stage1_record[0].valid & (stage1_record[0].stream == s)}
                    + {1'b0, stage1_record[1].valid & (stage1_record[1].stream == s)};

    always_ff @(posedge clk) begin
      if (reset) begin
        taken_first_q[s]  <= 1'b0;
        taken_second_q[s] <= 1'b0;
        held_count[s]     <= '0;
      end else begin
        taken_first_q[s]  <= first_go & (first_stream == s);
        taken_second_q[s] <= second_go & (second_stream == s);
        held_count[s]     <= held_count[s] + HELD_W'(entering)
                           - HELD_W'(taken_first_q[s]) - HELD_W'(taken_second_q[s]);
      end
    end

    assign records_held[s] = (entering != 2'd0) | (held_count[s] != '0);
  end

  // Register the flush requests, which come from far across the block
  // A stall's request counts only the reads up to R0, so it is held back here
  // until the packer has taken every record of the stream. An earlier flush
  // would send that record as a second partial line of the same address.
  // The idle flush is held back in the same way while a record of the stream
  // is in its commit queue, in the read stages or not yet taken, however long
  // the reads of other streams delay it.
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_all_q     <= 1'b0;
      flush_request_q <= '0;
      idle_hold_q     <= '0;
    end else begin
      flush_all_q     <= flush_all;
      flush_request_q <= flush_request & ~records_held;
      idle_hold_q     <= records_queued | records_held;
    end
  end

  // Lines sent by the step

  // Output A carries the flush or the line of the step's first stream, B the second stream's
  logic  out_a_valid;
  logic  out_b_valid;
  logic  second_on_a;
  logic [1:0] out_a_stream;
  line_t out_a;
  line_t out_b;

  assign second_on_a  = second_go & (joined | !first_go);
  assign out_a_stream = flush_go ? flush_stream : (first_go ? first_stream : second_stream);
  assign out_a_valid  = flush_go | (first_go & first_step_ends) | (second_on_a & second_step_ends);
  assign out_b_valid  = second_go & first_go & !joined & pair.second_ends;

  logic [15:0] out_a_buffered;
  logic [15:0] out_a_second;
  logic [15:0] out_b_buffered;

  assign out_a_buffered = buffer_strobe[out_a_stream];
  assign out_a_second   = second_on_a ? second_send : 16'h0;
  assign out_b_buffered = buffer_strobe[second_stream];

  // Take each word from the buffer, the first record or the second, as the strobes show
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      out_a.data[32*j +: 32] = (out_a_buffered[j] ? buffer_data[out_a_stream][32*j +: 32] : 32'b0)
                             | (first_send[j] ? first_data[32*(j%8) +: 32] : 32'b0)
                             | (out_a_second[j] ? second_data[32*(j%8) +: 32] : 32'b0);
      out_b.data[32*j +: 32] = (out_b_buffered[j] ? buffer_data[second_stream][32*j +: 32] : 32'b0)
                             | (second_send[j] ? second_data[32*(j%8) +: 32] : 32'b0);
    end
  end

  always_comb begin
    out_a.strobe  = out_a_buffered | first_send | out_a_second;
    if (open[out_a_stream] || flush_go) begin
      out_a.address = open_address[out_a_stream];
      out_a.id      = open_save[out_a_stream] ? SAVE_ID : {1'b0, out_a_stream};
    end else if (first_go) begin
      out_a.address = pair.first.address[39:6];
      out_a.id      = pair.first.save ? SAVE_ID : {1'b0, first_stream};
    end else begin
      out_a.address = pair.second.address[39:6];
      out_a.id      = pair.second.save ? SAVE_ID : {1'b0, second_stream};
    end
  end

  always_comb begin
    out_b.strobe = out_b_buffered | second_send;
    if (open[second_stream]) begin
      out_b.address = open_address[second_stream];
      out_b.id      = open_save[second_stream] ? SAVE_ID : {1'b0, second_stream};
    end else begin
      out_b.address = pair.second.address[39:6];
      out_b.id      = pair.second.save ? SAVE_ID : {1'b0, second_stream};
    end
  end

  // Line FIFO, two entries, up to two writes per cycle

  line_t fifo_entry [2];
  logic  fifo_read;
  logic  fifo_write;

  for (genvar e = 0; e < 2; e++) begin : g_fifo
    logic  take_a;
    logic  take_b;
    logic  gated_clk;
    line_t entry_q;

    assign take_a = out_a_valid & (fifo_write == e[0]);
    assign take_b = out_b_valid & ((out_a_valid & (fifo_write != e[0])) | (!out_a_valid & (fifo_write == e[0])));

    sou_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_a | take_b),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= take_a ? out_a : out_b;
    end

    assign fifo_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_read  <= 1'b0;
      fifo_write <= 1'b0;
      fifo_count <= '0;
    end else begin
      fifo_read  <= fifo_read ^ fifo_pop;
      fifo_write <= fifo_write ^ (out_a_valid ^ out_b_valid);
      fifo_count <= fifo_count - {1'b0, fifo_pop} + {1'b0, out_a_valid} + {1'b0, out_b_valid};
    end
  end

  assign line_valid = fifo_count != 2'd0;
  assign line_id    = {1'b0, fifo_entry[fifo_read].id};
  assign line_addr  = fifo_entry[fifo_read].address;
  assign line_data  = fifo_entry[fifo_read].data;
  assign line_strb  = expand_strobes(fifo_entry[fifo_read].strobe);

  // Pair queue

  logic                 first_done;
  logic                 second_done;
  logic                 pair_done;
  logic                 push;
  logic                 pop;
  logic [COUNT_W-1:0]   queue_count_next;

  assign first_done  = !first_pending | first_go;
  assign second_done = !second_pending | second_go;
  assign pair_done   = first_done & second_done;
  assign pop         = from_queue & pair_done;
  assign push        = stage2_valid & (from_queue | !pair_done);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic         gated_clk;
    pair_t        pair_q;
    logic [255:0] first_q;
    logic [255:0] second_q;

    sou_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (queue_tail == POINTER_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      pair_q   <= stage2_pair;
      first_q  <= stage2_data[0];
      second_q <= stage2_data[1];
    end

    assign queue_pair[e]        = pair_q;
    assign queue_first_data[e]  = first_q;
    assign queue_second_data[e] = second_q;
  end

  assign queue_count_next = queue_count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head      <= '0;
      queue_tail      <= '0;
      queue_count     <= '0;
      head_first_done <= 1'b0;
      head_pair_q     <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        queue_tail <= (queue_tail == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= after_head;
      end
      if ((!from_queue && push) || (pop && queue_count == COUNT_W'(1))) begin
        head_pair_q <= stage2_pair;
      end else if (pop) begin
        head_pair_q <= after_head_pair;
      end
      // The pair at the head keeps track of a first record already packed
      if (from_queue) begin
        head_first_done <= !pop & (head_first_done | first_go);
      end else begin
        head_first_done <= first_go;
      end
    end
  end

  // Credit and idle

  // Room for every pair read or still to be read, with the scheduler's fixed pairs counted in
  logic               read_credit_q;
  logic               idle_q;
  logic               stage1_next_valid;
  logic [FLIGHT_W-1:0] in_flight;
  logic               any_open;

  assign stage1_next_valid = (read_issue[0].valid & (read_issue[0].bytes != 6'd0))
                           | (read_issue[1].valid & (read_issue[1].bytes != 6'd0));
  assign in_flight = FLIGHT_W'(queue_count_next)
                   + FLIGHT_W'(stage1_next_valid)
                   + FLIGHT_W'(stage1_record[0].valid | stage1_record[1].valid)
                   + AHEAD_COUNT;

  always_comb begin
    any_open = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      any_open = any_open | open[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_credit_q <= 1'b0;
      idle_q        <= 1'b0;
    end else begin
      read_credit_q <= in_flight <= FLIGHT_W'(QUEUE_DEPTH);
      idle_q        <= !stage1_record[0].valid & !stage1_record[1].valid & !stage2_valid
                     & (queue_count == '0) & !any_open & (fifo_count == 2'd0)
                     & !read_issue[0].valid & !read_issue[1].valid;
    end
  end

  assign read_credit = read_credit_q;
  assign idle        = idle_q;

  // Checks

  assert property (@(posedge clk) disable iff (reset) push |-> (queue_count != DEPTH_COUNT) || pop)
    else $error("read path pair queue overflow");

  for (genvar s = 0; s < STREAMS; s++) begin : g_check
    assert property (@(posedge clk) disable iff (reset) !buffer_strobe[s][15])
      else $error("read path line buffer holds its last word");
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_held_check
    assert property (@(posedge clk) disable iff (reset)
                     held_count[s] >= HELD_W'(taken_first_q[s]) + HELD_W'(taken_second_q[s]))
      else $error("read path takes more records of a stream than it holds");
  end

  assert property (@(posedge clk) disable iff (reset) fifo_count <= 2'd2)
    else $error("read path line FIFO overflow");

  assert property (@(posedge clk) disable iff (reset)
                   read_issue[0].valid |-> read_issue[0].bytes <= 6'd32)
    else $error("read record longer than 32 bytes");

  assert property (@(posedge clk) disable iff (reset)
                   read_issue[1].valid |-> read_issue[1].bytes <= 6'd32)
    else $error("read record longer than 32 bytes");

endmodule
