=========================
Hron-RSQ specification
=========================

Hron-RSQ puts fabric cells back in order before they leave the chip. The fabric
sprays the cells of every flow over four planes, so they reach the egress in any
order. The resequencer has eight slices (``rsq_slice``), one per destination
port, and each slice buffers the cells of its 128 flows until their sequence
numbers are complete, then sends them on a 256-bit valid/ready stream. The top
level (``rsq_top``) holds the distributor that steers cells from the planes to
the slices, an AXI4-Lite register block, an IEEE 1149.1 TAP and the MBIST
controller. The design is built in ASAP7 and runs at 1.06 GHz (period
0.943 ns).

The ports and registers, with the outcome wherever requests meet, are given in
*Hron-RSQ ports and registers*. The chip-level view (abstracts, budgets, test
program) is in *Hron-RSQ integration notes*, and the Murphi models of the
protocol and the update pipeline are described in `Protocol models`_.

.. _Protocol models: models.html


Cells and flows
===============

A cell is 64 bytes, carried as two 256-bit beats in consecutive cycles. Beat 0
has ``sop`` high and carries the header. On a plane the header is 22 bits,
{dest[2:0], src[4:0], cls[1:0], seq[11:0]}. The distributor uses ``dest`` to
pick the slice and drops it, so the slice sees the 19-bit header {src, cls,
seq}. The flow index is {src, cls}, 0 to 127, and every flow has its own 12-bit
sequence number that wraps at 4096. The egress stream returns {src, cls, seq}
with every cell, so the egress MAC can tell interleaved flows apart and see
which numbers were skipped.

A slice releases the cells of one flow in sequence order. Cells of different
flows leave in the order in which their runs were released, and nothing is
promised about their relative order.


Slice
=====

Units
-----

The slice runs on ``clk`` alone, in a fixed cell time of two cycles. The first
cycle of a cell time is phase A and the second phase B. A free-running phase bit,
cleared by reset, marks them. Phase A carries the reads for an update (cell or
skip) and the payload write. Phase B carries the age scanner's read and the
payload read. Because each macro port is used in only one phase, no macro is
ever read and written in the same cycle.

====================  ==========================================================
unit                  job
====================  ==========================================================
input FIFO            four cells, one ``in_credit`` pulse per cell it gives up
arrival stage         flow-state and pointer-row reads, offset, drop decision
flow-state update     sets the bit, releases the run at the head, moves the age
slot allocator        256-bit free vector with a precomputed next free slot
pointer table         slot of each buffered cell at (flow, seq mod 32)
release               pointer FIFO (256 entries in 32 banks of 8) and descriptor
                      FIFO (16 entries)
read-out              one cell per cell time, 512-bit payload read
egress                two-cell egress FIFO, beat mux and output registers
age scanner           one flow row per phase B, all 128 flows in 256 cycles,
                      one pending skip at a time
registers             control, timeout and six counters on the CSR port
BIST engine           March C- on all ten macros in parallel
init engine           clears all 128 flow-state rows in 64 cycles
====================  ==========================================================

Memories
--------

Every macro sits behind a wrapper whose mux hands the macro to the BIST engine
while the slice's registered copy of ``bist_mode`` is high (see Test). The
macro numbers are those used by the BIST select.

======  ======================  ==========================================================
number  macro                   contents
======  ======================  ==========================================================
0, 1    ``fakeram_256x128``     payload beat 0, low and high 128 bits, address = slot
2, 3    ``fakeram_256x128``     payload beat 1, low and high 128 bits
4, 5    ``fakeregfile_64x64``   flow state of flows 0-63 and 64-127
6-9     ``fakeregfile_128x64``  pointer table, lanes 0-7, 8-15, 16-23 and 24-31,
                                address = flow, one byte per lane
======  ======================  ==========================================================

The flow-state row is 64 bits, {head[11:0], bitmap[31:0], overrun, age[18:0]}.
Bit i of the bitmap says that sequence number head + i is buffered. Bit 0 is
never stored set, because a cell at the head is released at once.

The window W is 32. It is a parameter (``WINDOW``, checked at elaboration for 16
to 32), but the macros fix it. A flow-state row holds 12 + W + 20 bits in 64,
and a pointer row holds W pointers of 8 bits in the 256 bits of four macros, so
W above 32 needs macros that the design does not have, and W below 32 leaves
pointer columns unused.

Pipeline
--------

The schedule of an in-order cell with nothing else in flight is below. Cycle 0
is the cycle in which beat 0 is on ``in_``. A cell starts its cell time in the
first phase-A cycle after its beat 0 is in the input FIFO, so the table holds
when cycle 1 is a phase-A cycle. Otherwise every later step moves one cycle
later.

=====  =====  ===================================================================
cycle  phase  work
=====  =====  ===================================================================
0             beat 0 and header into the input FIFO
1      A      beat 1 in, update issued, flow-state and pointer-row read addresses
2      B      rows out of the regfiles, forwarding muxes, offset, drop decision,
              bit set, next free slot chosen and inserted at the cell's lane,
              the cell frees its input FIFO place
3      A      512-bit payload write from the input FIFO, slot taken, run count,
              window advance, flow-state and pointer write-back, run's pointers
              rotated to the pointer FIFO banks
4      B      pointers and descriptor pushed
5      A      read-out takes the pointer FIFO head and the header, and reserves
              an egress FIFO entry
6      B      payload read, slot freed
7      A      512-bit read data into the egress FIFO
8      B      beat 0 into the output register
9      A      beat 0 on ``eg_``
=====  =====  ===================================================================

The first beat out therefore leaves 9 cycles after the first beat in, or 10 when
the cell arrives in the other phase. The specification's bound is 12 cycles, and
the bench measures the figure as ``latency_cycles``.

Hazards
-------

These are the only stalls and bypasses in the slice. The pipeline model holds
exactly these.

1. **Flow-state loop.** The read of the next update is clocked on the same edge
   as the write-back of the previous one, and the regfile has no read-during-write
   bypass. An update of the same flow as the previous update therefore takes the
   previous update's written row from a one-deep forwarding register instead of
   the regfile output.
2. **Pointer row.** The pointer write is clocked on that same edge. A second
   one-deep bypass carries the previous update's {flow, lane, slot} into the
   pointer row read for the same flow. The arriving cell's own slot is inserted at
   its lane when its run is released. A dropped cell writes no pointer.
3. **Skip order.** The flow state has one writer, the update pipeline. The
   scanner only reads, and a skip is an update like a cell. When a skip is
   posted, by the scanner or as a follow-on skip (see Skip), the cells already
   waiting in the input FIFO at that moment are processed first, then the skip,
   then any later cell. The skip rereads the row
   through hazards 1 and 2 and acts only if the age is still expired.
4. **Descriptor FIFO.** An update issues only while the descriptor count plus
   the updates in flight is below 16. Otherwise the update pipeline holds, the
   input FIFO fills and credits stop. Updates issue one cell time apart, so when
   one issues at most the previous update is in flight, in its write-back cycle,
   and it counts when it releases a run. A dropped cell or a skip that releases
   nothing pushes no descriptor. In every cell time in which an update waits and
   this hazard holds it, the age time base does not advance. The egress side
   never waits on arrivals, so the hold always ends once ``eg_ready`` returns.
