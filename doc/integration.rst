==========================
Hron-RSQ integration notes
==========================

Hron-RSQ is handed over as one top level, ``rsq_top``, with eight placed
instances of one hardened slice, ``rsq_slice``. The chip sees only the top, but
the slice views are delivered too, because the top is timed and checked with
them. These notes cover what the chip team and the test program need beyond
the port and register lists of *Hron-RSQ ports and registers*.

Both levels have been routed to GDS and put through a whole sign-off run
(run signoff-1). The slice is open in four checks and the top fails, with
every miss and its analysis in that record, so the views below are of a
first-pass layout and are not signed off.


Clocks
======

================  ==========  ===========================================================
clock             period      source
================  ==========  ===========================================================
``clk``           0.943 ns    port ``clk``, the core domain and all eight slices
``axi_clk``       1.886 ns    divider flop in the core domain, clocks the AXI slave
``axi_clk_out``   1.886 ns    output port, ``axi_clk`` forwarded to the AXI master
``tck``           20 ns       port ``tck``, asynchronous to the others
================  ==========  ===========================================================

``axi_clk`` is ``clk`` divided by two inside the top, so the AXI master must
take its clock from ``axi_clk_out`` and no other source. The divider stops
``axi_clk`` only while the core and AXI resets are both asserted, and it runs
again at the fifth ``clk`` edge after ``rst_n`` rises, or at the third after
``axi_aresetn`` rises, whichever input is released first. In test mode
(``test_mode`` = 1) a clock mux clocks the AXI domain from ``clk``, and
``axi_clk_out`` then carries ``clk`` itself (0.943 ns in capture, 10 ns in
shift). In shift ``tck`` runs at 10 ns as well.

The top's clock tree reaches each slice's ``clk`` pin early by the slice's own
insertion delay, so that slice registers and top registers see one mean clock
arrival. For example, the routed slice's view used in run rsq_top_route-1
carries 358.7 ps at SS, and the tree ends at the slice pins that much ahead of
the top's own registers. The slice budgets below assume this.

The divider takes its clock from an early tap of the clk tree, so that the
AXI registers are clocked at the core's mean arrival in every mode (see the
specification's clocking section). In the first-pass layout, where the
divider hung on an ordinary leaf, they were clocked 213 ps (SS) and 124 ps
(FF) after the core's mean, and the core-to-AXI paths missed hold (run
signoff-1). A balancing trial with the early tap put them 6.1 ps before the
mean at SS (runs closure-trials). The AXI port budgets count from the
forwarded clock, which moves with them.


Resets
======

Every reset is active low and asserted asynchronously. Each domain, and each
slice for ``rst_n``, releases its reset through its own synchronizer on its
own clock, and the synchronizer's output rises at the fourth clock edge after
the input does. The minimum lengths come from *Hron-RSQ specification*,
section "Minimum reset lengths".

===============  ===========================  =====================================================
reset            minimum low time             clears
===============  ===========================  =====================================================
``rst_n``        4 ``clk`` cycles (3.8 ns)    core domain: distributor, CSR master, BIST controller,
                                              every slice
``axi_aresetn``  4 ``axi_clk`` cycles         AXI domain, the register block's AXI slave
                 (7.5 ns)
``trst_n``       20 ns (one TCK period)       TAP controller, instruction register and MBIST_RUN,
                                              with or without ``tck`` running
===============  ===========================  =====================================================

When ``rst_n`` and ``axi_aresetn`` are asserted together, each must meet its
own minimum. After ``rst_n`` rises, every slice clears its 128 flow-state rows
in 64 cycles before it returns credits, and the first plane credit can come 68
cycles after the release. The plane senders must be reset with ``rst_n``
(see Plane senders).

``rst_n`` and ``axi_aresetn`` are timed from the ``clk`` source and
``trst_n`` from the ``tck`` source, each bounded to one period of its clock
with no hold check.


Port budgets
============

