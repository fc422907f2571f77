// AHB-Lite master and fabric reset

`timescale 1ns/1ps

module sou_tb_ahb_master (
  input  logic          hclk,
  output logic          hresetn,
  output logic          hsel,
  output logic [11:0]   haddr,
  output logic [1:0]    htrans,
  output logic          hwrite,
  output logic [2:0]    hsize,
  output logic [2:0]    hburst,
  output logic [3:0]    hprot,
  output logic [31:0]   hwdata,
  input  logic          hready,
  input  logic          hreadyout,
  input  logic          hresp,
  input  logic [31:0]   hrdata
);

  import sou_ref_pkg::*;

  localparam int HANG_CYCLES = 1000;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct packed {
    int tag;
    logic write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    logic select;
    int gap;
  } request_t;

  // outcome of each request: 0 waiting, 1 done, 2 lost in a fabric reset
  typedef struct packed {
    int state;
    logic resp;
    logic [31:0] rdata;
    int cycles;
  } result_t;

  request_t queue [$];
  result_t results [int];
  int next_tag;
  int reset_cycles;
  longint hclk_cycle;

  request_t address_item;
  logic address_valid;
  request_t data_item;
  logic data_valid;
  logic data_first;
  int data_cycles;
  int gap_left;
  logic error_first_seen;
  int reset_edges;
  longint unsigned completed_ours;
  int reset_after_tag;
  int reset_after_cycles;

  initial begin
    hresetn = 1'b0;
    reset_edges = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    next_tag = 1;
    reset_cycles = 4;
    hclk_cycle = 0;
    address_item = '0;
    address_valid = 1'b0;
    data_item = '0;
    data_valid = 1'b0;
    data_first = 1'b0;
    data_cycles = 0;
    gap_left = -1;
    error_first_seen = 1'b0;
    completed_ours = 0;
    reset_after_tag = 0;
    reset_after_cycles = 0;
  end

  function automatic string kind(request_t item);
    if (item.write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string outcome(int state, logic resp);
    if (state == 2) begin
      return "lost in reset";
    end
    if (resp) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  function automatic void finish_item(request_t item, int state, logic resp, logic [31:0] rdata, int cycles);
    results[item.tag] = '{state: state, resp: resp, rdata: rdata, cycles: cycles};
    if (debug) begin
      $display("hclk %0d: AHB %s %h data %h: %s after %0d cycles", hclk_cycle, kind(item), item.address,
               item.write ? item.wdata : rdata, outcome(state, resp), cycles);
    end
  endfunction

  // The slave is idle from the first edge in reset on
  function automatic void check_reset_response();
    if (!hresetn) begin
      if (reset_edges > 0 && (!hreadyout || hresp)) begin
        tb_error("ahb_hreadyout low or ahb_hresp high while hresetn is low");
      end
      reset_edges++;
    end
  endfunction

  always @(posedge hclk) begin
    request_t item;
    logic accept;
    logic resetting;
    hclk_cycle++;

    // A reset asked for at the end of a transfer begins at the edge that ends its data phase
    if (hresetn && reset_after_tag != 0 && data_valid && data_item.tag == reset_after_tag && hready) begin
      reset_cycles = reset_after_cycles;
      reset_after_tag = 0;
    end

    // The reset is driven from this edge, so the slave still takes this edge's transfers
    resetting = reset_cycles > 0;
    if (resetting) begin
      reset_cycles--;
    end
    hresetn <= !resetting;

    if (!hresetn) begin

      // Whatever was on the bus when the slave went into reset is lost
      check_reset_response();
      if (address_valid) begin
        finish_item(address_item, 2, 1'b0, '0, 0);
      end
      if (data_valid) begin
        finish_item(data_item, 2, 1'b0, '0, 0);
      end
      address_valid = 1'b0;
      data_valid = 1'b0;
      data_first = 1'b0;
      error_first_seen = 1'b0;
      gap_left = -1;
    end else begin
      reset_edges = 0;
      if (data_valid && data_item.select) begin

        // Check the slave's response for the transfer in its data phase
        data_cycles++;
        if (data_first && hready) begin
          tb_error($sformatf("AHB %s of %h completed without a wait state",
                             kind(data_item), data_item.address));
        end
        if (error_first_seen && !(hresp && hready)) begin
          tb_error($sformatf("AHB ERROR response to %h did not end in its second cycle", data_item.address));
        end
        if (hresp && hready && !error_first_seen) begin
          tb_error($sformatf("AHB ERROR response to %h without its first cycle", data_item.address));
        end
        error_first_seen = hresp && !hready;
        if (data_cycles == HANG_CYCLES) begin
          tb_error($sformatf("AHB %s of %h has taken %0d hclk cycles", kind(data_item),
                             data_item.address, HANG_CYCLES));
        end
      end else if (!hreadyout || hresp) begin
        tb_error("AHB slave not ready, or answering ERROR, with no transfer of its own");
      end
      data_first = 1'b0;

      if (hready) begin
        if (data_valid) begin
          finish_item(data_item, 1, data_item.select ? hresp : 1'b0, hrdata, data_cycles);
          if (data_item.select) begin
            completed_ours++;
          end
        end
        data_valid = 1'b0;
        error_first_seen = 1'b0;
        if (address_valid) begin
          if (address_item.trans[1]) begin
            data_item = address_item;
            data_valid = 1'b1;
            data_first = 1'b1;
            data_cycles = 0;

            // A master in reset drives no new data, so HWDATA keeps the last transfer's
            if (!resetting) begin
              hwdata <= address_item.wdata;
            end
          end else begin
            finish_item(address_item, 1, 1'b0, '0, 0);
          end
        end
        address_valid = 1'b0;
      end
    end

    // Present the next request after its idle gap, and nothing while the reset is driven
    if (resetting) begin
      hsel <= 1'b0;
      htrans <= IDLE;
      hwrite <= 1'b0;
    end else if (!address_valid) begin
      accept = 1'b0;
      if (queue.size() != 0) begin
        if (gap_left < 0) begin
          gap_left = queue[0].gap;
        end
        if (gap_left == 0) begin
          accept = 1'b1;
          gap_left = -1;
        end else begin
          gap_left--;
        end
      end
      if (accept) begin
        item = queue.pop_front();
        address_item = item;
        address_valid = 1'b1;
        hsel <= item.select;
        haddr <= item.address;
        htrans <= item.trans;
        hwrite <= item.write;
        hsize <= item.size;
      end else begin
        hsel <= 1'b0;
        htrans <= IDLE;
        hwrite <= 1'b0;
      end
    end
  end

  // Queue a transfer; the tag identifies its result
  function automatic int post(logic write, logic [11:0] address, logic [31:0] wdata,
                              logic [2:0] size = 3'd2, int gap = 0, logic select = 1'b1,
                              logic [1:0] trans = NONSEQ);
    int tag;
    tag = next_tag;
    next_tag++;
    queue.push_back('{tag: tag, write: write, address: address, wdata: wdata, size: size,
                      trans: trans, select: select, gap: gap});
    results[tag] = '{state: 0, resp: 1'b0, rdata: '0, cycles: 0};
    return tag;
  endfunction

  function automatic int state(int tag);
    return results[tag].state;
  endfunction

  function automatic logic response(int tag);
    return results[tag].resp;
  endfunction

  function automatic logic [31:0] read_data(int tag);
    return results[tag].rdata;
  endfunction

  function automatic void forget(int tag);
    results.delete(tag);
  endfunction

  function automatic bit busy();
    return queue.size() != 0 || address_valid || data_valid;
  endfunction

  function automatic void fabric_reset(int cycles);
    reset_cycles = cycles;
  endfunction

  // Drive hresetn low over the given number of edges from the edge that ends the data
  // phase of the transfer with this tag, before the master drives the next transfer's data
  function automatic void fabric_reset_after(int tag, int cycles);
    reset_after_tag = tag;
    reset_after_cycles = cycles;
  endfunction

  function automatic bit in_data_phase(int tag);
    return data_valid && data_item.tag == tag;
  endfunction

  function automatic bit in_reset();
    return reset_cycles > 0 || !hresetn;
  endfunction

endmodule
