// Kalymnos-SOU top-level testbench

`timescale 1ns/1ps

module tb_kalymnos_sou;

  import sou_ref_pkg::*;

  // The design is built with its default depth, and the front ends must match it
  localparam int WINDOW_DEPTH = 192;

  localparam logic [31:0] ID_VALUE = 32'h5055_0001;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_GSTATUS = 12'h008;
  localparam logic [11:0] REG_OVERFLOW = 12'h00C;
  localparam logic [11:0] REG_TBL_SEL = 12'h010;
  localparam logic [11:0] REG_TBL_LO = 12'h014;
  localparam logic [11:0] REG_TBL_HI = 12'h018;
  localparam int BASE_LO = 'h00;
  localparam int BASE_HI = 'h04;
  localparam int SIZE = 'h08;
  localparam int STRIDE = 'h0C;
  localparam int STATUS = 'h10;
  localparam int HEAD = 'h14;
  localparam int CONTEXT = 'h18;
  localparam int CLEAR_CYCLES = 384;

  // clocks and resets
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;
  real core_period_ns;
  real hclk_period_ns;

  // producer ports
  logic [7:0] prod_valid;
  logic [7:0] prod_ready;
  logic [7:0][255:0] prod_data;
  logic [7:0][1:0] prod_stream;
  logic [7:0][4:0] prod_context;
  logic [7:0][5:0] prod_bytes;
  logic [7:0][15:0] prod_seq;
  logic [63:0] prodw_window_base;
  logic [63:0] prods_window_base;
  logic prodw_hold;
  logic prods_hold;

  // AXI
  logic axi_awvalid;
  logic axi_awready;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  // sideband
  logic pre_req_valid;
  logic pre_req_ready;
  logic pre_req_op;
  logic [39:0] pre_req_base;
  logic pre_done_valid;
  logic pre_done_ready;
  logic pre_done_error;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic test_mode;
  logic [15:0] scan_out;

  kalymnos_sou dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .scan_en           (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out),
    .prod0_valid       (prod_valid[0]),
    .prod0_ready       (prod_ready[0]),
    .prod0_data        (prod_data[0]),
    .prod0_stream      (prod_stream[0]),
    .prod0_context     (prod_context[0]),
    .prod0_bytes       (prod_bytes[0]),
    .prod0_seq         (prod_seq[0]),
    .prod1_valid       (prod_valid[1]),
    .prod1_ready       (prod_ready[1]),
    .prod1_data        (prod_data[1]),
    .prod1_stream      (prod_stream[1]),
    .prod1_context     (prod_context[1]),
    .prod1_bytes       (prod_bytes[1]),
    .prod1_seq         (prod_seq[1]),
    .prod2_valid       (prod_valid[2]),
    .prod2_ready       (prod_ready[2]),
    .prod2_data        (prod_data[2]),
    .prod2_stream      (prod_stream[2]),
    .prod2_context     (prod_context[2]),
    .prod2_bytes       (prod_bytes[2]),
    .prod2_seq         (prod_seq[2]),
    .prod3_valid       (prod_valid[3]),
    .prod3_ready       (prod_ready[3]),
    .prod3_data        (prod_data[3]),
    .prod3_stream      (prod_stream[3]),
    .prod3_context     (prod_context[3]),
    .prod3_bytes       (prod_bytes[3]),
    .prod3_seq         (prod_seq[3]),
    .prod4_valid       (prod_valid[4]),
    .prod4_ready       (prod_ready[4]),
    .prod4_data        (prod_data[4]),
    .prod4_stream      (prod_stream[4]),
    .prod4_context     (prod_context[4]),
    .prod4_bytes       (prod_bytes[4]),
    .prod4_seq         (prod_seq[4]),
    .prod5_valid       (prod_valid[5]),
    .prod5_ready       (prod_ready[5]),
    .prod5_data        (prod_data[5]),
    .prod5_stream      (prod_stream[5]),
    .prod5_context     (prod_context[5]),
    .prod5_bytes       (prod_bytes[5]),
    .prod5_seq         (prod_seq[5]),
    .prod6_valid       (prod_valid[6]),
    .prod6_ready       (prod_ready[6]),
    .prod6_data        (prod_data[6]),
    .prod6_stream      (prod_stream[6]),
    .prod6_context     (prod_context[6]),
    .prod6_bytes       (prod_bytes[6]),
    .prod6_seq         (prod_seq[6]),
    .prod7_valid       (prod_valid[7]),
    .prod7_ready       (prod_ready[7]),
    .prod7_data        (prod_data[7]),
    .prod7_stream      (prod_stream[7]),
    .prod7_context     (prod_context[7]),
    .prod7_bytes       (prod_bytes[7]),
    .prod7_seq         (prod_seq[7]),
    .prodw_window_base (prodw_window_base),
    .prods_window_base (prods_window_base),
    .prodw_hold        (prodw_hold),
    .prods_hold        (prods_hold),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awcache       (axi_awcache),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .pre_req_valid     (pre_req_valid),
    .pre_req_ready     (pre_req_ready),
    .pre_req_op        (pre_req_op),
    .pre_req_base      (pre_req_base),
    .pre_done_valid    (pre_done_valid),
    .pre_done_ready    (pre_done_ready),
    .pre_done_error    (pre_done_error),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  sou_tb_producers #(
    .DEPTH (WINDOW_DEPTH)
  ) u_producers (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ready      (prod_ready),
    .valid      (prod_valid),
    .data       (prod_data),
    .stream     (prod_stream),
    .context_id (prod_context),
    .bytes      (prod_bytes),
    .seq        (prod_seq),
    .west_base  (prodw_window_base),
    .south_base (prods_window_base),
    .west_hold  (prodw_hold),
    .south_hold (prods_hold)
  );

  sou_tb_axi_slave u_axi (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // A single slave on the bus, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  sou_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  `include "tb_kalymnos_sou_checks.svh"
  `include "tb_kalymnos_sou_tests.svh"

endmodule
