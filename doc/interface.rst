===================================
Hron-RSQ ports and registers
===================================

Everything that the slice and the top show at their ports is listed here,
together with the outcome wherever two requests meet on one address or resource.
All ports are synchronous to ``clk`` and sampled on its rising edge unless the
table says otherwise. The function behind the ports is in *Hron-RSQ
specification*.


Slice
=====

Ports
-----

==================  ===  =====  ==============================================================
port                dir  width  function
==================  ===  =====  ==============================================================
clk                 in   1      core clock
rst_n               in   1      core reset, active low, asynchronous, with the slice's own
                                synchronizer
test_mode           in   1      test mode, holds the asynchronous clears inactive, SE of the
                                clock gates
scan_en             in   1      scan shift enable
scan_in             in   16     chain inputs, stitched by the flow
scan_out            out  16     chain outputs, stitched by the flow (0 in the RTL)
in_valid            in   1      beat valid
in_sop              in   1      beat 0 of a cell
in_hdr              in   19     {src[4:0], cls[1:0], seq[11:0]}, valid with ``in_sop``
in_data             in   256    beat payload
in_credit           out  1      one-cycle pulse, one cell place freed in the input FIFO
eg_valid            out  1      egress beat valid
eg_ready            in   1      egress MAC ready
eg_sop              out  1      beat 0 of a cell
eg_hdr              out  19     {src, cls, seq} of the cell, on both beats
eg_data             out  256    beat payload
csr_req             in   1      one-cycle register request
csr_we              in   1      write when 1
csr_addr            in   6      word address
csr_wdata           in   32     write data
csr_ack             out  1      one-cycle response, two cycles after ``csr_req``
csr_err             out  1      error response, with ``csr_ack``
csr_rdata           out  32     read data with ``csr_ack``, all zero otherwise
bist_mode           in   1      level, the macros belong to the BIST engine
bist_start          in   1      one-cycle pulse, starts March C- on all ten macros
bist_macro          in   4      macro select for the status outputs, 0 to 9
bist_done           out  1      last March C- element finished since the last start
bist_fail           out  1      the selected macro failed
bist_fail_addr      out  8      first failing address of the selected macro
==================  ===  =====  ==============================================================

Timing after reset
------------------

We count cycles from the release of ``rst_n``. Cycle k is the cycle that
follows the k-th rising edge of ``clk`` after ``rst_n`` rises. The slice's
synchronizer releases at the fourth edge, so cycle 4 is the first cycle out of
reset, and the 64-cycle initialization runs in cycles 4 to 67. The bench holds
the slice to these figures exactly.

==============================================  ==================================
event                                           cycle
==============================================  ==================================
first cycle out of reset, a phase-A cycle       4
age time base reads 1                           4
STATUS.ready reads 1                            68 and later
CSR request answered without ``csr_err``        request in 67 or later (one in 66
                                                or earlier answers ``csr_err``)
the four initial ``in_credit`` pulses           69, 70, 71 and 72
``bist_done`` first high after ``bist_start``   n + 2564, for ``bist_start`` in n
==============================================  ==================================

Phase A falls in the even cycles from then on, and the time base counts one per
cycle except in the cell times that hazard 4 holds. ``in_credit`` is low in
every cycle that follows a cycle with ``bist_mode`` high. While CONTROL.skip_enable
is 0 the age scanner reads no row and holds its place, so it resumes with the
flow that it would have read next. A row that it read in the last two cycles
before skip_enable fell has not been checked, so that flow is read first.

Cell input
----------

A cell is two beats in consecutive cycles: beat 0 with ``in_valid`` and
``in_sop`` high, then beat 1 with ``in_valid`` high and ``in_sop`` low. The
sender may start a cell only while it holds a credit, and spends one credit per
cell. The slice returns a credit with a one-cycle ``in_credit`` pulse whenever a
cell gives up its place in the input FIFO, at most one per cycle.

