Kalymnos-SOU interface
======================

Kalymnos-SOU accepts ordered-append and transform-feedback writes from the
eight geometry front ends of the GPU, puts the writes of each of four streams
back into primitive order, and writes them to memory over an AXI4 master. On
request from the command processor it saves its state to memory and later
reloads it. Software programs it over AHB-Lite.

This page gives what you can see at the ports and registers. It is written so
that you can build a testbench and a reference model from it alone. The
parameter ``WINDOW_DEPTH`` (a multiple of 4 from 192 to 256, default 192) sets
the number of slots in each stream's reorder window. Where a rule below
depends on it, the rule names it.

Clocks, resets and test pins
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.111 ns (900 MHz). Clocks every port except AHB-Lite.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 2.5 ns (400 MHz), asynchronous to ``core_clk``.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low. The system releases it synchronously to
       ``hclk``, and the unit uses it without a synchronizer. Low over at
       least one rising edge of ``hclk``.
   * - ``test_mode``
     - in
     - 1
     -
     - Low in functional operation. High in scan shift, where it bypasses the
       core reset synchronizer.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs. Chains 0 to 14 are on ``core_clk``, chain 15 on
       ``hclk``.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied low in the RTL and connected when the chains
       are stitched in the layout.

In scan shift both clocks run at 10 ns with ``test_mode`` and ``scan_en``
high. Every SRAM clock enable is held low while ``scan_en`` is high.

Producer ports
--------------

There are eight producer ports, N = 0 to 7. Ports 0 to 3 are on the west edge
and ports 4 to 7 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``prodN_valid``
     - in
     - 1
     - ``core_clk``
     - A write is offered.
   * - ``prodN_ready``
     - out
     - 1
     - ``core_clk``
     - The port can take a write. Registered.
   * - ``prodN_data``
     - in
     - 256
     - ``core_clk``
     - Payload. Byte k is ``prodN_data[8k+7:8k]``, and bytes 0 to
       ``prodN_bytes``-1 are written.
   * - ``prodN_stream``
     - in
     - 2
     - ``core_clk``
     - Stream, 0 to 3.
   * - ``prodN_context``
     - in
     - 5
     - ``core_clk``
     - Context, 0 to 31.
   * - ``prodN_bytes``
     - in
     - 6
     - ``core_clk``
     - Byte count, 0 to 32 in steps of 4.
   * - ``prodN_seq``
     - in
     - 16
     - ``core_clk``
     - Primitive sequence number within the stream, counted modulo 2^16.
   * - ``prodw_window_base``
     - out
     - 64
     - ``core_clk``
     - Window base of each stream, for ports 0 to 3. Stream s is in bits
       16s+15 to 16s. Registered.
   * - ``prods_window_base``
     - out
     - 64
     - ``core_clk``
     - The same value for ports 4 to 7. Registered.
   * - ``prodw_hold``
     - out
     - 1
     - ``core_clk``
     - The ports are closing for a save or a resume. Registered. For ports 0
       to 3.
   * - ``prods_hold``
     - out
     - 1
     - ``core_clk``
     - The same value for ports 4 to 7. Registered.

Handshake
~~~~~~~~~

A write is transferred at a rising edge of ``core_clk`` at which both
``prodN_valid`` and ``prodN_ready`` are high. Once a front end raises
``prodN_valid`` it holds valid and every field stable until the transfer.
``prodN_ready`` does not depend on ``prodN_valid`` in the same cycle. It is
low while any of the following holds:

* the core is in reset or clears its tables after reset,
* ``CTRL.ENABLE`` is 0,
* the ports are closed for a save or resume (see `Hold`_),
* both entries of the port's two-entry buffer are full.

A port does not check the window before it accepts a write. A write that
breaks the window-base rule below is accepted and then waits in the port's
buffer, where it blocks the port, until the window reaches it.

Writes and their order in memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream is committed in sequence order, starting from sequence number 0
after reset and counting modulo 2^16. A write with a byte count above 32 or
not a multiple of 4 is a field error. It is accepted, treated as a zero-byte
write, and sets ``STATUS.FIELD_ERROR`` of its stream. A zero-byte write holds
its place in the order and writes nothing.

Each stream s holds, for each context c, a committed offset, a pending offset,
a written count and a generated count, all 32 bits and zero after reset. When
the write with sequence number q reaches the head of stream s, with context c
and byte count n, the unit does the following:

#. If c differs from the stream's current context, the stream flushes its
   partial line and makes c its current context.