The budgets are the project's own. They are external delays counted from the
mean clock arrival at the registers that the ports meet, except where the
table says otherwise, and every minimum is 0. Sign-off resolves that mean to a
register clock pin at each corner.

Top
---

==========================================  ================  ===============  ==================================
top ports                                   input max         output max       counted from
==========================================  ================  ===============  ==================================
``pl*_valid``, ``pl*_sop``, ``pl*_hdr``,    0.61 ns                            ``clk``, mean register arrival
``pl*_data``
``pl*_credit``                                                0.61 ns          ``clk``, mean register arrival
``eg*_ready``                               0.42 ns                            ``clk``, mean register arrival
``eg*_valid``, ``eg*_sop``, ``eg*_hdr``,                      0.42 ns          ``clk``, mean register arrival
``eg*_data``
``s_axi_*``                                 50% of the        50% of the       ``axi_clk_out`` at its port
                                            period            period
``tms``, ``tdi``, ``tdo``                   40% of TCK        40% of TCK       ``tck``, mean register arrival
``test_mode``, ``scan_en``, ``scan_in``,    0.10 ns           0.10 ns          ``clk``, mean register arrival
``scan_out``
==========================================  ================  ===============  ==================================

``axi_clk_out`` has no budget against ``clk``. It carries the forwarded
clock, and the AXI master, which it alone clocks, sees the AXI ports against
its edge. Its edge leaves the port near the core's mean register arrival but
not after it: in the balancing trial on the first-pass database, 7.5 ps
before it at SS and 31.1 ps at FF (an estimate). Nothing outside the top may
compare ``axi_clk_out`` with ``clk``.

The AXI budget is 0.943 ns in the func, mbist and tap modes, 0.4715 ns in
capture and 5 ns in shift. The TAP budget is 8 ns, and 4 ns in shift. TDO
leaves on the falling edge of ``tck`` and is taken on the rising one. Every
top input is driven by a BUFx4 and every output loaded with 10 fF.

The plane budget leaves a third of the period at the pins, because the deskew
blocks across the die register late. The egress budget leaves 0.42 ns outside
the top for the MAC beside each egress edge.

Slice
-----

================================  ==============  ===============  ==============
slice ports                       input max (ns)  output max (ns)  min, both (ns)
================================  ==============  ===============  ==============
``in_*`` (from the tap register)  0.35                             0
``in_credit``                                     0.45             0
``csr_*``, ``bist_*``             0.45            0.45             0
``eg_*``                          0.48            0.48             0
``scan_*``, ``test_mode``         0.35            0.45             0
================================  ==============  ===============  ==============

These are the figures that the slice's constraints apply and that its
sign-off configuration holds them to. Every port is driven by a BUFx2 and
loaded with 5 fF in the slice's own sign-off run. ``rst_n`` has no external
delay and is bounded to one period without a hold check, and the slice's
synchronizer releases it.
Both levels meet their budgets separately, and flat timing across both
levels (``make flat-timing``) checks that they add up.

The egress budget follows from the top's. A slice output that meets 0.48 ns
reaches its slice pin 60 ps before the top needs it at the top pin, which pays
for the port buffer and the wire through the 12 um channel. ``eg_ready`` gets
the same 60 ps on the way in.


Plane senders
=============

Each plane is a credit link from a deskew block across the die. The sender must

* hold a credit for every cell that it starts, spend one at each sop beat and
  send beat 1 in the next cycle
* count one credit per cycle in which ``plN_credit`` is high, from zero
* be reset by the core reset, so that its credit count is zero whenever
  ``rst_n`` is asserted
* leave its reset and count credits no later than 64 cycles after ``rst_n``
  rises, because the first plane credit can come 68 cycles after it
* launch a sop beat at the earliest one cycle after it has registered a credit.

The last rule is what the plane FIFO depth of four cells was derived for. A
sender that reacts later still works but loses rate. A sender that breaks the
first rule loses the cell and the distributor counts it in PLANE_ERR, but the
credits stay balanced.


Egress and AXI
==============