5. **Slot reuse.** A slot returns to the free vector when its payload read is
   issued. A new write to that slot comes at the earliest in the next phase A, so
   it always follows the read on the single port.
6. **Initialization.** After reset and after ``bist_mode`` falls, the init engine
   writes row 0 to all 128 flow-state rows, both macros in parallel, in 64 cycles.
   Until it is done the slice answers every CSR access with an error, and returns
   no input credit.

Arrival
-------

For a cell of flow f with sequence number seq, the offset is
o = (seq - head) mod 4096. The rules below are tried in order, and the first that
applies decides. The counters named are the slice registers of the same names.

1. **Resynchronization.** The row is in the resync state (overrun = 1,
   bitmap = 0, age = 0). If o < 2048 the cell becomes the head. It is accepted
   with a slot from the reserve as for o = 0, released at once, SKIPPED grows by
   o, head becomes seq + 1 and overrun is cleared. A slot is always free for it
   (see Known limits). If o >= 2048 the cell is dropped as late (LATE_DUP).
2. **Late.** o >= 2048: dropped, LATE_DUP.
3. **Beyond the window.** W <= o < 2048: dropped, BEYOND. The row gets
   overrun = 1, and the age starts (age = now) if it was not running.
4. **Duplicate.** bitmap[o] = 1: dropped, LATE_DUP.
5. **No slot.** o is not 0 and the free count is 16 or less: dropped, NO_SLOT.
   The free count is never 0 when an update issues (see Known limits). The row is not changed and no pointer is written,
   so the drop starts no age (see Known limits).
6. **Accept.** ACCEPTED grows by one, the cell takes a slot, its pointer is
   written at lane seq mod 32, and bit o is set. The run is the number of
   consecutive ones from bit 0. If the run is not zero, head grows by the run, the
   bitmap shifts right by the run, and one descriptor {f, first seq, run} is
   pushed. Then the age is updated:

   * new bitmap not 0: age = now if the run was not zero or the age was not
     running, else unchanged (a new gap at the head gets a full timeout)
   * new bitmap 0: age unchanged if overrun = 1, else age = 0 (an overrun keeps
     its age running, so a timeout on an empty window leads to resynchronization)

Overrun = 1 with age = 0 happens only in the resync state.

Age
---

A 19-bit time base counts core cycles from 1 to 524,287 and then goes back to 1,
skipping 0. It holds its value for every cell time in which hazard 4 holds a
waiting update. A row's age is 0 when the age is not running, and otherwise it
is the time base value when the age started. A row is expired when its age is
not 0 and (now - age) mod 2^19 >= TIMEOUT.

For example, with TIMEOUT = 2048, flow 3 gets cell 101 while its head is 100 at
now = 5,000, so its age becomes 5,000. When the scanner reads flow 3 at
now = 7,100 the difference is 2,100 and a skip is posted. Across the wrap the
difference counts one more than the cycles that passed, because 0 is skipped. An
age of 524,000 read at now = 1,760 gives 2,048 after 2,047 cycles, so a timeout
can end one cycle early, which does not matter. An age older than 2^19 cycles
would alias, but with skips enabled an expired age is acted on within a few
hundred cycles. A row that has waited more than 2^19 cycles while
CONTROL.skip_enable was 0 looks younger than it is, and may wait up to one more
timeout after skips are turned back on.

Skip
----

The scanner runs while CONTROL.skip_enable is 1. It reads one flow row in every
phase-B cycle, flow 0 to 127 in turn, and posts a skip for a row that is
expired. One skip is pending at a time. If the scanner finds a row expired while
another skip is pending, it reads that flow again in the next cell time instead
of moving on, so the flow does not wait a whole round. The skip rereads the row
in its own phase-A slot (hazard 3) and does the following only if the row is
still expired:

* bitmap not 0: k is the index of the lowest set bit. SKIPPED grows by k, head
  grows by k and the bitmap shifts right by k. The run from the new head is then
  released as for an accepted cell, with one descriptor. If cells are still
  buffered behind a further gap, the age is kept as it was, so the row stays
  expired, and the update posts the next skip of the same flow at once (a
  follow-on skip). Otherwise the age becomes 0, and with overrun = 1 the flow
  is then in the resync state.
* bitmap 0 (possible only with overrun = 1): age = 0, so the flow enters the
  resync state. SKIPPED does not change here, because the resynchronizing cell
  counts the jump.

So every gap of a window normally goes within one timeout, one skip about every
two cell times when no cell waits ahead of them, and the scanner keeps its
round meanwhile. A follow-on skip takes the pending place when no other flow's
skip is pending, or when that skip issues in the same cycle. Otherwise it waits
in a register of its own and becomes pending as soon as the other skip issues.

While CONTROL.skip_enable is 0 the scanner reads no row and posts no skip. A
row is checked two cycles after its read, and when skip_enable is 0 by then the
check is dropped and that flow is the first one read when skips return. A skip
posted before skip_enable falls still acts, and so do its follow-on skips. So
turning skips off for a while never costs an expired flow a scanner round.

A worked example: flow 9 has head 500, and cell 500 is lost while the flow
keeps sending one cell every two cycles. Cell 501 arrives at now = 10,000 with
o = 1, is buffered and starts the age at 10,000. Cells 502 to 531 fill bits 2
to 31. Cell 532 has o = 32, is dropped as beyond the window and sets overrun,
and so are the cells after it. With TIMEOUT = 2048 the scanner finds flow 9
expired at about now = 12,100. The skip finds k = 1, counts one skipped number,
releases 501 to 531 in one descriptor of 31 and leaves head 532 with an empty
bitmap, overrun set and age 0. The next cell is about 1,556, at o = 1,024. It
becomes the head and is sent, SKIPPED grows by 1,024 (the numbers 532 to 1,555,
all counted as BEYOND) and overrun is cleared. One timeout cleared the loss, and
three lost cells in a row (k = 3) would also cost one timeout.

If cell 510 is lost as well, the first skip releases 501 to 509, leaves head 510
with bits set behind it, keeps the age at 10,000 and posts a follow-on skip,
which releases 511 to 531 about two cell times later. The two losses cost one
timeout. When a skip restarted the age instead, the second gap waited a full
timeout of its own, and at full rate the sender passed the late limit in the
meantime (a finding of the message model, see `Protocol models`_).

In the resync state a cell at any offset below 2048 becomes the head, including
one inside the window. A flow that gets one cell per 1,000 cycles and loses one
cell therefore resumes with the first cell after the skip, instead of buffering
it behind a new gap.

Timeout range
-------------

The TIMEOUT register holds 64 to 3800 cycles, and a written value is clamped
into that range. The upper limit keeps a flow at full rate from running into the
late limit. Such a flow advances 2048 sequence numbers in 4096 cycles. If cell 0
is lost, cell 1 arrives at cycle 2 and starts the age, and the row expires at
2 + TIMEOUT. The scanner reads the flow within one round of 256 cycles after
that. The skip is posted two cycles after the read, issues after at most the
four cells already waiting in the input FIFO (8 cycles) and writes the row two
cycles later, so it acts about 14 cycles after the read. A hazard-4 hold does
not count, because the time base stops with the pipeline. With TIMEOUT = 3800
the skip acts by cycle 2 + 3800 + 256 + 14 = 4,072. Head is then 32 and the
flow is in the resync state. The next cell is at most number 2,036, at offset
2,004, which is below 2048, so it resynchronizes the flow.