#. In the base stepping, if n is above ``SIZE`` minus the committed offset
   of c (taken as 0 when negative), the stream stalls. ``STATUS.STALLED`` is
   set and the write waits until software writes a ``SIZE`` at which it fits.
   Other streams go on. A zero-byte write never stalls.
#. The n bytes are written at address A = ``BASE`` + c × ``STRIDE`` +
   committed offset, modulo 2^40, with payload byte k at address A + k.
#. The committed and pending offsets of c grow by n. The generated count
   grows by 1, and the written count grows by 1 when n is above zero.

``BASE``, ``SIZE`` and ``STRIDE`` are those of the stream. Each byte of a
committed write is written to memory once, with its strobe set, and no other
byte has its strobe set. Bytes are packed into aligned 64-byte lines, so one
write can be split across two lines, and one line can carry parts of several
writes. A line is sent when it is full, and a partial line is sent when its
stream has had no record with bytes for 16 cycles, and no committed write of
the stream, zero-byte ones included, still on its way to the packer, on a
context change, when its stream
stalls, and when a save or resume drains the unit. A write committed before
such a flush is always part of the line that the flush sends, however long the
reads of other streams delay it on its way to the packer. A later commit into
the same line then sends another partial line with strobes for its bytes only.
The testbench checks memory contents and per-stream order, and it does not
depend on how the bytes are split into lines.

Window base rule
~~~~~~~~~~~~~~~~

The window base of stream s is the sequence number of the oldest slot of its
window whose data has not yet been read out for memory. The base never moves
back while hold is low. A front end may present a write of stream s with
sequence number q only when (q - B) modulo 2^16 is less than
``WINDOW_DEPTH``, where B is the last base of stream s that it sampled while
hold was low. A late copy of the base is safe. Every presented write then fits
in its window, and no port can be blocked by a write that waits for another
stream.

Front ends must be built for the unit's ``WINDOW_DEPTH``. A front end that
allows a smaller window is safe.

Hold
~~~~

Hold rises when a save or resume request is accepted on the sideband. While
hold is high:

* a front end presents no new write from the second cycle of hold on. A
  write presented in the first cycle of hold or earlier belongs to the saved
  job. A write already presented (valid high) stays presented until it is
  accepted.
* the unit keeps accepting writes until it sees every ``prodN_valid`` low in a
  cycle after the first cycle of hold. It then closes every port, with
  ``prodN_ready`` low no later than the third cycle after that cycle, until
  hold falls.
* a front end drops its copy of the window base, because the base can move
  back. When hold falls, it uses the base it then samples.

After a save, hold falls with every stream in its reset state. The window
bases are then 0 and the next job starts at sequence number 0 in context 0.
After a resume, hold falls with the restored bases, and the front ends go on
with the restored job. The front ends' sequence state for the saved job is
kept by the command processor and the front ends, not by this unit.

Memory port (AXI4 master)
-------------------------

The memory port is on the north edge. All signals are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - Write address handshake.
   * - ``axi_awid``
     - out
     - 4
     - Stream s (0 to 3) for commit writes, 4 for save writes.
   * - ``axi_awaddr``
     - out
     - 40
     - Line address, 64-byte aligned (bits 5:0 zero).
   * - ``axi_awlen``
     - out
     - 8
     - Always 0 (one beat).
   * - ``axi_awsize``
     - out
     - 3
     - Always 6 (64 bytes).
   * - ``axi_awburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``axi_awcache``
     - out
     - 4
     - Always 4'b0011.
   * - ``axi_awprot``
     - out
     - 3
     - Always 3'b000.
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - Write data handshake.
   * - ``axi_wdata``
     - out
     - 512
     - Line data. Byte k of the line is ``axi_wdata[8k+7:8k]``.
   * - ``axi_wstrb``
     - out
     - 64
     - Byte strobes. Bit k covers byte k.
   * - ``axi_wlast``
     - out
     - 1
     - Always 1 with ``axi_wvalid``.
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - Write response handshake.
   * - ``axi_bid``
     - in
     - 4
     - Response ID. Not read: responses are counted, not matched by ID.
   * - ``axi_bresp``
     - in
     - 2
     - Response. Anything but OKAY (0) is an error.
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - Read address handshake. Used only by a resume.
   * - ``axi_arid``
     - out
     - 4
     - Always 4.
   * - ``axi_araddr``
     - out
     - 40
     - Burst start address, 64-byte aligned.
   * - ``axi_arlen``
     - out
     - 8
     - Beats less one, 0 to 15.
   * - ``axi_arsize``
     - out
     - 3
     - Always 6.
   * - ``axi_arburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``axi_arcache``
     - out
     - 4
     - Always 4'b0011.
   * - ``axi_arprot``
     - out
     - 3
     - Always 3'b000.
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - Read data handshake.
   * - ``axi_rid``
     - in
     - 4
     - Response ID. Not read: only ID 4 is ever in use for reads.
   * - ``axi_rdata``
     - in
     - 512
     - Read data, byte k in bits 8k+7 to 8k.
   * - ``axi_rresp``
     - in
     - 2
     - Response. Anything but OKAY is an error.
   * - ``axi_rlast``
     - in
     - 1
     - Last beat of a burst. Not read: the unit counts the beats of each
       burst that it asked for.

