Kalymnos-SOU specification
==========================

Kalymnos-SOU is the ordered-append and stream-output preemption unit of a
desktop GPU. The eight geometry front ends send it ordered-append and
transform-feedback writes for four streams, out of primitive order. The unit
puts each stream's writes back into primitive order in a reorder window,
computes each write's address from the stream's running offset, and writes
the bytes to memory over a 512-bit AXI4 master at 64 bytes per cycle. On
request from the command processor it drains, saves its whole state to
memory, and later reloads it.

The unit is built in ASAP7 at 900 MHz as one flat level with 18 SRAM macros.
The plan's figure of about 50,000 standard cells could not be met, and `Size`_
gives the measured counts that replace it. What you can see at its ports and
registers is specified in ``doc/interface.rst``. This page gives the design
behind them, its floorplan and clocking, and its budgets.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top module and sign-off level
     - ``kalymnos_sou`` (``signoff/kalymnos_sou.toml``)
   * - ECO revision
     - ``kalymnos_sou_eco`` (``signoff/kalymnos_sou_eco.toml``)
   * - Modes
     - ``func``, ``shift``
   * - Clocks (the SDC name equals the port)
     - ``core_clk``, ``hclk``
   * - Resets
     - ``core_rst_n`` (core), ``hresetn`` (fabric)
   * - Module prefix
     - ``sou_``
   * - Sizing parameter
     - ``WINDOW_DEPTH``, a multiple of 4 from 192 to 256, default 192

The block is not partitioned. At this size a flat run is well within the
tools' range, and a partition edge would cut through the commit loop or the
window buses. With one sign-off level there is no flat timing across a
hierarchy to check, and the whole 3% IR-drop limit belongs to this level.

Clocks, resets and modes
------------------------

``core_clk`` has a period of 1.111 ns and ``hclk`` of 2.5 ns. The two are
asynchronous. In ``shift`` both run at 10 ns with ``scan_en`` and
``test_mode`` high. Setup uncertainty is 33 ps and hold uncertainty 8 ps in
every mode, with 5% OCV. Setup is checked at SS (0.63 V, 100 C) and hold also
at FF.

``core_rst_n`` is asserted asynchronously and released through
``sou_reset_sync``, a two-flop synchronizer. These two flops are the only
flops outside the scan chains, and ``test_mode`` selects the raw reset pin in
their place. Every other core flop has a synchronous active-high reset from
the synchronizer, because no ASAP7 scan flop has an asynchronous reset.
Only control flops take this reset. Payload registers have none, because a
valid bit or a state flop beside them always says whether they hold anything.
They are:

* the skid buffer payloads of the ingress ports,
* the arbiter's write stage and each window's copy of the lane flags,
* the size code and context of each window slot,
* the read fields of the retire scheduler's stages and the read path's data,
* the AXI write data (the write strobes are reset, because they reach the
  pins before the first write).

``hresetn`` follows the AMBA convention. The system releases it synchronously
to ``hclk``, so the fabric logic uses it directly and captures an address
phase in the first cycle after it rises.

Outputs that offer or accept a transfer are held at their idle value while
their domain is in reset. In the core domain each such output is gated with
the synchronizer's output, which is asserted at once with ``core_rst_n``, so
the output is idle from the first moment of the reset. ``core_rst_n`` must be
held low for at least 4 ``core_clk`` cycles. After the core reset is released, ``sou_tables``
clears both table SRAMs (128 plus 256 words, 384 cycles) before any port
opens.

The register path crosses between the domains through a toggle handshake
(``sou_cdc_handshake``), whose synchronizers are ``sou_sync`` instances. The
fabric end alone decides that both domains are in reset: it sees the core
reset through a synchronizer, and at an ``hclk`` edge where ``hresetn`` is
low and the synchronized core reset is high it raises a clear request. The
core end takes that request through a synchronizer and holds its end in
reset while it sees it, and the fabric end holds its own end in reset, with
no new request, from the decision until it has seen the core end take the
request and leave its reset again. Both ends are thus reset for every
decision and for no other, whatever the overlap and the order of release,
and one reset alone cannot leave the request and acknowledge toggles out of
step. Resets that overlap for at least 4 ``hclk`` cycles always count as
together. A shorter overlap, or a fabric reset that begins within 3 ``hclk``
cycles after the core reset ends, counts either as together or as two resets
alone. No request leaves the fabric end at an ``hclk`` edge where ``hresetn``
is low. The core end answers every request that arrives during core reset or
the clear after it with an error flag, and the fabric side returns ERROR. What each
reset alone does at the ports is listed in ``doc/interface.rst``, Resets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Unit
     - Module
     - Contents
   * - Ingress port, 8 copies
     - ``sou_ingress_port``
     - Two-entry skid buffer at the pin edge, registered ready, field check.
       The entries stay where they were captured and an age flag
       (``entry1_older``) tells which is older. Each payload register has its
       own clock gate.
   * - Ingress arbiter
     - ``sou_ingress_arbiter``
     - Head-write detection, window-range and bank-busy checks, two grants
       per cycle, registered grants, lane multiplexers in cycle 2, the write
       stage register pair that all four windows share, resume writes
   * - Window, 4 copies
     - ``sou_window``
     - Valid bit, 4-bit size code and 5-bit context per slot in flops, one
       clock gate per slot, its own copy of the lane flags, flag select for
       the commit loop, four ``sou_sram_64x256`` banks
   * - Commit engine
     - ``sou_commit``, ``sou_commit_loop`` (4 copies),
       ``sou_retire_scheduler``
     - One commit loop per stream with its four-record commit queue, swap
       service, save walk, retire scheduler and bank read schedule
   * - Six-cycle check
     - ``sou_latency_check``
     - Assertions only, no outputs (see `Write pipeline`_)
   * - Read path
     - ``sou_read_path``
     - Two read lanes, 16-bank read mux, pair queue, per-stream line packer,
       line FIFO
   * - AXI master
     - ``sou_axi_master``
     - AW, W and B for commits and saves, AR and R for resumes, outstanding
       count
   * - Tables
     - ``sou_tables``
     - ``sou_sram_128x64`` offset table, ``sou_sram_256x32`` counter table,
       clear, context swap, host and preemption access
   * - Preemption
     - ``sou_preempt``
     - Hold, drain, save and resume sequencer
   * - Registers
     - ``sou_regs``, ``sou_ahb_slave``, ``sou_cdc_handshake``
     - Core-side register file, AHB-Lite slave on ``hclk``, toggle handshake
   * - Library
     - ``sou_clock_gate``, ``sou_sync``, ``sou_reset_sync``,
       ``sou_sram_64x256``, ``sou_sram_128x64``, ``sou_sram_256x32``
     - Clock gate with test enable, two-flop synchronizer, reset synchronizer,
       SRAM wrappers