The flow still resumes after one timeout as long as its last skip acts before
cell 2,080 arrives at cycle 4,160, because that cell is 2048 numbers ahead of
head 32. That leaves about 88 cycles for two kinds of delay:

* Further gaps in the same window are skipped by follow-on skips, about two
  cell times apart. Even 16 gaps, the most that a window of 32 can hold, add
  only about 60 cycles.
* A flow that the scanner finds expired while another flow's skip is pending
  holds the scanner until that skip issues, a few cell times. So the skip can
  come later than timeout + 256 + 14 cycles by a few cell times for every other
  flow that expires just ahead of this one in the same round.

Cells from 2,048 on that arrive before the last skip are dropped as late
instead of beyond the window, which costs nothing, since they are dropped either
way. If the last skip acts after cycle 4,160, the cells that follow are 2048 or
more ahead of the head and are dropped as late too, and the flow resynchronizes
only when its numbers come round again, 2048 cells later. At the longest
timeout this needs a full-rate flow with many gaps in one window and several
other flows expiring just ahead of it in the same round. A shorter timeout
turns the difference into margin. At the reset value of 2048 the skip comes about
1,840 cycles before the limit. For a lone gap the bench expects the skipped
cell on ``eg_`` within timeout + 256 + 40 + 12 cycles of the arrival behind
the gap, which allows 40 cycles for the skip and 12 for the latency.

A longer timeout would fail outright. With 5,000 cycles the skip comes near
number 2,500, offset 2,468 from head 32, so about 1,600 more cells are dropped
as late. With 10,000 cycles the sequence wraps first, a new cell 0 arrives at
offset 0, is taken for the lost one and leaves ahead of cells 1 to 31, which are
4,096 numbers older.

The lower limit of 64 cycles keeps the timeout above the time a cell can spend
behind its successor without being lost. A plane FIFO and the slice input FIFO
hold eight cells (16 cycles), and the distributor and arrival pipelines add about
ten more.

Known limits
------------

One finding of the message model is open, and the rules above keep it.

A no-slot drop does not start the age. When a flow's head cell is lost and the
cells behind it are dropped for want of a slot, no bit is set and no age runs.
The age starts with the first beyond-window drop, W numbers after the head,
which at full rate is 64 cycles late. At the longest timeout that delay comes
out of the 88 cycles of margin above.

A resynchronizing cell never finds the slots full: free slots reach 0 only
while 16 descriptors wait, and hazard 4 then holds every update.

A follow-on skip that meets another flow's pending skip waits for it in a
register of its own, and becomes pending when that skip issues. The slice test
``follow_on_behind_pending`` (in ``+test=timeout,aging``) sets up that meeting
between flows 52 and 53. It fails on a copy of the RTL without the waiting
register, where the second gap waits a further round and 142 cells are dropped
as late. The older test of eight flows with two gaps each passes either way,
because the egress queue hides the difference.

Slot reserve
------------

The last 16 free slots are reserved for cells at offset 0 (and for
resynchronizing cells). Out-of-order cells can therefore hold at most 240 of the
256 slots, and a cell that completes a run always finds a slot unless 16 head
cells are waiting for the egress. For example, with 16 slots free, a cell of
flow 4 at offset 2 is dropped and counted in NO_SLOT, while the next cell of
flow 7 at offset 0 is accepted, released at once and leaves 15 free. Its slot
comes back when its payload read is issued.

Read-out
--------

The read-out takes one cell per cell time from the pointer FIFO, as long as the
egress FIFO (two cells) has an entry that is not yet reserved. It reserves the
entry, reads 512 bits from the four payload macros in phase B and frees the slot
in the same cycle. When the output register takes beat 0 of a cell, its beat 1
moves to a holding register, so the FIFO entry is free one cycle earlier and two
entries carry the full rate. The header of each cell comes from the descriptor
at the head of the descriptor FIFO, {flow, first seq + i} for the i-th cell of
the run, and the descriptor is popped with its last cell. SENT counts beat-0
handshakes. The egress rules are in *Hron-RSQ ports and registers*.

Top
===

Distributor
-----------

Each plane has pin registers at the west edge, a format check and a FIFO of four
cells. The plane protocol and its error rules are in *Hron-RSQ ports and
registers*. A central arbiter at the west end of the spine works once per cell
time. For each slice with a credit it grants one plane whose head cell targets
that slice, round robin among those planes, and the slice and the plane stay
granted for both beats. A plane whose head waits for a busy slice blocks behind
it, so the slices reach full rate only in bursts.

The granted beats travel east on four lanes, one per plane, each {target[7:0],
sop, hdr[18:0], data[255:0]} with the target one-hot by slice, or 284 wires. The
lane starts at a register beside the plane FIFO. Slices 0 to 3 take it from
there, and slices 4 to 7 after a middle register stage, which only cells for
those slices pass and which carries the four east target bits only (280 wires).
A tap register beside each pair of facing slices picks the lane addressed to its
slice and drives the slice's ``in_`` pins. At most one lane addresses a slice in
any cycle. Each slice returns ``in_credit`` through a return register to a
per-slice credit counter in the arbiter, and a returned credit can be spent in
the cycle in which it leaves that register. The counters start at 0 after reset,
and the slices return four credits each after their initialization.

A plane's credit goes back to the sender when its cell is granted, one cycle
before the FIFO entry is read for the last time. The sender's earliest next cell
is written into the FIFO well after that read. The four initial credits of each
plane, one per cycle, follow only once every slice has returned its four. In
MBIST mode the plane credits are held back. The sender must be reset by the core
reset and count credits by then, as *Hron-RSQ integration notes* states.

Slice pair k holds slices 2k and 2k + 1 in column k, counted from the west
end. The even slice sits in the north row as drawn, with its egress on the north
edge of the die. The odd slice sits in the south row, flipped about x, with its
egress on the south edge, so that the spine edge of each faces the spine.
Slices 6 and 7 are the farthest from the arbiter.

Credit loops
------------

Both FIFOs are sized by their credit loops. At full rate a cell comes every two
cycles, so a loop of L cycles needs L / 2 credits. The arbiter decides in every
second cycle only, so L is rounded up to an even number.

The slice loop runs from the cycle in which the arbiter spends a credit of a
slice to the first cycle in which it can spend the same credit again. The count
below is for slices 4 to 7. Slices 0 to 3 save the middle stage.

=====  ===================================================================
cycle  register or step
=====  ===================================================================
0      arbiter decision, grant, credit counter decremented
1      lane register beside the plane FIFO (beat 0)
2      middle lane register
3      tap register, beat 0 on ``in_`` (slice cycle 0)
4      slice cycle 1, phase A, update issued
5      slice cycle 2, the cell leaves the arrival stage and frees its
       input FIFO place at the end
6      ``in_credit`` register
7      return register, credit available to the arbiter
8      next decision cycle
=====  ===================================================================

