// West hold output left undriven

`timescale 1ns/1ps

module four_state_undriven;

  // Release the hold output from its driver once the resets are under way
  initial begin
    #200;
    force tb_kalymnos_sou.dut.prodw_hold = 1'bz;
  end

endmodule
