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

The unit is built in ASAP7 at 900 MHz as one flat level with 18 SRAM macros
and about 50,000 standard cells. What you can see at its ports and registers
is specified in ``doc/interface.rst``. This page gives the design behind
them, its floorplan and clocking, and its budgets.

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
     - ``WINDOW_DEPTH``, a multiple of 4 from 192 to 256, planned at 256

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
``hresetn`` follows the AMBA convention. The system releases it synchronously
to ``hclk``, so the fabric logic uses it directly and captures an address
phase in the first cycle after it rises.

Outputs that offer or accept a transfer are held at their idle value while
their domain is in reset. After the core reset is released, ``sou_tables``
clears both table SRAMs (128 plus 256 words, 384 cycles) before any port
opens.

The register path crosses between the domains through a toggle handshake
(``sou_cdc_handshake``), whose synchronizers are ``sou_sync`` instances. Both
ends of the handshake are reset only when both domains are in reset, and each
end sees the other domain's reset through a synchronizer. One reset alone
therefore cannot leave the request and acknowledge toggles out of step. The
core end answers every request that arrives during core reset or the clear
after it with an error flag, and the fabric side returns ERROR. What each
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
     - Two-entry skid buffer at the pin edge, registered ready, field checks
   * - Ingress arbiter
     - ``sou_ingress_arbiter``
     - Two grants per cycle, window-range and bank-busy checks, head-write
       detection, 8-to-2 lane mux
   * - Window, 4 copies
     - ``sou_window``
     - Valid bit, 4-bit size code and 5-bit context per slot in flops, four
       ``sou_sram_64x256`` banks
   * - Commit engine
     - ``sou_commit``
     - One commit loop per stream, commit queues, retire scheduler
   * - Read path
     - ``sou_read_path``
     - Two read lanes, 16-bank read mux, per-stream line packer, line FIFO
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
     - ``sou_clock_gate``, ``sou_sync``, ``sou_reset_sync``
     - Clock gate with test enable, two-flop synchronizer, reset synchronizer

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
     - The arbiter grants up to two writes.
   * - 2
     - Lane registers carry data, stream, slot, size code and context toward
       the macro channels.
   * - 3
     - SRAM write. The slot's valid bit, size code and context are set.
   * - 4
     - The entry is eligible for commit.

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
under full contention, and two RTL assertions check it in every run (see
``doc/verification.rst``). A write whose sequence number equals its stream's
commit head is a head write. The arbiter compares against a registered copy
of the four heads, so when the predecessor commits in cycle c the head write
is seen in cycle c + 2, is granted at the earliest in c + 2 and is eligible
in c + 5. Four head writes take two grant cycles, which brings the last to
c + 6. The registered head copy is therefore the one spare stage on this
path, and no wire stage may be added to it.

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
cycle (see `Read path`_). An ordinary write is a candidate only when it sits
in skid entry 0 (the older entry) of its port, is in range, and its bank is
neither read in its write cycle nor used by the other grant. Head writes also
need to be in range, which the window-base rule guarantees.

The priority of ordinary writes follows the reference paper on dynamic
priority arbitration for wireless NoC routers, section 3.2, which weighs a
request's length against its waiting time. Here the length term favours short
writes:

.. code-block:: text

   score = min(wait, 7) + floor((8 - size) / 2)

``size`` is the size code (bytes / 4, 0 to 8) after the field check, so the
score ranges from 0 to 11. ``wait`` belongs to the port. It counts the cycles
in which the port's entry 0 was valid and not granted, for any reason,
saturates at 7, and returns to 0 when entry 0 changes. The highest score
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
the next head depends on it. All its inputs are flops beside it, and the
space check compares against the registered remaining space, so no
subtraction lies on the loop.

A head entry of another context starts a swap. The stream writes its current
offsets and counts back to the tables and reads those of the new context
through ``sou_tables``, which serves one swap at a time with the priority
clear, preemption, swap, host. The stream waits during the swap and then goes
on. A context change also flushes the stream's partial line.

In the base stepping, a head entry whose bytes exceed the remaining space
stalls its stream. The stream sets its stalled flag, flushes its partial line
and waits until software writes a ``SIZE`` at which the entry fits. Other
streams go on. Zero-byte entries never stall.

At each retired entry, the generated count grows by 1, the written count grows
by 1 when the entry has bytes, and both offsets grow by the byte count. The
two offsets differ only in the ECO stepping.

Read path
---------

The retire scheduler passes up to two records per cycle, over all streams, to
the read path. It prefers two records of one stream, so that two 32-byte
entries fill one line, and it takes streams in round-robin order. It issues
only when the read path reports room for everything in flight.