A cell that arrives in the other phase starts its update one cycle later, and
its credit is then back in cycle 8 itself. So L = 8 at slices 4 to 7 and at most
8 at slices 0 to 3, and four credits exactly cover it. The payload of a cell is
read from its FIFO place for the payload write one cycle after the place is
freed. This is safe, because a new cell can reach that place only after the
credit has gone round the loop.

The plane loop runs from one sop beat of the sender to the next sop beat that
uses the same credit. We assume a sender that registers the credit pulse and
drives its next beat from a register, so its own loop adds two cycles.

=====  ===================================================================
cycle  register or step
=====  ===================================================================
0      sop beat on the pins
1      plane pin register, format check, beat 0 written into the FIFO
2      beat 1 written, cell complete
3      arbiter decision and grant, credit issued
4      ``plN_credit`` high
5      sender's credit register
6      next sop beat on the pins
=====  ===================================================================

This gives L = 6, or 7 when the cell completes in a cycle in which the arbiter
does not decide, and four credits leave at least one cycle of margin, which
covers a sender one cycle slower than assumed. A plane whose head waits for a
busy slice does not return its credit, and that is the head-of-line blocking
that the requirement accepts.

Register block and CSR bus
--------------------------

The AXI4-Lite slave runs on ``axi_clk``. It answers ID and STATUS itself and
forwards CONTROL, the plane error counters and the slice windows to a CSR bus
master in the core domain over a level request and acknowledge (the clocks are
synchronous and the paths single-cycle). For a slice access the master drives
``csr_req`` of one slice and broadcasts ``csr_we``, ``csr_addr`` and
``csr_wdata`` along the spine. The slices' ``csr_rdata`` are
zero without ``csr_ack``, so they are ORed on the way back. A slice answers two
cycles after its request. The master gives up after 16 cycles and answers
SLVERR, so the AXI port never hangs on a slice in reset.

TAP and BIST controller
-----------------------

The TAP follows IEEE 1149.1 for its controller, 4-bit instruction register,
BYPASS and IDCODE. It is an embedded TAP with no boundary register, so
SAMPLE/PRELOAD and EXTEST select the bypass register. Three private instructions
run MBIST, select a slice and macro, and read the selected status. The
instruction table is in *Hron-RSQ ports and registers*.

The BIST controller is in the core domain. The MBIST_RUN level crosses from TCK
through a two-flop synchronizer and becomes ``bist_mode``, and ``bist_start`` is
a one-cycle pulse in the cycle after ``bist_mode`` rises, which is the cycle in
which each slice's registered copy of ``bist_mode`` rises. Every MBIST_SEL update
toggles a request that crosses the same way. The controller then loads the slice
and macro select, waits six cycles for the slice's registered status outputs,
copies the selected {done, fail, fail_addr} into a holding register and toggles
an acknowledge, which crosses back into TCK. The select bits and the holding
register do not change while their toggle is crossing, so only the toggles need
synchronizers. The round trip takes about 12 core cycles and three TCK cycles.

The core side of this hand-over (the request synchronizer, the select, the
holding register and the acknowledge) is reset by the TAP and not by the core
reset. A flop of the TAP controller is set by ``trst_n`` and on every TCK edge in
Test-Logic-Reset, and it reaches the core domain through a two-stage
synchronizer. A core reset therefore never changes the status word while the
TAP can take it as valid. For example, with the status of a failed macro read
as valid, a core reset leaves MBIST_STATUS reading that same word until the
next MBIST_SEL update.

A core reset during MBIST stops the engines and clears their done bits. MBIST_RUN
is still set in the TAP, so the run starts again after the reset, and a
snapshot taken after the reset reads not done until the run ends. A TAP reset
clears MBIST_RUN, which ends MBIST mode, and the slices initialize again.


Throughput
==========