Write pipeline
--------------

Cycle numbers are core cycles after the producer handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Handshake. The write is captured in the port's skid buffer.
   * - 1
     - The arbiter decides up to two grants and registers only the grants
       (the entry selects) and the pops.
   * - 2
     - The lane multiplexers take stream, slot, size code, context and data
       from the granted skid entry. The write stage register pair, shared by
       the four windows, takes the data at the end of the cycle, and each
       window takes its own copy of the lane flags.
   * - 3
     - SRAM write from the write stage. The slot's valid bit, size code and
       context are set at the end of the cycle.
   * - 4
     - The entry is eligible for commit.

A granted entry is still in its port in cycle 2, because a port refills a
freed entry one cycle after the pop at the earliest, so the lane multiplexers
run from flops and stay off the grant path. The slot is recomputed in cycle 2
from the arbiter's registered copy of the read pointer, which gives a write in
range the same slot in every cycle. The skid entries reach the arbiter
inverted, straight from the flops' inverting outputs, and the write stage
keeps the data inverted for the same reason. Only the lane valid bits are
registered outputs of the arbiter.

A write of stream s with sequence number q goes to slot (read slot +
((q - read sequence) mod 2^16)) mod ``WINDOW_DEPTH``, where the read slot and
read sequence are the stream's read pointer. The write is in range only when
(q - read sequence) mod 2^16 is below ``WINDOW_DEPTH``. Slot i lives in bank
i mod 4 at word i div 4. Because no depth below 256 divides 2^16, slots are
counted from the read pointer and not taken from the sequence number.
``WINDOW_DEPTH`` must be a multiple of 4, so that consecutive slots fall in
different banks across the window wrap.

The six-cycle limit says that a write is eligible no later than 6 cycles after
the later of its handshake and the commit of its predecessor. It must hold
under full contention. A write whose sequence number equals its stream's
commit head is a head write. The arbiter compares against a registered copy
of the four heads, so when the predecessor commits in cycle c the head write
is seen in cycle c + 2, is granted at the earliest in c + 2 and is eligible
in c + 5. Four head writes take two grant cycles, which brings the last to
c + 6. The registered head copy is therefore the one spare stage on this
path, and no wire stage may be added to it. The arbiter keeps this copy
twice, once for the ports of each edge, to halve the load on each. Both
copies are the same stage.

The module ``sou_latency_check`` checks the limit in every simulation. The
top instantiates it with the skid entries, the lanes, the loops' stream state
and each window's head flags. For each stream it starts counting in the first
cycle in which the write named by the head sequence number sits in a skid
entry or a lane, which is one cycle after the later of its handshake and its
predecessor's commit. The assertion fails when the slot's valid bit is not set
5 cycles later. The check is off while the save walk runs. A second
assertion, in ``sou_window``, allows each bank at most one access, read or
write, per cycle.

Arbitration
-----------

Each cycle the arbiter makes up to two grants. The two grants do not use the
same bank. It grants in this order:

#. A port that holds two head writes (one in each skid entry, necessarily of
   two streams) gets both grants. With more than one such port, the first at
   or after the rotating pointer wins.
#. Other head writes, taken from either skid entry, in port order from the
   rotating pointer.
#. Ordinary writes, by score.

A head write takes its bank even when a read is scheduled there in its write
cycle (see `Read path`_). An ordinary write is a candidate only when it is the
older of the two skid entries of its port, is in range, and its bank is
neither read in its write cycle nor used by the other grant. Head writes also
need to be in range, which the window-base rule guarantees. The range check
is one distance from the registered read pointer, and the bank is taken from
the low sequence bits plus the stream's bank offset.

The priority of ordinary writes follows the reference paper on dynamic
priority arbitration for wireless NoC routers, section 3.2, which weighs a
request's length against its waiting time. Here the length term favours short
writes:

.. code-block:: text

   score = min(wait, 7) + floor((8 - size) / 2)

``size`` is the size code (bytes / 4, 0 to 8) after the field check, so the
score ranges from 0 to 11. ``wait`` belongs to the port. It counts the cycles
in which the port's older entry was valid and not taken, for any reason,
saturates at 7, and returns to 0 when that entry is taken or the port is
empty. The score is kept in a register beside the count. The highest score
wins. A tie goes to the first port at or after the rotating pointer. After a
cycle with at least one grant, the pointer moves to one past the port of the
last grant made in that cycle, in the order above. It stays where it is in a
cycle without a grant.

Commit loops
------------

Each stream has a commit loop. Its state is the head sequence number
and slot, the read sequence number and slot, the current context, the
committed and pending offsets and the written and generated counts of that
context (32 bits each), the region base (buffer base + context × stride, 40
bits), the remaining space (size minus committed offset, saturated at 0) and
a stalled flag.