After reset the slice sends its four initial credits once the initialization is
done. After ``bist_mode`` falls it initializes again and returns the credits
it still owes: one for a cell that gave up its place as ``bist_mode`` rose, or
its four initial credits when a core reset came while ``bist_mode`` was high. The slice ignores ``in_`` while it is in reset. A cell sent
without a credit, or a beat 1 that does not follow its beat 0, is outside the
protocol, and its outcome is not defined.

Egress
------

A cell leaves as two beats. ``eg_valid``, ``eg_sop``, ``eg_hdr`` and ``eg_data``
hold their values while ``eg_valid`` is high and ``eg_ready`` is low. After beat 0
transfers, beat 1 is valid from the next cycle on and ``eg_valid`` stays high
until it transfers, so the two beats of a cell are never separated by another
cell. ``eg_ready`` may stay low for any time. ``eg_valid`` is low during reset and
initialization.

The i-th cell of a released run carries seq = first seq + i (mod 4096). Numbers
that were skipped are visible as gaps in the sequence of one flow.

Register port
-------------

A request is ``csr_req`` for one cycle with ``csr_we``, ``csr_addr`` and
``csr_wdata``. The slice answers with ``csr_ack`` for one cycle exactly two
cycles later (request in cycle n, answer in cycle n + 2), with ``csr_err`` and,
for a read, ``csr_rdata``. A write takes effect at the end of cycle n + 1, and a
read returns the value that the register holds in cycle n + 1. Requests may come
in consecutive cycles, and each is answered two cycles after it. ``csr_rdata`` is
zero whenever ``csr_ack`` is low. The answer is an error (``csr_err`` = 1, no
effect, read data 0) for an unmapped word, and for every word while the slice is
not ready. That covers every request before cycle 67, every request in a cycle
with ``bist_mode`` high, and every request until the initialization after MBIST
mode has finished. After ``bist_mode`` falls, with m the first cycle in which it
is low, a request in m + 63 or earlier answers ``csr_err`` and one in m + 64 or
later is served.

Registers
---------

The AXI byte offset of a word is four times its word address.

======  ==========  ======  =======  ==========================================================
word    name        access  reset    bits
======  ==========  ======  =======  ==========================================================
0x00    STATUS      RO      n/a      [0] ready, [1] MBIST mode (``bist_mode`` one cycle
                                     late), [12:8] descriptor FIFO count (0 to 16),
                                     [24:16] free slots (0 to 256)
0x01    CONTROL     RW      0x1      [0] skip_enable, age timeouts act,
                                     [1] clear counters, write 1 to clear all six, reads 0
0x02    TIMEOUT     RW      2048     [11:0] age timeout in core cycles, 64 to 3800
0x04    ACCEPTED    RO      0        cells accepted into the buffer
0x05    SENT        RO      0        cells sent, counted at the beat-0 handshake (a beat-0
                                     handshake in cycle h is in the value from cycle h + 2)
0x06    LATE_DUP    RO      0        cells dropped as late (offset 2048 or more) or duplicate
0x07    BEYOND      RO      0        cells dropped beyond the window (offset WINDOW (32) to 2047)
0x08    NO_SLOT     RO      0        cells dropped for want of a slot
0x09    SKIPPED     RO      0        sequence numbers skipped by timeouts and resynchronization
======  ==========  ======  =======  ==========================================================

Words 0x03 and 0x0A to 0x3F are unmapped. Bits not listed read 0 and ignore
writes. A write to a read-only word is acknowledged without error and has no
effect. Because every access answers an error while the slice is not ready,
STATUS reads back with ready = 1 and bist_mode = 0 whenever it can be read at all,
and the top's STATUS shows the slices' readiness instead.

A write to CONTROL writes both bits, so software that clears the counters with
skips enabled writes 0x3. The counters are 32 bits wide and wrap. A write to
TIMEOUT is clamped as a whole 32-bit value: 10,000 reads back as 3800, 5 as 64,
and 0xFFFF_FFFF as 3800.