A slice takes and sends one cell (512 bits) every two cycles, which is
512 / 2 x 1.06 GHz = 271.4 Gb/s. A plane brings one 256-bit beat per cycle, also
271.4 Gb/s, so the four planes bring 1,085 Gb/s. The eight slices could take
twice that, so the planes set the chip's rate when the traffic is spread over at
least four slices at a time. The sustained workload measures ``slice_gbps``
(the specification's minimum is 271) and ``planes_gbps`` (minimum 1,085).


Clocks, resets and modes
========================

Clocks
------

=========  ==========  ================================================================
clock      period      source
=========  ==========  ================================================================
clk        0.943 ns    port ``clk``
axi_clk    1.886 ns    divider flop in the core domain, forwarded on ``axi_clk_out``,
                       which times the AXI ports
tck        20 ns       port ``tck``, asynchronous to the others
=========  ==========  ================================================================

A reset of either domain alone leaves every clock running. The divider stops
``axi_clk`` only while both domains are in reset, as described under the joint
reset below. In test mode a clock mux clocks the AXI domain from ``clk``.

Reset synchronizers
-------------------

Each domain has its own synchronizer, and each slice has its own for ``rst_n``.
A synchronizer has two DFFASRHQNx1 stages that are cleared asynchronously by the
reset input and release on the domain clock, followed by two plain flops on the
same clock. Its output is therefore asserted and released on a clock edge, and
feeds the synchronous resets of the domain. In ``test_mode`` the asynchronous
clear is held inactive and the first stage takes ``scan_in`` while ``scan_en``
is high. The only other asynchronous resets are those of the TAP controller and
instruction register, which ``trst_n`` clears at once, as IEEE 1149.1 requires
because TCK may be stopped while TRST is low.

A reset input that falls between two clock edges clears the asynchronous stages
at once. The synchronizer output falls at the second edge after the fall, and the
domain's flops take the reset at the third. After the input rises, the first
stage samples 1 at the next edge, and the output rises at the fourth edge after
the rise. A reset held for n cycles thus keeps the domain's flops in reset for
at least n + 2 edges.

Minimum reset lengths
---------------------

Every reset must hold its domain long enough for all of its flops to take it,
and we want that to hold without relying on how short a pulse the asynchronous
clear can catch. The input is therefore held low at least until the third edge
after its fall, at which the domain's flops take the reset, plus one cycle for a
fall just after an edge.

=============  ============================  ============================================
reset          minimum                       derivation
=============  ============================  ============================================
rst_n          4 clk cycles (3.8 ns)         2 plain stages + 1 edge for the domain +
                                             1 for the phase of the fall
axi_aresetn    4 axi_clk cycles (7.5 ns)     the same count on ``axi_clk``, which runs
                                             until the AXI domain has taken the reset
both           each as above                 see the joint reset below
trst_n         one TCK period (20 ns)        asynchronous clear of the TAP controller,
                                             instruction register and MBIST_RUN, no
                                             clock needed
=============  ============================  ============================================

With these lengths every flop of a domain takes the reset on at least six edges.
The slices' synchronizers may release one cycle apart, which does not matter,
because no credit moves until every slice has finished its initialization.

Reset of each domain
--------------------

**Core reset alone.** The distributor, CSR bus master, BIST controller and all
slices are reset, and every cell in flight is lost. The BIST controller's side
of the MBIST status hand-over is the exception, because only a TAP reset clears
it (see TAP and BIST controller). No plane credit and no
``in_credit`` is returned, ``eg_valid`` is low, and the slices answer no CSR
access. The AXI domain keeps running. An access to CONTROL, PLANE_ERR or a slice
window answers SLVERR at once, because these live in the core domain, while ID
and STATUS still answer, and STATUS shows the core domain in reset. After the
release each slice runs its 64-cycle initialization, returns four credits, and
then the planes get theirs. The senders on the planes must be reset with the
core.

**AXI reset alone.** The AXI slave is reset and its ready and valid outputs are
low from the third ``axi_clk`` edge after ``axi_aresetn`` falls (the
synchronizer's latency) until the release. The master is in reset over the same
time, drives no valid and ignores ``rvalid`` and ``bvalid``. The core domain
keeps moving traffic. A slice access already handed to the CSR bus master
completes in the core domain, and its response is discarded.

**TAP reset alone.** ``trst_n`` clears the controller to Test-Logic-Reset, the
instruction register to IDCODE, and MBIST_RUN, the select request toggle and
``tdo`` to 0, all asynchronously, so it acts with TCK stopped. The other TCK
flops hold data, or are cleared synchronously while the controller is in
Test-Logic-Reset. MBIST_SEL is cleared to 0 on a TCK edge in Test-Logic-Reset.
The Test-Logic-Reset flag clears the core side of the status hand-over, so the
next MBIST_SEL update starts a new snapshot. An MBIST run in progress stops, and the slices initialize
again when ``bist_mode`` falls. Test-Logic-Reset reached through TMS has the same
effect.

**Joint reset.** When the core and AXI domain resets are both asserted, the
divider holds ``axi_clk`` low, but only after the AXI domain has taken its reset
on at least one ``axi_clk`` edge. The divider runs again at the fifth ``clk``
edge after ``rst_n`` rises, or at the third after ``axi_aresetn`` rises,
whichever input is released first, so the AXI synchronizer always has a clock
to release on. If the AXI input is released first, the AXI domain
leaves reset four ``axi_clk`` cycles later while the core domain stays in reset,
exactly as in a core reset alone. If the core input is released first, the core
domain starts while the AXI domain stays in reset until its own input rises.

No port accepts a transfer while the logic behind it is in reset. The planes get
no credit, ``in_`` gets no credit, the AXI slave drives no ready, the slices
answer every CSR access with an error, and the TAP is in Test-Logic-Reset.

Modes
-----

=========  ================================  ==================================  ==================================================
mode       clocks (ns)                       case analysis                       what is timed
=========  ================================  ==================================  ==================================================
func       clk 0.943, axi_clk 1.886, tck 20  test_mode 0, scan_en 0              traffic, AXI, TAP
shift      clk 10, tck 10                    test_mode 1, scan_en 1              chains at 100 MHz, AXI domain on clk
capture    clk 0.943, tck 20                 test_mode 1, scan_en 0              at-speed capture, AXI domain on clk at 0.943 ns
mbist      as func                           BIST select 1 at every macro mux    March C- on all 80 macros at once
tap        as func                           TAP instruction on the BIST path    TAP ports, TCK domain and result hand-over
=========  ================================  ==================================  ==================================================

The slice has all modes but tap. In its mbist mode the case analysis holds the
output of the slice's ``bist_mode`` register, which selects the macro muxes,
and the ``bist_mode`` port itself. Setup uncertainty is 30 ps and hold
uncertainty 10 ps, with 5% OCV, at SS for setup and at SS and FF for hold.


Test
====

Every flop is a scan flop (SDFH), swapped in after synthesis. The slice has 16
chains and the top 8, with lengths within 2% of each other at each level, ordered
by placement. A lockup latch (DLLx1) is inserted wherever a chain crosses a clock
or skew group, and no chain ends on a synchronizer's first stage. The top's RTL
segment from ``scan_in[128]`` carries its own two lockup latches, where it passes
from ``clk`` to ``axi_clk`` and from ``axi_clk`` to ``tck``. All 136 chains
have their own ``scan_in`` and ``scan_out`` bit at the top's east edge. Clock
gates are ICGx1 with SE tied to ``test_mode``, and the synchronizers' asynchronous
stages are held inactive in ``test_mode``.

Each slice's BIST engine runs March C- on its ten macros in parallel, one
operation per cycle per macro, with solid 0 and 1 backgrounds. March C- takes 10
operations per address, so the payload macros (256 rows) take 2,560 cycles and
set the run time, about 2.4 us. The engine's ``bist_done`` is cleared by
``bist_start`` and by reset and set after the last element, and ``bist_fail``
with ``bist_fail_addr`` give the first failing address of the selected macro.
Pass means done and not fail, so an aborted or unrun test never reads as a pass.
MBIST is entered after a core reset with no traffic, and a core reset follows it.
The test program is in the integration notes.

The slice registers ``bist_mode`` once (``bist_active``) and drives every macro
wrapper's select, the BIST engine, the register block and the init engine from
that register. The port arrives 0.45 ns into the cycle (its input budget),
too late for a select that reaches some 900 mux inputs, so the slice acts one
cycle late. The credit gate alone uses the raw port, so that no ``in_credit``
leaves after ``bist_mode`` rises. STATUS[1] follows the register.


Floorplan
=========

Slice
-----

The slice is a 3:2 rectangle at 52% utilization. Its macros cover

* four ``fakeram_256x128`` of 16.72 x 84.0 um, 5,618 um2
* two ``fakeregfile_64x64`` of 8.36 x 28.0 um, 468 um2
* four ``fakeregfile_128x64`` of 8.36 x 33.6 um, 1,124 um2

or 7,210 um2 in all. The plan counted on about 4,200 um2 of standard cells
(22,000 cells, taps included), which gives (7,210 + 4,200) / 0.52 = 21,940 um2,
or 121 um along the spine by 182 um deep. Synthesis gave about 35,800 cells
instead (see Size). The floorplan script therefore sizes the outline from the
scan-swapped netlist. With 5,413 um2 of cells, the macros and an estimate of
the taps it set the die to 130.032 x 194.940 um (3:2) for 51.9% (run
slice-place-1). The later placements kept that outline and placed at 51.6% to
51.8% (runs slice-place-3 and slice-cts-trial). Routed, with the tree and hold
buffers, the slice had 42,573 cells and 6,284.8 um2 of cell area at 55.4%
(run slice-route-2), and the slice rebuilt with the denser grid over its
macros has 6,407.7 um2 at 55.9% (run signoff-1, on the layout of run
slice-route-3). The outline is fixed at 130.032 x 194.940 um from RTL
freeze on.

Seen with the spine to the south, the input FIFO, arrival logic and the six
regfiles lie along the spine edge, where the cell input, credit, scan and BIST
ports are. The four payload macros stand in one band above them, as two mirrored
pairs whose pins face a logic column in each pair. The egress FIFO and output
registers lie along the far edge, where the egress ports are. The south row uses
the same block flipped about x.

The signal pins sit on M5 on the north and south edges, one pin in every fourth
track (0.192 um), each near the unit that it serves. No pin may come within
6.0 um of a corner. At the top, a global-routing cell that holds a slice pin
straddles the slice's edge, and the router counts its horizontal tracks as
blocked by the slice. The wires that leave a channel (11.664 um wide) turn
into the spine in the cells on either side of its mouth, so each slice corner
must leave those cells free over half the channel's width. With pins up to
0.2 um from the corners, the top's global route was left with 64 tracks of
overflow in 30 cells at the channel mouths (run rsq_top_route-4). The south
edge carries 404 pins and the north edge 278, which need 78 and 53 um of the
118 um that the keep-out leaves.

Die
---

The die holds two rows of four slices with the spine between them. Every channel
is at most 12 um wide: between slices, from a slice to the die edge, and the west
and east bands, which hold only port registers and buffers. The plane inputs
enter on the west edge, the egress of the north row on the north edge and of the
south row on the south edge, and AXI, TAP and scan on the east edge.

The spine is the distributor's placement region. The plane FIFOs sit at its
west end, each in a column of its own (see Placement regions below), the
arbiter next to them, and the register block, TAP and BIST controller at its east
end, with the lanes and taps along it. Its width is set by the wires that run
along it:

==============================================  ======
group                                           wires
==============================================  ======
four lanes of 284                               1,136
slice and top scan chains, in and out           272
CSR request, broadcast and return               81
BIST control and per-slice status               86
slice credits                                   8
total                                           1,583
==============================================  ======

M4 and M6 run horizontally at pitches of 48 and 64 nm, 36.5 tracks per um
together. M2 serves mostly the pins and local nets of the spine's own cells, so
we do not count it. The floorplan script counts the wires from the slice
abstract and the top's ports. It takes a lane as the slice's ``in_`` pins plus
a 3-bit slice number (280 wires), so it counts 1,567 wires. The one-hot lanes
as built carry 16 more.

The first plan let the through wires take the 75% of the tracks that the
global router does not keep back, 27.3 tracks per um, which gave
1,567 / 27.3 = 57.3 um and a spine of 57.51 um on the row grid. The trial
global routes showed that this is far too little, because the wires from the
plane pins to the plane FIFOs and from the lanes to the slices' pins also run
along the spine, and the slices leave them no horizontal layer. At 57.51 um
the trial route overflowed by 119,082 tracks and at 86.1 um (50% of the
tracks) by 76,746 (run rsq_top_place). With the M7 obstruction cut from the
slice abstract, 50% still left 43,786 tracks and 35% left 25,098 (run
rsq_top_route-2). The script therefore sizes the spine at 35% of its
horizontal tracks, 1,567 / 12.8 = 122.7 um, or 122.85 um on the row grid.
After the port buffers were moved into the port region, the trial route
overflowed by 107 tracks, and the flow's global route left 64 tracks at the
mouths of the first two slice channels (runs rsq_top_route-3 and
rsq_top_route-4).

Placement regions
~~~~~~~~~~~~~~~~~

The spine holds six placement regions, each the spine's full height. From
west to east:

* the port region, from the west edge 15 um into the spine, for the plane
  pin and credit registers and the inverters and buffers between them and
  their pins;
* one column for each plane's FIFO and lane logic (``u_plane``), as wide as
  the plane's cell area needs at 25% utilization, which gives four columns
  of 38 um at x 26.4 to 178.4 um;
* the rest of the spine, for the middles, the arbiter, the lane taps, the
  register block, the TAP and the BIST controller.

A plane FIFO is a few hundred bits wide and several entries deep. Placed as
four horizontal bands, one above the other, the planes' nets ran along the
spine, on the horizontal layers that the slices' through wires need, and
the global route after the tree overflowed by 433 tracks in one column of
the spine at x 100 to 120 um (run closure-build-1). In a column of the
spine's full height most of a plane's nets run across the spine, on the
vertical layers, which the slices leave free. Any cut across the west end
then carries the inputs of the planes east of it, the outputs of the planes
west of it and the through wires, about 2,300 wires against some 4,300
horizontal tracks. The global route of the placed top with the columns
ends without overflow (run closure-build-2).

The buffers that the flow adds on the nets of the top's pins stand beside
their pins: a buffer of a pin on the west or east edge moves into the
nearest region at its pin's height before the tree is built. Left where the
placer had put them, the ``scan_out`` buffers stood beside the slices' pins
and drove up to 530 um of wire to the east edge (run closure-build-2).

The channels and bands are the widest that fit 12 um on the placement grid,
11.664 um across the die (0.432 um grid of sites and M5 tracks) and 11.88 um up
it (rows of 0.27 um). With the slice as built the die comes to

* 5 x 11.664 + 4 x 130.032 = 578.45 um wide
* 2 x 11.88 + 2 x 194.94 + 122.85 = 536.49 um high

These figures follow from the floorplan script's rules, and the top
floorplans of runs rsq_top_route-2 to rsq_top_route-4 have this die,
578.448 x 536.490 um. The bump list that the flow keeps for the drop analysis
was written again from it.

Clocking
--------

The core clock tree of the top reaches each slice's ``clk`` pin early by the
slice's insertion delay, so that slice registers and top registers share one mean
arrival. The slice's ports are budgeted against the mean arrival at its own
registers, so the insertion delay that counts is that mean, measured from the
slice's ``clk`` pin on the routed slice, which the slice's view records beside
its Liberty file; the Liberty view itself gives only the earliest and latest
register. The balancing step after the tree puts delay buffers in front of each
slice's pin buffer until the slice's mean lies within 20 ps of the core's
(run closure-build-3: the tree builder alone left the slices' registers 46 to
93 ps early at SS). The alignment is made at SS. The core's tree, mostly
buffers, scales more from SS to FF than a slice's pin path, mostly wire, so at
FF a slice can be clocked up to about 25 ps after the core's mean, and the hold
repair after the tree covers its inputs there. The AXI domain and ``axi_clk_out`` are fed by the divider flop, and the
AXI ports are timed against the forwarded clock.

The plane port registers need more than a matching mean: their clock must
also scale from SS to FF as the core's reference register's does. Their input
budgets count from the reference register's clock, and the timer takes no
reconvergence credit between that clock and the capture clock, so the 5%
derates act on the whole insertion delay of both, about 84 ps at SS and
52 ps at FF at the core's mean of about 843 ps (nominal delay at SS). A hold
buffer costs about twice its FF delay at SS, so the hold fix at FF eats the
setup slack at SS twice over.
Wire delay is the same at every corner, while a buffer's delay at FF is about
60% of its delay at SS, so a register behind a tree stage dominated by wire
comes late at FF. In closure build 3 one BUFx8 drove 17 leaf buffers over
43 fF, its stage took 104.7 ps at SS and still 80.4 ps at FF, and the plane
port registers behind it came up to 28 ps after the core's mean at FF: 778 of
the 1,124 had less setup slack at SS than twice their hold shortfall at FF.
The balancing step therefore splits every tree net that drives the leaf
buffers of port registers with more than 50 ps of slew at SS, as it splits a
crowded leaf, so that the stage above those leaves is a buffer's and not a
wire's. A split moves the original buffer to the centre of its own group and
puts the copy at the centre of the far group, fed from the input net of the
nearest buffer of the same tree within 30 um, or else from the original's
input net. Each split's input net then gets BUFx12 repeaters, outside the
slices, towards every sink more than 80 um from its driver, so that no split
leaves a long unbuffered clock wire, and the step ends with a report of
every clock net that still reaches a sink beyond 80 um.

The AXI registers must also be clocked at the core's mean arrival. The
divider's clock-to-output, the test clock mux and the AXI tree behind it take
more than a quarter of the core's insertion delay, so the divider cannot sit
on an ordinary leaf. It takes its clock from the path that leads from the
``clk`` port to its own leaf, at the net whose latency leaves just enough
time for the divider, the mux and the AXI tree, and a branch of BUFx12
buffers carries it across the spine to the divider. The balancing step after
the tree picks that net from measured latencies and builds the branch again
until the AXI registers lie within half a root delay buffer of the core mean.
The mux's clk leg, which clocks the AXI domain in shift and capture, starts
from the same branch and has a few delay buffers at the mux in place of the
divider's clock-to-output, so the AXI registers meet the core mean in every
mode. Because the divider itself is clocked early, the hop from its scan
output and the paths from the AXI registers back into the core need hold
buffers, which the flow's hold repair inserts.

A scan lockup latch passes the bit while its clock is low, so the hop from
it to the next flop of the chain has half a period, and the scan input's
setup is timed at the core clock in the capture and functional modes too.
The stitcher places a latch beside the flop that launches into it, and in
closure build 4 one latch on a late leaf beside ``u_core_reset`` fed a plane
FIFO entry 490 um away, a hop that missed setup by 240 ps at SS. The
balancing step gives such a latch its clock from an earlier net on its own
path from the ``clk`` port, over a branch as the divider's, until the hop
has 30 ps of slack at SS on the placement estimate. An earlier latch clock
widens the latch's own hold window. The next flop's hold starts from half a
period plus the hop's delay and loses what the hop's setup gains, less the
derates (about 300 ps for that latch at SS, which keeps about 600 ps).

Inside the slice, every register on a port path must see the clock within 5% of
the period (47.15 ps) of the mean register arrival, at every corner, and every
clock pin must switch within 60 ps. The tree builder meets neither on its own.
It hangs up to four SRAM clock pins of 25 fF each on one leaf buffer, and it
balances the clock gates' subtrees from its own wire model, which can leave a
lone flop one buffer short or a far cluster of flops on a long wire. Before the
tree is built, a clock gate whose registers spread over more than 30 um gets a
copy of itself beside each far group, so that each group's subtree is local
(17 of 286 gates split into 52 copies in a trial on the placed slice). After
the tree is built, the flow buffers every clock wire longer than 60 um, gives
each SRAM clock pin that is slower than 35 ps a buffer of its own beside the
pin, and puts a buffer in front of every port register whose clock comes more
than 30 ps before the mean. These margins are taken on the placement estimate
at the slow corner, which misses part of the routed wire delay.

Power
-----

Slices route signals on M2 to M6 and carry their power pins on M7. The top routes
signals up to M7. M8 and M9 form a mesh over the whole die, fed from a bump array
of 50 um pitch with VDD and VSS alternating. The array is centred on the die
and holds as many 16 um pads as fit on it, 12 by 11 on the die above.

Static IR drop may reach 3% per rail at 1.25 times the heavier of full plane
traffic and all-slice MBIST. The drops of the two levels add, so the budget is
shared out as 1.0% in the slice and 2.0% at the top, where the current of the
whole die flows through the mesh. The analysis runs at the workload's power, so
the limits are the shares divided by 1.25, 0.8% for the slice and 1.6% for the
top. MBIST power is below the workload's (``scripts/mbist_power``: 528.5 mW
in all-slice MBIST against 623.7 mW at full traffic, TT, run rsq_top_route-4,
an estimate), which makes the workload the heavier case. The 80 macros count 3.0 mW for
each ``fakeram_256x128`` and 1.2 mW for each regfile, 19.2 mW per slice.


Slice power grid
----------------

The slice's current is dominated by its macros. With the per-instance powers
of the complete sign-off run (run signoff-1, 81.6 mW at SS on VDD at
0.63 V), each regfile draws 7.05 mW (11.2 mA) on 234 to 281 um2, each
``fakeram_256x128`` 6.0 mW (9.6 mA) on 1,404 um2, and the standard cells
15.2 mW (24 mA) in all. The six regfiles along the spine edge thus carry
67 mA at about 45 uA per um2, seven times the density of the payload macros
and thirty times that of the cells, so the worst drop sits on a regfile.
These powers rest on typical-only SRAM views and are estimates.

The solver holds every M7 pin at the supply, so the slice's 0.8% (5.04 mV)
is spent between M7 and the regfile's M4 pin stripes. A regfile's current
enters M7 at the nearest straps, runs along M6 to the regfile, drops through
the M5 straps over it and reaches the 18 M4 stripes of each net. The solver
injects each stripe's share (0.62 mA) at the stripe's midpoint. We aim for
0.65% (4.1 mV) so that a new placement keeps 0.9 mV of margin, and share it
out as in the table. The figures are the drop that vanishes at the worst
regfile when the layers of a row are made ideal, from own solver runs with
sign-off's powers, layer resistances and sources on the routed slice of run
slice-route-3 with the grid rebuilt. The rows overlap, so they add to more
than the total.

=============================  ==========  ========  ==========
VDD drop at the worst regfile  old grid    budget    new grid
=============================  ==========  ========  ==========
M6 straps and M6-M7 vias       5.2 mV      1.2 mV    1.0 mV
M5 straps and M5-M6 vias       1.0 mV      0.8 mV    0.8 mV
M4 stripes and M4-M5 vias      3.3 mV      2.0 mV    2.0 mV
total, solved                  7.72 mV     4.1 mV    3.01 mV
=============================  ==========  ========  ==========

The M6 row sets the grid. An M6 strap over a regfile carries a fifth of its
current (2.2 mA, 0.26 mA per um of strap) from M7 straps a pitch p apart,
and its midpoint drops i p\ :sup:`2` r / 8. With 0.288 um straps
(1.32 ohm per um) and p = 10.8 um that is 5.0 mV, the whole budget. The M7
pins therefore repeat every 5.4 um per net and the M6 straps are 0.576 um
wide, which gives 0.6 mV, and each M6-M7 crossing holds 14 cuts instead of 6.
The M4 row is mostly the stripe and vias next to the midpoint and falls
only slowly with more straps. The M5 straps over the macros stand 0.54 um
apart per net, which halves their resistance against a 1.08 um pitch and keeps
the kit's square cuts (0.216 um straps at 1.08 um gave 2.88 mV but bar cuts). In the rows
between two regfiles (about 6.7 um wide after the halos) the core M5 straps
stand 2.7 um apart, so that a rail reaches a via stack within about 1.4 um,
and the rails then drop 0.9 mV.

In the same runs the new grid gives 3.01 mV (0.48%) on VDD and 2.68 mV
(0.43%) on VSS, against 7.72 and 7.8 mV for the old grid, and the worst
cell reads 2.03 mV. Global route of the placed slice of run slice-route-3
with the new grid (without pin access) ends without overflow after five
extra iterations, against three with the old grid, with M5 and M6 used to
17.6% and 9.3% instead of 14.7% and 8.1%. The M7 pins keep their 10.8 um positions and gain one
strap per net halfway between them, so the top's M8 straps find every old
pin and twice as many in all.

Top power grid
--------------

The top's grid has two parts. The cell grid over the bands, channels and
spine repeats the slice's straps: M1 and M2 rails, M5 and M6 straps every
5.4 um per net and M7 straps every 10.8 um. The M8 and M9 mesh covers the
whole die under the bump array. Its M8 straps cross the slices' M7 supply
pins and drop vias onto them, which is the slices' only connection to the
top. Each net's M8 and M9 straps lie a quarter of the mesh pitch to one side
of its bump centres, so every pad lands on straps of its own net.

At the power of the complete sign-off run (run signoff-1, 694.9 mW at SS and
0.63 V) each net carries 1.103 A. Each slice draws 129.5 mA (81.6 mW), and
the top's own cells 67 mA (42.3 mW) in all, about 0.6 mA per 1,000 um2 of
the area outside the slices. The 12 by 11 array holds 66 pads of each net,
16.7 mA per pad on average. The slices draw most of it, though. A slice
covers 25,350 um2, which is about five pads of each net, so a pad over a slice
feeds about 25.5 mA. The top's 1.6% (10.08 mV) is shared out as follows:

===============================================  =========
part                                             budget
===============================================  =========
M9 and M8 mesh, pad to the M8 strap              6.0 mV
M8 straps to the slice's M7 pins, V7 cuts        1.5 mV
M7 to M5 straps and via stacks, outside slices   1.5 mV
M1 and M2 rails between via stacks               1.0 mV
total                                            10.0 mV
===============================================  =========

The mesh takes the largest share. Each net owns one strap per mesh pitch p
on each layer, so a mesh of straps w wide is a sheet of 0.401 p / w ohm per
square in either direction. A pad feeds its area of 5,000 um2 per net (a
circle of radius 39.9 um) through a contact about 8 um across, which drops
about I R\ :sub:`s` (ln(39.9 / 8) - 0.5) / 2 pi, or 0.18 I R\ :sub:`s`. For
6.0 mV at 25.5 mA the sheet may not exceed 1.34 ohm per square. M8 straps are
at most 2.0 um wide and need 1.0 um of space beside them, so p / 2 must be at
least 3.0 um, and p must divide the bump pitch of 50 um. That gives p = 6.25 um
with 2.0 um straps on both layers, 1.25 ohm per square and an estimated
5.6 mV. The first mesh, 1.6 um straps at 10 um, was 2.5 ohm per square and
about 11 mV by the same estimate.

A slice pin strip (0.544 um of M7, 0.74 ohm per um) carries a twelfth of its
slice's current, 10.8 mA, and meets an M8 strap of its net every 6.25 um. With
the current drawn along the strip, each span between two straps drops about
0.2 mV. The solver, however, puts a hardened block's current at the middle of
each of its pin shapes. The whole 10.8 mA then enters one point of the strip,
d = 1.1 um (south row, VDD) or 2.0 um (north row, VDD) from the nearest via
of its net, and the strip alone drops I r d (p - d) / p, 7.1 or 10.9 mV. No
mesh that fits the bump array puts a strap of both nets over the middles of
both rows of slices, so the top is also checked with each slice's current spread along its pins
(``scripts/spread_drop``), which cuts every pin into pieces of about 2.7 um.
Each piece draws the current of the slice's instances nearest to it, from the
slice's own per-instance powers and places (a macro's power spread over its
area), so the regfiles along the spine edge load the pieces beside the spine.
On the final top this weighted check is over the top's 1.6% at the slice
pins beside the spine. The README's target table gives the figure and the
run that made it; it is an estimate.