In each cycle the loop retires 0, 1 or 2 entries into the stream's commit
queue, which holds four records. The head entry h is ready when it is valid,
has the current context, and its bytes fit the remaining space. Entry h + 1
also retires when it is valid, has the same context, both entries together
fit, and the queue has room for two records. A record carries the slot, the
address (region base + committed offset) and the byte count.

The loop runs from the head slot through the window select of valid bits,
size codes and contexts, the run of up to two ready entries, the space check
and the advance of the head and offsets. It must close in one cycle because
the next head depends on it. All its inputs are flops beside it. The loop
keeps a predecoded one-hot select of the head and the next slot
(``flag_select``) in its own flops, so the window multiplexer starts from
registers. The candidates for one and for two retired entries are built
beside the decision, and the space check compares against the registered
remaining space, so no subtraction lies on the loop.

Only the committed offset and the remaining space are stepped in the retire
cycle. The pending offset and both counts are added one cycle later from
registered amounts, because the loop never reads them. A swap or a save reads
them only after the loop has stood still for more than a cycle, which an
assertion checks. After a swap, a state load or a ``SIZE`` write the
remaining space is recomputed over two cycles (the difference is registered
first), and the loop retires nothing in either. The region base is formed in
64-byte lines, because the base is line aligned and the stride is a multiple
of 64 below 2^32.

Each queued record's slot is derived from the head slot and the queue count,
and its byte count is kept as a size code. The read pointer advances by the
reads performed in every cycle, swap cycles included.

A head entry of another context starts a swap. The stream writes its current
offsets and counts back to the tables and reads those of the new context
through ``sou_tables``, which serves one swap at a time with the priority
clear, preemption, swap, host. ``sou_commit`` picks the stream to swap in
round-robin order and holds ``swap_req`` with every field stable until the
one-cycle ``swap_ack``. The tables read the new context in the first two of
four steps and write the old one back behind the reads. The stream waits
during the swap and then goes on. The first record after a swap is marked
(``read_issue_flush``), and the read path flushes the stream's partial line
before it packs that record.

In the base stepping, a head entry whose bytes exceed the remaining space
stalls its stream. The stream sets its stalled flag, flushes its partial line
and waits until software writes a ``SIZE`` at which the entry fits. Other
streams go on. Zero-byte entries never stall.

In the base stepping, at each retired entry, the generated count grows by 1,
the written count grows by 1 when the entry has bytes, and both offsets grow
by the byte count. The two offsets differ only in the ECO stepping.

Read path
---------

The retire scheduler (``sou_retire_scheduler``) passes up to two records per
cycle, over all streams, to the read path. It prefers two records of one
stream, so that two 32-byte entries fill one line, and it takes streams in
round-robin order. The records that appear together on ``read_issue`` in one
R0 cycle are a read pair. The scheduler fixes a pair at R-3 only in a cycle in
which the registered ``read_credit`` from the read path is high, so at the end
of any cycle at most three fixed pairs have not yet reached R0. The read path
gives credit only when it has room for all of them.

Each bank is a single-port SRAM, so the scheduler fixes every bank read three
cycles before the access. The arbiter sees this as a registered mask of the
banks read in the cycle that its grants will write.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Read stage
   * - R-3
     - The scheduler picks the records, pops them from the commit queues and
       fixes their bank reads.
   * - R-2
     - Schedule stage A. The mask of banks read in R0 is registered. The
       arbiter uses it for the grants that write in R0.
   * - R-1
     - Schedule stage B.
   * - R0
     - SRAM read. The read pointer advances and the slots' valid bits are
       cleared. A save read leaves both alone.
   * - R1
     - Read data leaves the macros. The first level of the read mux in each
       channel is registered at the channel's north end (channel A holds banks
       0 and 1 of every stream, channel B banks 2 and 3).
   * - R2 on
     - The last mux level. Each record is rotated to its word position in the
       line and goes to the packer, or waits in the pair queue (six pairs)
       while the packer cannot take it. The packer merges by word strobes and
       sends lines to a two-entry line FIFO, then to the AXI output
       registers.

A slot is free for a new write once its SRAM read has been performed, so
the window range check uses the read pointer and not the commit head. The
pointer advances in R0 and not when the read is fixed, because a read can
still be displaced after it is fixed (see below). Were the slot freed at R-3,
it would count as free while its entry is still unread, and only the bank
mask would keep a write of the next pass off it.

When a head write takes a bank that the mask shows as read in its write
cycle, the arbiter reports the displacement (``read_displace``). The displaced
read holds stage A for one cycle and leaves a bubble in stage B, and the
scheduler fixes and pops nothing in that cycle. The mask for the next cycle
then shows the delayed read, so no later grant can meet it. Reads already
past the displaced one are not affected. Holding them as well would put a
read on a bank that a grant was already given (see ``doc/verification.rst``,
Findings).

The packer keeps one 64-byte line per stream with its address and strobes. A
record's bytes are placed at their address, so a 32-byte record can end one
line and start the next. A full line goes to the line FIFO at once. A partial
line is flushed when:

* its stream has had no record with bytes for 16 cycles, and no committed
  write of the stream, zero-byte ones included, is still on its way to the
  packer: in its commit queue, in the read stages or waiting for the packer
  (review row L9: a record held behind other streams' reads joins the open
  line instead of going out as a second partial line),
* its stream changes context,
* its stream stalls at its buffer end,
* a save or resume drains the unit.

A later record for the same line starts a new partial line that carries
strobes for its own bytes only. A save read is packed with ID 4.

AXI use
-------

