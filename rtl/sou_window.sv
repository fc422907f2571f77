// Reorder window of one stream

module sou_window
  import sou_pkg::*;
#(
  parameter int STREAM       = 0,
  parameter int WINDOW_DEPTH = 256
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [1:0]   lane_valid,
  input  logic [1:0]   lane_stream [2],
  input  entry_flags_t lane_flags [2],

  input  logic [1:0]   write_valid,
  input  logic [1:0]   write_stream [2],
  input  logic [7:0]   write_slot [2],
  input  logic [255:0] write_data [2],

  input  flag_select_t flag_select,
  output entry_flags_t select_flags0,
  output entry_flags_t select_flags1,

  input  logic [1:0]   clear_valid,
  input  logic [7:0]   clear_slot [2],
  input  logic         clear_all,

  input  read_issue_t  read_issue [2],
  output logic [255:0] bank_rdata [4]
);

  localparam int HALF_DEPTH = WINDOW_DEPTH / 2;
  localparam int GROUPS     = (HALF_DEPTH + 15) / 16;

  // Write stage (cycle 3), this stream's part of the shared lane registers
  logic [1:0]   write_take;
  logic [1:0]   lane_take;
  entry_flags_t write_flags [2];

  // Bank controls
  logic [3:0]   bank_write_lane0;
  logic [3:0]   bank_write_lane1;
  logic [3:0]   bank_write;
  logic [5:0]   bank_write_word [4];
  entry_flags_t bank_write_flags [4];
  logic [255:0] bank_write_data [4];
  logic [3:0]   bank_read_lane0;
  logic [3:0]   bank_read_lane1;
  logic [3:0]   bank_read;
  logic [5:0]   bank_read_word [4];
  logic [3:0]   bank_ce;
  logic [5:0]   bank_addr [4];
  logic [3:0]   bank_clear;
  logic [5:0]   bank_clear_word [4];
  logic [3:0]   bank_touch;
  logic [5:0]   bank_touch_word [4];
  logic [3:0]   bank_set_valid;

  // Entry flags
  entry_flags_t flags [WINDOW_DEPTH];
  entry_flags_t even_flags [HALF_DEPTH];
  entry_flags_t odd_flags [HALF_DEPTH];
  entry_flags_t even_selected;
  entry_flags_t odd_selected;

  // Take this stream's writes
  for (genvar k = 0; k < 2; k++) begin : g_write_stage
    assign write_take[k] = write_valid[k] & (write_stream[k] == 2'(STREAM));
  end

  // Keep this stream's own copy of the lane flags, taken from the lanes in
  // cycle 2. A clear loads the size and context held there into its slot,
  // and the save image shows them.
  for (genvar k = 0; k < 2; k++) begin : g_lane_flags
    logic         flags_clk;
    entry_flags_t flags_q;

    assign lane_take[k] = lane_valid[k] & (lane_stream[k] == 2'(STREAM));

    sou_clock_gate u_flags_gate (
      .clk         (clk),
      .enable      (lane_take[k]),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      flags_q <= lane_flags[k];
    end

    assign write_flags[k] = flags_q;
  end

  // Steer writes, reads and clears to banks
  for (genvar b = 0; b < 4; b++) begin : g_bank_control
    assign bank_write_lane0[b] = write_take[0] & (write_slot[0][1:0] == 2'(b));
    assign bank_write_lane1[b] = write_take[1] & (write_slot[1][1:0] == 2'(b));
    assign bank_write[b]       = bank_write_lane0[b] | bank_write_lane1[b];
    assign bank_write_word[b]  = bank_write_lane1[b] ? write_slot[1][7:2] : write_slot[0][7:2];
    assign bank_write_flags[b] = bank_write_lane1[b] ? write_flags[1] : write_flags[0];
    assign bank_write_data[b]  = bank_write_lane1[b] ? write_data[1] : write_data[0];

    assign bank_read_lane0[b] = read_issue[0].valid & (read_issue[0].stream == 2'(STREAM)) & (read_issue[0].slot[1:0] == 2'(b));
    assign bank_read_lane1[b] = read_issue[1].valid & (read_issue[1].stream == 2'(STREAM)) & (read_issue[1].slot[1:0] == 2'(b));
    assign bank_read[b]       = bank_read_lane0[b] | bank_read_lane1[b];
    assign bank_read_word[b]  = bank_read_lane1[b] ? read_issue[1].slot[7:2] : read_issue[0].slot[7:2];

    assign bank_ce[b]   = bank_write[b] | bank_read[b];
    assign bank_addr[b] = bank_write[b] ? bank_write_word[b] : bank_read_word[b];

    assign bank_clear[b]      = (clear_valid[0] & (clear_slot[0][1:0] == 2'(b))) | (clear_valid[1] & (clear_slot[1][1:0] == 2'(b)));
    assign bank_clear_word[b] = (clear_valid[1] & (clear_slot[1][1:0] == 2'(b))) ? clear_slot[1][7:2] : clear_slot[0][7:2];

    // A clear is the bank's read, so a bank writes or clears one word at most
    // and the flags decode that one word
    assign bank_touch[b]      = bank_write[b] | bank_clear[b];
    assign bank_touch_word[b] = bank_write[b] ? bank_write_word[b] : bank_clear_word[b];
    assign bank_set_valid[b]  = bank_write[b] & bank_write_flags[b].valid & !clear_all & !reset;
  end

  // Data banks
  sou_sram_64x256 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_write[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_write_data[0]),
    .rdata   (bank_rdata[0])
  );

  sou_sram_64x256 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_write[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_write_data[1]),
    .rdata   (bank_rdata[1])
  );

  sou_sram_64x256 u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_write[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_write_data[2]),
    .rdata   (bank_rdata[2])
  );

  sou_sram_64x256 u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_write[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_write_data[3]),
    .rdata   (bank_rdata[3])
  );

  // Entry flag registers, one clock gate per slot
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_slot
    logic slot_enable;
    logic slot_clk;
    entry_flags_t slot_flags_q;

    assign slot_enable = (bank_touch[i % 4] & (bank_touch_word[i % 4] == 6'(i / 4))) | clear_all | reset;

    sou_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // Size and context need no reset, since valid guards them
    always_ff @(posedge slot_clk) begin
      slot_flags_q.valid      <= bank_set_valid[i % 4];
      slot_flags_q.size       <= bank_write_flags[i % 4].size;
      slot_flags_q.context_id <= bank_write_flags[i % 4].context_id;
    end

    assign flags[i] = slot_flags_q;
  end

  // Select head and next entry from the even and odd halves
  for (genvar j = 0; j < HALF_DEPTH; j++) begin : g_half
    assign even_flags[j] = flags[2 * j];
    assign odd_flags[j]  = flags[2 * j + 1];
  end

  // Select by the one-hot word within each group, then by the one-hot group
  always_comb begin
    even_selected = '0;
    odd_selected  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      entry_flags_t even_part;
      entry_flags_t odd_part;
      even_part = '0;
      odd_part  = '0;
      for (int w = 0; w < 16; w++) begin
        if (g * 16 + w < HALF_DEPTH) begin
          if (flag_select.even_word[w]) begin
            even_part = even_part | even_flags[g * 16 + w];
          end
          if (flag_select.odd_word[w]) begin
            odd_part = odd_part | odd_flags[g * 16 + w];
          end
        end
      end
      if (flag_select.even_group[g]) begin
        even_selected = even_selected | even_part;
      end
      if (flag_select.odd_group[g]) begin
        odd_selected = odd_selected | odd_part;
      end
    end
  end

  assign select_flags0 = flag_select.head_odd ? odd_selected : even_selected;
  assign select_flags1 = flag_select.head_odd ? even_selected : odd_selected;

  // Checks
  assert property (@(posedge clk) disable iff (reset) $onehot(flag_select.even_group) & $onehot(flag_select.even_word) & $onehot(flag_select.odd_group) & $onehot(flag_select.odd_word))
    else $error("window %0d flag select is not one-hot", STREAM);

  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (reset) $onehot0({bank_write_lane0[b], bank_write_lane1[b], bank_read_lane0[b], bank_read_lane1[b]}))
      else $error("window %0d bank %0d has two accesses in one cycle", STREAM, b);

    assert property (@(posedge clk) disable iff (reset) !(clear_valid[0] & clear_valid[1] & (clear_slot[0][1:0] == 2'(b)) & (clear_slot[1][1:0] == 2'(b))))
      else $error("window %0d bank %0d has two clears in one cycle", STREAM, b);

    assert property (@(posedge clk) disable iff (reset) bank_clear[b] |-> (bank_read[b] & !bank_write[b] & (bank_read_word[b] == bank_clear_word[b])))
      else $error("window %0d bank %0d clears a word that it does not read", STREAM, b);
  end

endmodule