A rail between two via stacks drops i r L\ :sup:`2` / 8. The top's cells draw
about 0.6 uA per um2, and each rail feeds two half rows (0.54 um), so a rail
carries 0.32 uA per um on average. At three times that (0.97 uA per um) and
27.9 ohm per um for M1 and M2 together, 1.0 mV allows 17.2 um between stacks,
or 8.6 um from a stack to a rail's free end. The cell grid's M5 straps give a stack every 5.4 um per
net. Beside a slice, though, pdngen cuts an M5 strap back from any slice pin
within the slice grid's halo. With that halo equal to the rows' halo (1.0 um)
the cut strap ended just above the last rail, and rails along the slices' pin
edges went up to 59.4 um without a stack. The slice grid's halo is therefore
0.1 um smaller than the rows' in y, and every rail reaches its straps.

Own solver runs (``scripts/spread_drop``) on a copy of the first-pass final
database of run rsq_top_route-4, with the grid rebuilt by the flow's grid
script, sign-off's instance powers of run signoff-1, the slice's 81.6 mW, the
kit's layer resistances and the feed points written by ``scripts/bumps.tcl``,
gave the figures below. The slice abstract is that of run slice-route-3, with
12 M7 pins per net. The powers rest on typical-only SRAM views, so all these
figures are estimates.

