// AXI4 memory slave with back-pressure and error responses

`timescale 1ns/1ps

module sou_tb_axi_slave (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           awvalid,
  output logic           awready,
  input  logic [3:0]     awid,
  input  logic [39:0]    awaddr,
  input  logic [7:0]     awlen,
  input  logic [2:0]     awsize,
  input  logic [1:0]     awburst,
  input  logic [3:0]     awcache,
  input  logic [2:0]     awprot,
  input  logic           wvalid,
  output logic           wready,
  input  logic [511:0]   wdata,
  input  logic [63:0]    wstrb,
  input  logic           wlast,
  output logic           bvalid,
  input  logic           bready,
  output logic [3:0]     bid,
  output logic [1:0]     bresp,
  input  logic           arvalid,
  output logic           arready,
  input  logic [3:0]     arid,
  input  logic [39:0]    araddr,
  input  logic [7:0]     arlen,
  input  logic [2:0]     arsize,
  input  logic [1:0]     arburst,
  input  logic [3:0]     arcache,
  input  logic [2:0]     arprot,
  output logic           rvalid,
  input  logic           rready,
  output logic [3:0]     rid,
  output logic [511:0]   rdata,
  output logic [1:0]     rresp,
  output logic           rlast
);

  import sou_ref_pkg::*;

  localparam int MAX_OUTSTANDING = 32;

  typedef struct packed {
    logic [3:0] id;
    logic [39:0] address;
    longint cycle;
  } address_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0] strobe;
    longint cycle;
  } beat_t;

  typedef struct packed {
    logic [3:0] id;
    logic [1:0] resp;
    longint due;
  } response_t;

  typedef struct packed {
    logic [3:0] id;
    logic [39:0] address;
    logic [7:0] length;
  } burst_t;

  // settings
  int aw_ready_percent;
  int w_ready_percent;
  int ar_ready_percent;
  int r_valid_percent;
  int b_delay_min;
  int b_delay_max;
  bit b_reorder;
  int commit_error_countdown;
  int save_error_countdown;
  int read_error_countdown;

  // state
  address_t aw_queue [$];
  beat_t w_queue [$];
  response_t b_queue [$];
  burst_t ar_queue [$];
  int beat_index;
  int outstanding;
  int outstanding_commit;
  longint cycle;
  sou_random rng;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  // previous edge, for the stability rules
  logic aw_waiting;
  logic w_waiting;
  logic ar_waiting;
  logic [55:0] aw_payload;
  logic [576:0] w_payload;
  logic [62:0] ar_payload;

  // statistics
  longint unsigned writes_done;
  longint unsigned beats_read;
  int data_before_address;
  int address_before_data;
  int errors_given;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 13 + 5);
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    r_valid_percent = 100;
    b_delay_min = 8;
    b_delay_max = 8;
    b_reorder = 1'b0;
    commit_error_countdown = -1;
    save_error_countdown = -1;
    read_error_countdown = -1;
    beat_index = 0;
    outstanding = 0;
    outstanding_commit = 0;
    cycle = 0;
    writes_done = 0;
    beats_read = 0;
    data_before_address = 0;
    address_before_data = 0;
    errors_given = 0;
    awready_q = 1'b0;
    wready_q = 1'b0;
    arready_q = 1'b0;
    bvalid_q = 1'b0;
    rvalid_q = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
    aw_payload = '0;
    w_payload = '0;
    ar_payload = '0;
    bid = '0;
    bresp = '0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  // The slave is reset with the core, so nothing is offered or taken in reset
  assign awready = awready_q & rst_n;
  assign wready = wready_q & rst_n;
  assign arready = arready_q & rst_n;
  assign bvalid = bvalid_q & rst_n;
  assign rvalid = rvalid_q & rst_n;

  function automatic logic [1:0] write_response(logic [3:0] id);
    if (id == 4'd4 && save_error_countdown >= 0) begin
      save_error_countdown--;
      if (save_error_countdown < 0) begin
        errors_given++;
        return 2'b10;
      end
    end
    if (id < 4'd4 && commit_error_countdown >= 0) begin
      commit_error_countdown--;
      if (commit_error_countdown < 0) begin
        errors_given++;
        return 2'b10;
      end
    end
    return 2'b00;
  endfunction

  always @(posedge clk) begin
    logic aw_take;
    logic w_take;
    logic b_take;
    logic ar_take;
    logic r_take;
    address_t address;
    beat_t beat;
    response_t response;
    burst_t burst;
    logic next_bvalid;
    logic next_rvalid;
    int pick_index;
    int candidates;
    bit blocked;
    longint due;

    cycle++;
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      ar_queue.delete();
      beat_index = 0;
      outstanding = 0;
      outstanding_commit = 0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      ar_waiting = 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      b_take = bvalid && bready;
      ar_take = arvalid && arready;
      r_take = rvalid && rready;

      // Valid held until ready, with a stable payload
      if (aw_waiting && (!awvalid || aw_payload != {awid, awaddr, awlen, awsize})) begin
        tb_error("AW channel dropped or changed a write address before awready");
      end
      if (w_waiting && (!wvalid || w_payload != {wdata, wstrb, wlast})) begin
        tb_error("W channel dropped or changed write data before wready");
      end
      if (ar_waiting && (!arvalid || ar_payload != {arid, araddr, arlen, arsize[0]})) begin
        tb_error("AR channel dropped or changed a read address before arready");
      end
      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      ar_waiting = arvalid && !arready;
      aw_payload = {awid, awaddr, awlen, awsize};
      w_payload = {wdata, wstrb, wlast};
      ar_payload = {arid, araddr, arlen, arsize[0]};

      // Fixed fields
      if (awvalid && (awlen != 8'd0 || awsize != 3'd6 || awburst != 2'd1 || awcache != 4'b0011 ||
                      awprot != 3'b000 || awaddr[5:0] != 6'b0 || awid > 4'd4)) begin
        tb_error($sformatf("AW fields: id %0d addr %h len %0d size %0d burst %0d cache %h prot %h",
                           awid, awaddr, awlen, awsize, awburst, awcache, awprot));
      end
      if (wvalid && !wlast) begin
        tb_error("W beat without wlast");
      end
      if (arvalid && (arid != 4'd4 || arsize != 3'd6 || arburst != 2'd1 || arcache != 4'b0011 ||
                      arprot != 3'b000 || araddr[5:0] != 6'b0 || arlen > 8'd15 ||
                      araddr[11:6] + 6'(arlen) < araddr[11:6])) begin
        tb_error($sformatf("AR fields: id %0d addr %h len %0d size %0d burst %0d cache %h prot %h",
                           arid, araddr, arlen, arsize, arburst, arcache, arprot));
      end
      if (ar_queue.size() != 0 && !rready) begin
        tb_error("axi_rready low while a read burst is outstanding");
      end

      // Write address and data, paired in order
      if (aw_take) begin
        if (outstanding >= MAX_OUTSTANDING) begin
          tb_error($sformatf("write address taken with %0d writes outstanding", outstanding));
        end
        if (awid == 4'd4 && outstanding_commit != 0) begin
          tb_error($sformatf("save write to %h issued with %0d commit writes still outstanding", awaddr, outstanding_commit));
        end
        outstanding++;
        if (awid < 4'd4) begin
          outstanding_commit++;
        end
        if (w_queue.size() == 0 && !w_take) begin
          address_before_data++;
        end
        aw_queue.push_back('{id: awid, address: awaddr, cycle: cycle});
      end
      if (w_take) begin
        if (aw_queue.size() == 0) begin
          data_before_address++;
        end
        w_queue.push_back('{data: wdata, strobe: wstrb, cycle: cycle});
      end
      while (aw_queue.size() != 0 && w_queue.size() != 0) begin
        address = aw_queue.pop_front();
        beat = w_queue.pop_front();
        memory.write(address.address[39:6], beat.data, beat.strobe);
        model.observe_write(address.id, address.address, beat.data, beat.strobe);
        writes_done++;
        due = ((beat.cycle > address.cycle) ? beat.cycle : address.cycle) + longint'(rng.range(b_delay_min, b_delay_max));
        b_queue.push_back('{id: address.id, resp: write_response(address.id), due: due});
      end

      // Write responses, reordered across IDs when asked
      next_bvalid = bvalid_q;
      if (b_take) begin
        next_bvalid = 1'b0;
        outstanding--;
        if (bid < 4'd4) begin
          outstanding_commit--;
        end
      end
      if (!next_bvalid && b_queue.size() != 0) begin
        pick_index = -1;
        candidates = 0;
        for (int i = 0; i < b_queue.size(); i++) begin
          if (b_queue[i].due > cycle) begin
            if (!b_reorder) begin
              break;
            end
            continue;
          end
          blocked = 1'b0;
          for (int j = 0; j < i; j++) begin
            if (b_queue[j].id == b_queue[i].id) begin
              blocked = 1'b1;
            end
          end
          if (!blocked) begin
            candidates++;
            if (pick_index < 0 || rng.below(candidates) == 0) begin
              pick_index = i;
            end
          end
          if (!b_reorder) begin
            break;
          end
        end
        if (pick_index >= 0) begin
          response = b_queue[pick_index];
          b_queue.delete(pick_index);
          next_bvalid = 1'b1;
          bid <= response.id;
          bresp <= response.resp;
        end
      end
      bvalid_q <= next_bvalid;

      // Read bursts
      if (ar_take) begin
        ar_queue.push_back('{id: arid, address: araddr, length: arlen});
        for (int i = 0; i <= int'(arlen); i++) begin
          model.observe_read(araddr + 40'(64 * i));
        end
      end
      next_rvalid = rvalid_q;
      if (r_take) begin
        next_rvalid = 1'b0;
        beats_read++;
        if (rlast) begin
          void'(ar_queue.pop_front());
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
      if (!next_rvalid && ar_queue.size() != 0 && rng.chance(r_valid_percent)) begin
        burst = ar_queue[0];
        next_rvalid = 1'b1;
        rid <= burst.id;
        rdata <= memory.read(burst.address[39:6] + 34'(beat_index));
        rlast <= (beat_index == int'(burst.length));
        if (read_error_countdown >= 0) begin
          read_error_countdown--;
          if (read_error_countdown < 0) begin
            errors_given++;
            rresp <= 2'b10;
          end else begin
            rresp <= 2'b00;
          end
        end else begin
          rresp <= 2'b00;
        end
      end
      rvalid_q <= next_rvalid;

      awready_q <= rng.chance(aw_ready_percent);
      wready_q <= rng.chance(w_ready_percent);
      arready_q <= rng.chance(ar_ready_percent);
    end
  end

  // Test controls
  function automatic void set_pressure(int aw_percent, int w_percent, int ar_percent, int r_percent,
                                       int delay_min, int delay_max, bit reorder);
    aw_ready_percent = aw_percent;
    w_ready_percent = w_percent;
    ar_ready_percent = ar_percent;
    r_valid_percent = r_percent;
    b_delay_min = delay_min;
    b_delay_max = delay_max;
    b_reorder = reorder;
  endfunction

  function automatic void inject_commit_error(int after);
    commit_error_countdown = after;
  endfunction

  function automatic void inject_save_error(int after);
    save_error_countdown = after;
  endfunction

  function automatic void inject_read_error(int after);
    read_error_countdown = after;
  endfunction

  function automatic bit idle();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 && !bvalid_q &&
           ar_queue.size() == 0 && !rvalid_q && outstanding == 0;
  endfunction

endmodule