MBIST port
----------

The slice registers ``bist_mode`` once and acts on that copy, so the macro
wrappers, the BIST engine, the register block and the init engine all follow
``bist_mode`` one cycle late. Only the credit gate takes the port directly, to
stop credits in the cycle in which ``bist_mode`` rises.

``bist_start`` acts only when ``bist_mode`` was high in the cycle before. It
clears ``bist_done`` and the fail records and starts March C- on all ten macros.
``bist_done`` is set when the last compare of the longest march (the payload
macros, 2,560 operations) has landed, and is cleared by reset and by the next
start. A fall of ``bist_mode`` aborts a run, which then never reports done.
``bist_fail`` and ``bist_fail_addr`` are registered outputs for the macro that
``bist_macro`` selects, one cycle after the select. A select above 9 reads as
failed with address 0. The first failing address is the first address at which
a read compare failed, zero-extended to 8 bits for the regfiles. Pass means
``bist_done`` = 1 and ``bist_fail`` = 0. MBIST mode leaves CONTROL, TIMEOUT and
the six counters as they were.


Top
===

Ports
-----

=================================  ===  =====  =====================================================
port                               dir  width  function
=================================  ===  =====  =====================================================
clk                                in   1      core clock
rst_n                              in   1      core reset, active low, asynchronous
axi_aresetn                        in   1      AXI domain reset, active low, asynchronous
axi_clk_out                        out  1      forwarded ``axi_clk`` (``clk`` / 2)
tck, tms, tdi                      in   1      TAP
trst_n                             in   1      TAP reset, active low, asynchronous
tdo                                out  1      TAP data out, changes on the falling edge of ``tck``
test_mode, scan_en                 in   1      test mode, scan shift enable
scan_in                            in   136    bits [16s+15:16s] slice s chains, [135:128] top chains
scan_out                           out  136    same order
plN_valid, plN_sop                 in   1      plane N = 0 to 3
plN_hdr                            in   22     {dest[2:0], src[4:0], cls[1:0], seq[11:0]}, with sop
plN_data                           in   256    beat payload
plN_credit                         out  1      one-cycle pulse per credit
egN_valid, egN_sop                 out  1      slice N = 0 to 7, as the slice's ``eg_``
egN_hdr                            out  19     {src, cls, seq}
egN_data                           out  256    beat payload
egN_ready                          in   1      egress MAC ready
s_axi_awvalid                      in   1      write address valid
s_axi_awaddr                       in   16     write byte address
s_axi_awprot                       in   3      ignored
s_axi_awready                      out  1      write address ready
s_axi_wvalid                       in   1      write data valid
s_axi_wdata                        in   32     write data
s_axi_wstrb                        in   4      write strobes, must be 4'b1111
s_axi_wready                       out  1      write data ready
s_axi_bvalid                       out  1      write response valid
s_axi_bresp                        out  2      OKAY (0) or SLVERR (2)
s_axi_bready                       in   1      write response ready
s_axi_arvalid                      in   1      read address valid
s_axi_araddr                       in   16     read byte address
s_axi_arprot                       in   3      ignored
s_axi_arready                      out  1      read address ready
s_axi_rvalid                       out  1      read data valid
s_axi_rdata                        out  32     read data
s_axi_rresp                        out  2      OKAY (0) or SLVERR (2)
s_axi_rready                       in   1      read data ready
=================================  ===  =====  =====================================================

The AXI ports are timed against ``axi_clk_out``, and the TAP ports against
``tck``.

Planes
------

A plane carries cells as the slice input does, with the 22-bit header on beat 0.
``dest`` selects the slice. The distributor keeps a count of the sender's
credits, the credit pulses it has issued minus the sop beats received against a
credit. A sop beat on the pins in cycle t is judged in cycle t + 1, against a
count that already includes a pulse on ``plN_credit`` in cycle t. A sender can
see a pulse only after its cycle, so a conforming sender never starts a cell in
the pulse's own cycle, and the FIFO cannot overflow even when it does.

