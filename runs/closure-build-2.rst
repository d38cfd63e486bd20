Second build with the closure fixes
===================================

The slice was built again from placement, since its stitcher had changed
after the placement of :doc:`closure-build-1`, and the top was placed anew
with a new arrangement of the spine. The slice ran with its pinned thread
counts (``make slice-views SLICE_VIEW_SOURCE=5_1_grt`` and then
``make slice-gds``, commit 435001f). The top's floorplan and placement ran
before the slice's new views existed, and its later stages were run with
``make -o`` past the floorplan and placement stamps and with 5 threads
instead of 8 and 12, so that they fit beside the slice's detailed route.
The top of this build is therefore a trial: ``make signoff`` would place it
again.

Top placement
-------------

In the sixth start of :doc:`closure-build-1` the four planes lay as
horizontal bands across the spine's west end, one above the other, and the
global route after the tree overflowed in one column of the spine (433
tracks after ten iterations, all at x 100 to 120 um). A plane FIFO's nets
join entries spread along the band, so every cut across the band carried
them on the horizontal layers, which the through wires of the spine need
too. Each plane now has a column of the spine's full height, sized at 25%
utilization from its cell area (commit 1a9515b):

=========  ==================  ======  ===========================
region     x (um)              cells   cell area, utilization
=========  ==================  ======  ===========================
west       1.3 to 26.4         1,128   410 um2, 13.3%
plane0     26.4 to 64.4        4,982   1,163 um2, 24.9%
plane1     64.4 to 102.4       4,982   1,163 um2, 24.9%
plane2     102.4 to 140.4      4,982   1,163 um2, 24.9%
plane3     140.4 to 178.4      4,982   1,163 um2, 24.9%
spine      178.4 to 566.8      14,646  2,426 um2, 5.1%
=========  ==================  ======  ===========================

The picture (``runs/rsq_top_place.png``) shows the columns filled evenly.
A trial global route of the placed top ended without overflow (M2 24.8%,
M4 22.0%, M6 18.0% of their tracks). After the tree and 8,260 hold buffers
the stage's global route also ended without overflow::

   M2             2883583        736049           25.53%             0 /  0 /  0
   M4             2840151        632796           22.28%             0 /  0 /  0
   M6             1767381        315418           17.85%             0 /  0 /  0
   Total         15699541       2388219           15.21%             0 /  0 /  0

Placement and global route timing
---------------------------------

Placement ended at -407.1 ps setup with ideal clocks, again on the paths
from the slices' ``scan_out`` pins to the top's. Timed one corner a session
on the global-routed database, the cause showed: the port buffer of every
``scan_out`` pin stood beside the slice's pin and drove up to 530 um of wire
to the east edge, with up to 2.3 ns of slew at SS, and neither repair after
the tree nor repair at global route had buffered it. The move of the port
buffers before the tree now takes in the pins of the east edge (commit
f19aa74). The design review of these changes (findings D1 to D4) found that
the move also took the TAP's clock inverter on ``tck``, so only a cell alone
on a pin's net moves now (commit 943caee), and the tree and global route
were run again.

=========================================  ===================  ===================
figure at global route, SS, one corner     before the move      after the move
=========================================  ===================  ===================
worst setup, flow constraints              -189.3 ps            -163.0 ps
``scan_out`` slew, worst                   2,276.4 ps           under 320 ps
pins over the 320 ps slew limit            76                   6
worst setup at an AXI input (capture)      -99.5 ps             -98.5 ps
``eg0_ready`` into ``u_slice0``            -39.1 ps             -38.5 ps
worst plane input setup                    -15.8 ps             -8.8 ps
worst hold (SS)                            +5.1 ps              +5.1 ps
=========================================  ===================  ===================

The remaining misses have separate causes:

* The worst path (-163.0 ps) is a scan hop from a lockup latch into a plane
  FIFO flop, which the flow times at the core clock because it leaves
  ``scan_en`` free. Sign-off's shift mode runs at 10 ns, and the other
  modes hold ``scan_en`` at 0.
* The AXI inputs miss capture-mode setup, timed against ``axi_clk_out``.
  No step after the tree repaired the forwarded clock's paths (review
  finding D1). The ECO stage now has one-corner sessions for them.
* ``eg0_ready`` reaches a clock-gate enable inside the slice through three
  hold buffers that the slice put at the pin for a hold path to another
  register. The slice's view then asks for the bit 91.8 ps before its clock
  pin at SS, and with the top's 0.42 ns budget slice 0 is short by 38.5 ps.
  It is not fixed in this build.
* The plane inputs sit between fast-corner hold and slow-corner setup. With
  the 5% derates on clock paths that the constraints carry, the window at
  SS is about 30 ps wide, and the flow's two-corner repair overshoots it by
  a buffer on some inputs.

Slice
-----

The slice's steps up to global route took 38 minutes. Global route ended
without overflow, with setup at +7.6 ps and hold at +5.0 ps against the
flow's margins, after 1,976 hold buffers after the tree and 289 at global
route. Its detailed route, at 10 threads beside the top, reached zero
violations in 3 h 52 min (8.4 cores busy on average, 21.5 GB at its peak):