Each bank is a single-port SRAM, so the scheduler fixes every bank read three
cycles before the access. The arbiter sees this as a registered mask of the
banks read in the cycle that its grants will write.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Read stage
   * - R-3
     - The scheduler picks the records and fixes their bank reads.
   * - R-2
     - The mask of banks read in R0 is registered. The arbiter uses it for
       the grants that write in R0.
   * - R0
     - SRAM read. The read pointer advances and the slots' valid bits are
       cleared.
   * - R1
     - Read data leaves the macros. The first level of the read mux in each
       channel is registered at the channel's north end.
   * - R2 on
     - The last mux level and the line packer, then the line FIFO and the AXI
       output registers.

A slot is free for a new write once its SRAM read has been performed, so
the window range check uses the read pointer and not the commit head. The
pointer advances in R0 and not when the read is fixed, because a read can
still be displaced after it is fixed (see below). Were the slot freed at R-3,
a head write of the next pass could be granted into it while its old read
waits, and would overwrite the data before that read.

When a head write takes a bank that the mask shows as read in its write
cycle, the arbiter reports the displacement. The displaced read and every
stage of the read schedule behind it hold for one cycle, and the scheduler
issues nothing in that cycle. The mask for the next cycle then shows the
delayed read, so no later grant can meet it. Reads already past the displaced
one are not affected.

The packer keeps one 64-byte line per stream with its address and strobes. A
record's bytes are placed at their address, so a 32-byte record can end one
line and start the next. A full line goes to the line FIFO at once. A partial
line is flushed when:

* its stream has received no record for 16 cycles,
* its stream changes context,
* its stream stalls at its buffer end,
* a save or resume drains the unit.

A later record for the same line starts a new partial line that carries only
strobes for its bytes only.

AXI use
-------

Every write is one aligned 64-byte line, with ``awlen`` 0, ``awsize`` 6 and
an INCR burst. Commit writes use the stream as ``awid``, so each stream's
writes reach memory in commit order. Save writes use ID 4. The address and
data of a write are offered in the same cycle from registered outputs. At
most 32 writes are outstanding. A resume reads with ID 4 in INCR bursts of up
to 16 beats that do not cross 4 KB. With eight ports offering 32-byte writes
and memory always ready, the W channel carries 64 bytes in every cycle of the
steady state. ``doc/interface.rst`` gives the measurement.

Preemption
----------

A request on the sideband is accepted only when no save or resume is in
progress and the tables are not clearing. A save runs as follows:

#. ``sou_preempt`` raises hold (``prodw_hold``, ``prods_hold``). The ports
   keep accepting until every ``prodN_valid`` is low, and then close. A write
   presented before hold was seen therefore belongs to the saved job.
#. The unit drains. Skid buffers and lanes empty into the windows, which the
   window-base rule guarantees is possible. Each loop retires until it is
   idle (its head entry is not valid) or stalled at its buffer end. The
   commit queues and the read path empty, partial lines are flushed, and
   every write response is received.
#. Each stream's current context is written back to the tables.
#. The image is written to the save area: the stream state lines, the entry
   flags (read by walking each window two slots per cycle with the loop
   committing nothing), both tables, and the window data. Window data is read
   through the normal read schedule, two slots per request, so bank reads
   cannot collide with anything.
#. After the last write response, windows, stream state and both tables
   return to their reset state through the 384-cycle clear.
#. Hold falls, the ports reopen and ``pre_done_valid`` rises.

A resume runs the same first two steps, so the running job's retirable writes
reach memory and the rest are discarded. It then reads the image, writes the
window data and flags back through both arbiter lanes (two consecutive slots
per cycle, while the ports are closed), loads each stream's state, and writes
both tables. Hold then falls, the ports reopen and ``pre_done_valid`` rises.
The save area layout is in ``doc/interface.rst``.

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
outline changes.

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

``core_clk`` enters at the east edge and drives one tree for about 15,000
flops and the 18 macros, with a skew target of 30 ps at SS. ``hclk`` drives
the AHB-Lite slave and the fabric end of the handshake. Register banks that
load under an enable, such as the skid payload registers (one gate per
entry), sit behind ``sou_clock_gate``, a clock gate with a test enable for
scan shift.

Scan uses 16 chains. Chains 0 to 14 are on ``core_clk`` with about 1,000
flops each, and chain 15 is on ``hclk``. They are stitched by location after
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

The synthesized estimate by unit is given below. The count as placed adds
about 3,700 port buffers, the clock tree and hold buffers on the SRAM inputs.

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

Cells are counted at the first synthesis and at the first placement.
``WINDOW_DEPTH`` is then set within its range to bring the placed count
nearest 50,000. If 192 still leaves it well above, the planned size is
corrected with the measured figure, and no function is cut. Depth does not
change throughput.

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

Model checking
--------------

The ordering protocol and the commit pipeline are checked with two Murphi
models before the RTL. Their findings, and the choices that their writer had
to make, are recorded in ``doc/verification.rst``, Findings.