Every write is one aligned 64-byte line, with ``awlen`` 0, ``awsize`` 6 and
an INCR burst. Commit writes use the stream as ``awid``, so each stream's
writes reach memory in commit order. Save writes use ID 4. The unit offers the
address and the data of a write independently, so either can be offered and
accepted before the other. Write data follows the order of the write
addresses. At
most 32 writes are outstanding, counted from their acceptance by the AXI
master to the response. Lines from the read path go first, and save lines
fill the gaps. A resume reads with ID 4. The interface allows INCR bursts of
up to 16 beats within 4 KB, and the unit as built asks for one beat per
request, one line ahead of its use. A request is made only when the read
buffer (two beats) has room for it, so ``axi_rready`` stays high. With eight ports offering 32-byte writes
and memory always ready, the W channel carries 64 bytes in every cycle of the
steady state. ``doc/interface.rst`` gives the measurement.

Preemption
----------

A request on the sideband is accepted only when no save or resume is in
progress and the tables are not clearing. A save runs as follows:

#. ``sou_preempt`` raises hold. Both hold outputs (``prodw_hold``,
   ``prods_hold``) come straight from its flop, because the port close counts
   cycles from the pins. The ports keep accepting until every
   ``prodN_valid`` is low in a cycle after the first cycle of hold, and then
   close. A write presented before hold was seen therefore belongs to the
   saved job.
#. The unit drains. Skid buffers and lanes empty into the windows, which the
   window-base rule guarantees is possible. Each loop retires until it is
   idle (its head entry is not valid) or stalled at its buffer end. The
   commit queues and the read path empty, partial lines are flushed, and
   every write response is received.
#. Each stream's current context is written back to the tables.
#. The image is written to the save area: the stream state lines, the entry
   flags, both tables, and the window data. The flags are read by walking
   each window two slots per cycle. The loops freeze one cycle after
   ``walk_enable`` rises, and while they are frozen every window shows the
   walk slots and ``walk_stream`` only picks the flags that come back.
   Window data is read through the normal read schedule, an even slot and
   the next one per request to a line-aligned address, so bank reads cannot
   collide with anything.
#. The frozen loops report the walk and not their own idle state, so the end
   of the image waits for the read path and the AXI master alone, quiet for
   8 cycles in a row. Windows, stream state and both tables then return to
   their reset state through the 384-cycle clear.
#. Hold falls and ``pre_done_valid`` rises in the same cycle, and the ports
   reopen.

A resume runs the same first two steps, so the running job's retirable writes
reach memory and the rest are discarded. It then reads the image one line per
request, ahead of its use, and writes the window data and flags back through
both arbiter lanes, two consecutive slots per cycle while the ports are
closed. The arbiter multiplexes the resume data in cycle 2, so the sequencer
holds it for one cycle after each handshake. It then loads each stream's
state and writes both tables. ``walk_enable`` stays high until the state is
loaded, or a loop could retire restored entries early. Hold then falls with
``pre_done_valid``, and the ports reopen. The save area layout is in
``doc/interface.rst``.

While hold is high the window bases can move back, which they never do
otherwise. The front ends drop their copies of the base while hold is high
and take the base they sample when it falls. Without this, a new job after a
save would start at sequence 0 against the saved job's base and would not be
presented.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 30

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Window banks, stream s bank b
     - ``fakeram7_64x256``
     - 16
     - 33.25 x 46.80
   * - Offset table, 128 x 64
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.60
   * - Counter table, 256 x 32
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.00

The macros sit behind the wrappers ``sou_sram_64x256``, ``sou_sram_128x64``
and ``sou_sram_256x32``, which hold the clock enable low while ``scan_en`` is
high. With ``WINDOW_DEPTH`` below 256 every stream keeps its four banks and
uses fewer words, so the macro count stays at 18.

The kit ships no simulation model for these macros, so the project's
behavioural models in ``rtl/macros`` stand in for them. Read data appears one
cycle after the read, and a write leaves the read output unchanged. The kit
also has only typical timing views. Timing at SS and FF takes the typical view
with a 10% derate, so every figure that depends on SRAM timing (the SRAM
budget below, and slack on paths to and from the macros) is an estimate.

Floorplan
---------

The outline is a rectangle of 1.6 to 1 with the northeast corner removed for
the rasterizer setup block. The notch is a third of the width by two fifths
of the height. Utilization is counted as cells, taps and macros over the
L-shaped core, and is 46%, because the design is wire-bound.

With core width W and height H, W = 1.6 H and the L-shaped core has the area
W H (1 - 1/3 × 2/5) = 13/15 × 1.6 H^2 = 1.387 H^2. The area to place is
the macros (16 × 33.25 × 46.80 = 24,898 um2 for the banks and 712 um2 for the
tables, 25,610 um2 together) and 12,000 to 13,000 um2 of cells after scan and
clock tree. At 46% this needs a core of 81,760 to 83,940 um2, so H is 243 to
246 um and W is 389 to 394 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - First estimate
   * - Core (W x H)
     - 390 x 244 um
   * - Notch (W/3 x 2H/5)
     - 130 x 98 um
   * - L-shaped core area
     - 82,470 um2
   * - Notch line from the west edge (2W/3)
     - 260 um
   * - East part below the notch
     - 130 x 146 um

The final outline numbers are fixed at RTL freeze from the measured area,
with the same ratios and utilization. The scripts place macros by query and
derive every coordinate from the outline, so the floorplan follows when the
outline changes. With the measured cell count (see `Size`_) the outline is
larger than this first estimate. For run flow-1 (the netlist of commit
07e48d8 at depth 192) the floorplan stage took 15,295 um2 of cells, 2,023 um2
of scan growth and the macros, and derived a core of 421.20 x 263.52 um with a
notch of 140.40 x 105.84 um (96,135 um2). Placement then covered 46.2% of
the L-shaped core. The outline was frozen at RTL freeze (commit f1fee22) at
a core of 423.36 x 263.52 um with a notch of 140.40 x 105.84 um, so the
L-shaped core is 96,704 um2. With the 2.16 um ring around the core, the die
is 427.68 x 267.84 um (a bounding box of 114,550 um2) with the same notch.
``flow/README.rst`` gives the derivation.