The egress MAC may hold ``egN_ready`` low for any time. It sees no cell while
the core domain is in reset or the slice initializes.

The AXI master is clocked by ``axi_clk_out`` and reset by ``axi_aresetn``. A
register access answers SLVERR rather than hanging when the slice behind it is
in reset or initializing.


Power
=====

Both levels use one supply pair, VDD and VSS. The slice routes its signals on
M2 to M6 and has its supply pins on M7, as straps 0.544 um wide across its
whole height. The slice grid of *Hron-RSQ specification*, section "Slice power
grid", repeats them every 5.4 um per net.

The top routes signals up to M7, but not over the slices, where an M7
blockage keeps its wires and straps off the slices' supply pins. Its cells
have M1 and M2 rails and M5 to M7 straps, and an M8 and M9 mesh covers the
whole die, with straps 2.0 um wide that repeat every 6.25 um per net. The M8
straps join the slices' M7 pins where they cross them.

The mesh is fed from a bump array of 50 um pitch, centred on the die, with
VDD and VSS alternating in both directions and 16 um pads. On the die of
578.448 x 536.490 um that is 12 columns by 11 rows, 66 bumps of each net, and
each pad lands on the two M9 straps of its own net beneath it. The package
must put its bumps at these positions. The list of landing points that
sign-off's drop analysis is fed at is generated from the top's floorplan
(``make rsq-top-bumps-update``) and must be written again after any change of
the die or the mesh.

Static drop may reach 3% per rail, shared as 1.0% in the slice and 2.0% at
the top, against limits of 0.8% and 1.6% that leave room for 1.25 times the
workload's power. The delivered slice stays within its 0.8%. The delivered
top is over its 1.6% at the slice pins beside the spine by the project's
weighted check (``make spread-drop``, each slice pin drawing by the slice's
own current map); the README's target table gives the figures and their
run. The sign-off command's own drop item cannot serve the top, since its
model puts each slice's current at the middle of each pin shape, and stands
as a 'tool:' row in signoff/pending. These figures rest on the typical-only
SRAM views and are estimates.


Test access
===========

Modes
-----

=========  ==================================  ===================================================
mode       pins                                use
=========  ==================================  ===================================================
func       ``test_mode`` 0, ``scan_en`` 0      traffic, AXI and TAP
shift      ``test_mode`` 1, ``scan_en`` 1      chains shifted at 100 MHz on ``clk``, ``tck`` alike
capture    ``test_mode`` 1, ``scan_en`` 0      at-speed capture on ``clk`` at 1.06 GHz
mbist      as func, MBIST_RUN set by the TAP   March C- on all 80 macros at once
tap        as func                             TAP access to the BIST select and status
=========  ==================================  ===================================================

``test_mode`` = 1 holds every asynchronous reset clear inactive, opens the
clock gates (their SE pins are tied to ``test_mode``) and clocks the AXI
domain from ``clk``. In shift and capture every flop carries test data, the
output port registers too, so the plane credits, the egress streams and the
AXI outputs toggle: the planes' senders and the egress receivers must ignore
them while ``test_mode`` is 1, and a core reset of at least the
specification's length must follow before traffic.

Scan chains
-----------

Every flop is a scan flop (SDFH). The top has 136 chains: ``scan_in[16s+c]``
and ``scan_out[16s+c]`` are chain c of slice s, and bits 128 to 135 are the
top's own eight chains. All chain ports are on the east edge of the top. The
slice's 16 chains hold 495 or 496 flops (run signoff-1).

A DLLx1 lockup latch stands wherever a chain passes from one clock or skew
group to another on the same clock edge. A slice chain changes group at each
clock gate's branch and at each copy of a gate. The top's RTL puts two
latches in its segment from ``scan_in[128]``, where it passes from ``clk`` to
the AXI domain and on to ``tck``, and the stitcher adds its own at the top's
gate branches, 52 at the top in all on the placed trial database. A flop on
the falling edge between rising-edge flops, such as the TAP's TDO flop, needs
no latch and takes no shift cycle of its own. The first-pass layouts (runs
slice-route-3 and rsq_top_route-4) held 286 latches in the slice and 3 at
the top.
Lockup latches do not invert.