==========================================  ==============  ==============
worst drop, VDD / VSS (mV)                  first grid      new grid
==========================================  ==============  ==============
whole-slice current, at the slice pins      40.3 / --       19.71 / 19.68
whole-slice current, at standard cells      -- / 45.7       9.26 / 10.29
==========================================  ==============  ==============

The first grid's whole-slice figures are sign-off's of run signoff-1, which
reports only the worst point of each net. With the new grid no rail beside a
slice goes more than 5.4 um without a via stack, against 59.4 um before.
Under the solver's model the slice pins stay at about 19.7 mV, almost all of it in the
strips and mesh around the pins' middles, and the top's ir check is expected to
fail there.

Global route of the placed first-pass top (the stored ``3_place.odb``, 10
congestion iterations, no repair, before the tree's buffer moves of run
rsq_top_route-3) leaves 22,280 tracks of overflow with the new grid against
22,316 with the first. The routing resource falls by 0.08% (13,089 tracks),
most of it on M7 beside the new M7-M8 vias.

Size
====

The estimate is 22,000 cells per slice and 15,000 for the top's own logic.
Synthesis of the slice gave 35,828 cells (run slice-synthesis), and 35,815 with
the registered ``bist_mode`` (run slice-place-3), about 163% of the estimate.
The frozen RTL gives 35,681 (run signoff-1), and with the tree and hold
buffers the routed slice had 42,573 cells (run slice-route-2). The flops
explain most of it. The input FIFO holds 2,137 and the pointer FIFO 2,064 of
the slice's 7,926. The top's own logic synthesizes to 35,668 cells (run
signoff-1), 238% of its estimate, mostly because the four plane FIFOs alone are
about 9,000 flops. Both counts are inside the bars of 66,000 and 45,000 cells,
and they are reported, not trimmed.


Protocol models
===============

Two Murphi models check the slice's rules at the smallest sizes at which
requests collide. The message model takes each cell and each skip as one step
and checks order, slot ownership, credits and freedom from deadlock, with cells
lost in the fabric. The pipeline model steps the update pipeline one clock edge
at a time, with its tables and exactly the hazards above. Their sizes, what they
leave out and their results are given in `Protocol models`_.

The message model found that two losses within one window cost two timeouts
while a skip restarted the age, which at full rate runs past the late limit.
Skips now keep the expired age and post a follow-on skip (see Skip), and the
slice bench repeats the case at full size. Both models now hold the current
rule and pass with it, and a configuration of the pipeline model of its own
reaches a follow-on skip that waits. The model's two other
findings are open and stated under Known limits.