The sixteen window banks form a 4 x 4 array in the west part. Row r holds
stream r and column b holds bank b. Columns 0 and 1 face each other across
channel A, and columns 2 and 3 across channel B, so every macro's pin edge
faces a channel of about 18 um. A spine about 65 um wide runs north to south
between columns 1 and 2 and holds the four bitmaps and commit loops, each
beside its row. The array is 4 × 33.25 + 2 × 18 + 65 = 234 um wide and
4 × 46.80 = 187 um tall. It must stay west of the notch line, which leaves
26 um for the west strip and 57 um of height for the north and south strips.

The write lanes enter the channels from the south. The first level of the
read mux sits in each channel and is registered at the channel's north end.
The last level, the packer and the AXI registers sit in a strip along the
north edge under the AXI pins. Ports 0 to 3 have their skid buffers in a strip
along the west edge, ports 4 to 7 along the south edge of the west part, and
the arbiter sits at the southwest corner of the array. The east part below
the notch holds the two table SRAMs, the preemption sequencer, the
registers, the handshake and the AHB-Lite slave, beside their pins.

Pins go on M4 for the west and east edges and on M5 for the north and south
edges, with a 48 nm track pitch.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 14 28

   * - Edge
     - Groups
     - Pins
     - Length (um)
     - Tracks per pin
   * - West
     - ports 0 to 3, base, hold
     - 1,213
     - 244
     - 4.2
   * - South, west part
     - ports 4 to 7, base, hold
     - 1,213
     - 260
     - 4.5
   * - North, west of the notch
     - AXI4
     - 1,240
     - 260
     - 4.4
   * - East, below the notch
     - AHB-Lite, sideband, clocks, resets, test
     - 177
     - 146
     - 17

A producer port has 287 pins and the base and hold outputs add 65 per edge.
The AXI4 master has 1,240 pins, mostly the two 512-bit data buses. Every edge
keeps at least four tracks per pin.

Power grid
----------

The grid has M1 and M2 rails under the cell rows, M5 and M6 straps, and M8
and M9 straps that only power uses. Signals route on M1 to M7. The block's
supply pins are its M9 straps. For static IR drop each SRAM is taken at 3 mW
(54 mW for the 18 macros), and the drop must stay within 3% of the supply on
each rail. The block is one level, so no share of the 3% goes to a parent.

Clock tree and scan
-------------------

``core_clk`` enters at the east edge and drives one tree for the flops, the
clock gates and the 18 macros, with a skew target of 30 ps at SS. In run
flow-1 the tree reached 27,617 registers and 888 clock gates. In run flow-13
(commit c07e332) it reaches 28,651 registers with a skew of 29.0 ps at SS,
after the trim on the global routes and the flavour swap after routing
(``runs/clock_skew_closing.rst``). The macros are
fed from the register tree a little ahead of their registers, as
``flow/README.rst`` describes. ``hclk`` drives
the AHB-Lite slave and the fabric end of the handshake. Register banks that
load under an enable, such as the skid payload registers (one gate per
entry), sit behind ``sou_clock_gate``, a clock gate with a test enable for
scan shift.

Scan uses 16 chains. Chains 0 to 14 are on ``core_clk`` with equal lengths
(1,841 flops each in run flow-1; 1,909 or 1,910 in run flow-13), and chain
15 is on ``hclk`` (134 flops).
The plan's figure of about 1,000 flops per chain rested on the planned cell
count. They are stitched by location after
the first global placement. No chain ends on the first stage of a
synchronizer. Scan flops are ASAP7 SDFH cells, whose inverting output the
stitching accounts for. LVT is the main flavour, SLVT may be up to 32% of
cells, and RVT may be used to recover leakage.

Budgets
-------

The timing budgets assume 26 ps flop setup, 15 ps of capture-clock derate (5%
of the clock insertion delay) and a 5% derate on data paths, all at SS.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Path
     - Budget
     - Derivation
   * - Period less uncertainty
     - 1,078 ps
     - 1,111 - 33
   * - Producer input to skid flop
     - 464 ps
     - (1,078 - 550 - 26 - 15) / 1.05
   * - AXI ready to the output skid select
     - 559 ps
     - (1,078 - 450 - 26 - 15) / 1.05
   * - Sideband input to first flop
     - 607 ps
     - (1,078 - 400 - 26 - 15) / 1.05
   * - AHB-Lite input to first flop
     - 1,263 ps
     - (2,500 - 33 - 1,100 - 26 - 15) / 1.05
   * - Commit loop, flop to flop
     - about 900 ps
     - after clock-to-output, setup and derate
   * - SRAM clock to output to the channel register
     - 759 ps
     - (1,078 - 218 × 1.10 - 26 - 15) / 1.05, an estimate

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Area
     - um2
   * - Window banks
     - 24,898
   * - Table SRAMs
     - 712
   * - Cells, estimate
     - 12,000 to 13,000

The plan's synthesized estimate by unit is given below. It is kept to
compare against the measured counts in `Size`_. The count as placed adds
port buffers, the clock tree and hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells, estimate
   * - Ingress ports
     - 6,000
   * - Arbiter and lane mux
     - 5,000
   * - Windows with context
     - 22,000
   * - Commit loops
     - 3,500
   * - Read mux
     - 9,000
   * - Packer
     - 6,000
   * - AXI master
     - 2,500
   * - Preemption and tables
     - 2,500
   * - Registers and handshake
     - 1,500
   * - Total
     - about 58,000

Size
----

