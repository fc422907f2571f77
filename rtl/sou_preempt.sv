// Save and resume sequencer

module sou_preempt
  import sou_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // sideband
  input  logic            pre_req_valid,
  output logic            pre_req_ready,
  input  logic            pre_req_op,
  // Bits 11:0 of the base are ignored, the save area being 4 KB aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]     pre_req_base,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            pre_done_valid,
  input  logic            pre_done_ready,
  output logic            pre_done_error,

  // ports
  input  logic [7:0]      prod_valid,
  output logic            hold,
  output logic            ports_closed,
  output logic            flush_all,

  // drain
  input  logic            ports_empty,
  input  logic            arbiter_idle,
  input  logic            commit_idle,
  input  logic            read_path_idle,
  input  logic            writes_idle,

  // commit walk, state and save reads
  output logic            walk_enable,
  output logic [1:0]      walk_stream,
  output logic [7:0]      walk_slot,
  input  entry_flags_t    walk_flags0,
  input  entry_flags_t    walk_flags1,
  input  stream_state_t   state_out [STREAMS],
  output logic            state_load,
  output logic [1:0]      state_load_stream,
  output stream_state_t   state_load_value,
  output logic            save_read_valid,
  input  logic            save_read_ready,
  output logic [1:0]      save_read_stream,
  output logic [7:0]      save_read_slot,
  output logic [39:0]     save_read_address,

  // tables
  output logic            table_req,
  output logic            table_write,
  output logic            table_select,
  output logic [7:0]      table_index,
  output logic [63:0]     table_wdata,
  input  logic            table_ack,
  input  logic [63:0]     table_rdata,

  // memory
  output logic            save_line_valid,
  input  logic            save_line_ready,
  output logic [39:6]     save_line_addr,
  output logic [511:0]    save_line_data,
  output logic            rd_req_valid,
  input  logic            rd_req_ready,
  output logic [39:6]     rd_req_addr,
  output logic [4:0]      rd_req_beats,
  input  logic            rd_data_valid,
  output logic            rd_data_ready,
  input  logic [511:0]    rd_data,
  input  logic            rd_data_last,
  input  logic            rd_data_error,
  input  logic            write_error,
  input  logic            read_error,

  // window rebuild through the arbiter
  output logic            resume_valid,
  input  logic            resume_ready,
  output logic [1:0]      resume_stream,
  output logic [7:0]      resume_slot,
  output entry_flags_t    resume_flags0,
  output entry_flags_t    resume_flags1,
  output logic [511:0]    resume_data,

  // clear
  input  logic            clearing,
  output logic            clear_start,
  output logic            clear_all,
  output logic            state_reset,

  output logic            busy
);

  localparam int GROUPS = (WINDOW_DEPTH + 31) / 32;
  localparam int LAST_GROUP_LINES = (WINDOW_DEPTH - 32 * (GROUPS - 1)) / 2;
  localparam logic [2:0] LAST_GROUP = 3'(GROUPS - 1);
  localparam logic [8:0] DEPTH = 9'(WINDOW_DEPTH);
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  // Save area offsets
  localparam logic [15:0] AREA_FLAGS = 16'h0100;
  localparam logic [15:0] AREA_OFFSETS = 16'h0900;
  localparam logic [15:0] AREA_DATA = 16'h1000;
  localparam logic [15:0] AREA_COUNTERS = 16'h9000;

  typedef enum logic [4:0] {
    IDLE,
    HOLD,
    DRAIN,
    WRITEBACK,
    STATE_LINE,
    FLAGS_WALK,
    LINE_SEND,
    TABLE_READ,
    DATA_READ,
    SAVE_FINISH,
    CLEAR,
    CLEAR_WAIT,
    DISCARD,
    LOAD_BEAT,
    LOAD_STATE,
    LOAD_FLAGS,
    LOAD_DATA,
    LOAD_TABLE,
    LOAD_FINISH,
    DONE
  } state_t;

  // Position in the image, in the order the lines are read back
  typedef enum logic [2:0] {
    PART_STATE,
    PART_WINDOW,
    PART_OFFSETS,
    PART_COUNTERS,
    PART_END
  } part_t;

  typedef struct packed {
    part_t      part;
    logic [1:0] stream;
    logic [2:0] group;
    logic [4:0] line;
  } position_t;

  // Count the lines of a 32-slot group, the flags line and one line per two slots
  function automatic logic [4:0] group_lines(input logic [2:0] group);
    return (group == LAST_GROUP) ? 5'(LAST_GROUP_LINES) : 5'd16;
  endfunction

  function automatic position_t next_position(input position_t position);
    position_t result;
    result = position;
    case (position.part)
      PART_STATE: begin
        if (position.stream == 2'd3) begin
          result = '{part: PART_WINDOW, stream: 2'd0, group: 3'd0, line: 5'd0};
        end else begin
          result.stream = position.stream + 2'd1;
        end
      end
      PART_WINDOW: begin
        if (position.line != group_lines(position.group)) begin
          result.line = position.line + 5'd1;
        end else if (position.group != LAST_GROUP) begin
          result.group = position.group + 3'd1;
          result.line  = 5'd0;
        end else if (position.stream != 2'd3) begin
          result.stream = position.stream + 2'd1;
          result.group  = 3'd0;
          result.line   = 5'd0;
        end else begin
          result = '{part: PART_OFFSETS, stream: 2'd0, group: 3'd0, line: 5'd0};
        end
      end
      PART_OFFSETS: begin
        if (position.line == 5'd15) begin
          result = '{part: PART_COUNTERS, stream: 2'd0, group: 3'd0, line: 5'd0};
        end else begin
          result.line = position.line + 5'd1;
        end
      end
      PART_COUNTERS: begin
        if (position.line == 5'd15) begin
          result = '{part: PART_END, stream: 2'd0, group: 3'd0, line: 5'd0};
        end else begin
          result.line = position.line + 5'd1;
        end
      end
      default: begin
        result = position;
      end
    endcase
    return result;
  endfunction

  function automatic logic [15:0] position_offset(input position_t position);
    logic [15:0] offset;
    case (position.part)
      PART_STATE: begin
        offset = {8'b0, position.stream, 6'b0};
      end
      PART_WINDOW: begin
        if (position.line == 5'd0) begin
          offset = AREA_FLAGS + {5'b0, position.stream, position.group, 6'b0};
        end else begin
          offset = AREA_DATA + {1'b0, position.stream, position.group, 4'(position.line - 5'd1), 6'b0};
        end
      end
      PART_OFFSETS: begin
        offset = AREA_OFFSETS + {5'b0, position.line, 6'b0};
      end
      default: begin
        offset = AREA_COUNTERS + {5'b0, position.line, 6'b0};
      end
    endcase
    return offset;
  endfunction

  // Line number of a save area offset, which is always line aligned
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [33:0] area_line(input logic [39:12] area, input logic [15:0] offset);
    return {area, 6'b0} + {24'b0, offset[15:6]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Entry flags as 16 bits of the image
  function automatic logic [15:0] flags_image(input entry_flags_t flags);
    return {6'b0, flags.context_id, flags.size, flags.valid};
  endfunction

  function automatic entry_flags_t flags_from_image(input logic [9:0] bits);
    entry_flags_t flags;
    flags.valid      = bits[0];
    flags.size       = bits[4:1];
    flags.context_id = bits[9:5];
    return flags;
  endfunction

  // State

  state_t       state;
  state_t       after_send;
  logic         operation;
  logic [39:12] area;
  logic         error_q;
  logic         hold_q;
  logic         ready_q;
  logic         valid_seen_q;
  logic [1:0]   hold_age;
  logic [2:0]   quiet_count;
  logic [1:0]   stream;
  logic [2:0]   group;
  logic [4:0]   step;
  logic [8:0]   word;
  logic         counters;
  logic [8:0]   slot;
  logic         sending;
  logic         table_req_q;
  logic [39:6]  line_address_q;
  logic [39:0]  data_address;
  position_t    issue_position;
  position_t    use_position;

  logic [511:0] line_q;
  logic [319:0] flags_q;

  logic         quiet;
  logic         drained;
  logic         image_written;
  logic         any_valid;
  logic [39:0]  area_base;
  logic [8:0]   walk_position;
  logic         walk_in_window;
  logic [7:0]   table_word;

  assign area_base = {area, 12'b0};
  assign any_valid = |prod_valid;
  assign drained   = ports_empty & arbiter_idle & commit_idle & read_path_idle & writes_idle;

  // The loops are frozen after the drain and report the walk, so the save's last reads are
  // followed through the read path alone; nothing else can hold them back once ports are closed
  assign image_written = ports_empty & arbiter_idle & read_path_idle & writes_idle;
  assign quiet     = quiet_count == QUIET_CYCLES;

  // Errors count only for the image's own writes and reads
  logic save_phase;
  logic load_phase;

  assign save_phase = (state == WRITEBACK) | (state == STATE_LINE) | (state == FLAGS_WALK)
                    | (state == LINE_SEND) | (state == TABLE_READ) | (state == DATA_READ)
                    | (state == SAVE_FINISH);
  assign load_phase = (state == LOAD_BEAT) | (state == LOAD_STATE) | (state == LOAD_FLAGS)
                    | (state == LOAD_DATA) | (state == LOAD_TABLE) | (state == LOAD_FINISH);

  // Load a whole line, or shift 32 or 64 bits in at the top

  logic         line_load;
  logic [511:0] line_value;
  logic         line_shift32;
  logic [31:0]  line_in32;
  logic         line_shift64;
  logic [63:0]  line_in64;
  logic         line_clk;
  logic [511:0] state_line;

  // Stream state line of the stream being saved
  always_comb begin
    state_line          = '0;
    state_line[15:0]    = state_out[stream].head_seq;
    state_line[31:16]   = state_out[stream].read_seq;
    state_line[39:32]   = state_out[stream].head_slot;
    state_line[47:40]   = state_out[stream].read_slot;
    state_line[52:48]   = state_out[stream].context_id;
    state_line[64]      = state_out[stream].stalled;
    state_line[127:96]  = state_out[stream].committed;
    state_line[159:128] = state_out[stream].pending;
    state_line[191:160] = state_out[stream].written;
    state_line[223:192] = state_out[stream].generated;
  end

  sou_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load | line_shift32 | line_shift64),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (line_load) begin
      line_q <= line_value;
    end else if (line_shift64) begin
      line_q <= {line_in64, line_q[511:64]};
    end else begin
      line_q <= {line_in32, line_q[511:32]};
    end
  end

  // Sequencer

  assign walk_position  = {1'b0, group, 5'b0} + {3'b0, step - 5'd1, 1'b0};
  assign walk_in_window = walk_position < DEPTH;
  assign table_word     = word[7:0];

  always_comb begin
    line_load    = 1'b0;
    line_value   = state_line;
    line_shift32 = 1'b0;
    line_in32    = '0;
    line_shift64 = 1'b0;
    line_in64    = '0;
    case (state)
      STATE_LINE: begin
        line_load = !sending;
      end
      FLAGS_WALK: begin
        line_shift32 = step != 5'd0;
        line_in32    = walk_in_window ? {flags_image(walk_flags1), flags_image(walk_flags0)} : 32'b0;
      end
      TABLE_READ: begin
        line_shift32 = table_ack & counters;
        line_in32    = table_rdata[31:0];
        line_shift64 = table_ack & !counters;
        line_in64    = table_rdata;
      end
      LOAD_BEAT: begin
        line_load  = rd_data_valid & (use_position.part != PART_END);
        line_value = rd_data;
      end
      LOAD_TABLE: begin
        line_shift32 = table_ack & counters;
        line_shift64 = table_ack & !counters;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      after_send     <= IDLE;
      operation      <= 1'b0;
      area           <= '0;
      error_q        <= 1'b0;
      hold_q         <= 1'b0;
      ready_q        <= 1'b0;
      valid_seen_q   <= 1'b1;
      hold_age       <= '0;
      quiet_count    <= '0;
      stream         <= '0;
      group          <= '0;
      step           <= '0;
      word           <= '0;
      counters       <= 1'b0;
      slot           <= '0;
      sending        <= 1'b0;
      table_req_q    <= 1'b0;
      line_address_q <= '0;
      data_address   <= '0;
      use_position   <= '0;
      flags_q        <= '0;
    end else begin
      valid_seen_q <= any_valid;
      ready_q      <= (state == IDLE) & !clearing & !(pre_req_valid & ready_q);
      quiet_count  <= '0;
      if (table_ack) begin
        table_req_q <= 1'b0;
      end
      if (sending && save_line_ready) begin
        sending <= 1'b0;
      end
      if (save_phase) begin
        error_q <= error_q | write_error;
      end
      if (load_phase) begin
        error_q <= error_q | read_error;
      end

      case (state)
        IDLE: begin
          if (pre_req_valid && ready_q) begin
            state     <= HOLD;
            hold_q    <= 1'b1;
            operation <= pre_req_op;
            area      <= pre_req_base[39:12];
            error_q   <= 1'b0;
            hold_age  <= '0;
          end
        end

        // Accept until every port is seen without a write after hold has been out a cycle
        HOLD: begin
          if (hold_age != 2'd3) begin
            hold_age <= hold_age + 2'd1;
          end
          if (hold_age >= 2'd2 && !valid_seen_q) begin
            state <= DRAIN;
          end
        end

        // Wait until everything has been quiet for several cycles in a row
        DRAIN: begin
          if (drained) begin
            quiet_count <= quiet ? quiet_count : quiet_count + 3'd1;
          end
          if (drained && quiet) begin
            state  <= operation ? DISCARD : WRITEBACK;
            stream <= '0;
            step   <= '0;
          end
        end

        // Write each stream's current context back to the tables
        WRITEBACK: begin
          if (!table_req_q) begin
            table_req_q <= 1'b1;
          end else if (table_ack) begin
            if (step == 5'd2) begin
              step   <= '0;
              stream <= stream + 2'd1;
              if (stream == 2'd3) begin
                state <= STATE_LINE;
              end
            end else begin
              step <= step + 5'd1;
            end
          end
        end

        STATE_LINE: begin
          if (!sending) begin
            sending        <= 1'b1;
            line_address_q <= area_line(area, {8'b0, stream, 6'b0});
          end else if (save_line_ready) begin
            stream <= stream + 2'd1;
            if (stream == 2'd3) begin
              state <= FLAGS_WALK;
              group <= '0;
              step  <= '0;
            end
          end
        end

        // Walk two slots per cycle, the flags coming back a cycle later
        FLAGS_WALK: begin
          step <= step + 5'd1;
          if (step == 5'd16) begin
            step           <= '0;
            sending        <= 1'b1;
            line_address_q <= area_line(area, AREA_FLAGS + {5'b0, stream, group, 6'b0});
            state          <= LINE_SEND;
            if (group == LAST_GROUP) begin
              group      <= '0;
              stream     <= stream + 2'd1;
              after_send <= (stream == 2'd3) ? TABLE_READ : FLAGS_WALK;
            end else begin
              group      <= group + 3'd1;
              after_send <= FLAGS_WALK;
            end
            if (group == LAST_GROUP && stream == 2'd3) begin
              word     <= '0;
              counters <= 1'b0;
            end
          end
        end

        LINE_SEND: begin
          if (save_line_ready) begin
            state <= after_send;
          end
        end

        // Read table words into the line, eight or sixteen to a line
        TABLE_READ: begin
          if (!table_req_q && !table_ack) begin
            table_req_q <= 1'b1;
          end else if (table_ack) begin
            word <= word + 9'd1;
            if (counters ? (word[3:0] == 4'hf) : (word[2:0] == 3'h7)) begin
              sending <= 1'b1;
              state   <= LINE_SEND;
              if (counters) begin
                line_address_q <= area_line(area, AREA_COUNTERS + {6'b0, word[7:4], 6'b0});
              end else begin
                line_address_q <= area_line(area, AREA_OFFSETS + {6'b0, word[6:3], 6'b0});
              end
              after_send <= TABLE_READ;
              if (counters && word == 9'd255) begin
                after_send   <= DATA_READ;
                stream       <= '0;
                slot         <= '0;
                data_address <= area_base + {24'b0, AREA_DATA};
              end
              if (!counters && word == 9'd127) begin
                word     <= '0;
                counters <= 1'b1;
              end
            end
          end
        end

        // Window data goes through the read schedule, two slots per request
        DATA_READ: begin
          if (save_read_ready) begin
            data_address <= data_address + 40'd64;
            if (slot + 9'd2 >= DEPTH) begin
              slot         <= '0;
              stream       <= stream + 2'd1;
              data_address <= area_base + {24'b0, AREA_DATA + {1'b0, stream + 2'd1, 13'b0}};
              if (stream == 2'd3) begin
                state <= SAVE_FINISH;
              end
            end else begin
              slot <= slot + 9'd2;
            end
          end
        end

        SAVE_FINISH: begin
          if (image_written) begin
            quiet_count <= quiet ? quiet_count : quiet_count + 3'd1;
          end
          if (image_written && quiet) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state <= CLEAR_WAIT;
        end

        CLEAR_WAIT: begin
          if (!clearing) begin
            state  <= DONE;
            hold_q <= 1'b0;
          end
        end

        DISCARD: begin
          state        <= LOAD_BEAT;
          use_position <= '0;
        end

        // Take the next line of the image and act on it
        LOAD_BEAT: begin
          if (use_position.part == PART_END) begin
            state <= LOAD_FINISH;
          end else if (rd_data_valid) begin
            case (use_position.part)
              PART_STATE: begin
                state <= LOAD_STATE;
              end
              PART_WINDOW: begin
                state <= (use_position.line == 5'd0) ? LOAD_FLAGS : LOAD_DATA;
              end
              default: begin
                state    <= LOAD_TABLE;
                step     <= '0;
                counters <= use_position.part == PART_COUNTERS;
              end
            endcase
          end
        end

        LOAD_STATE: begin
          use_position <= next_position(use_position);
          state        <= LOAD_BEAT;
        end

        LOAD_FLAGS: begin
          for (int i = 0; i < 32; i++) begin
            flags_q[10*i +: 10] <= line_q[16*i +: 10];
          end
          use_position <= next_position(use_position);
          state        <= LOAD_BEAT;
        end

        LOAD_DATA: begin
          if (resume_ready) begin
            flags_q      <= {20'b0, flags_q[319:20]};
            use_position <= next_position(use_position);
            state        <= LOAD_BEAT;
          end
        end

        LOAD_TABLE: begin
          if (!table_req_q && !table_ack) begin
            table_req_q <= 1'b1;
          end else if (table_ack) begin
            step <= step + 5'd1;
            if (counters ? (step == 5'd15) : (step == 5'd7)) begin
              use_position <= next_position(use_position);
              state        <= LOAD_BEAT;
            end
          end
        end

        // Let the last window writes land before the loops run again
        LOAD_FINISH: begin
          if (arbiter_idle) begin
            quiet_count <= quiet ? quiet_count : quiet_count + 3'd1;
          end
          if (arbiter_idle && quiet) begin
            state  <= DONE;
            hold_q <= 1'b0;
          end
        end

        DONE: begin
          if (pre_done_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Resume reads run ahead of their use, one line per request

  logic reading;

  assign reading = (state == LOAD_BEAT) | (state == LOAD_STATE) | (state == LOAD_FLAGS)
                 | (state == LOAD_DATA) | (state == LOAD_TABLE);

  position_t   issue_next;
  logic [39:6] read_address_q;

  assign issue_next = next_position(issue_position);

  // The address of the next request is ready in a register before it is asked for
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_position <= '0;
      read_address_q <= '0;
    end else if (state == DISCARD) begin
      issue_position <= '0;
      read_address_q <= area_line(area, 16'h0000);
    end else if (rd_req_valid && rd_req_ready) begin
      issue_position <= issue_next;
      read_address_q <= area_line(area, position_offset(issue_next));
    end
  end

  assign rd_req_valid = reading & (issue_position.part != PART_END);
  assign rd_req_addr  = read_address_q;
  assign rd_req_beats = 5'd1;

  // Outputs

  // Sideband
  assign pre_req_ready  = ready_q;
  assign pre_done_valid = state == DONE;
  assign pre_done_error = (state == DONE) & error_q;
  assign busy           = state != IDLE;

  // Ports
  assign hold         = hold_q;
  assign ports_closed = (state != IDLE) & (state != HOLD) & (state != DONE);
  assign flush_all    = state == DRAIN;

  // Freeze the loops from the end of the drain until the unit is released
  assign walk_enable = (state != IDLE) & (state != HOLD) & (state != DRAIN) & (state != DONE);
  assign walk_stream = stream;
  assign walk_slot   = {group, 5'b0} + {2'b0, step, 1'b0};

  // Commit state load
  assign state_load        = state == LOAD_STATE;
  assign state_load_stream = use_position.stream;

  always_comb begin
    state_load_value.head_seq   = line_q[15:0];
    state_load_value.read_seq   = line_q[31:16];
    state_load_value.head_slot  = line_q[39:32];
    state_load_value.read_slot  = line_q[47:40];
    state_load_value.context_id = line_q[52:48];
    state_load_value.stalled    = line_q[64];
    state_load_value.committed  = line_q[127:96];
    state_load_value.pending    = line_q[159:128];
    state_load_value.written    = line_q[191:160];
    state_load_value.generated  = line_q[223:192];
  end

  // Save reads
  assign save_read_valid   = state == DATA_READ;
  assign save_read_stream  = stream;
  assign save_read_slot    = slot[7:0];
  assign save_read_address = data_address;

  // Table accesses
  always_comb begin
    table_write  = 1'b1;
    table_select = counters;
    table_index  = table_word;
    table_wdata  = counters ? {32'b0, line_q[31:0]} : line_q[63:0];
    case (state)
      WRITEBACK: begin
        table_select = step != 5'd0;
        if (step == 5'd0) begin
          table_index = {1'b0, state_out[stream].context_id, stream};
          table_wdata = {state_out[stream].pending, state_out[stream].committed};
        end else begin
          table_index = {state_out[stream].context_id, stream, step == 5'd2};
          table_wdata = {32'b0, step == 5'd2 ? state_out[stream].generated : state_out[stream].written};
        end
      end
      TABLE_READ: begin
        table_write = 1'b0;
      end
      LOAD_TABLE: begin
        table_index = counters ? {use_position.line[3:0], step[3:0]} : {use_position.line[4:0], step[2:0]};
      end
      default: begin
      end
    endcase
  end

  assign table_req = table_req_q;

  // Lines and resume writes
  assign save_line_valid = sending;
  assign save_line_addr  = line_address_q;
  assign save_line_data  = line_q;
  assign rd_data_ready   = (state == LOAD_BEAT) & (use_position.part != PART_END);
  assign resume_valid    = state == LOAD_DATA;
  assign resume_stream   = use_position.stream;
  assign resume_slot     = {use_position.group, 5'b0} + {2'b0, use_position.line - 5'd1, 1'b0};
  assign resume_flags0   = flags_from_image(flags_q[9:0]);
  assign resume_flags1   = flags_from_image(flags_q[19:10]);
  assign resume_data     = line_q;

  // Clear after a save, and drop the running job before a resume
  assign clear_start = state == CLEAR;
  assign clear_all   = (state == CLEAR) | (state == DISCARD);
  assign state_reset = (state == CLEAR) | (state == DISCARD);

  // Checks

  assert property (@(posedge clk) disable iff (reset) rd_data_ready & rd_data_valid |-> rd_data_last)
    else $error("resume read returned more than one beat");

  assert property (@(posedge clk) disable iff (reset) rd_data_ready & rd_data_valid & rd_data_error |-> error_q | read_error)
    else $error("resume read error not recorded");

endmodule