=========================  ===========  =========
iteration                  violations   wall time
=========================  ===========  =========
0                          18,218       51.6 min
1                          2,982        67.3 min
2                          2,173        47.9 min
3                          102          37.5 min
4                          9            15.2 min
5 and 6, guide tiles       8            1.1 min
7, stubborn tiles          0            11.5 min
=========================  ===========  =========

Each of the first three iterations took about as long as the first, though
they had a sixth of its violations to clear, so the time goes into the
workers' own regions rather than into the count. Most of the violations
that survive the first iterations are M3 metal spacing (839 after iteration
1) and M2 end-of-line keep-out (574). The slice's grid stacks vias from the
M2 rails to the M5 straps every 2.7 um, twice as often as the kit's stock
grid, so the stacks' M3 and M4 landing shapes stand in columns along every
strap, and the last violation that the router cleared was M3 spacing
between a clock-gate enable and a VDD via stack::

   violation type: Metal Spacing
       srcs: net:u_pointer_fifo/g_bank\[21\].g_row\[6\].u_gate.enable net:VDD
       bbox = (63.7170, 75.3130) - (63.7200, 75.3470) on Layer M3

An own solver run with the core's M5 straps every 5.4 um instead, on the
routed slice of run slice-route-3 with the grid rebuilt (the method of
:doc:`closure-trials`), gave 4.58 mV at the worst cell (a clock buffer
between two regfiles) against 2.03 mV with the current grid, and 3.01 mV at
the worst regfile in both, against the 5.04 mV limit and the 4.1 mV that
the specification aims for. These are estimates. A route with the sparser
grid has not been run, so its effect on the router's time is not known.

The ECO stage then read the extracted parasitics. Against the flow's
margins it found hold 18.1 ps short at FF on 108 endpoints and 15.5 ps at
SS on 10, and 62 pins over the slew limit less its 5% margin, and it added
6 buffers for slew and 143 for hold, after which no flow figure missed. It
marked 297 nets for rerouting, but its detailed route went through every
worker of the die as in a first route (18.8 GB after a fifth of them) and
held 572,900 violations after 30% of its first iteration::

   Completing 20% with 0 violations.
   elapsed time = 00:09:07, memory = 18849.39 (MB).
   Completing 30% with 572900 violations.

The routed database has guides on all 40,870 nets, so missing guides are
not the cause. The stage was stopped, and the slice's final stages ran by
hand from the routed database without the ECO (the flow's own
``do-6_1_fill``, final report and GDS steps), so the slice of this build
has neither the ECO's hold and slew buffers nor a stamp for its final
stage. The ECO stage stays broken until the cause is found.

Slice sign-off
--------------

``make signoff-run-slice`` (``signoff run -j 4 --record``) ran every check
on the slice's GDS in 44 min, beside the top's detailed route. 24 checks
passed, among them ir, slack, clocks, routing, drc, lvs, gatesim and
mutants. Three failed only because a pending row stood over a check that
now passes, and the rows were removed. One check stays open::

   SIGNOFF FAIL rsq_slice (not signed off): 24 passed; failed: ir, slack, clocks; open: electrical
   fail pending/*: nothing fails under the pending row rsq_slice:ir: remove the row
   fail slew/func/SS: 1 pins over; worst u_pointer_fifo/head[1]$_SDFFE_PN0P_/SI 0.3418 ns (at most 0.32)

==========================================  ================  ==================
figure                                      slice-route-3     this build
==========================================  ================  ==================
static drop, worst (limit 0.8%)             1.23%             0.49% (3.10 mV)
setup, worst at SS                          +13.7 ps          +9.6 ps
hold, worst                                 -1.8 ps at FF     +0.06 ps at FF
port registers from the mean, SS            57.2 ps           37.3 ps
clock-pin slew at TT                        not recorded      26.0 ps
pins over the slew limit                    not recorded      1 (341.8 ps)
scan_out pins without a buffer              5                 0
==========================================  ================  ==================

The drop and power figures rest on the typical-only SRAM views and are
estimates. The one slew miss is a scan hop into ``u_pointer_fifo/head[1]``,
which the ECO stage would have repaired. The hold figure at FF is 0.06 ps,
which leaves the 4 to 6 ps that flat timing loses against the block alone
uncovered, and it is the ECO's hold repair against the flow's margins that
would restore it.

The own checks on the same slice: ``scripts/check_floorplan`` passed,
``scripts/clock_measure`` passed at SS, TT and FF, the scan shift
simulation of the final netlist passed (16 chains, 334 crossings, 333 of
them shifted with the capturing group late), and the MBIST simulation
passed and named the macro and address of both injected faults.

Not run
-------

The top's detailed route was in its second iteration when this record was
written (27,479 violations after the first, in 1 h 34 min at 5 threads),
so the top's ECO, final stages and sign-off, flat timing across both levels
and the chip-level simulations were not run in this build.