Cells were counted at the first synthesis, with ``WINDOW_DEPTH`` then to be set
within its range to bring the count nearest 50,000. The first synthesis
counted 117,135 cells at depth 256 and 108,279 at depth 192 (commit 67679d9),
both far above the plan. Depth alone could not bring the count near 50,000,
so ``WINDOW_DEPTH`` was set to 192, the end of the range nearest the target,
and the planned size is corrected with the measured figures below. No
function was cut. Depth does not change throughput.

An area pass then restructured the RTL at the same cycle behaviour, which the
trace comparison confirms (``runs/trace_comparison.rst``). The main savings
came from skid entries handed to the arbiter inverted, straight from the
flops' inverting outputs, one write stage shared by the four windows, records rotated once per lane
before the packer, and one flag word decoded per bank.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Unit
     - Plan
     - First synthesis, depth 192 (67679d9)
     - After the area pass, depth 192 (f1fee22)
   * - Ingress ports, 8 copies
     - 6,000
     - 9,339
     - 4,790
   * - Arbiter and lane mux
     - 5,000
     - 11,002
     - 11,339
   * - Windows, 4 copies
     - 22,000
     - 25,327
     - 19,181
   * - Commit engine
     - 3,500
     - 16,021
     - 13,750
   * - Read path (read mux and packer)
     - 15,000
     - 32,511
     - 29,236
   * - AXI master
     - 2,500
     - 5,615
     - 5,616
   * - Preemption and tables
     - 2,500
     - 5,410
     - 5,463
   * - Registers, handshake and AHB-Lite slave
     - 1,500
     - 2,603
     - 2,621
   * - Top and reset synchronizer
     -
     - 451
     - 453
   * - Total, with the 18 macros
     - about 58,000
     - 108,279
     - 92,449

The counts are those of ``scripts/cell_counts.py`` on the synthesized
netlist. The unit split of the first synthesis at depth 256 was not kept. The
RTL of commit f1fee22 gives 92,449 cells, 28,781 of them registers and 890
clock gates, against about 15,000 flops in the plan. The netlist of commit
07e48d8, which the layout runs below use, counted 90,320. It still shared one
multiplier for the four region offsets (commit b4b8f00), which commit f1fee22
reverted.

As placed and routed, the count grows by port buffers, the clock tree and
hold buffers (about 21,500 in run flow-1). The routed layout of run flow-3 (netlist of commit
07e48d8, flow of commit 226929b) holds 131,066 standard cells besides taps
and fillers, in a design area of 46,645 um2. The corrected planned size is
therefore about 92,000 cells in synthesis and about 131,000 as routed, with
18 macros.

ECO provision
-------------

The next stepping changes the buffer-end behaviour. A commit that would cross
the buffer end discards the overflowing write instead of stalling, sets a
sticky per-stream overflow flag readable over AHB-Lite, and keeps advancing
the pending offset. The change is about 80 gates and four flops inside the
commit loop. The base design is prepared for it:

* The register map reserves the four flag bits (``OVERFLOW`` bits 3:0), which
  read 0 in the base stepping.
* The read path already retires zero-byte entries without a write, which is
  how a discarded write leaves.
* The spine keeps room near the commit loops for about 100 new cells.
* The four new flops join existing clock leaves and scan chains.

The ECO is a script on the routed database of the base design, with the RTL
change kept as a patch in ``eco/``. Macros, clock tree and placement stay
frozen beyond 300 instances added or moved. The ECO netlist is proved
equivalent to the changed RTL and signed off at the base targets with a separate
configuration.

Next stepping (``kalymnos_sou_eco``)
------------------------------------

This section describes the design of the next stepping, sign-off level
``kalymnos_sou_eco``, and applies to it only. The base stepping is unchanged.
What you see at the ports and registers is specified in ``doc/interface.rst``,
Next stepping, which also gives the exact buffer-end test, the ``OVERFLOW``
register and the outcome of every case in which requests meet. The RTL
change, and the changes to the reference model and the testbench, are the
patches in ``eco/``, which ``make eco-source`` applies to a copy of the base
sources under ``build/eco/source``.

The change stays inside the commit loops and the register file. Each
``sou_commit_loop`` turns its buffer-end stall into a discard one cycle after
the failed space check and keeps one new flop, the stream's overflow flag
(``overflow_q``). ``sou_regs`` reads the four flags at ``OVERFLOW``, decodes
the clear and returns 0x50550002 at ``ID``. ``sou_commit`` and the top carry
the flags to the register file and the clear back, and ``sou_commit`` holds
the flush request of a stall at 0. The stalled flag of each loop
(``stalled_q``) stays, with the same set and clear terms as in the base
stepping, and marks a head that is about to be discarded.

Discard in the commit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base stepping the space check of the head entry (its size code
against the registered remaining space, ``fit0``) is one of the terms that let
the head retire. In every cycle in which the loop is active, the stalled flag
takes the result of that check for a head of the current context
(``match0 & !fit0``), and it is loaded from the save image on a resume and
cleared by a reset or ``state_reset``. A stalled stream stays stalled until
``SIZE`` is raised, and the flag is read by ``STATUS.STALLED``, the save
image, the drain's ``quiet`` term and the flush request of a stall.

The next stepping keeps that logic and changes the head size that it reads.
While the stalled flag is set, the loop's space checks, the committed offset
and remaining space candidates, the size code of the first record and the
written count see a head size of zero (``size0``). A zero-byte head always
passes the check, so in the next cycle in which the loop is active and its
queue has room, the base retire terms take the head off as a zero-byte entry.
That retire, ``retire0`` with the stalled flag set, is the discard
(``discard``). In its cycle:

* its record enters the commit queue with size code 0, so the retire
  scheduler and the read path treat it as a zero-byte entry. Its slot is read
  at R0, which advances the read pointer and clears the valid bit, and
  nothing reaches the line packer.