=================================================  =========================================  ==============
beat                                               outcome                                    credit
=================================================  =========================================  ==============
sop beat, count above zero, beat 1 next cycle      cell stored in the plane FIFO              one, when the
                                                                                              cell is granted
sop beat, count zero                               cell dropped with the beat 1 that follows  none
                                                   it, error counted once
beat 1 (valid, no sop) not directly after a sop    stray beat dropped, error counted          none
beat
sop beat directly after a sop beat received        first cell dropped, error counted, the     one for the
against a credit                                   new sop beat judged by the rules above     dropped cell
sop beat received against a credit and followed    cell dropped, error counted                one
by a cycle without ``plN_valid``
=================================================  =========================================  ==============

Every sop beat received against a credit thus returns exactly one credit,
whether its cell is forwarded or dropped, and beats without a credit return none.
The credit of a dropped cell goes out within ten cycles of its sop beat, unless
MBIST mode holds it.
The error counter is PLANE_ERR of the plane, one count per dropped cell or stray
beat, so a sop beat without a credit directly after an open cell counts two.

After reset the distributor drives four credit pulses on every plane, one per
cycle, once every slice has returned its four initial credits. This is at least
68 cycles after ``rst_n`` rises. In MBIST mode no plane credit is returned, and
any credit owed then goes out after MBIST mode ends. The requirements on the
sender are in *Hron-RSQ integration notes*.

AXI4-Lite slave
---------------

The slave handles one transaction at a time. It waits until both AW and W are
valid and then raises ``awready`` and ``wready`` together for one cycle, or
``arready`` for one cycle for a read. When a write and a read are both presented
in the same cycle the write is performed first. A read presented while a write
has only one of AW and W valid is served first. Address bits [1:0], ``awprot``
and ``arprot`` are ignored. The slave answers SLVERR, with no
effect and read data 0, for

* an address that is not in the map below
* a write with ``wstrb`` other than 4'b1111
* an access to CONTROL, PLANE_ERR or a slice while the core domain is in reset
  (at once, because these registers live in the core domain)
* a slice access that the slice answers with ``csr_err``
* a slice access that gets no ``csr_ack`` within 16 core cycles.

A write to a read-only register (ID, STATUS, PLANE_ERR or a read-only slice
word) answers OKAY and has no effect. The ready outputs and ``bvalid`` and ``rvalid`` are low
while the AXI domain is in reset, which starts at the third ``axi_clk`` edge after
``axi_aresetn`` falls. A response already on the bus may show in the two cycles
before, while the master, being in reset itself, ignores it. ID and STATUS are answered in the AXI domain
and can be read while the core is in reset.

Top registers
-------------

==========================  ============  ======  ==================================================
byte address                name          access  bits
==========================  ============  ======  ==================================================
0x0000                      ID            RO      0x5253_5101
0x0004                      CONTROL       RW      [0] clear the plane error counters, write 1,
                                                  reads 0
0x0008                      STATUS        RO      [7:0] slice ready, [8] core domain in reset,
                                                  [9] MBIST mode
0x0010 + 4N                 PLANE_ERR N   RO      32-bit error count of plane N, N = 0 to 3
0x1000 + 0x100 S + 4 w      slice S, w    slice   word w of slice S, S = 0 to 7, w = 0 to 63
==========================  ============  ======  ==================================================

