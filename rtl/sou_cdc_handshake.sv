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
  logic        clear_request;
  logic        clear_taken;
  logic        fabric_clear;
  logic        launch;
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
  logic        clear_seen;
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

  // Learn the core's reset
  // This carries a reset indication, so it has no reset of its own.
  sou_sync #(.WIDTH(1)) u_core_reset_to_fabric (
    .clk   (hclk),
    .reset (1'b0),
    .d     (reset),
    .q     (core_reset_seen)
  );

  // The fabric end alone decides that both domains are in reset, and both
  // ends act on that one decision: the fabric end holds the request until the
  // core end has taken it, and holds its own state in reset until the core end
  // has left its reset again. Each end is thus reset for every decision and
  // for no other, whatever the overlap and the order of release.
  always_ff @(posedge hclk) begin
    if (fabric_reset && core_reset_seen) begin
      clear_request <= 1'b1;
    end else if (clear_taken) begin
      clear_request <= 1'b0;
    end
  end

  sou_sync #(.WIDTH(1)) u_clear_to_core (
    .clk   (clk),
    .reset (1'b0),
    .d     (clear_request),
    .q     (clear_seen)
  );

  sou_sync #(.WIDTH(1)) u_clear_to_fabric (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (clear_seen),
    .q     (clear_taken)
  );

  assign fabric_clear = clear_request | clear_taken;

  // Launch a request and hold its data until the answer returns, never at an
  // edge where the fabric is in reset
  assign busy = request_toggle != answer_taken;
  assign req_ready = !busy & !fabric_clear;
  assign launch = req_valid & req_ready & !fabric_reset;

  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      request_toggle <= 1'b0;
      held_write     <= 1'b0;
      held_addr      <= '0;
      held_wdata     <= '0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
      held_write     <= req_write;
      held_addr      <= req_addr;
      held_wdata     <= req_wdata;
    end
  end

  sou_sync #(.WIDTH(1)) u_answer_to_fabric (
    .clk   (hclk),
    .reset (fabric_clear),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  assign answer_event = answer_seen != answer_taken;

  // Drop the answer to an access that a fabric reset abandoned
  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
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
    .reset (clear_seen),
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
    if (clear_seen) begin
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