Every write is one aligned 64-byte line in one beat. The unit offers the
address and the data of a write independently, so either can be offered and
accepted before the other. Write data follows the order of the write
addresses. At most 32 writes are outstanding, counted from the address
handshake to the response. ``axi_bready`` does not depend on any other
channel. Responses are counted, not matched by ID, and an error response
to a commit write is otherwise ignored.

A resume reads the save area with INCR bursts of up to 16 beats that do not
cross a 4 KB boundary. The unit holds ``axi_rready`` high while a read burst
is outstanding. An error response to an image write (ID 4) of a save or to a
read of a resume sets ``pre_done_error`` for that save or resume. Responses
to commit writes never set it, also during a save's drain.

The AXI slave must be reset with ``core_rst_n`` (see `Resets`_).

Preemption sideband
-------------------

The sideband is on the east edge, on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``pre_req_valid``
     - in
     - 1
     - A request is offered.
   * - ``pre_req_ready``
     - out
     - 1
     - The unit accepts a request.
   * - ``pre_req_op``
     - in
     - 1
     - 0 save, 1 resume.
   * - ``pre_req_base``
     - in
     - 40
     - Save area address, 4 KB aligned. Bits 11:0 are ignored.
   * - ``pre_done_valid``
     - out
     - 1
     - The save or resume is complete. Held until ``pre_done_ready``.
   * - ``pre_done_ready``
     - in
     - 1
     - The command processor takes the completion.
   * - ``pre_done_error``
     - out
     - 1
     - Valid with ``pre_done_valid``. 1 when any response to an image write
       (ID 4) of the save, or to a read of the resume, was not OKAY. Responses
       to commit writes never set it, also during the drain.

``pre_req_ready`` is high only when no save or resume is in progress, no
completion is waiting for ``pre_done_ready``, and the unit is out of reset and
not clearing its tables. A request is transferred when ``pre_req_valid`` and
``pre_req_ready`` are both high at a clock edge, and ``pre_req_ready`` is low
from the next cycle until the completion has been taken.

A save runs these steps:

#. Hold rises no later than two cycles after the request
   (``GSTATUS.PREEMPT_BUSY`` and ``GSTATUS.HOLD`` read 1).
#. The ports keep accepting writes already presented and then close, as
   described under `Hold`_.
#. The unit drains. Every accepted write enters its window, each stream
   commits until its head write is missing or the stream is stalled at its
   buffer end, partial lines are flushed, and every write response is
   received.
#. The current context of each stream is written back to the tables, and the
   image is written to the save area with ID 4 and all strobes set.
#. After the last write response, windows, stream state and both tables return
   to their reset state (about 384 cycles, ``GSTATUS.CLEARING`` reads 1).
#. Hold falls, the ports open if ``CTRL.ENABLE`` is 1, and
   ``pre_done_valid`` rises.

A resume runs the same first three steps, so the running job's writes that
can commit are written normally. Writes that cannot commit are discarded. The
unit then reads the image, rebuilds windows, entry flags, stream state and
tables from it, drops hold, opens the ports and raises ``pre_done_valid``.
The image must have been written by a unit with the same ``WINDOW_DEPTH``. The
unit does not check its contents.

A restored stall is judged against the ``SIZE`` in force when hold falls.
The head write goes on if it fits, and otherwise waits for a ``SIZE`` write at
which it fits. Configuration registers are not part of the image. If
``CTRL.ENABLE`` is 0 while the ports wait for the presented writes, the save
or resume waits until it is set again.

Save area
~~~~~~~~~

