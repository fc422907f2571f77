// Offset and counter tables

module sou_tables
  import sou_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            clear_start,
  output logic            clearing,

  // context swap
  input  logic            swap_req,
  input  logic [1:0]      swap_stream,
  input  logic [4:0]      swap_old_context,
  input  context_values_t swap_old,
  input  logic [4:0]      swap_new_context,
  output logic            swap_ack,
  output context_values_t swap_new,

  // register reads
  input  logic            host_req,
  input  logic            host_table,
  input  logic [7:0]      host_index,
  output logic            host_ack,
  output logic [63:0]     host_data,
  output logic            host_error,

  // preemption access
  input  logic            pre_req,
  input  logic            pre_write,
  input  logic            pre_table,
  input  logic [7:0]      pre_index,
  input  logic [63:0]     pre_wdata,
  output logic            pre_ack,
  output logic [63:0]     pre_rdata
);

  localparam logic [8:0] CLEAR_LAST = 9'd383;
  localparam logic [8:0] OFFSET_WORDS = 9'd128;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SWAP,
    HOST,
    PREEMPT
  } state_t;

  state_t      state;
  logic [8:0]  clear_index;
  logic        clear_pending;
  logic [1:0]  step;
  logic [63:0] read_data_q;
  context_values_t swap_new_q;
  logic        swap_ack_q;
  logic        host_ack_q;
  logic        pre_ack_q;

  logic        offset_ce;
  logic        offset_we;
  logic [6:0]  offset_addr;
  logic [63:0] offset_wdata;
  logic [63:0] offset_rdata;
  logic        counter_ce;
  logic        counter_we;
  logic [7:0]  counter_addr;
  logic [31:0] counter_wdata;
  logic [31:0] counter_rdata;

  logic [6:0]  swap_old_word;
  logic [6:0]  swap_new_word;
  logic        access_table;
  logic [7:0]  access_index;

  assign swap_old_word = {swap_old_context, swap_stream};
  assign swap_new_word = {swap_new_context, swap_stream};
  assign access_table  = (state == HOST) ? host_table : pre_table;
  assign access_index  = (state == HOST) ? host_index : pre_index;

  // Run one access or swap at a time, the clear first

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      clear_pending <= 1'b1;
      clear_index   <= '0;
      step          <= '0;
      swap_ack_q    <= 1'b0;
      host_ack_q    <= 1'b0;
      pre_ack_q     <= 1'b0;
    end else begin
      swap_ack_q <= 1'b0;
      host_ack_q <= 1'b0;
      pre_ack_q  <= 1'b0;
      if (clear_start) begin
        clear_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          step <= '0;
          if (clear_pending || clear_start) begin
            state       <= CLEAR;
            clear_index <= '0;
          end else if (pre_req && !pre_ack_q) begin
            state <= PREEMPT;
          end else if (swap_req && !swap_ack_q) begin
            state <= SWAP;
          end else if (host_req && !host_ack_q) begin
            state <= HOST;
          end
        end
        CLEAR: begin
          clear_index <= clear_index + 9'd1;
          if (clear_index == CLEAR_LAST) begin
            state         <= IDLE;
            clear_pending <= clear_start;
          end
        end
        SWAP: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            state      <= IDLE;
            swap_ack_q <= 1'b1;
          end
        end
        HOST: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            state      <= IDLE;
            host_ack_q <= 1'b1;
          end
        end
        PREEMPT: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            state     <= IDLE;
            pre_ack_q <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Macro ports

  // Read the new context of a swap in steps 0 and 1, and write the old one back behind the reads
  always_comb begin
    offset_ce     = 1'b0;
    offset_we     = 1'b0;
    offset_addr   = '0;
    offset_wdata  = '0;
    counter_ce    = 1'b0;
    counter_we    = 1'b0;
    counter_addr  = '0;
    counter_wdata = '0;
    case (state)
      CLEAR: begin
        if (clear_index < OFFSET_WORDS) begin
          offset_ce   = 1'b1;
          offset_we   = 1'b1;
          offset_addr = clear_index[6:0];
        end else begin
          counter_ce   = 1'b1;
          counter_we   = 1'b1;
          counter_addr = 8'(clear_index - OFFSET_WORDS);
        end
      end
      SWAP: begin
        case (step)
          2'd0: begin
            offset_ce    = 1'b1;
            offset_addr  = swap_new_word;
            counter_ce   = 1'b1;
            counter_addr = {swap_new_word, 1'b0};
          end
          2'd1: begin
            offset_ce    = 1'b1;
            offset_we    = 1'b1;
            offset_addr  = swap_old_word;
            offset_wdata = {swap_old.pending, swap_old.committed};
            counter_ce   = 1'b1;
            counter_addr = {swap_new_word, 1'b1};
          end
          2'd2: begin
            counter_ce    = 1'b1;
            counter_we    = 1'b1;
            counter_addr  = {swap_old_word, 1'b0};
            counter_wdata = swap_old.written;
          end
          default: begin
            counter_ce    = 1'b1;
            counter_we    = 1'b1;
            counter_addr  = {swap_old_word, 1'b1};
            counter_wdata = swap_old.generated;
          end
        endcase
      end
      HOST, PREEMPT: begin
        if (step == 2'd0) begin
          if (access_table) begin
            counter_ce    = 1'b1;
            counter_we    = (state == PREEMPT) & pre_write;
            counter_addr  = access_index;
            counter_wdata = pre_wdata[31:0];
          end else begin
            offset_ce    = 1'b1;
            offset_we    = (state == PREEMPT) & pre_write;
            offset_addr  = access_index[6:0];
            offset_wdata = pre_wdata;
          end
        end
      end
      default: begin
      end
    endcase
  end

  sou_sram_128x64 u_offset_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (offset_ce),
    .we      (offset_we),
    .addr    (offset_addr),
    .wdata   (offset_wdata),
    .rdata   (offset_rdata)
  );

  sou_sram_256x32 u_counter_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (counter_ce),
    .we      (counter_we),
    .addr    (counter_addr),
    .wdata   (counter_wdata),
    .rdata   (counter_rdata)
  );

  // Read data

  // Each read is taken one cycle after its access, when the macro output holds it
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_q <= '0;
      swap_new_q  <= '0;
    end else begin
      if ((state == HOST || state == PREEMPT) && step == 2'd1) begin
        read_data_q <= access_table ? {32'b0, counter_rdata} : offset_rdata;
      end
      if (state == SWAP && step == 2'd1) begin
        swap_new_q.committed <= offset_rdata[31:0];
        swap_new_q.pending   <= offset_rdata[63:32];
        swap_new_q.written   <= counter_rdata;
      end
      if (state == SWAP && step == 2'd2) begin
        swap_new_q.generated <= counter_rdata;
      end
    end
  end

  assign clearing   = clear_pending | (state == CLEAR);
  assign swap_ack   = swap_ack_q;
  assign swap_new   = swap_new_q;
  assign host_ack   = host_ack_q;
  assign host_data  = read_data_q;
  assign host_error = 1'b0;
  assign pre_ack    = pre_ack_q;
  assign pre_rdata  = read_data_q;

  // Checks

  assert property (@(posedge clk) disable iff (reset)
                   (state == SWAP) |-> swap_old_context != swap_new_context)
    else $error("swap between equal contexts");

endmodule