The flow writes the chain description of each level when it stitches the
chains after global placement, as a text file with one line per chain element
in shift order. A chain opens with its number and input port and closes with its
output port. Each line between is a scan flop with its skew group (the clock
gate in front of it, or its clock root), or a lockup latch. Wherever a chain
passes from one skew group to another on the same clock edge, the flow puts a
DLLx1 latch between, clocked from the group that the chain leaves and
transparent while that clock is low. A hop from the TAP's TDO flop, on the
falling edge of ``tck``, to a flop on a rising edge has half a cycle of margin
and takes no latch, and the chain through it shifts in one cycle fewer than it
has registers. The last element of every chain drives its ``scan_out`` port
through a buffer that drives nothing else (``scan_out_buffer_N`` where the flow
adds it). The layout of a slice chain, with instance names replaced by their
kind::

    chain 5 scan_in[5]
      FLOP GATE
      FLOP GATE
      lockup scan_lockup_5_83
      FIRST_SYNCHRONIZER_STAGE ROOT rtl_segment 2
      FLOP ROOT
      scan_out[5]

Flops whose scan mux is in the RTL (the asynchronous stages of the reset
synchronizers, and at the top the TAP controller and instruction register) form
RTL segments. In the slice's file a segment stands as one line, its first flop
followed by ``rtl_segment`` and its length. A chain that starts with a segment
ends its opening line with ``rtl_segment`` and the count instead, and in the
top's file the segment's flops then follow, each marked ``rtl``, with the
lockup latches that the RTL puts between its clock domains as ``lockup`` lines
marked ``rtl`` too. Every SDFH flop
inverts the bit that it passes on, because its only output is QN. A segment
passes the bit through its stages unchanged and leaves from its last stage's
QN, so it inverts once. The top's file lists the top's own chains, and chain c
of slice s is found in the slice's file under the same chain number.

MBIST through the TAP
---------------------

MBIST runs March C- on all 80 macros at once. It destroys the buffer contents,
so it is run on an idle device between two core resets. TAP data registers
shift bit 0 first.

1. Stop the plane senders, assert ``rst_n`` for at least 4 cycles and wait at
   least 100 core cycles, for the synchronizers and the 64-cycle initialization.
2. Reset the TAP, with ``trst_n`` low for at least 20 ns or five TCK cycles with
   TMS high.
3. Load IR 0x8 (MBIST_RUN), shift a 1 and pass Update-DR. Every slice's engine
   starts.
4. Wait at least 200 TCK cycles (4 us at 50 MHz). The march takes about
   2.4 us.
5. For each slice (0 to 7) and macro (0 to 9), load IR 0x9 (MBIST_SEL), shift
   {slice[2:0], macro[3:0]} and pass Update-DR. Wait 8 TCK cycles, load IR 0xA
   (MBIST_STATUS), capture and shift out the 11 bits {valid, done, fail,
   fail_addr[7:0]}. If valid is 0, capture again.
6. Load IR 0x8, shift a 0 and pass Update-DR to leave MBIST mode.
7. Assert ``rst_n`` again before traffic starts.

A macro passes when valid = 1, done = 1 and fail = 0. Anything else fails,
including done = 0, so an aborted or unrun test never passes. On a fail,
fail_addr is the first failing row. A core reset during step 4 stops the march,
and since MBIST_RUN is still set the march starts again from the beginning once
the reset ends, so the wait of step 4 counts from the end of the reset. A core
reset does not change MBIST_STATUS, which keeps the last snapshot until the
next MBIST_SEL update of step 5. The top's STATUS[7:0] reads the slices as ready again as soon as step 6 ends MBIST
mode, while the slices still initialize, which is one more reason for step 7.
The macro numbers are