Offsets are from ``pre_req_base``. Values are little-endian, and bit b of a
line is bit b mod 8 of byte b div 8. Fields not listed are written as zero.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Offset
     - Size
     - Contents
   * - 0x0000 + 0x40 × s
     - one line per stream
     - Stream state of stream s: bits 15:0 head sequence number, 31:16 read
       sequence number (the window base), 39:32 head slot, 47:40 read slot,
       52:48 current context, 64 stalled, 127:96 committed offset, 159:128
       pending offset, 191:160 written count, 223:192 generated count. The
       offsets and counts are those of the current context.
   * - 0x0100 + 0x200 × s + 2 × i
     - 16 bits per slot
     - Entry flags of stream s, slot i: bit 0 valid, bits 4:1 size code
       (bytes/4), bits 9:5 context.
   * - 0x0900 + 8 × w
     - 64 bits per word
     - Offset table word w, 0 to 127.
   * - 0x0D00 to 0x0FFF
     -
     - Not used. Neither written nor read.
   * - 0x1000 + 0x2000 × s + 32 × i
     - 32 bytes per slot
     - Window data of stream s, slot i. Every slot is written, valid or not.
   * - 0x9000 + 4 × w
     - 32 bits per word
     - Counter table word w, 0 to 255.

The image spans 0x9400 bytes. Line addresses are taken modulo 2^40, as for
commit addresses. At a ``WINDOW_DEPTH`` below 256 the flag and
data lines beyond slot ``WINDOW_DEPTH``-1 are neither written nor read. The
order in which the lines are written or read is free.

Slot i of a stream holds the write whose sequence number is at distance
(i - read slot) modulo ``WINDOW_DEPTH`` from the read sequence number.

Registers (AHB-Lite)
--------------------