STATUS bit S is 1 when slice S has returned its four initial credits since the
last core reset (the arbiter's count of its credits has reached four) and MBIST
mode is off. It does not fall for the initialization that follows MBIST mode,
so after leaving MBIST mode without a core reset a slice access can still answer
SLVERR for about 65 cycles.

The error counters wrap at 32 bits. A clear in the same cycle as an error count
wins, so the counter reads 0.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
4'b0001, and Test-Logic-Reset selects IDCODE. Data registers shift from ``tdi``
towards ``tdo`` with bit 0 leaving first, and ``tdo`` changes on the falling edge
of ``tck``.

====  ===============  ======  ============================================================
IR    instruction      length  data register
====  ===============  ======  ============================================================
0x0   EXTEST           1       bypass register (no boundary register)
0x1   IDCODE           32      0x1525_3001
0x2   SAMPLE/PRELOAD   1       bypass register
0x8   MBIST_RUN        1       Update-DR with 1 enters MBIST mode and starts every slice's
                               engine, with 0 leaves MBIST mode
0x9   MBIST_SEL        7       {slice[2:0], macro[3:0]}, and every Update-DR requests a new
                               status snapshot
0xA   MBIST_STATUS     11      {valid, done, fail, fail_addr[7:0]}, captured at Capture-DR
0xF   BYPASS           1       bypass register
else  (unused)         1       bypass register
====  ===============  ======  ============================================================

Capture-DR of MBIST_RUN loads the current run bit, and of MBIST_SEL the current
select. In MBIST_STATUS, valid is 1 when the snapshot requested by the last
MBIST_SEL update has been acknowledged by the core domain, and the other ten bits
are that snapshot. With valid = 0 they read 0. ``tdo`` is 0 outside Shift-IR and
Shift-DR. A test
program waits 8 TCK cycles after an MBIST_SEL Update-DR before the next
MBIST_SEL Update-DR and before capturing MBIST_STATUS. ``trst_n`` and
Test-Logic-Reset clear MBIST_RUN.


Requests that meet
==================

=================================================  ==================================================================
case                                               outcome
=================================================  ==================================================================
AXI write and read of one register in the same     the write is performed first, and the read returns the new value
cycle
AXI read of a slice counter as it increments       the read returns the value before the increment of that cycle
slice counter clear (CONTROL[1]) and increment in  the clear wins, so the counter reads 0 and the increment is lost
the same cycle
PLANE_ERR clear and an error in the same cycle     the clear wins and the counter reads 0
slice access during its reset or initialization    SLVERR, no effect (at once while the core domain is in reset,
                                                   else from the slice's ``csr_err``)
slice access while ``bist_mode`` is high           SLVERR, no effect
AXI reset during a slice access                    the core side completes the access, which may take effect in the
                                                   slice, and the response is discarded
``in_credit`` and a beat arrival in the same       both act: the FIFO place is freed and the beat is stored
cycle at the slice
slice credit return and a grant in the same cycle  the counter takes both, so it does not change
``plN_credit`` and a sop beat in the same cycle    the pulse counts for the beat (see Planes)
two planes with heads for one slice                one plane is granted for the whole cell, in round-robin order,
                                                   while the other's head waits. Each slice grants round robin from the
                                                   plane after the one it granted last
a skip and an arrival of one flow                  cells already in the slice input FIFO when the skip is posted go
                                                   first, then the skip, then later cells, and each sees the row left by
                                                   the one before (for example, a waiting cell that fills the gap
                                                   releases its run and stops the age, and the skip then finds the
                                                   row not expired and does nothing)
two updates of one flow in consecutive cell times  the second sees the first's row and pointer (hazards 1 and 2)
MBIST_SEL update during an MBIST_STATUS read       a capture before the new snapshot is acknowledged reads valid = 0
                                                   and zeros, and the program captures again
``bist_macro`` change while the slice status is    the slice's status outputs follow the select one cycle later, and the
copied                                             controller copies them six cycles after the change
TAP reset during MBIST                             MBIST mode ends and the slices initialize again. A run in progress
                                                   is aborted and never reports done
core reset during MBIST                            the engines stop and clear done. MBIST_RUN is still set, so the run
                                                   starts again after the reset. MBIST_STATUS keeps the snapshot taken
                                                   before the reset, and a snapshot taken after it reads not done
                                                   until the run ends
core reset during an MBIST_STATUS read             the capture reads the snapshot taken before the reset, which the
                                                   reset does not change
=================================================  ==================================================================
