// Single-port SRAM model, 128 words of 64 bits

module fakeram7_128x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [6:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic [63:0] words [128];

  // Write the word, or load it onto the read port
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end else begin
        rd_out <= words[addr_in];
      end
    end
  end

endmodule
