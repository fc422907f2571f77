// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Shift clocks and controls
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  kalymnos_sou dut (
`include "ports.svh"
  );

`include "chains.svh"

  // Pattern and check lengths
  localparam int SETTLE = 64;
  localparam int SHIFTS = LONGEST + SETTLE;
  localparam int PERIOD_NS = 10;

  logic [SHIFTS-1:0] sent [CHAINS];
  int unsigned state [CHAINS];
  int output_errors [CHAINS];
  int stage_errors [CHAINS];
  int checked [CHAINS];

  // Draw the next bit of a chain's own 32-bit Galois LFSR
  function automatic logic next_bit(int chain);
    logic bit_out;
    bit_out = state[chain][0];
    state[chain] = (state[chain] >> 1) ^ (bit_out ? 32'h8020_0003 : 32'h0);
    return bit_out;
  endfunction

  // Expected QN of a stage after a shift, stage 1 nearest scan_in
  function automatic logic expected(int chain, int shift, int stage);
    return sent[chain][shift - stage + 1] ^ stage[0];
  endfunction

  initial begin
    int passed;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      output_errors[chain] = 0;
      stage_errors[chain] = 0;
      checked[chain] = 0;
    end
    $display("scan_shift: %0d chains, %0d shifts at %0d ns", CHAINS, SHIFTS, PERIOD_NS);

    for (int shift = 0; shift < SHIFTS; shift++) begin

      // Apply the next pattern bit while the clocks are low
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = next_bit(chain);
        scan_in[chain] = sent[chain][shift];
      end
      #(PERIOD_NS / 2);
      core_clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      hclk = 1'b0;
      #0;

      // Compare scan_out once the chain holds only pattern bits
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = CHAIN_LENGTH[chain];
        if (shift < length - 1) begin
          continue;
        end
        checked[chain]++;
        if (scan_out[chain] !== expected(chain, shift, length)) begin
          if (output_errors[chain] == 0) begin
            $display("scan_shift: chain %0d shift %0d scan_out %b, expected %b", chain, shift,
                     scan_out[chain], expected(chain, shift, length));
          end
          output_errors[chain]++;
        end
      end

      // Compare every stage in the order of the scan file during the last shifts
      if (shift >= LONGEST) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int stage = 1; stage <= CHAIN_LENGTH[chain]; stage++) begin
            if (stage_qn[chain][stage - 1] !== expected(chain, shift, stage)) begin
              if (stage_errors[chain] == 0) begin
                $display("scan_shift: chain %0d shift %0d stage %0d QN %b, expected %b", chain,
                         shift, stage, stage_qn[chain][stage - 1], expected(chain, shift, stage));
              end
              stage_errors[chain]++;
            end
          end
        end
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (output_errors[chain] == 0 && stage_errors[chain] == 0 && checked[chain] > 0) begin
        passed++;
        $display("scan_shift: chain %2d %-8s length %4d PASS (%0d bits at scan_out)", chain,
                 CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], checked[chain]);
      end else begin
        failed++;
        $display("scan_shift: chain %2d %-8s length %4d FAIL (%0d scan_out and %0d stage mismatches)",
                 chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], output_errors[chain],
                 stage_errors[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