=====  ================================  =============================================
macro  instance in the slice             contents
=====  ================================  =============================================
0, 1   ``u_payload0``, ``u_payload1``    payload beat 0, low and high 128 bits
2, 3   ``u_payload2``, ``u_payload3``    payload beat 1, low and high 128 bits
4, 5   ``u_flow_state0``,                flow state of flows 0-63 and 64-127
       ``u_flow_state1``
6-9    ``u_pointer0`` to ``u_pointer3``  pointer table, lanes 0-7, 8-15, 16-23, 24-31
=====  ================================  =============================================

Each wrapper holds its macro as ``u_macro``, and a slice is ``u_slice0`` to
``u_slice7`` in the top.

The slice registers ``bist_mode`` once and selects its macros from that
register, so it acts on the port one cycle late. The slice's own mbist mode
holds the register's output by case analysis together with the port, and the
top's mbist mode holds ``bist_mode`` at every slice pin.


Test program
============

The test program gets three files, which ``make test-program`` writes into
``build/test/`` from the final netlists and the TAP's RTL. None of them is
committed. Their generators are, and each file says which script wrote it.

=========================  =================================================================
file                       contents
=========================  =================================================================
``rsq_top.stil``           the chip's 136 chains, a chain test and the shift and capture
                           timing (IEEE 1450), written by ``scripts/write_stil``
``rsq_slice.stil``         the same for the slice alone, 16 chains
``rsq_top_mbist.svf``      the MBIST test program of the section above, as SVF, written by
                           ``scripts/write_svf``
=========================  =================================================================

Chain description
-----------------

``scripts/write_stil`` flattens the netlists with Yosys and traces every chain
from its ``scan_out`` bit back to its ``scan_in`` bit with ``test_mode`` and
``scan_en`` high, through whichever input of each cell steers its output. The
chain count is the width of ``scan_in``, and nothing else about the chains is
assumed, so a restitched netlist gives a new description without a change to
the script. Each chain's clock is traced the same way from the clock pin of
every cell to a port, through buffers, inverters, the test clock mux and the
clock gates, which gives the port and the edge.

In the chip's file every slice's 16 chains form a ``ScanStructures`` block
named after the slice instance (``u_slice0`` to ``u_slice7``), and the top's own
eight chains form the block ``rsq_top``. Each ``ScanChain`` gives its length
in shift cycles (``ScanLength``), ports, ``ScanMasterClock`` and
``ScanInversion``, and lists every flop from ``scan_in`` to ``scan_out`` in
``ScanCells``. A ``!`` between two cells means that the bit inverts between
them, which is the case behind almost every SDFH flop because its only output
is QN. A cell's value is the bit at its scan input, so a test program finds the
value at ``scan_out`` for cell k by counting the ``!`` after it, and the whole
chain's polarity is ``ScanInversion``. Lockup latches take no shift cycle and
are not ScanCells. Annotations in each chain give them by name, with the cell
that they follow and the clock phase in which they are transparent, and give
the runs of cells on one clock and edge.

The shift cycles are counted from the clock edge of each cell, since every
shift clock pulses once a cycle. A flop on the falling edge that follows one on
the rising edge takes its bit in the same cycle, as a lockup latch would, so it
has no character of its own in the scan data. It stays in ``ScanCells`` with
the annotation ``shares the bit of the cell before``. A load gives both flops
that bit. After a capture, the unload shows the falling-edge flop's value in
that place, and the value captured by the flop before it is lost, because the
first shift clock overwrites that flop before its falling edge. Top chain 128
is the case in this chip. It runs from the core and AXI reset synchronizers on
``clk`` through the TAP's reset flops on ``tck`` and the TDO flop on the
falling edge of ``tck`` to the rest of its cells on ``clk``, so it has 1,846
cells and shifts in 1,845 cycles.

Chain test data are in shift order. The first character of a load goes into
``scan_in`` first and ends in the last cell. The first character of an unload
is the last cell as seen on ``scan_out`` before the first shift clock. Shorter
chains are padded with 0 at the start of a load and with X at the end of an
unload, so every chain has data of the longest chain's length.

