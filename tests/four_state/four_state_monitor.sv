// Control output monitor

`timescale 1ns/1ps

module four_state_monitor;

  // Start checking this many rising edges after each reset is seen low
  localparam int SETTLE_EDGES = 4;

  wire core_clk = tb_kalymnos_sou.core_clk;
  wire hclk = tb_kalymnos_sou.hclk;

  // Core clock outputs
  wire [18:0] core_controls = {
    tb_kalymnos_sou.dut.prod0_ready,
    tb_kalymnos_sou.dut.prod1_ready,
    tb_kalymnos_sou.dut.prod2_ready,
    tb_kalymnos_sou.dut.prod3_ready,
    tb_kalymnos_sou.dut.prod4_ready,
    tb_kalymnos_sou.dut.prod5_ready,
    tb_kalymnos_sou.dut.prod6_ready,
    tb_kalymnos_sou.dut.prod7_ready,
    tb_kalymnos_sou.dut.prodw_hold,
    tb_kalymnos_sou.dut.prods_hold,
    tb_kalymnos_sou.dut.axi_awvalid,
    tb_kalymnos_sou.dut.axi_wvalid,
    tb_kalymnos_sou.dut.axi_wlast,
    tb_kalymnos_sou.dut.axi_bready,
    tb_kalymnos_sou.dut.axi_arvalid,
    tb_kalymnos_sou.dut.axi_rready,
    tb_kalymnos_sou.dut.pre_req_ready,
    tb_kalymnos_sou.dut.pre_done_valid,
    tb_kalymnos_sou.dut.pre_done_error
  };
  localparam int CORE_COUNT = 19;
  localparam string CORE_NAMES [CORE_COUNT] = '{
    "prod0_ready", "prod1_ready", "prod2_ready", "prod3_ready", "prod4_ready", "prod5_ready",
    "prod6_ready", "prod7_ready", "prodw_hold", "prods_hold", "axi_awvalid", "axi_wvalid",
    "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready", "pre_req_ready", "pre_done_valid",
    "pre_done_error"
  };

  // Fabric clock outputs
  wire [1:0] fabric_controls = {
    tb_kalymnos_sou.dut.ahb_hreadyout,
    tb_kalymnos_sou.dut.ahb_hresp
  };
  localparam string FABRIC_NAMES [2] = '{"ahb_hreadyout", "ahb_hresp"};

  int core_edges = -1;
  int fabric_edges = -1;
  longint samples = 0;
  longint unknown = 0;
  int first_reported = 0;

  task automatic report(string name, logic value, string clock_name);
    unknown++;
    if (first_reported < 10) begin
      first_reported++;
      $display("four_state: %s is %b at %0t ns (%s)", name, value, $time, clock_name);
    end
  endtask

  // Count edges from the first one with the reset low, then check every edge
  always @(posedge core_clk) begin
    if (core_edges < 0 && tb_kalymnos_sou.core_rst_n === 1'b0) begin
      core_edges = 0;
    end
    if (core_edges >= 0) begin
      core_edges++;
    end
    if (core_edges > SETTLE_EDGES) begin
      for (int index = 0; index < CORE_COUNT; index++) begin
        logic value;
        value = core_controls[CORE_COUNT - 1 - index];
        samples++;
        if (value !== 1'b0 && value !== 1'b1) begin
          report(CORE_NAMES[index], value, "core_clk");
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (fabric_edges < 0 && tb_kalymnos_sou.hresetn === 1'b0) begin
      fabric_edges = 0;
    end
    if (fabric_edges >= 0) begin
      fabric_edges++;
    end
    if (fabric_edges > SETTLE_EDGES) begin
      for (int index = 0; index < 2; index++) begin
        logic value;
        value = fabric_controls[1 - index];
        samples++;
        if (value !== 1'b0 && value !== 1'b1) begin
          report(FABRIC_NAMES[index], value, "hclk");
        end
      end
    end
  end

  // Close with the count, and fail the run on any unknown value
  final begin
    $display("four_state: %0d core and %0d fabric edges, %0d samples, %0d unknown",
             core_edges, fabric_edges, samples, unknown);
    if (core_edges <= SETTLE_EDGES || fabric_edges <= SETTLE_EDGES) begin
      $error("four_state: FAIL, a reset was never seen low");
    end else if (unknown != 0) begin
      $error("four_state: FAIL");
    end else begin
      $display("four_state: PASS");
    end
  end

endmodule
