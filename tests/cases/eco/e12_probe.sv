// Cycle probe of the E12 trials

// The bench reads only the ports. This probe runs beside it in the four-state
// simulator and prints, for the trials of review row E12, the core cycles of
// stream 2's handshakes, of the register file's SIZE writes of stream 2 (w),
// and of loop 2's checks and holds, so that each trial's class can be held
// against the cycles that the specification gives.
module e12_probe;

  localparam string E12_PHASE = "SIZE raised while stream 2's head write fails its check (row E12)";

  always @(posedge tb_kalymnos_sou.core_clk) begin
    if (tb_kalymnos_sou.phase == E12_PHASE) begin

      // Register file performs a SIZE write of stream 2
      if (tb_kalymnos_sou.dut.u_regs.write && tb_kalymnos_sou.dut.u_regs.core_addr == 12'h188) begin
        $display("e12_probe: cycle %0d: register file performs SIZE %h", sou_ref_pkg::core_cycle,
                 tb_kalymnos_sou.dut.u_regs.core_wdata);
      end

      // Loop 2 judges or holds a head of its context
      if (tb_kalymnos_sou.dut.u_commit.g_stream[2].u_loop.match0) begin
        if (tb_kalymnos_sou.dut.u_commit.g_stream[2].u_loop.active) begin
          $display("e12_probe: cycle %0d: loop 2 checks its head: fit %b, stalled %b, discard %b",
                   sou_ref_pkg::core_cycle, tb_kalymnos_sou.dut.u_commit.g_stream[2].u_loop.fit0,
                   tb_kalymnos_sou.dut.u_commit.g_stream[2].u_loop.stalled_q,
                   tb_kalymnos_sou.dut.u_commit.g_stream[2].u_loop.discard);
        end else begin
          $display("e12_probe: cycle %0d: loop 2 held, stalled %b", sou_ref_pkg::core_cycle,
                   tb_kalymnos_sou.dut.u_commit.g_stream[2].u_loop.stalled_q);
        end
      end

      // Handshake of a stream 2 write
      for (int p = 0; p < 8; p++) begin
        if (tb_kalymnos_sou.prod_valid[p] && tb_kalymnos_sou.prod_ready[p] && tb_kalymnos_sou.prod_stream[p] == 2'd2) begin
          $display("e12_probe: cycle %0d: handshake of sequence %0d at port %0d", sou_ref_pkg::core_cycle,
                   tb_kalymnos_sou.prod_seq[p], p);
        end
      end
    end
  end

endmodule