====================  ============================================================================
setting               value
====================  ============================================================================
``test_setup``        ``test_mode`` 1, resets (``rst_n``, ``axi_aresetn``, ``trst_n``) inactive
                      at 1, ``scan_en`` 0, every other input 0
``load_unload``       ``scan_en`` 1, then one shift per data character with ``clk`` and ``tck``
                      pulsed together
shift timing          10 ns period (100 MHz), inputs at 0 ns, outputs strobed at 1 ns, clocks high
                      from 2.5 to 7.5 ns
``capture_clk``       ``scan_en`` 0, one ``clk`` pulse of the 943 ps capture table
``capture_tck``       ``scan_en`` 0, one ``tck`` pulse of the 20 ns table
====================  ============================================================================

The ``chain_test`` pattern loads pseudo-random data into every chain and
unloads it while loading zeros, which checks every cell once.

MBIST program
-------------

``scripts/write_svf`` reads the instruction codes, the data register lengths
and the IDCODE from the TAP's RTL and the slice count from the package. The SVF
runs at 50 MHz with no header or trailer bits. It resets the TAP, checks
IDCODE, sets MBIST_RUN, reads slice 0 macro 0 once while the march runs (done
must be 0), waits 200 TCK cycles, then selects and reads each of the 80 macros
in turn with 8 TCK cycles between MBIST_SEL and the MBIST_STATUS capture, and
clears MBIST_RUN. Every status read expects 0x600 (valid 1, done 1, fail 0,
fail_addr 0) under the mask 0x7FF. SVF cannot loop, so a capture that reads
valid = 0 fails, where the program of the section above would capture again.
Each read is preceded by a comment naming its slice, macro and instance.

The core reset is not a TAP signal, so the tester applies it before the SVF
starts and again after it ends, as in steps 1 and 7 above.

Simulations
-----------

Both files are played into the final netlists by a tester model
(``tests/sim/vector_player_tb.sv``) that applies one vector per tester cycle
and compares the outputs at the strobe. ``scripts/sim_stil_shift`` expands the
STIL pattern through its macro and procedures into vectors, and
``scripts/sim_svf`` follows the TAP controller through the SVF, with the core
clock running freely at 1.06 GHz. A read that differs from the file is printed
with its comment, decoded into valid, done, fail and fail_addr.

=========================  ============================================================
make target                checks
=========================  ============================================================
``sim-svf``                the SVF on the nine netlists, clean, and with a bit of slice
                           5 macro 8 stuck at address 100, which must fail that read
                           alone with fail_addr 100
``sim-stil-shift``         the chip's chain test on all 136 chains (Verilator, or Icarus
                           with ``TEST_SIMULATOR=icarus``), and the slice's on its 16
                           (Icarus)
``sim-test-faults``        a slice chain cut in a copy of the netlist, which
                           ``write_stil`` and the chain test must both report, an SVF
                           with a wrong IDCODE and one with an unknown statement
=========================  ============================================================

Verilator simulates two states, so an unknown on ``tdo`` or ``scan_out`` in
these runs reads as 0 or 1. The four-state runs of ``sim-mbist-top`` and
``sim-scan-top`` cover that. The chain test checks shift only, and neither
capture procedure is simulated.

