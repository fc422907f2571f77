// Core reset synchronizer

module sou_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic reset_out
);

  logic [1:0] release_stages;

  // Assert at once, release two edges after the pin rises
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Take the pin directly in test mode so that scan controls the reset
  assign reset_out = test_mode ? !rst_n_async : !release_stages[1];

endmodule