* the committed offset and the remaining space keep their values, so the
  region base plus the committed offset, the address of the next record,
  stays where it was.
* the registered amounts that reach the counts one cycle later carry the
  entry's own bytes to the pending offset, 1 to the generated count and
  nothing to the written count. The pending offset reads the entries' sizes
  from the window select directly (``retired_pair_size``), not ``size0``.
* the head sequence number, the head slot and the flag select step as for
  a one-entry or a two-entry retire.
* the stream's overflow flag is set at the end of the cycle, and the
  stalled flag clears, because the check that it takes passed.

With the head's size at zero, the pair check reads the second entry's size
alone against the unchanged remaining space. A discarded head therefore
retires beside the next entry when that entry fits at the committed offset,
which is where the next written record belongs. The outcome is that of
judging every entry in order against the committed offset that the entries
before it left. A zero-byte entry always passes ``fit0`` (size code 0 is never
above the remaining space), so it is never discarded.

The discard takes one cycle more than a commit. A head that is found not to
fit in cycle c is discarded in c + 1, and the next head is judged in c + 2, so
a stream at its buffer end discards at most one head every two cycles, or
two entries when the second is a discard's partner. When the loop is held in
c + 1 (a ``SIZE`` write, a swap, a resume or the walk of a save), the flag
holds and the discard happens in the first cycle in which the loop is active
again. When the commit queue is full in c + 1, the zero-size head passes the
check but cannot retire, so the flag clears and the head is judged with its
own size again in c + 2. The flag then alternates until the queue has room.
An assertion in ``sou_commit_loop`` checks that a stalled head is discarded
in every active cycle in which the queue has room.

The change in the loop's logic is one gate on each of the four size bits of
the head that the space checks, offsets, record and written count read, the
pending offset's own sum of the two entries' sizes, the flag and its set and
clear terms, and the flush mark terms below. No subtraction or comparison is
added. The gates on the size bits add one level between the window select
and the space check, so the loop must still close in one cycle with it.

The flush request of a stall (``flush_request``) is held at 0. The stalled
flag rises only for the cycles before a discard, and a flush there would send
a partial line that the next written record, at the same committed offset,
continues. ``quiet`` still counts a stalled loop as quiet, as in the base
stepping. That cannot end a drain early: the drain waits for seven drained
cycles in a row, and a stalled loop that is quiet (active, queue empty)
discards in that cycle and then has a record in its queue. No loop is
stalled when the walk of a save starts, so a save writes 0 as each stream's
stalled bit.

Line state after a discard
~~~~~~~~~~~~~~~~~~~~~~~~~~

A zero-byte record never enters stage R1 of the read path, so a discard
leaves the stream's line state as it was: the open line with its address and
strobes, the last end address against which the next record is compared, and
the idle count, which the discard does not reset. The next written record of
the stream starts at the region base plus the unchanged committed offset.
When the stream's last written record belongs to the same context, that is
where it ended, so the new record follows the open line and continues it,
and the discarded bytes leave no gap. A discard that retires alone leaves
the loop's flush mark (``flush_next_q``) as it is. A discard that retires
beside the next entry passes the mark to that entry's record
(``new_record1.flush``), and the two-entry retire then clears it as in the
base stepping. If the discarded entry is the first after a swap, the next
written record therefore carries the mark, and the read path flushes the old
context's partial line before it packs that record, as at any context
change. A zero-byte entry that is committed still clears the mark, as in the
base stepping.

Overflow flags
~~~~~~~~~~~~~~

Each loop holds its stream's flag in one flop (``overflow_q``), so the next
stepping adds four flops. Each flag must be clocked by an ungated
``core_clk`` leaf that also clocks its loop's state registers
(``head_seq_q``), and never by a leaf behind ``sou_clock_gate`` such as the
commit queue's record leaves, because a gated leaf would miss a discard or a
clear in a cycle without a record load. The flags join the scan chains that
pass the loops. A flag takes

.. code-block:: text

   overflow_next = discard | (overflow & !clear)

``discard`` is the loop's retire of a stalled head in that cycle
(``retire0 & stalled_q``). ``clear`` is decoded in
``sou_regs`` from the handshake's request registers (``core_req``,
``core_write``, ``core_addr`` equal to 0x00C and ``core_wdata`` bit s), with no
register of its own, so the four flags stay the only new flops. The clear
therefore acts at the end of the core cycle in which the register file
performs the write, at the same edge at which it registers the answer. The
path runs from the request registers in the east part to the loops in the
spine. It is long in wire and short in logic, and the timing sign-off of the
next stepping covers it.

An assertion in ``sou_commit_loop`` checks that the flag is set in the cycle
after every discard, and a cover point records a discard and a clear of one
stream in one cycle. The set wins over a clear in the same cycle for three
reasons. A discard in that cycle happened after the read that the clear
answers, so software has not seen it, and a clear that won would lose the
only record of bytes that were not written. ``STATUS.FIELD_ERROR`` follows the same rule. And
``discard`` is the late signal of the loop, which then passes a single OR
gate into the flop.

``sou_regs`` returns the four flags in bits 3:0 at 0x00C, in place of the
base stepping's 0, in the cycle in which it performs the read, and registers
them as the answer. The handshake keeps the answer in its core-side register
from the edge at which the answer toggle changes until the next request, and
the fabric side takes the data only after it has seen that toggle through its
two-flop synchronizer. The four bits therefore cross together and stable, and
a read shows the flags of one core cycle.

The flags take the core's synchronous reset and nothing else:

* A core reset clears them at the first ``core_clk`` edge after
  ``core_rst_n`` falls, since the reset synchronizer asserts at once. During
  the reset and the table clear after it no port is ready, so no entry can be
  discarded, and the handshake answers every request with an error, so no
  access reaches them.