Top chain 128 passes from ``clk`` (``u_axi_reset/u_second``, its cell 3) to
``tck`` (the TAP's first reset flop, cell 4) without a lockup latch. With both
clocks pulsed at once, as in the shift table, whether the ``tck`` flop takes the
old or the new bit rests on the hold from ``clk`` to ``tck`` in silicon and on
event order in a zero-delay simulation. Verilator shifts the chain in 1,845
cycles, one short of its 1,846 cells, and the Icarus run of ``sim-scan-top``
in 1,846. A lockup latch at that crossing removes the dependence.


Hand-off views
==============

``make handoff`` builds the views of each level from its final database into
``build/handoff/rsq_slice`` and ``build/handoff/rsq_top``. Nothing there is
committed. Each folder has a ``manifest.json`` that lists every file with its
kind, its corner or mode, its size and its SHA-256, and names the git commit
that it was built from and whether the tree had changes.

============  ===================================  =============================================
view          files                                good for
============  ===================================  =============================================
GDS           top with the eight slices merged,    tape-out merge, DRC and LVS
              and the slice alone
LEF           slice abstract                       placing the slice and routing around it
Liberty       slice timing model at SS, TT, FF     timing the top with the slices as blocks
netlist       final Verilog of each level, scan    LVS, equivalence, gate-level simulation,
              inserted, physical cells left out    timing
SPEF          each level at SS, TT and FF          timing and power with the netlists
SDC           each level's modes (slice: func,     timing each mode
              shift, capture, mbist; top: also
              tap)
scan chains   chain description of each level      the test program, in the format above
============  ===================================  =============================================

There is no abstract or timing model of the top. The chip is timed from the
top's netlist and SPEF with the slice's Liberty views, or flat with both
levels' netlists and SPEF.

The slice abstract is written from the routed slice. Its signal pins sit on M5
along its north and south edges and its supply pins on M7, and M1 to M6 are
obstructed over the slice. M7 carries only the supply pins in the abstract,
and the top's M8 straps reach them with vias.

The slice's Liberty model is written with ``write_timing_model``, one corner per
tool session, from the routed database with its SPEF and propagated clocks. The
SDC used for it has no ``set_driving_cell``, so the arcs carry the slice's own
delays and nothing that the top would count again. The model keeps the clock
insertion delay of the slice (its ``min_clock_tree_path`` and
``max_clock_tree_path``), and the source latency is set to zero before it is
written. Each input carries a ``max_transition`` of 320 ps and each output
the ``max_capacitance`` of the cell that drives it inside the slice.

``write_timing_model`` sets the design's derating factors aside while it
times the model and writes each input's setup and hold margin as a scalar at
the input's own slew, and a timer derates a model's delay arcs but not its
check arcs. The view script therefore times every input again after writing
the model, with the slice's 5% derates (10% on the SRAMs) in effect and no
clock uncertainty, and replaces each setup and hold arc with a table over
the pin's slew at 0 and 300 ps, never below the model's own value
(``flow/rsq_slice/abstract.tcl``). The margins are the model's: setup is the
data arrival from the pin less the capture clock delay plus the check, hold
the capture clock delay less the data arrival plus the check, the worst over
every endpoint of each capture edge. The delay arcs stay without derates,
since the top's own derates act on them.

The SPEF of each corner comes from one extraction with the flow's rules, since
the ASAP7 kit's rules file holds a single RC corner, so the three files are
the same. The build compares them with the flow's own ``6_final.spef`` and
notes the result in the manifest. Sign-off extracts its own parasitics from
the final database.

Each SDC is the mode's file with the project's sourced files pasted in. Its
port budgets use ``at_mean_arrival`` from the sign-off tool, which is not
part of the hand-off. It resolves the mean clock arrival to a register clock
pin at the corner timed, so a team without the tool names that pin itself.

Estimates
---------

* The SRAMs are the kit's fakeram and fakeregfile macros, whose Liberty views
  are typical only. Every timing figure on a path through a macro, every power
  figure and every drop figure rests on them and is an estimate. The SRAMs
  have no layout, and DRC and LVS read them as their LEF pins.
* The slice's Liberty views are a model of the routed slice. Timed through
  them, the top sees the slice's own input buffer only through the view's
  tables. In run signoff-1 the flat timing found -397.7 ps where the top's
  own sign-off found -174.7 ps, because the view read a 1.87 ns slew at
  ``csr_wdata`` from the edge of its tables.
* Figures from the project's own scripts (clock measurement, flat timing,
  MBIST power, and the drop solver runs of the run records) are not the
  sign-off's and are estimates.
