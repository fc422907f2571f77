// Two-flop synchronizer

module sou_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Each bit is synchronized on its own, so a multi-bit d must be level or Gray coded
  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage  <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