* A fabric reset does not reach the core domain. The flags keep their value
  and go on being set by discards. Only the AHB-Lite slave and the fabric end
  of the handshake see it, with the outcomes listed in ``doc/interface.rst``,
  Resets.
* ``state_reset`` (the clear at the end of a save and the removal of the
  running job before a resume), ``state_load`` and the context swap's
  ``swap_load`` leave the flags alone. They are not in the stream state that
  a save writes or a resume loads, and not in the values swapped with the
  tables, so a flag belongs to its stream and not to a context or a job.

Preemption and swaps
~~~~~~~~~~~~~~~~~~~~

The loops retire during the drain of a save or a resume as at any other
time, so a head that does not fit is discarded and flags its stream, and each
loop drains until its head entry is not valid. Once ``walk_enable`` has frozen
the loops nothing retires, so no entry is discarded during the walk, the
image, the clear or the load. After a resume the loops settle for two cycles
from the loaded state, computing the remaining space from the current
``SIZE`` and the restored committed offset, and stay frozen until hold falls.
A restored head that does not fit is then found so in the first cycle in
which its loop is active and discarded in the next.

A swap ends a run and holds the loop as in the base stepping. The first head
of the new context is judged against the new context's committed offset
after the swap has settled, and may be discarded like any other.

Corner cases in cycles
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Cycles
   * - A discard while the next write arrives as a head write
     - The head moves on at the end of the discard cycle c, one cycle after
       the failed check, as after a commit. The arbiter's registered copy shows the new head in c + 2, and
       the write is eligible in c + 5, or c + 6 with four head writes.
       ``sou_latency_check`` takes the discard as the predecessor's commit,
       because it follows the loop's head sequence number.
   * - The overflowing write is itself a head write
     - It is eligible in cycle 4, fails the check in that cycle and is
       discarded in cycle 5, or later when the loop is held or its queue is
       full. Its read is scheduled like
       any record, and a head write that takes its bank displaces it by one
       cycle as usual.
   * - ``SIZE`` write
     - The loop retires nothing for two cycles while it recomputes the
       remaining space, so no entry is judged against a mix of the old and
       the new value. The register file performs the write in core cycle w,
       the loop still judges against the old value in w + 1, is held in
       w + 2 and w + 3, and judges against the new value from w + 4. A head
       that failed the check in w + 1 keeps its stalled flag through the hold
       and is discarded in w + 4 (4.4 ns after the end of w). The answer to
       the write needs two ``hclk`` edges of the synchronizer and one more to
       complete, at least 5 ns, so this discard comes before the write
       completes on AHB-Lite.
   * - A head fails the check while the commit queue is full
     - The stalled flag is set, and in the next cycle the zero-size head
       passes the check but does not retire, so the flag clears. The head is
       judged again with its own size in the cycle after, and the flag
       alternates until the queue has room. ``STATUS.STALLED`` can read 1 in
       that time.
   * - Clear and discard of one stream in one cycle
     - The flag is set at the end of the cycle.
   * - Discards in several streams in one cycle
     - Each loop sets its own flag. A read after that cycle shows all of
       them.

Size of the change
~~~~~~~~~~~~~~~~~~

``make eco-synth`` synthesizes the patched copy with the base synthesis
script into ``build/eco/synth`` and writes the difference from the base
netlist (``scripts/netlist_difference.py``) to ``difference.txt``. On the
patches of commit 3b94df0, against the base netlist of commit 232e65a (the
netlist of the closing layout):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - Next stepping
     - Difference
   * - Cells
     - 92,778
     - 92,550
     - -228
   * - Registers
     - 28,785
     - 28,761
     - +4, -28
   * - Cells of ``u_commit``
     - 11,465
     - 11,471
     - +6
   * - Cells of the four ``u_window``
     - 19,146
     - 19,316
     - +170
   * - Cells of ``u_regs``
     - 1,845
     - 1,884
     - +39
   * - Cells of ``u_read_path``
     - 29,846
     - 29,232
     - -614

The four registers added are the flags
(``u_commit.g_stream[s].u_loop.overflow_q``). The stalled flags stay.
Because the flush request of a stall is constant 0, synthesis removes the
read path's stall-flush counters (``held_count``, 20 registers, and
``taken_first_q`` and ``taken_second_q``, 8 registers) with about 600 cells
of their logic. The ECO on the routed base does not need to remove them:
with the flush request held at 0 that logic is constant. The figures by unit
follow the names that synthesis gives, and the gates on the head's size bits
take the names of the window select that drives them, so the loops' change
shows partly under ``u_window``. Synthesis of the whole design does not
reproduce the base netlist outside the change: 46,666 cells keep their names
with another type, and the arbiter differs by 175 cells that the change does
not touch. The estimate of the layout after synthesis meets the clock with
4 ps to spare, against 2 ps for the base. The first shape of the change,
which discarded in the cycle of the failed check (patches of commit
d29260f), gave 92,232 cells, +176 in ``u_commit`` and 32 registers removed,
the stalled flags among them. Against the routed base, ``make eco-patch``
finds a netlist patch of 1,739 cells for this shape and 764 for the first,
both over the 300 instances that the ECO may add or move
(``runs/eco_stage.rst``).

Model checking
--------------

The ordering protocol and the commit pipeline are checked with two Murphi
models (``model/``). Their findings, and the choices that their writer had to
make, are recorded in ``doc/verification.rst``, Findings. Three of those
choices bind the design:

* A front end keeps sequence order within a stream only, and can pass a write
  of another stream.
* A front end presents no new write from the second cycle of hold on. A
  write presented in the first cycle of hold or earlier belongs to the saved
  job.
* The window base sent to the front ends is never newer than the arbiter's
  copy of the read pointer. Both are one register stage behind the loop's
  read pointer.
