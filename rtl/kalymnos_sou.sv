// Kalymnos-SOU top

module kalymnos_sou
  import sou_pkg::*;
#(
  parameter int WINDOW_DEPTH = 192
) (
  // clocks, resets and test
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  // producer port 0
  input  logic           prod0_valid,
  output logic           prod0_ready,
  input  logic [255:0]   prod0_data,
  input  logic [1:0]     prod0_stream,
  input  logic [4:0]     prod0_context,
  input  logic [5:0]     prod0_bytes,
  input  logic [15:0]    prod0_seq,

  // producer port 1
  input  logic           prod1_valid,
  output logic           prod1_ready,
  input  logic [255:0]   prod1_data,
  input  logic [1:0]     prod1_stream,
  input  logic [4:0]     prod1_context,
  input  logic [5:0]     prod1_bytes,
  input  logic [15:0]    prod1_seq,

  // producer port 2
  input  logic           prod2_valid,
  output logic           prod2_ready,
  input  logic [255:0]   prod2_data,
  input  logic [1:0]     prod2_stream,
  input  logic [4:0]     prod2_context,
  input  logic [5:0]     prod2_bytes,
  input  logic [15:0]    prod2_seq,

  // producer port 3
  input  logic           prod3_valid,
  output logic           prod3_ready,
  input  logic [255:0]   prod3_data,
  input  logic [1:0]     prod3_stream,
  input  logic [4:0]     prod3_context,
  input  logic [5:0]     prod3_bytes,
  input  logic [15:0]    prod3_seq,

  // producer port 4
  input  logic           prod4_valid,
  output logic           prod4_ready,
  input  logic [255:0]   prod4_data,
  input  logic [1:0]     prod4_stream,
  input  logic [4:0]     prod4_context,
  input  logic [5:0]     prod4_bytes,
  input  logic [15:0]    prod4_seq,

  // producer port 5
  input  logic           prod5_valid,
  output logic           prod5_ready,
  input  logic [255:0]   prod5_data,
  input  logic [1:0]     prod5_stream,
  input  logic [4:0]     prod5_context,
  input  logic [5:0]     prod5_bytes,
  input  logic [15:0]    prod5_seq,

  // producer port 6
  input  logic           prod6_valid,
  output logic           prod6_ready,
  input  logic [255:0]   prod6_data,
  input  logic [1:0]     prod6_stream,
  input  logic [4:0]     prod6_context,
  input  logic [5:0]     prod6_bytes,
  input  logic [15:0]    prod6_seq,

  // producer port 7
  input  logic           prod7_valid,
  output logic           prod7_ready,
  input  logic [255:0]   prod7_data,
  input  logic [1:0]     prod7_stream,
  input  logic [4:0]     prod7_context,
  input  logic [5:0]     prod7_bytes,
  input  logic [15:0]    prod7_seq,

  // window base and hold to the front ends
  output logic [63:0]    prodw_window_base,
  output logic [63:0]    prods_window_base,
  output logic           prodw_hold,
  output logic           prods_hold,

  // AXI4 memory master
  output logic           axi_awvalid,
  input  logic           axi_awready,
  output logic [3:0]     axi_awid,
  output logic [39:0]    axi_awaddr,
  output logic [7:0]     axi_awlen,
  output logic [2:0]     axi_awsize,
  output logic [1:0]     axi_awburst,
  output logic [3:0]     axi_awcache,
  output logic [2:0]     axi_awprot,
  output logic           axi_wvalid,
  input  logic           axi_wready,
  output logic [511:0]   axi_wdata,
  output logic [63:0]    axi_wstrb,
  output logic           axi_wlast,
  input  logic           axi_bvalid,
  output logic           axi_bready,
  input  logic [3:0]     axi_bid,
  input  logic [1:0]     axi_bresp,
  output logic           axi_arvalid,
  input  logic           axi_arready,
  output logic [3:0]     axi_arid,
  output logic [39:0]    axi_araddr,
  output logic [7:0]     axi_arlen,
  output logic [2:0]     axi_arsize,
  output logic [1:0]     axi_arburst,
  output logic [3:0]     axi_arcache,
  output logic [2:0]     axi_arprot,
  input  logic           axi_rvalid,
  output logic           axi_rready,
  input  logic [3:0]     axi_rid,
  input  logic [511:0]   axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,

  // preemption sideband
  input  logic           pre_req_valid,
  output logic           pre_req_ready,
  input  logic           pre_req_op,
  input  logic [39:0]    pre_req_base,
  output logic           pre_done_valid,
  input  logic           pre_done_ready,
  output logic           pre_done_error,

  // AHB-Lite registers
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata
);

  // core reset
  logic core_reset;

  // producer ports
  logic [PORTS-1:0] port_ready;
  logic [PORTS-1:0] port_entry0_valid;
  write_req_t       port_entry0_n [PORTS];
  logic [PORTS-1:0] port_entry1_valid;
  logic [PORTS-1:0] port_entry1_older;
  write_req_t       port_entry1_n [PORTS];
  logic [PORTS-1:0] port_take0;
  logic [PORTS-1:0] port_take1;
  logic [PORTS-1:0] port_empty;
  logic [PORTS-1:0] port_valid;
  logic             accept_enable;
  logic             ports_empty;

  // arbiter and lanes
  lane_write_t  lane [2];
  logic [1:0]   lane_valid;
  logic [1:0]   lane_stream [2];
  entry_flags_t lane_flags [2];
  logic [1:0]   write_valid;
  logic [1:0]   write_stream [2];
  logic [7:0]   write_slot [2];
  logic [255:0] write_data [2];
  logic        arbiter_idle;
  logic [15:0] read_busy_mask;
  logic        read_displace;
  logic        resume_valid;
  logic        resume_ready;
  logic [1:0]  resume_stream;
  logic [7:0]  resume_slot;
  entry_flags_t resume_flags0;
  entry_flags_t resume_flags1;
  logic [511:0] resume_data;

  // windows and commit
  flag_select_t flag_select [STREAMS];
  entry_flags_t select_flags0 [STREAMS];
  entry_flags_t select_flags1 [STREAMS];
  logic [1:0]   clear_valid [STREAMS];
  logic [7:0]   clear_slot [STREAMS][2];
  logic         clear_all;
  read_issue_t  read_issue [2];
  logic [1:0]   read_issue_save;
  logic [1:0]   read_issue_flush;
  logic [255:0] bank_rdata [STREAMS*4];
  logic [15:0]  head_seq [STREAMS];
  logic [15:0]  read_seq [STREAMS];
  logic [7:0]   read_slot [STREAMS];
  logic         read_credit;
  logic [STREAMS-1:0] stalled;
  logic [4:0]   context_id [STREAMS];
  logic [STREAMS-1:0] flush_request;
  logic [STREAMS-1:0] records_queued;
  logic         commit_idle;
  stream_state_t state_out [STREAMS];
  logic         state_load;
  logic [1:0]   state_load_stream;
  stream_state_t state_load_value;
  logic         state_reset;
  logic         walk_enable;
  logic [1:0]   walk_stream;
  logic [7:0]   walk_slot;
  entry_flags_t walk_flags0;
  entry_flags_t walk_flags1;
  logic         save_read_valid;
  logic         save_read_ready;
  logic [1:0]   save_read_stream;
  logic [7:0]   save_read_slot;
  logic [39:0]  save_read_address;

  // context swap
  logic            swap_req;
  logic            swap_ack;
  logic [1:0]      swap_stream;
  logic [4:0]      swap_old_context;
  context_values_t swap_old;
  logic [4:0]      swap_new_context;
  context_values_t swap_new;

  // read path and memory port
  logic         flush_all;
  logic         line_valid;
  logic         line_ready;
  logic [3:0]   line_id;
  logic [39:6]  line_addr;
  logic [511:0] line_data;
  logic [63:0]  line_strb;
  logic         read_path_idle;
  logic         save_line_valid;
  logic         save_line_ready;
  logic [39:6]  save_line_addr;
  logic [511:0] save_line_data;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [39:6]  rd_req_addr;
  logic [4:0]   rd_req_beats;
  logic         rd_data_valid;
  logic         rd_data_ready;
  logic [511:0] rd_data;
  logic         rd_data_last;
  logic         rd_data_error;
  logic         writes_idle;
  logic         write_error;
  logic         read_error;
  logic         awvalid;
  logic         wvalid;
  logic         bready;
  logic         arvalid;
  logic         rready;

  // tables
  logic        clear_start;
  logic        clearing;
  logic        host_req;
  logic        host_table;
  logic [7:0]  host_index;
  logic        host_ack;
  logic [63:0] host_data;
  logic        host_error;
  logic        pre_table_req;
  logic        pre_table_write;
  logic        pre_table_select;
  logic [7:0]  pre_table_index;
  logic [63:0] pre_table_wdata;
  logic        pre_table_ack;
  logic [63:0] pre_table_rdata;

  // preemption
  logic hold;
  logic ports_closed;
  logic preempt_busy;
  logic preempt_req_ready;
  logic preempt_done_valid;
  logic preempt_done_error;

  // registers
  logic        enable;
  logic [39:0] cfg_base [STREAMS];
  logic [31:0] cfg_size [STREAMS];
  logic [39:0] cfg_stride [STREAMS];
  logic [STREAMS-1:0] cfg_size_written;
  logic [STREAMS-1:0] field_error_set;
  logic        req_valid;
  logic        req_ready;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        done;
  logic [31:0] done_rdata;
  logic        done_error;
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_error;

  // front-end outputs
  logic [63:0] window_base_west;
  logic [63:0] window_base_south;

  sou_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .reset_out   (core_reset)
  );

  // Open the ports when enabled, cleared and not closed for preemption
  assign accept_enable = enable & !clearing & !ports_closed;

  sou_ingress_port u_port0 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (prod0_valid),
    .in_ready      (port_ready[0]),
    .in_data       (prod0_data),
    .in_stream     (prod0_stream),
    .in_context    (prod0_context),
    .in_bytes      (prod0_bytes),
    .in_seq        (prod0_seq),
    .accept_enable (accept_enable),
    .entry0_valid  (port_entry0_valid[0]),
    .entry0_n      (port_entry0_n[0]),
    .entry1_valid  (port_entry1_valid[0]),
    .entry1_n      (port_entry1_n[0]),
    .entry1_older  (port_entry1_older[0]),
    .take0         (port_take0[0]),
    .take1         (port_take1[0]),
    .empty         (port_empty[0])
  );

  sou_ingress_port u_port1 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (prod1_valid),
    .in_ready      (port_ready[1]),
    .in_data       (prod1_data),
    .in_stream     (prod1_stream),
    .in_context    (prod1_context),
    .in_bytes      (prod1_bytes),
    .in_seq        (prod1_seq),
    .accept_enable (accept_enable),
    .entry0_valid  (port_entry0_valid[1]),
    .entry0_n      (port_entry0_n[1]),
    .entry1_valid  (port_entry1_valid[1]),
    .entry1_n      (port_entry1_n[1]),
    .entry1_older  (port_entry1_older[1]),
    .take0         (port_take0[1]),
    .take1         (port_take1[1]),
    .empty         (port_empty[1])
  );

  sou_ingress_port u_port2 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (prod2_valid),
    .in_ready      (port_ready[2]),
    .in_data       (prod2_data),
    .in_stream     (prod2_stream),
    .in_context    (prod2_context),
    .in_bytes      (prod2_bytes),
    .in_seq        (prod2_seq),
    .accept_enable (accept_enable),
    .entry0_valid  (port_entry0_valid[2]),
    .entry0_n      (port_entry0_n[2]),
    .entry1_valid  (port_entry1_valid[2]),
    .entry1_n      (port_entry1_n[2]),
    .entry1_older  (port_entry1_older[2]),
    .take0         (port_take0[2]),
    .take1         (port_take1[2]),
    .empty         (port_empty[2])
  );

  sou_ingress_port u_port3 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (prod3_valid),
    .in_ready      (port_ready[3]),
    .in_data       (prod3_data),
    .in_stream     (prod3_stream),
    .in_context    (prod3_context),
    .in_bytes      (prod3_bytes),
    .in_seq        (prod3_seq),
    .accept_enable (accept_enable),
    .entry0_valid  (port_entry0_valid[3]),
    .entry0_n      (port_entry0_n[3]),
    .entry1_valid  (port_entry1_valid[3]),
    .entry1_n      (port_entry1_n[3]),
    .entry1_older  (port_entry1_older[3]),
    .take0         (port_take0[3]),
    .take1         (port_take1[3]),
    .empty         (port_empty[3])
  );

  sou_ingress_port u_port4 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (prod4_valid),
    .in_ready      (port_ready[4]),
    .in_data       (prod4_data),
    .in_stream     (prod4_stream),
    .in_context    (prod4_context),
    .in_bytes      (prod4_bytes),
    .in_seq        (prod4_seq),
    .accept_enable (accept_enable),
    .entry0_valid  (port_entry0_valid[4]),
    .entry0_n      (port_entry0_n[4]),
    .entry1_valid  (port_entry1_valid[4]),
    .entry1_n      (port_entry1_n[4]),
    .entry1_older  (port_entry1_older[4]),
    .take0         (port_take0[4]),
    .take1         (port_take1[4]),
    .empty         (port_empty[4])
  );

  sou_ingress_port u_port5 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (prod5_valid),
    .in_ready      (port_ready[5]),
    .in_data       (prod5_data),
    .in_stream     (prod5_stream),
    .in_context    (prod5_context),
    .in_bytes      (prod5_bytes),
    .in_seq        (prod5_seq),
    .accept_enable (accept_enable),
    .entry0_valid  (port_entry0_valid[5]),
    .entry0_n      (port_entry0_n[5]),
    .entry1_valid  (port_entry1_valid[5]),
    .entry1_n      (port_entry1_n[5]),
    .entry1_older  (port_entry1_older[5]),
    .take0         (port_take0[5]),
    .take1         (port_take1[5]),
    .empty         (port_empty[5])
  );

  sou_ingress_port u_port6 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (prod6_valid),
    .in_ready      (port_ready[6]),
    .in_data       (prod6_data),
    .in_stream     (prod6_stream),
    .in_context    (prod6_context),
    .in_bytes      (prod6_bytes),
    .in_seq        (prod6_seq),
    .accept_enable (accept_enable),
    .entry0_valid  (port_entry0_valid[6]),
    .entry0_n      (port_entry0_n[6]),
    .entry1_valid  (port_entry1_valid[6]),
    .entry1_n      (port_entry1_n[6]),
    .entry1_older  (port_entry1_older[6]),
    .take0         (port_take0[6]),
    .take1         (port_take1[6]),
    .empty         (port_empty[6])
  );

  sou_ingress_port u_port7 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (prod7_valid),
    .in_ready      (port_ready[7]),
    .in_data       (prod7_data),
    .in_stream     (prod7_stream),
    .in_context    (prod7_context),
    .in_bytes      (prod7_bytes),
    .in_seq        (prod7_seq),
    .accept_enable (accept_enable),
    .entry0_valid  (port_entry0_valid[7]),
    .entry0_n      (port_entry0_n[7]),
    .entry1_valid  (port_entry1_valid[7]),
    .entry1_n      (port_entry1_n[7]),
    .entry1_older  (port_entry1_older[7]),
    .take0         (port_take0[7]),
    .take1         (port_take1[7]),
    .empty         (port_empty[7])
  );

  // Hold every ready low from the first moment of a core reset
  assign prod0_ready = port_ready[0] & !core_reset;
  assign prod1_ready = port_ready[1] & !core_reset;
  assign prod2_ready = port_ready[2] & !core_reset;
  assign prod3_ready = port_ready[3] & !core_reset;
  assign prod4_ready = port_ready[4] & !core_reset;
  assign prod5_ready = port_ready[5] & !core_reset;
  assign prod6_ready = port_ready[6] & !core_reset;
  assign prod7_ready = port_ready[7] & !core_reset;

  assign ports_empty = &port_empty;
  assign port_valid = {prod7_valid, prod6_valid, prod5_valid, prod4_valid, prod3_valid, prod2_valid, prod1_valid, prod0_valid};

  sou_ingress_arbiter #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_arbiter (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .port_entry0_valid (port_entry0_valid),
    .port_entry0_n     (port_entry0_n),
    .port_entry1_valid (port_entry1_valid),
    .port_entry1_n     (port_entry1_n),
    .port_entry1_older (port_entry1_older),
    .port_take0        (port_take0),
    .port_take1        (port_take1),
    .head_seq          (head_seq),
    .read_seq          (read_seq),
    .read_slot         (read_slot),
    .read_busy_mask    (read_busy_mask),
    .read_displace     (read_displace),
    .resume_valid      (resume_valid),
    .resume_ready      (resume_ready),
    .resume_stream     (resume_stream),
    .resume_slot       (resume_slot),
    .resume_flags0     (resume_flags0),
    .resume_flags1     (resume_flags1),
    .resume_data       (resume_data),
    .lane              (lane),
    .write_valid       (write_valid),
    .write_stream      (write_stream),
    .write_slot        (write_slot),
    .write_data        (write_data),
    .idle              (arbiter_idle)
  );

  // Lane fields that every window keeps a copy of
  for (genvar index = 0; index < 2; index++) begin : g_lane
    assign lane_valid[index]  = lane[index].valid;
    assign lane_stream[index] = lane[index].stream;
    assign lane_flags[index]  = lane[index].flags;
  end

  // Flag field errors per stream as the lanes carry them
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      field_error_set[stream] = 1'b0;
      for (int index = 0; index < 2; index++) begin
        if (lane[index].valid && lane[index].field_error && lane[index].stream == stream[1:0]) begin
          field_error_set[stream] = 1'b1;
        end
      end
    end
  end

  sou_window #(
    .STREAM       (0),
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window0 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_stream   (lane_stream),
    .lane_flags    (lane_flags),
    .write_valid   (write_valid),
    .write_stream  (write_stream),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .flag_select   (flag_select[0]),
    .select_flags0 (select_flags0[0]),
    .select_flags1 (select_flags1[0]),
    .clear_valid   (clear_valid[0]),
    .clear_slot    (clear_slot[0]),
    .clear_all     (clear_all),
    .read_issue    (read_issue),
    .bank_rdata    (bank_rdata[0:3])
  );

  sou_window #(
    .STREAM       (1),
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window1 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_stream   (lane_stream),
    .lane_flags    (lane_flags),
    .write_valid   (write_valid),
    .write_stream  (write_stream),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .flag_select   (flag_select[1]),
    .select_flags0 (select_flags0[1]),
    .select_flags1 (select_flags1[1]),
    .clear_valid   (clear_valid[1]),
    .clear_slot    (clear_slot[1]),
    .clear_all     (clear_all),
    .read_issue    (read_issue),
    .bank_rdata    (bank_rdata[4:7])
  );

  sou_window #(
    .STREAM       (2),
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window2 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_stream   (lane_stream),
    .lane_flags    (lane_flags),
    .write_valid   (write_valid),
    .write_stream  (write_stream),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .flag_select   (flag_select[2]),
    .select_flags0 (select_flags0[2]),
    .select_flags1 (select_flags1[2]),
    .clear_valid   (clear_valid[2]),
    .clear_slot    (clear_slot[2]),
    .clear_all     (clear_all),
    .read_issue    (read_issue),
    .bank_rdata    (bank_rdata[8:11])
  );

  sou_window #(
    .STREAM       (3),
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window3 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_stream   (lane_stream),
    .lane_flags    (lane_flags),
    .write_valid   (write_valid),
    .write_stream  (write_stream),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .flag_select   (flag_select[3]),
    .select_flags0 (select_flags0[3]),
    .select_flags1 (select_flags1[3]),
    .clear_valid   (clear_valid[3]),
    .clear_slot    (clear_slot[3]),
    .clear_all     (clear_all),
    .read_issue    (read_issue),
    .bank_rdata    (bank_rdata[12:15])
  );

  sou_commit #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_commit (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .flag_select       (flag_select),
    .select_flags0     (select_flags0),
    .select_flags1     (select_flags1),
    .clear_valid       (clear_valid),
    .clear_slot        (clear_slot),
    .head_seq          (head_seq),
    .read_seq          (read_seq),
    .read_slot         (read_slot),
    .read_busy_mask    (read_busy_mask),
    .read_displace     (read_displace),
    .read_issue        (read_issue),
    .read_issue_save   (read_issue_save),
    .read_issue_flush  (read_issue_flush),
    .read_credit       (read_credit),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .cfg_stride        (cfg_stride),
    .cfg_size_written  (cfg_size_written),
    .stalled           (stalled),
    .context_id        (context_id),
    .flush_request     (flush_request),
    .records_queued    (records_queued),
    .swap_req          (swap_req),
    .swap_stream       (swap_stream),
    .swap_old_context  (swap_old_context),
    .swap_old          (swap_old),
    .swap_new_context  (swap_new_context),
    .swap_ack          (swap_ack),
    .swap_new          (swap_new),
    .idle_or_stalled   (commit_idle),
    .state_out         (state_out),
    .state_load        (state_load),
    .state_load_stream (state_load_stream),
    .state_load_value  (state_load_value),
    .walk_enable       (walk_enable),
    .walk_stream       (walk_stream),
    .walk_slot         (walk_slot),
    .walk_flags0       (walk_flags0),
    .walk_flags1       (walk_flags1),
    .save_read_valid   (save_read_valid),
    .save_read_ready   (save_read_ready),
    .save_read_stream  (save_read_stream),
    .save_read_slot    (save_read_slot),
    .save_read_address (save_read_address),
    .state_reset       (state_reset)
  );

  // Check the six-cycle limit on every head write
  sou_latency_check u_latency_check (
    .clk               (core_clk),
    .reset             (core_reset),
    .port_entry0_valid (port_entry0_valid),
    .port_entry0_n     (port_entry0_n),
    .port_entry1_valid (port_entry1_valid),
    .port_entry1_n     (port_entry1_n),
    .lane              (lane),
    .stream_state      (state_out),
    .head_flags        (select_flags0),
    .walk_enable       (walk_enable)
  );

  sou_read_path u_read_path (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .bank_rdata       (bank_rdata),
    .read_issue       (read_issue),
    .read_issue_save  (read_issue_save),
    .read_issue_flush (read_issue_flush),
    .read_credit   (read_credit),
    .flush_request (flush_request),
    .records_queued (records_queued),
    .flush_all     (flush_all),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_id       (line_id),
    .line_addr     (line_addr),
    .line_data     (line_data),
    .line_strb     (line_strb),
    .idle          (read_path_idle)
  );

  sou_axi_master u_axi_master (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_id         (line_id),
    .line_addr       (line_addr),
    .line_data       (line_data),
    .line_strb       (line_strb),
    .save_line_valid (save_line_valid),
    .save_line_ready (save_line_ready),
    .save_line_addr  (save_line_addr),
    .save_line_data  (save_line_data),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_addr     (rd_req_addr),
    .rd_req_beats    (rd_req_beats),
    .rd_data_valid   (rd_data_valid),
    .rd_data_ready   (rd_data_ready),
    .rd_data         (rd_data),
    .rd_data_last    (rd_data_last),
    .rd_data_error   (rd_data_error),
    .writes_idle     (writes_idle),
    .write_error     (write_error),
    .read_error      (read_error),
    .axi_awvalid     (awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_wvalid      (wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  // Hold every valid and ready idle from the first moment of a core reset
  assign axi_awvalid = awvalid & !core_reset;
  assign axi_wvalid = wvalid & !core_reset;
  assign axi_bready = bready & !core_reset;
  assign axi_arvalid = arvalid & !core_reset;
  assign axi_rready = rready & !core_reset;

  sou_tables u_tables (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .clear_start      (clear_start),
    .clearing         (clearing),
    .swap_req         (swap_req),
    .swap_stream      (swap_stream),
    .swap_old_context (swap_old_context),
    .swap_old         (swap_old),
    .swap_new_context (swap_new_context),
    .swap_ack         (swap_ack),
    .swap_new         (swap_new),
    .host_req         (host_req),
    .host_table       (host_table),
    .host_index       (host_index),
    .host_ack         (host_ack),
    .host_data        (host_data),
    .host_error       (host_error),
    .pre_req          (pre_table_req),
    .pre_write        (pre_table_write),
    .pre_table        (pre_table_select),
    .pre_index        (pre_table_index),
    .pre_wdata        (pre_table_wdata),
    .pre_ack          (pre_table_ack),
    .pre_rdata        (pre_table_rdata)
  );

  sou_preempt #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_preempt (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .pre_req_valid     (pre_req_valid),
    .pre_req_ready     (preempt_req_ready),
    .pre_req_op        (pre_req_op),
    .pre_req_base      (pre_req_base),
    .pre_done_valid    (preempt_done_valid),
    .pre_done_ready    (pre_done_ready),
    .pre_done_error    (preempt_done_error),
    .prod_valid        (port_valid),
    .hold              (hold),
    .ports_closed      (ports_closed),
    .flush_all         (flush_all),
    .ports_empty       (ports_empty),
    .arbiter_idle      (arbiter_idle),
    .commit_idle       (commit_idle),
    .read_path_idle    (read_path_idle),
    .writes_idle       (writes_idle),
    .walk_enable       (walk_enable),
    .walk_stream       (walk_stream),
    .walk_slot         (walk_slot),
    .walk_flags0       (walk_flags0),
    .walk_flags1       (walk_flags1),
    .state_out         (state_out),
    .state_load        (state_load),
    .state_load_stream (state_load_stream),
    .state_load_value  (state_load_value),
    .save_read_valid   (save_read_valid),
    .save_read_ready   (save_read_ready),
    .save_read_stream  (save_read_stream),
    .save_read_slot    (save_read_slot),
    .save_read_address (save_read_address),
    .table_req         (pre_table_req),
    .table_write       (pre_table_write),
    .table_select      (pre_table_select),
    .table_index       (pre_table_index),
    .table_wdata       (pre_table_wdata),
    .table_ack         (pre_table_ack),
    .table_rdata       (pre_table_rdata),
    .save_line_valid   (save_line_valid),
    .save_line_ready   (save_line_ready),
    .save_line_addr    (save_line_addr),
    .save_line_data    (save_line_data),
    .rd_req_valid      (rd_req_valid),
    .rd_req_ready      (rd_req_ready),
    .rd_req_addr       (rd_req_addr),
    .rd_req_beats      (rd_req_beats),
    .rd_data_valid     (rd_data_valid),
    .rd_data_ready     (rd_data_ready),
    .rd_data           (rd_data),
    .rd_data_last      (rd_data_last),
    .rd_data_error     (rd_data_error),
    .write_error       (write_error),
    .read_error        (read_error),
    .resume_valid      (resume_valid),
    .resume_ready      (resume_ready),
    .resume_stream     (resume_stream),
    .resume_slot       (resume_slot),
    .resume_flags0     (resume_flags0),
    .resume_flags1     (resume_flags1),
    .resume_data       (resume_data),
    .clearing          (clearing),
    .clear_start       (clear_start),
    .clear_all         (clear_all),
    .state_reset       (state_reset),
    .busy              (preempt_busy)
  );

  assign pre_req_ready = preempt_req_ready & !core_reset;
  assign pre_done_valid = preempt_done_valid & !core_reset;
  assign pre_done_error = preempt_done_error & !core_reset;

  sou_regs u_regs (
    .clk              (core_clk),
    .reset            (core_reset),
    .core_req         (core_req),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .enable           (enable),
    .cfg_base         (cfg_base),
    .cfg_size         (cfg_size),
    .cfg_stride       (cfg_stride),
    .cfg_size_written (cfg_size_written),
    .stalled          (stalled),
    .context_id       (context_id),
    .head_seq         (head_seq),
    .read_seq         (read_seq),
    .field_error_set  (field_error_set),
    .clearing         (clearing),
    .preempt_busy     (preempt_busy),
    .hold             (hold),
    .host_req         (host_req),
    .host_table       (host_table),
    .host_index       (host_index),
    .host_ack         (host_ack),
    .host_data        (host_data),
    .host_error       (host_error)
  );

  sou_ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .req_ready  (req_ready),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .done       (done),
    .done_rdata (done_rdata),
    .done_error (done_error)
  );

  sou_cdc_handshake u_cdc (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .done       (done),
    .done_rdata (done_rdata),
    .done_error (done_error),
    .clk        (core_clk),
    .reset      (core_reset),
    .clearing   (clearing),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata),
    .core_error (core_error)
  );

  // Drive each edge's window bases from its own flops
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      window_base_west  <= '0;
      window_base_south <= '0;
    end else begin
      window_base_west  <= {read_seq[3], read_seq[2], read_seq[1], read_seq[0]};
      window_base_south <= {read_seq[3], read_seq[2], read_seq[1], read_seq[0]};
    end
  end

  assign prodw_window_base = window_base_west;
  assign prods_window_base = window_base_south;

  // Take hold straight from the sequencer's flop, because its port close counts cycles from the pin
  assign prodw_hold = hold;
  assign prods_hold = hold;

  // Leave the scan outputs low until the chains are stitched in the layout
  assign scan_out = '0;

  // Burst and protection attributes change nothing, and scan_in joins the chains in the layout
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, ahb_hburst, ahb_hprot};

endmodule
