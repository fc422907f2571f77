// SRAM wrapper, 64 x 256

module sou_sram_64x256 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  logic macro_ce;

  // Keep the macro idle while scan shifts through the flops around it
  assign macro_ce = ce & !scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
