==========================
Hron-RSQ integration notes
==========================

Hron-RSQ is handed over as one top level, ``rsq_top``, with eight placed
instances of one hardened slice, ``rsq_slice``. The chip sees only the top, but
the slice views are delivered too, because the top is timed and checked with
them. These notes cover what the chip team needs beyond the port and register
lists of *Hron-RSQ ports and registers*.


Hand-off views
==============

The Makefile builds every view from a clean checkout. Nothing below is
committed, and figures that rest on the abstract SRAM models are estimates.
Until the slice is routed its views are written from the placed database, so
their timing is an estimate too. No level has been routed yet.

=================  ====================================================================
view               contents
=================  ====================================================================
GDS                top level with the eight slices placed, and the slice alone
LEF                abstract of the slice (``write_abstract_lef``, occupied layers
                   bloated) and of the top
Liberty            timing model of the slice and of the top, one per corner (SS, FF)
netlist            final Verilog netlist of each level, scan inserted
SPEF               extracted parasitics of each level, per corner
SDC                constraints per mode (func, shift, capture, mbist, tap)
scan chains        chain description of each level, in the format below
MBIST              macro map and test program, in the section below
=================  ====================================================================


Slice views
===========

The slice's Liberty model is written with ``write_timing_model``, one corner per
tool session, from the routed database with its SPEF and propagated clocks. The
SDC used for it has no ``set_driving_cell``, so the arcs carry the slice's own
delays and nothing that the top would count again. The model keeps the clock
insertion delay of the slice (its ``min_clock_tree_path`` and
``max_clock_tree_path``), and the source latency is set to zero before it is
written.

The slice registers ``bist_mode`` once and selects its macros from that
register. Its mbist mode therefore holds the register's output by case
analysis, together with the ``bist_mode`` port, and the slice acts on the port
one cycle late. The top's own mbist mode holds ``bist_mode`` at every slice
pin.

The top's clock tree reaches each slice's ``clk`` pin early by that insertion
delay, so that slice registers and top registers see one mean clock arrival. For
example, with a slice insertion delay of 85 ps the tree ends at the slice pins
85 ps ahead of the top's own register sinks. The slice budgets below assume this.


Slice port budgets
==================

The budgets are the project's own. They are external delays against the slice's
``clk`` pin, at the slice boundary, and both levels meet them separately. Flat
timing across both levels checks that they add up.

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
loaded with 5 fF in the slice's own sign-off run. ``rst_n`` is timed from
the clock source with no external delay, and its synchronizer releases it.

The egress budget follows from the top's. The top's egress ports have 0.42 ns
outside the chip-level pins, so a slice output that meets 0.48 ns reaches its
slice pin 60 ps before the top needs it at the top pin, which pays for the port
buffer and the wire through the 12 um channel. ``eg_ready`` gets the same 60 ps
on the way in.


Plane senders
=============

Each plane is a credit link from a deskew block across the die. The plane inputs
have 0.61 ns of input delay and ``plN_credit`` 0.61 ns of output delay, so the
distributor registers both at the west edge. The sender must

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

The AXI master is clocked by ``axi_clk_out`` and reset by ``axi_aresetn``. The
AXI ports are timed against ``axi_clk_out`` with half of its period outside. A
register access answers SLVERR rather than hanging when the slice behind it is
in reset or initializing.


MBIST test program
==================

MBIST runs March C- on all 80 macros at once. It destroys the buffer contents,
so it is run on an idle device between two core resets. TAP data registers shift
bit 0 first.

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
the reset ends, so the wait of step 4 counts from the end of the reset. The
top's STATUS[7:0] reads the slices as ready again as soon as step 6 ends MBIST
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


Scan
====

Scan runs with ``test_mode`` = 1, which holds every asynchronous reset inactive
and clocks the AXI domain from ``clk``. Shift uses ``scan_en`` = 1 with ``clk``
and ``tck`` at 100 MHz, and capture uses ``scan_en`` = 0 with ``clk`` at
1.06 GHz. The top has 136 chains: ``scan_in[16s+c]`` and ``scan_out[16s+c]``
are chain c of slice s, and bits 128 to 135 are the top's own eight chains. All
chain ports are on the east edge of the top.

The flow writes the chain description of each level when it stitches the
chains after global placement, as a text file with one line per chain element
in shift order. A chain opens with its number and input port and closes with its
output port. Each line between is a scan flop with its skew group (the clock
gate in front of it, or its clock root), or a lockup latch. The layout of a
slice chain, with instance names replaced by their kind::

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
top's file the segment's flops then follow, each marked ``rtl``. Every SDFH flop
inverts the bit that it passes on, because its only output is QN. A segment
passes the bit through its stages unchanged and leaves from its last stage's
QN, so it inverts once. Lockup latches do not invert. The top's file lists the
top's own chains, and chain c of slice s is found in the slice's file under the
same chain number.
