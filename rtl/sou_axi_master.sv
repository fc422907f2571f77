// AXI4 memory master

module sou_axi_master #(
  parameter int MAX_OUTSTANDING = 32,
  parameter int READ_DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // lines from the read path
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [3:0]   line_id,
  input  logic [39:6]  line_addr,
  input  logic [511:0] line_data,
  input  logic [63:0]  line_strb,

  // whole lines from preemption
  input  logic         save_line_valid,
  output logic         save_line_ready,
  input  logic [39:6]  save_line_addr,
  input  logic [511:0] save_line_data,

  // resume reads
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [39:6]  rd_req_addr,
  input  logic [4:0]   rd_req_beats,
  output logic         rd_data_valid,
  input  logic         rd_data_ready,
  output logic [511:0] rd_data,
  output logic         rd_data_last,
  output logic         rd_data_error,

  output logic         writes_idle,
  output logic         write_error,
  output logic         read_error,

  // write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,

  // write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,

  // write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,

  // read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  localparam int COUNT_W = $clog2(MAX_OUTSTANDING + 1);
  localparam int READ_COUNT_W = $clog2(READ_DEPTH + 1);
  localparam int RESERVE_W = $clog2(READ_DEPTH + 32);
  localparam int READ_POINTER_W = (READ_DEPTH > 1) ? $clog2(READ_DEPTH) : 1;
  localparam logic [3:0] SAVE_ID = 4'd4;

  // Address and data parts of one write
  typedef struct packed {
    logic [3:0]  id;
    logic [39:6] address;
  } address_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  strobe;
  } data_t;

  // Write source

  // The read path goes first, and save lines fill its gaps
  logic     write_room_q;
  logic     accept;
  logic     accept_save;
  address_t incoming_address;
  data_t    incoming_data;

  assign line_ready      = write_room_q;
  assign save_line_ready = write_room_q & !line_valid;
  assign accept_save     = save_line_valid & save_line_ready;
  assign accept          = (line_valid & write_room_q) | accept_save;

  assign incoming_address.id      = line_valid ? line_id : SAVE_ID;
  assign incoming_address.address = line_valid ? line_addr : save_line_addr;
  assign incoming_data.data       = line_valid ? line_data : save_line_data;
  assign incoming_data.strobe     = line_valid ? line_strb : 64'hffff_ffff_ffff_ffff;

  // Write address register and skid entry

  logic     aw_valid_q;
  logic     aw_skid_valid_q;
  address_t aw_q;
  address_t aw_skid_q;
  logic     aw_move;
  logic     aw_valid_next;
  logic     aw_skid_valid_next;

  // The output register frees when the slave takes it or when it is empty
  assign aw_move = !aw_valid_q | axi_awready;

  always_comb begin
    aw_valid_next      = aw_valid_q;
    aw_skid_valid_next = aw_skid_valid_q;
    if (aw_move) begin
      aw_valid_next      = aw_skid_valid_q | accept;
      aw_skid_valid_next = 1'b0;
    end else if (accept) begin
      aw_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_valid_q      <= 1'b0;
      aw_skid_valid_q <= 1'b0;
      aw_q            <= '0;
      aw_skid_q       <= '0;
    end else begin
      aw_valid_q      <= aw_valid_next;
      aw_skid_valid_q <= aw_skid_valid_next;
      if (aw_move && (aw_skid_valid_q || accept)) begin
        aw_q <= aw_skid_valid_q ? aw_skid_q : incoming_address;
      end
      if (!aw_move && accept) begin
        aw_skid_q <= incoming_address;
      end
    end
  end

  // Write data register and skid entry

  logic  w_valid_q;
  logic  w_skid_valid_q;
  data_t w_q;
  data_t w_skid_q;
  logic  w_move;
  logic  w_valid_next;
  logic  w_skid_valid_next;
  logic  w_load;
  logic  w_skid_load;
  logic  w_clk;
  logic  w_skid_clk;

  assign w_move      = !w_valid_q | axi_wready;
  assign w_load      = w_move & (w_skid_valid_q | accept);
  assign w_skid_load = !w_move & accept;

  always_comb begin
    w_valid_next      = w_valid_q;
    w_skid_valid_next = w_skid_valid_q;
    if (w_move) begin
      w_valid_next      = w_skid_valid_q | accept;
      w_skid_valid_next = 1'b0;
    end else if (accept) begin
      w_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid_q      <= 1'b0;
      w_skid_valid_q <= 1'b0;
    end else begin
      w_valid_q      <= w_valid_next;
      w_skid_valid_q <= w_skid_valid_next;
    end
  end

  // Data registers load under their own clock gates
  sou_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  sou_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge w_clk) begin
    w_q.data <= w_skid_valid_q ? w_skid_q.data : incoming_data.data;
  end

  // Strobes reach the pins, so they start from a known value
  always_ff @(posedge clk) begin
    if (reset) begin
      w_q.strobe <= '0;
    end else if (w_load) begin
      w_q.strobe <= w_skid_valid_q ? w_skid_q.strobe : incoming_data.strobe;
    end
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid_q <= incoming_data;
  end

  // Outstanding writes and responses

  // Writes count from their acceptance here, which is never later than the address handshake
  logic [COUNT_W-1:0] outstanding;
  logic [COUNT_W-1:0] outstanding_next;
  logic               response;
  logic               bready_q;
  logic               write_error_q;

  assign response = axi_bvalid & bready_q;
  assign outstanding_next = outstanding + COUNT_W'(accept) - COUNT_W'(response);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding   <= '0;
      write_room_q  <= 1'b0;
      bready_q      <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      outstanding   <= outstanding_next;
      write_room_q  <= !aw_skid_valid_next & !w_skid_valid_next
                     & (outstanding_next < COUNT_W'(MAX_OUTSTANDING));
      bready_q      <= 1'b1;
      write_error_q <= response & (axi_bresp != 2'b00);
    end
  end

  assign writes_idle = outstanding == '0;
  assign write_error = write_error_q;

  // Read address channel

  // A burst is asked for only when every beat has a place, so rready can stay high
  logic                    ar_valid_q;
  logic [39:6]             ar_address_q;
  logic [3:0]              ar_length_q;
  logic [RESERVE_W-1:0]    read_reserved;
  logic                    read_accept;
  logic                    read_taken;

  assign rd_req_ready = !ar_valid_q
                      & (read_reserved + RESERVE_W'(rd_req_beats) <= RESERVE_W'(READ_DEPTH));
  assign read_accept  = rd_req_valid & rd_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid_q   <= 1'b0;
      ar_address_q <= '0;
      ar_length_q  <= '0;
    end else begin
      if (read_accept) begin
        ar_valid_q   <= 1'b1;
        ar_address_q <= rd_req_addr;
        ar_length_q  <= 4'(rd_req_beats - 5'd1);
      end else if (axi_arready) begin
        ar_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_reserved <= '0;
    end else begin
      read_reserved <= read_reserved
                     + (read_accept ? RESERVE_W'(rd_req_beats) : '0)
                     - RESERVE_W'(read_taken);
    end
  end

  // Read data buffer

  logic                      rready_q;
  logic                      beat;
  logic [READ_POINTER_W-1:0] read_head;
  logic [READ_POINTER_W-1:0] read_tail;
  logic [READ_COUNT_W-1:0]   read_count;
  logic [511:0]              read_data [READ_DEPTH];
  logic                      read_last [READ_DEPTH];
  logic                      read_fault [READ_DEPTH];
  logic                      read_error_q;

  assign beat       = axi_rvalid & rready_q;
  assign read_taken = rd_data_valid & rd_data_ready;

  for (genvar e = 0; e < READ_DEPTH; e++) begin : g_read
    logic         gated_clk;
    logic [511:0] data_q;
    logic         last_q;
    logic         fault_q;

    sou_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat & (read_tail == READ_POINTER_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q  <= axi_rdata;
      last_q  <= axi_rlast;
      fault_q <= axi_rresp != 2'b00;
    end

    assign read_data[e]  = data_q;
    assign read_last[e]  = last_q;
    assign read_fault[e] = fault_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rready_q     <= 1'b0;
      read_head    <= '0;
      read_tail    <= '0;
      read_count   <= '0;
      read_error_q <= 1'b0;
    end else begin
      rready_q     <= 1'b1;
      read_error_q <= beat & (axi_rresp != 2'b00);
      read_count   <= read_count + READ_COUNT_W'(beat) - READ_COUNT_W'(read_taken);
      if (beat) begin
        read_tail <= (read_tail == READ_POINTER_W'(READ_DEPTH - 1)) ? '0 : read_tail + 1'b1;
      end
      if (read_taken) begin
        read_head <= (read_head == READ_POINTER_W'(READ_DEPTH - 1)) ? '0 : read_head + 1'b1;
      end
    end
  end

  assign rd_data_valid = read_count != '0;
  assign rd_data       = read_data[read_head];
  assign rd_data_last  = read_last[read_head];
  assign rd_data_error = read_fault[read_head];
  assign read_error    = read_error_q;

  // Pins

  assign axi_awvalid = aw_valid_q;
  assign axi_awid    = aw_q.id;
  assign axi_awaddr  = {aw_q.address, 6'b0};
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd6;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'b000;

  assign axi_wvalid = w_valid_q;
  assign axi_wdata  = w_q.data;
  assign axi_wstrb  = w_q.strobe;
  assign axi_wlast  = 1'b1;

  assign axi_bready = bready_q;

  assign axi_arvalid = ar_valid_q;
  assign axi_arid    = SAVE_ID;
  assign axi_araddr  = {ar_address_q, 6'b0};
  assign axi_arlen   = {4'b0, ar_length_q};
  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  assign axi_rready = rready_q;

  // Checks

  assert property (@(posedge clk) disable iff (reset) response |-> outstanding != '0)
    else $error("write response without an outstanding write");

  assert property (@(posedge clk) disable iff (reset) beat |-> read_count != READ_COUNT_W'(READ_DEPTH))
    else $error("read data beat without room");

  assert property (@(posedge clk) disable iff (reset) beat |-> axi_rid == SAVE_ID)
    else $error("read data beat with a foreign ID");

  assert property (@(posedge clk) disable iff (reset) response |-> axi_bid <= SAVE_ID)
    else $error("write response with a foreign ID");

  assert property (@(posedge clk) disable iff (reset) rd_req_valid |-> rd_req_beats != 5'd0)
    else $error("resume read of zero beats");

endmodule
