// AHB-Lite register slave

module sou_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // register request to the handshake
  input  logic        req_ready,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   resp_q;
  logic   address_phase;
  logic   access_bad;
  logic   unused_sequential;

  // Treat NONSEQ and SEQ alike, since every access stands alone
  assign address_phase = hsel & htrans[1] & hready;
  assign unused_sequential = htrans[0];

  // Refuse all but word accesses to word addresses
  assign access_bad = (hsize != 3'd2) | (haddr[1:0] != 2'b00);

  // Step the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= IDLE;
      resp_q    <= 1'b0;
      req_write <= 1'b0;
      req_addr  <= '0;
      hrdata    <= '0;
    end else begin
      case (state)
        IDLE: begin
          resp_q <= 1'b0;
          if (address_phase) begin
            req_write <= hwrite;
            req_addr  <= haddr;
            if (access_bad) begin
              state  <= ERROR;
              resp_q <= 1'b1;
            end else begin
              state <= ISSUE;
            end
          end
        end
        ISSUE: begin
          if (req_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (done) begin
            hrdata <= done_rdata;
            if (done_error) begin
              state  <= ERROR;
              resp_q <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        ERROR: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Issue once the handshake has retired any access left from before a fabric
  // reset, and never at an edge where the fabric is in reset
  assign req_valid = (state == ISSUE) & req_ready & hresetn;
  assign req_wdata = hwdata;

  // Show the idle response while the fabric is in reset
  assign hreadyout = (state == IDLE) | !hresetn;
  assign hresp = resp_q & hresetn;

endmodule
