// Register handshake between hclk and core_clk

module sou_cdc_handshake (
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        done,
  output logic [31:0] done_rdata,
  output logic        done_error,

  // core side
  input  logic        clk,
  input  logic        reset,
  input  logic        clearing,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  // fabric side state
  logic        fabric_reset;
  logic        core_reset_seen;
  logic        fabric_both_reset;
  logic        request_toggle;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        answer_seen;
  logic        answer_taken;
  logic        answer_event;
  logic        orphan;
  logic        busy;

  // core side state
  logic        fabric_reset_seen;
  logic        core_both_reset;
  logic        request_seen;
  logic        answer_toggle;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        request_pending;
  logic        clearing_before;
  logic        startup;
  logic        unavailable;
  logic        waiting;
  logic        refuse;
  logic        accept;

  assign fabric_reset = !hresetn;

  // Learn each other's reset
  // These two carry a reset indication, so they have no reset of their own.
  sou_sync #(.WIDTH(1)) u_core_reset_to_fabric (
    .clk   (hclk),
    .reset (1'b0),
    .d     (reset),
    .q     (core_reset_seen)
  );

  sou_sync #(.WIDTH(1)) u_fabric_reset_to_core (
    .clk   (clk),
    .reset (1'b0),
    .d     (fabric_reset),
    .q     (fabric_reset_seen)
  );

  // Reset the toggles only when both domains are in reset, so that they never lose step
  assign fabric_both_reset = fabric_reset & core_reset_seen;
  assign core_both_reset = reset & fabric_reset_seen;

  // Launch a request and hold its data until the answer returns
  assign busy = request_toggle != answer_taken;
  assign req_ready = !busy;

  always_ff @(posedge hclk) begin
    if (fabric_both_reset) begin
      request_toggle <= 1'b0;
      held_write     <= 1'b0;
      held_addr      <= '0;
      held_wdata     <= '0;
    end else if (req_valid && !busy) begin
      request_toggle <= !request_toggle;
      held_write     <= req_write;
      held_addr      <= req_addr;
      held_wdata     <= req_wdata;
    end
  end

  sou_sync #(.WIDTH(1)) u_answer_to_fabric (
    .clk   (hclk),
    .reset (fabric_both_reset),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  assign answer_event = answer_seen != answer_taken;

  // Drop the answer to an access that a fabric reset abandoned
  always_ff @(posedge hclk) begin
    if (fabric_both_reset) begin
      answer_taken <= 1'b0;
      orphan       <= 1'b0;
    end else begin
      if (answer_event) begin
        answer_taken <= answer_seen;
      end
      if (answer_event) begin
        orphan <= 1'b0;
      end else if (fabric_reset && busy) begin
        orphan <= 1'b1;
      end
    end
  end

  // Capture the answer once its toggle has been seen
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      done       <= 1'b0;
      done_rdata <= '0;
      done_error <= 1'b0;
    end else begin
      done <= answer_event & !orphan;
      if (answer_event) begin
        done_rdata <= answer_rdata;
        done_error <= answer_error;
      end
    end
  end

  sou_sync #(.WIDTH(1)) u_request_to_core (
    .clk   (clk),
    .reset (core_both_reset),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign request_pending = request_seen != answer_toggle;

  // Mark the time from core reset to the end of the table clear that follows it
  always_ff @(posedge clk) begin
    if (reset) begin
      startup         <= 1'b1;
      clearing_before <= 1'b0;
    end else begin
      clearing_before <= clearing;
      if (clearing_before && !clearing) begin
        startup <= 1'b0;
      end
    end
  end

  assign unavailable = reset | startup;

  // Refuse a request at once during core reset and the table clear after it
  assign refuse = request_pending & !waiting & unavailable;
  assign accept = request_pending & !waiting & !unavailable;

  // Pass an accepted request to the register file
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting    <= 1'b0;
      core_req   <= 1'b0;
      core_write <= 1'b0;
      core_addr  <= '0;
      core_wdata <= '0;
    end else begin
      core_req <= accept;
      if (accept) begin
        waiting    <= 1'b1;
        core_write <= held_write;
        core_addr  <= held_addr;
        core_wdata <= held_wdata;
      end else if (core_done) begin
        waiting <= 1'b0;
      end
    end
  end

  // Answer and hold the result until the next request
  always_ff @(posedge clk) begin
    if (core_both_reset) begin
      answer_toggle <= 1'b0;
      answer_rdata  <= '0;
      answer_error  <= 1'b0;
    end else if (waiting && core_done) begin
      answer_toggle <= !answer_toggle;
      answer_rdata  <= core_rdata;
      answer_error  <= core_error;
    end else if (refuse) begin
      answer_toggle <= !answer_toggle;
      answer_rdata  <= '0;
      answer_error  <= 1'b1;
    end
  end

endmodule
