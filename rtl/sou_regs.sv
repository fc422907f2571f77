// Core register file

module sou_regs
  import sou_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // requests from the handshake
  input  logic              core_req,
  input  logic              core_write,
  input  logic [11:0]       core_addr,
  input  logic [31:0]       core_wdata,
  output logic              core_done,
  output logic [31:0]       core_rdata,
  output logic              core_error,

  // configuration
  output logic              enable,
  output logic [39:0]       cfg_base [STREAMS],
  output logic [31:0]       cfg_size [STREAMS],
  output logic [39:0]       cfg_stride [STREAMS],
  output logic [STREAMS-1:0] cfg_size_written,

  // status
  input  logic [STREAMS-1:0] stalled,
  input  logic [CTX_W-1:0]  context_id [STREAMS],
  input  logic [SEQ_W-1:0]  head_seq [STREAMS],
  input  logic [SEQ_W-1:0]  read_seq [STREAMS],
  input  logic [STREAMS-1:0] field_error_set,
  input  logic              clearing,
  input  logic              preempt_busy,
  input  logic              hold,

  // table reads
  output logic              host_req,
  output logic              host_table,
  output logic [7:0]        host_index,
  input  logic              host_ack,
  input  logic [63:0]       host_data,
  input  logic              host_error
);

  localparam logic [31:0] BLOCK_ID = 32'h5055_0001;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_GSTATUS = 12'h008;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h00C;
  localparam logic [11:0] ADDR_TBL_SEL = 12'h010;
  localparam logic [11:0] ADDR_TBL_DATA_LO = 12'h014;
  localparam logic [11:0] ADDR_TBL_DATA_HI = 12'h018;

  localparam logic [5:0] OFFSET_BASE_LO = 6'h00;
  localparam logic [5:0] OFFSET_BASE_HI = 6'h04;
  localparam logic [5:0] OFFSET_SIZE = 6'h08;
  localparam logic [5:0] OFFSET_STRIDE = 6'h0C;
  localparam logic [5:0] OFFSET_STATUS = 6'h10;
  localparam logic [5:0] OFFSET_HEAD = 6'h14;
  localparam logic [5:0] OFFSET_CONTEXT = 6'h18;

  // Number address arrays from 0, because the sign-off RTL reader does so
  // and the netlist keeps the declared bits; bit 0 here is address bit 6
  logic [33:0] base [STREAMS];
  logic [25:0] stride [STREAMS];
  logic [31:0] size [STREAMS];
  logic        field_error [STREAMS];
  logic [8:0]  table_select;
  logic [31:0] table_high;
  logic        table_busy;

  logic        stream_block;
  logic [1:0]  stream;
  logic [5:0]  offset;
  logic        write;
  logic        read;
  logic        table_read;
  logic        table_refused;
  logic [31:0] read_value;
  logic [31:0] stream_value;

  // Decode the request
  assign stream_block = core_addr[11:8] == 4'h1;
  assign stream = core_addr[7:6];
  assign offset = core_addr[5:0];
  assign write = core_req & core_write;
  assign read = core_req & !core_write;
  assign table_read = read & (core_addr == ADDR_TBL_DATA_LO);

  // Refuse table reads while the tables belong to the clear or to preemption
  assign table_refused = clearing | preempt_busy;

  // Write the per-stream configuration
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic selected;

    assign selected = write & stream_block & (stream == s);

    always_ff @(posedge clk) begin
      if (reset) begin
        base[s]             <= '0;
        stride[s]           <= '0;
        size[s]             <= '0;
        cfg_size_written[s] <= 1'b0;
      end else begin
        cfg_size_written[s] <= selected & (offset == OFFSET_SIZE);
        if (selected && offset == OFFSET_BASE_LO) begin
          base[s][25:0] <= core_wdata[31:6];
        end
        if (selected && offset == OFFSET_BASE_HI) begin
          base[s][33:26] <= core_wdata[7:0];
        end
        if (selected && offset == OFFSET_SIZE) begin
          size[s] <= core_wdata;
        end
        if (selected && offset == OFFSET_STRIDE) begin
          stride[s] <= core_wdata[31:6];
        end
      end
    end

    // Keep the field error until software writes a one to clear it
    always_ff @(posedge clk) begin
      if (reset) begin
        field_error[s] <= 1'b0;
      end else if (field_error_set[s]) begin
        field_error[s] <= 1'b1;
      end else if (selected && offset == OFFSET_STATUS && core_wdata[1]) begin
        field_error[s] <= 1'b0;
      end
    end

    assign cfg_base[s] = {base[s], 6'b0};
    assign cfg_size[s] = size[s];
    assign cfg_stride[s] = {8'b0, stride[s], 6'b0};
  end

  // Write the global registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable       <= 1'b0;
      table_select <= '0;
    end else begin
      if (write && core_addr == ADDR_CTRL) begin
        enable <= core_wdata[0];
      end
      if (write && core_addr == ADDR_TBL_SEL) begin
        table_select <= core_wdata[8:0];
      end
    end
  end

  assign host_table = table_select[8];
  assign host_index = table_select[7:0];

  // Select a stream register
  always_comb begin
    case (offset)
      OFFSET_BASE_LO: stream_value = {base[stream][25:0], 6'b0};
      OFFSET_BASE_HI: stream_value = {24'b0, base[stream][33:26]};
      OFFSET_SIZE:    stream_value = size[stream];
      OFFSET_STRIDE:  stream_value = {stride[stream], 6'b0};
      OFFSET_STATUS:  stream_value = {30'b0, field_error[stream], stalled[stream]};
      OFFSET_HEAD:    stream_value = {read_seq[stream], head_seq[stream]};
      OFFSET_CONTEXT: stream_value = {27'b0, context_id[stream]};
      default:        stream_value = '0;
    endcase
  end

  // Select any register
  always_comb begin
    read_value = '0;
    if (stream_block) begin
      read_value = stream_value;
    end else begin
      case (core_addr)
        ADDR_ID:          read_value = BLOCK_ID;
        ADDR_CTRL:        read_value = {31'b0, enable};
        ADDR_GSTATUS:     read_value = {29'b0, hold, preempt_busy, clearing};
        ADDR_TBL_SEL:     read_value = {23'b0, table_select};
        ADDR_OVERFLOW:    read_value = '0;
        ADDR_TBL_DATA_HI: read_value = table_high;
        default:          read_value = '0;
      endcase
    end
  end

  // Answer at once, or after the table read
  always_ff @(posedge clk) begin
    if (reset) begin
      core_done  <= 1'b0;
      core_rdata <= '0;
      core_error <= 1'b0;
      host_req   <= 1'b0;
      table_busy <= 1'b0;
      table_high <= '0;
    end else begin
      core_done <= 1'b0;
      if (table_busy) begin
        if (host_ack) begin
          host_req   <= 1'b0;
          table_busy <= 1'b0;
          table_high <= host_table ? 32'b0 : host_data[63:32];
          core_done  <= 1'b1;
          core_rdata <= host_data[31:0];
          core_error <= host_error;
        end
      end else if (table_read && !table_refused) begin
        host_req   <= 1'b1;
        table_busy <= 1'b1;
      end else if (core_req) begin
        core_done  <= 1'b1;
        core_rdata <= write ? 32'b0 : read_value;
        core_error <= read & (core_addr == ADDR_TBL_DATA_HI || core_addr == ADDR_TBL_DATA_LO) & table_refused;
      end
    end
  end

endmodule
