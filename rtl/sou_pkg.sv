// Kalymnos-SOU shared types

package sou_pkg;

  // Shared sizes, not every unit uses every one
  /* verilator lint_off UNUSEDPARAM */
  localparam int STREAMS = 4;
  localparam int PORTS = 8;
  localparam int SLOT_W = 8;
  localparam int SEQ_W = 16;
  localparam int CTX_W = 5;
  localparam int SIZE_W = 4;

  // One producer write as held in a skid entry
  typedef struct packed {
    logic [15:0] seq;
    logic [1:0] stream;
    logic [4:0] context_id;
    logic [3:0] size;
    logic field_error;
    logic [255:0] data;
  } write_req_t;

  typedef struct packed {
    logic valid;
    logic [3:0] size;
    logic [4:0] context_id;
  } entry_flags_t;

  // One lane write into a window (cycle 2 register)
  typedef struct packed {
    logic valid;
    logic [1:0] stream;
    logic [7:0] slot;
    entry_flags_t flags;
    logic field_error;
    logic [255:0] data;
  } lane_write_t;

  // One bank read with what the packer needs
  typedef struct packed {
    logic valid;
    logic [1:0] stream;
    logic [7:0] slot;
    logic [39:0] address;
    logic [5:0] bytes;
  } read_issue_t;

  // One stream's architectural state (save image line)
  typedef struct packed {
    logic [15:0] head_seq;
    logic [15:0] read_seq;
    logic [7:0] head_slot;
    logic [7:0] read_slot;
    logic [4:0] context_id;
    logic stalled;
    logic [31:0] committed;
    logic [31:0] pending;
    logic [31:0] written;
    logic [31:0] generated;
  } stream_state_t;

  // Additions after the first release

  localparam int ADDR_W = 40;
  localparam int BYTES_W = 6;
  /* verilator lint_on UNUSEDPARAM */

  // Per-context offsets and counts moved at a context swap
  typedef struct packed {
    logic [31:0] committed;
    logic [31:0] pending;
    logic [31:0] written;
    logic [31:0] generated;
  } context_values_t;

  // One record of a stream's commit queue, flush marks the first record after a context swap
  typedef struct packed {
    logic [7:0] slot;
    logic [39:0] address;
    logic [5:0] bytes;
    logic flush;
  } commit_record_t;

  // Predecoded flag select of one window: the head's half and, for the even and odd
  // halves, the entry index as a one-hot group of 16 and a one-hot word within it
  typedef struct packed {
    logic        head_odd;
    logic [7:0]  even_group;
    logic [15:0] even_word;
    logic [7:0]  odd_group;
    logic [15:0] odd_word;
  } flag_select_t;

endpackage