The AHB-Lite slave is on the east edge, on ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type. NONSEQ and SEQ start a transfer, IDLE and BUSY get a
       zero-wait OKAY.
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 write, 0 read.
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2 (32 bits).
   * - ``ahb_hburst``
     - in
     - 3
     - Ignored.
   * - ``ahb_hprot``
     - in
     - 4
     - Ignored.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer complete on the bus.
   * - ``ahb_hreadyout``
     - out
     - 1
     - This slave's transfer is complete.
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, valid in the last cycle of an OKAY read.

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. Every transfer is carried to the core clock domain and back, so every
transfer has wait states. Their number is not fixed. A testbench should treat
a transfer that takes more than 1,000 ``hclk`` cycles as a hang. An ERROR
response takes two cycles, as AHB-Lite specifies. A transfer with
``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` not zero gets ERROR and
has no effect.

Addresses not in the map read 0, and writes to them are ignored. Writes to
read-only registers complete with OKAY and are ignored, except the
write-one-to-clear bit in ``STATUS``. Bits not listed read 0 and ignore
writes.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x50550001
     - Block ID and revision.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``. The producer ports accept writes only when it is 1.
   * - 0x008
     - ``GSTATUS``
     - RO
     - 0
     - Bit 0 ``CLEARING`` (the clear at the end of a save), bit 1
       ``PREEMPT_BUSY`` (a save or resume is in progress or its completion is
       not yet taken), bit 2 ``HOLD`` (hold is high).
   * - 0x00C
     - ``OVERFLOW``
     - RO
     - 0
     - In the base stepping, bits 3:0 are reserved for per-stream overflow
       flags and read 0.
   * - 0x010
     - ``TBL_SEL``
     - RW
     - 0
     - Bit 8 selects the table (0 offsets, 1 counters). Bits 7:0 are the word
       index. For the offset table, bit 7 of the index is ignored.
   * - 0x014
     - ``TBL_DATA_LO``
     - RO
     -
     - A read fetches the selected word from its table and returns bits 31:0.
   * - 0x018
     - ``TBL_DATA_HI``
     - RO
     -
     - Bits 63:32 of the word fetched by the last ``TBL_DATA_LO`` read. Reads
       0 when that word is a counter table word.

Offset table word (context × 4 + stream) holds the committed offset in bits
31:0 and the pending offset in bits 63:32. Counter table word
((context × 4 + stream) × 2 + k) holds the written count for k = 0 and the
generated count for k = 1. A table word holds a context's values only from
the last time that context was swapped out of its stream. The current context
of each stream is held beside its commit logic and is written to the table
at a context change and at a save, and at no other time. All table words are
0 after reset and after a save.

Per-stream registers
~~~~~~~~~~~~~~~~~~~~

Stream s has a block at 0x100 + 0x40 × s.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``BASE_LO``
     - RW
     - 0
     - Buffer base bits 31:0. Bits 5:0 read 0, so the base is 64-byte aligned.
   * - 0x04
     - ``BASE_HI``
     - RW
     - 0
     - Buffer base bits 39:32 in bits 7:0.
   * - 0x08
     - ``SIZE``
     - RW
     - 0
     - Bytes in each context region. A write releases a buffer-end stall when
       the head write then fits.
   * - 0x0C
     - ``STRIDE``
     - RW
     - 0
     - Bytes between context regions. Bits 5:0 read 0.
   * - 0x10
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``STALLED`` (the stream is stalled at its buffer end). Bit 1
       ``FIELD_ERROR`` (sticky, write 1 to clear; a save, its clear and a
       resume leave it as it is). Bits 23:16 are reserved and read 0.
   * - 0x14
     - ``HEAD``
     - RO
     - 0
     - Bits 15:0 commit head sequence number, bits 31:16 read sequence number.
   * - 0x18
     - ``CONTEXT``
     - RO
     - 0
     - Bits 4:0 current context.

Program ``BASE_LO``, ``BASE_HI`` and ``STRIDE`` of a stream only while it has
no write in flight. A write committed while they change uses either the old
or the new value.

Resets
------

Each clock domain has a reset. The handshake that carries register accesses
between the domains is reset only when both domains are in reset together,
and then at both of its ends, so that no reset can put its two ends out of
step. Both resets count as together when they are low at the same time for
at least 4 ``hclk`` cycles. A shorter overlap counts either as together or
as two resets alone. Either way, a register access that reaches the core
during its reset or the clear after it gets ERROR, and every access gets its
own answer.

``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles with
``core_clk`` running. While it is low, and from the first ``core_clk`` edge
after it falls, every producer ``prodN_ready``, ``axi_awvalid``,
``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``,
``pre_req_ready``, ``pre_done_valid``, ``pre_done_error`` and both hold
outputs are 0, and both window bases are 0. While ``hresetn`` is low,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does
   * - Core reset alone
     - Every write in the unit is lost, including writes outstanding on AXI.
       Registers, windows, stream state and tables return to their reset
       values, so ``CTRL.ENABLE`` is 0. A save or resume in progress is
       abandoned without a completion. Two cycles after ``core_rst_n`` rises
       the unit clears both tables for 384 cycles, with every port closed and
       ``pre_req_ready`` low. The AXI slave and the front ends' sequence state
       must be reset with ``core_rst_n``, and every stream restarts at
       sequence number 0. The AHB-Lite slave keeps running. A register
       access that reaches the core during the reset or the clear gets
       ERROR and has no effect. An access answered before the reset began
       keeps its normal response.
   * - Fabric reset alone
     - The AHB-Lite slave returns to idle. Core traffic, the sideband and the
       register contents are not affected. An access in flight when the reset
       begins may or may not be performed. An address phase in the first
       cycle after ``hresetn`` rises is captured. If the core had not yet
       answered an access in flight at the reset, the new access waits for
       that answer first and then completes normally.
   * - Both resets
     - Everything above, and the register handshake returns to its reset
       state. The order in which the two resets are released is free.

After a core reset, the first register access that completes with OKAY
follows the end of the clear. A producer write or a sideband request offered
in the first cycle after the reset waits, because ``CTRL.ENABLE`` is 0 and
``pre_req_ready`` is low until the clear is done.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports offer the same stream and sequence number
     - The front-end contract forbids it. Both writes are accepted and go into
       the same slot, in different cycles because they share a bank. The
       second write replaces the first's data and flags when it is written
       before the entry commits. Otherwise the bytes written to memory for
       that sequence number are not specified. If the second write arrives
       after the slot was read, it is out of the window and blocks its port
       until the window reaches that sequence number again. No other sequence
       number is affected.
   * - Two writes for one slot
     - Apart from the case above, a slot holds one write of one pass through
       the window. The write of the next pass enters the window only after
       the previous entry has been read from its bank.
   * - Two grants for one bank in one cycle
     - Not made. The second candidate waits.
   * - A head write and a scheduled read on one bank
     - The head write (the write whose sequence number equals its stream's
       commit head) takes the bank. The displaced read, and every read
       scheduled after it, waits one cycle.
   * - Another write and a scheduled read on one bank
     - The read takes the bank. The write is not granted in that cycle.
   * - Two streams' lines on one address
     - Each stream's writes reach memory in commit order, because each uses
       a separate AXI ID. Between streams the order is free, so the final
       content of an address written by two streams is free.
   * - Two lines of one stream on one address
     - In commit order (one AXI ID). This covers a partial line followed by
       the rest of the line, and overlapping context regions of one stream.
   * - Commit writes and the save area
     - A save writes its image only after every commit write has its
       response, and a resume reads only after the drain. Overlap of the save
       area with a stream buffer is a software error.
   * - ``SIZE`` write in the cycle a stall begins
     - The stall is released if the head write fits the new size. Otherwise
       the stream stays stalled until the next ``SIZE`` write.
   * - ``FIELD_ERROR`` clear and a new field error together
     - The bit stays set.
   * - ``TBL_DATA_LO`` read and a context swap of the same word
     - The read returns the value before or after the swap. Which one is free.
   * - Register access during a save or resume, including its clear
     - Writes to configuration registers (``CTRL``, ``BASE_LO``, ``BASE_HI``,
       ``SIZE``, ``STRIDE``, ``TBL_SEL``, ``STATUS``) are performed. Reads of
       ``TBL_DATA_LO`` and ``TBL_DATA_HI`` return ERROR. Other reads return
       the current value.
   * - Register access during core reset or the clear after it
     - ERROR, with no effect.
   * - Sideband request during a save, resume or clear
     - Waits, because ``pre_req_ready`` is low.

Sustained throughput
--------------------

The sustained workload measures the rate at which committed bytes reach
memory. The setup is as follows:

* Every stream has context 0 only and a ``SIZE`` large enough not to stall, with
  buffers that do not overlap.
* Stream s is fed by ports s and s + 4. Each port offers a 32-byte write in
  every cycle that the window-base rule allows. A port takes the next unused
  sequence number of its stream each time it presents a new write, the lower
  port first when both do so in one cycle.
* The memory holds ``axi_awready`` and ``axi_wready`` high and returns each
  write response 8 cycles after its data handshake, with OKAY.

Traffic starts at the first producer transfer. The measurement window starts
at the first ``axi_wvalid`` and ``axi_wready`` handshake at or after 2,000
core cycles of traffic, and lasts 4,000 core cycles. N is the number of
write bytes with their strobe set in the window, times 1,000, divided by
4,000 and rounded down. The run prints one line:

.. code-block:: text

   FIGURE bytes_per_kcycle N

The target is 64,000, which is 64 bytes on the W channel in every cycle.

Next stepping (``kalymnos_sou_eco``)
------------------------------------

Everything above this section describes the base stepping, sign-off level
``kalymnos_sou``, and applies to the next stepping as well unless this
section says otherwise. The next stepping, sign-off level
``kalymnos_sou_eco``, changes only what happens at the buffer end: a write
that would cross it is discarded instead of stalling its stream, the stream
goes on, and a sticky flag in ``OVERFLOW`` records the discard. This section
applies to the next stepping only. The base stepping is unchanged.

``ID`` reads 0x50550002 in the next stepping. Bits 31:16 (0x5055) name the
block and bits 15:0 give the stepping, 1 for the base and 2 for the next
stepping, so software can tell the two apart before any write is lost or any
stream stalls.

Buffer end
~~~~~~~~~~

Let n be the byte count of the write at the head of stream s, c its context
and C the committed offset of c before the write. The write crosses the
buffer end when

.. code-block:: text

   n > 0  and  C + n > SIZE

with the sum taken without wrapping. This is the same test as the base
stepping's stall test, n above ``SIZE`` minus C taken as 0 when negative. A
write that ends exactly at the buffer end (C + n = ``SIZE``) does not cross it
and is written. A zero-byte write never crosses it, even when C is equal to
or above ``SIZE`` (``SIZE`` can be written below C). A write with a field
error counts as zero bytes, so it never crosses the buffer end either.

When the write with sequence number q reaches the head of stream s, the next
stepping does the following in place of the four steps of `Writes and their
order in memory`_:

#. If c differs from the stream's current context, the stream flushes its
   partial line and makes c its current context, as in the base stepping.
#. If the write does not cross the buffer end, it is written and the offsets
   and counts of c grow as steps 3 and 4 of the base stepping say.
#. If it crosses the buffer end, it is discarded. No byte of it is written,
   no AXI write carries its bytes, and no strobe is set for them. The
   committed offset of c stays as it is, and the pending offset of c grows by
   n, modulo 2^32. The generated count of c grows by 1 and the written count
   stays as it is. Bit s of ``OVERFLOW`` is set.

Writes are judged one at a time in sequence order, each against the committed
offset that the writes before it left. A discard does not stop the stream, so
a later write of c that does not cross the buffer end is written at
``BASE`` + c × ``STRIDE`` + C, the address that the discarded write would have
had, directly after the last byte written in c. The pending offset of c
then runs ahead of its committed offset by the bytes discarded in c over the
life of the running job, modulo 2^32. A save image carries both offsets, so
the difference goes on across the job's saves and resumes, and only a core
reset or the clear at the end of a save returns both to 0.

Discarded writes
~~~~~~~~~~~~~~~~

A discarded write keeps its place in the sequence order, as a committed write
does. At the ports it looks like a committed zero-byte write, except that
its byte count is added to the pending offset and it sets its ``OVERFLOW``
bit. In particular:

* The producer sees nothing unusual. The write was accepted by its handshake
  like any other, and ``prodN_ready`` never falls because of a buffer end.
* The write is discarded one core cycle after it is found to cross the
  buffer end, or later while the stream is held (by a ``SIZE`` write, a
  context swap, a full commit queue, or a save or resume). ``HEAD`` moves past
  q when the write is discarded, and the window base moves past q once its
  slot is read out, as for a committed write. The window base therefore keeps
  moving, and no stream waits for software at its buffer end. A stream at its
  buffer end discards at most one write every two core cycles, or two in one
  cycle when the write after the discarded one fits.
* ``STATUS.STALLED`` reads 1 only between the core cycle in which the head
  write is found to cross the buffer end and its discard, normally one core
  cycle, and it reads 0 whenever the stream has no write at its head. Bit 64
  (stalled) of every stream state line in a save image is written 0. A
  ``SIZE`` write has nothing to release. It sets the space for the writes
  taken off the head after it, which can include a write that reached the
  head before it and was held there, for example by a full commit queue (see
  `Where requests meet in the next stepping`_).
* The six-cycle limit (``doc/specification.rst``, Write pipeline) counts from
  the discard of a write's predecessor, as from its commit.

A partial line that holds bytes written before the discarded write is neither
sent nor extended because of the discard. It keeps its address and its strobes
for those earlier bytes only, the discarded bytes never enter it, and the next
bytes written for the stream continue it, because they follow the last written
byte. It is sent by the rules of `Writes and their order in memory`_: when it
is full, by the idle rule there (a discarded write brings no bytes), on a
context change, and when a save or resume drains the
unit. The buffer end itself never sends a line in the next stepping, because
the short stall before a discard sends none. Every written byte is still
written once with its strobe set, and how bytes are split into lines stays
free.

The offsets and counts of a context reach the offset and counter tables at a
context change and at a save, as in the base stepping, so you can read the
bytes discarded in a context as its pending offset less its committed offset
(``TBL_DATA_HI`` less ``TBL_DATA_LO`` of its offset table word) once the
context has been swapped out.

``OVERFLOW`` register
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00C
     - ``OVERFLOW``
     - RO, W1C
     - 0
     - Bit s (s = 0 to 3) is the sticky overflow flag of stream s. Bits
       31:4 read 0 and ignore writes.

The address is the one that the base stepping reserves for these flags, so
the rest of the map is the same in both steppings.

Bit s is set by every discarded write of stream s and stays set until
software clears it or the core is reset. A read has no side effect. Writing 1
to bit s clears it, and writing 0 to bit s leaves it as it is, so a write of
0 changes nothing. The four flags are taken together in one core cycle, the
cycle in which the register file performs the read, so one read never shows
part of an update. A write discarded after that cycle shows in the next read.

To clear without losing an overflow, write back the value that you read. A
bit that read 0 is then written 0 and keeps any discard that happens in the
meantime, and a bit that read 1 has already told you that its stream
overflowed. A discard of stream s and a clear of bit s in the same core cycle
leave bit s set. The set wins because a discard in that cycle happened after
the read that the clear answers, so software has not seen it, and a clear
that won would lose the only record of bytes that were not written. It is
also the rule of ``STATUS.FIELD_ERROR``. Seen from AHB-Lite:

* a write of stream s discarded before the address phase of a write that
  clears bit s is cleared by it,
* a write of stream s discarded after that write has completed leaves bit s
  set,
* for a discard between the two, whether bit s is set afterwards is free.

The flags are held in the core clock domain. An AHB-Lite access to
``OVERFLOW`` crosses to the core through the register handshake like every
other access, so ``OVERFLOW`` follows the rules of `Resets`_:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does to ``OVERFLOW``
   * - Core reset alone
     - Every bit is 0 from the first ``core_clk`` edge after ``core_rst_n``
       falls. An access to ``OVERFLOW`` that reaches the core during the reset
       or the clear after it gets ERROR and has no effect, and this includes
       an access in the first ``hclk`` cycle after ``core_rst_n`` rises. An
       access answered before the reset began keeps its normal response, so
       such a read can return bits that were set before the reset. After the
       clear, ``OVERFLOW`` reads 0 until a write is discarded. No producer
       write is accepted before software sets ``CTRL.ENABLE``, but a resume
       can restore head writes, which are judged as soon as hold falls, also
       while ``CTRL.ENABLE`` is 0 (see `Preemption and context swaps`_).
   * - Fabric reset alone
     - The bits keep their value, and writes discarded during the reset set
       them as usual. A write to ``OVERFLOW`` in flight when ``hresetn`` falls
       may or may not be performed. An access in the first ``hclk`` cycle
       after ``hresetn`` rises is captured and completes normally, after the
       answer to any access still in flight from before the reset. A read
       then returns every bit that was set and not cleared, and a write of 1
       clears.
   * - Both resets
     - As the core reset alone.

Preemption and context swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flags belong to the streams and not to the contexts or the jobs. A
context swap neither saves, loads nor clears them, and a bit set in one
context stays set while the stream works in another. The per-context record
is the difference of the two offsets in the offset table.

The flags are not part of the save image. A save, the clear at its end and a
resume all leave ``OVERFLOW`` as it is, so a bit set by a saved job stays set
while the next job runs, until you clear it. ``OVERFLOW`` can be read and
cleared during a save or resume, including its clear.

During the drain of a save, every stream commits until its head write is
missing. A write that crosses the buffer end during the drain is discarded
and sets its bit as at any other time, so the drain never waits for software.
The image then holds the committed and pending offsets that the discards
left. The drain before a resume treats the running job's writes the same
way. The writes that a resume then drops because they cannot commit are not
discards and set no bit.

After a resume, the restored writes reach the head when hold falls. Each is
judged against the ``SIZE`` programmed at that time, because configuration
registers are not part of the image, and against the restored committed
offset. A restored write that crosses the buffer end is discarded and sets
the bit of its stream, and the restored pending offset goes on growing. An
image for a resume must have been written by the same stepping.

Program ``BASE``, ``SIZE`` and ``STRIDE`` of every stream before you request
a resume. After a core reset they are 0, and a restored head write judged
against ``SIZE`` 0 is discarded when hold falls, even while ``CTRL.ENABLE``
is 0.

Where requests meet in the next stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases add to `Where requests meet`_. The rows of that table that
concern a stall apply to the base stepping only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``OVERFLOW`` clear and a discard of the same stream together
     - The bit stays set (see `OVERFLOW register`_).
   * - Two consecutive writes are ready at the head in one cycle, and the
       second crosses the buffer end
     - The first is written and the second is discarded. The outcome is the
       same as when they reach the head one at a time.
   * - A write crosses the buffer end and the next one fits
     - The first is discarded and the next is written at the committed
       offset, the address the first would have had. When the next write is
       already in the window, both leave the head in the same core cycle.
   * - The next write arrives as a head write while its predecessor is
       discarded
     - It is a head write from the discard on, and the six-cycle limit counts
       from the discard. The discarded write's slot is read and freed as for
       a committed write.
   * - Zero-byte write at the buffer end (C = ``SIZE``, or C above it)
     - Committed, not discarded. No bit is set, the generated count grows by
       1 and the offsets stay. A write of 4 bytes or more in the same place is
       discarded.
   * - ``SIZE`` write while writes of the stream reach the head
     - A write taken off the head (written or discarded) before the address
       phase of the ``SIZE`` write is judged against the old value, and one
       taken off after the write has completed against the new value, so
       every write accepted after the ``SIZE`` write has completed is judged
       against the new value. Between the two either is possible, but once a
       write has been judged against the new value every later write is too.
       A write already discarded is not restored. A write found to cross
       against the old value is discarded at the latest four core cycles
       after the register file performs the ``SIZE`` write, which is before
       the write completes on AHB-Lite.
   * - Discard in one stream, traffic in the others
     - The other streams keep their order and data. The discarding stream's
       writes still take grants, window slots and reads as written writes
       do, at up to one discard every two core cycles, so the other streams can get fewer grants than while a stream of
       the base stepping stalls, and the W channel can carry less than 64
       bytes per cycle.
