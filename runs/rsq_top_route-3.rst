Top on the routed slice's views, third pass
===========================================

The top was built again from synthesis on the views of the routed slice
(``make slice-views``, from ``6_final`` of :doc:`slice-route-3`, each corner in
a session of its own), with the 122.85 um spine of :doc:`rsq_top_route-2`.
Four faults came to light on the way, each in the flow rather than the
design.

Port buffers beside the slices
------------------------------

The trial global route of the new placement overflowed by 20,770 tracks, all
but a few hundred of them within 25 um of the west die edge and 10 um of the
spine's two edges. The nets in those cells were mostly the ``pl*`` port nets
and the nets of their input buffers. On the placed database those buffers
stood mostly in the west band beside the slices, just above and below the
spine (the ``pl*`` nets' input buffers by 20 um square, spine from y 206.8
to 329.7 um)::

   (x 0, y 160) 46   (x 0, y 180) 109   (x 0, y 200) 324
   (x 0, y 320) 339  (x 0, y 340) 128   (x 0, y 360) 40

The placer keeps every cell that belongs to no group out of the placement
regions, and the port buffers, added by the flow, belong to none. Their
wires ran from the pins in the spine band out into the west band and back
to the port registers in the port region, through the corners where the
band meets the spine.

The step before the tree (``flow/rsq_top/clock.tcl``) now moves each buffer
on the net of a pin beside a region into the region at the pin's height,
before the regions are removed. A first version moved them to the nearest
edge of the region instead. They piled up there, and the legalizer put
many back outside (523 of the 1,119 on the first tree of this pass, 422 in a
test of the move and legalization alone), so the trial route still
overflowed by 13,291 tracks.
Placed at their pins' height, all 1,119 stay inside after legalization.
The trial global route (``flow/rsq_top/route_trial.tcl``, 8 congestion
iterations, 4 threads) on each database:

.. list-table::
   :header-rows: 1

   * - Database
     - overflow (tracks)
     - where
   * - placed, port buffers beside the slices
     - 20,770
     - west band corners with the spine
   * - after the tree, buffers moved to the region's edge
     - 13,291
     - the same corners, within 10 um of the spine's edges
   * - after the tree, buffers moved in at their pins' height
     - 107
     - the mouths of the first two slice channels at the spine

The last trial's summary::

   M2             2941956        748348           25.44%             4 /  1 / 19
   M3             3783374        862616           22.80%             0 /  5 / 38
   M5             2789032        377359           13.53%             1 /  3 / 15
   Total         15977991       2929367           18.33%            11 / 12 / 107

AXI clock mux
-------------

The tree builder treats the test clock mux's clk leg (``B1``) as a sink and
put a chain of its delay buffers on it (26 in the last pass, 39 in this
one, about 430 ps at FF). In the scan modes, and in the flow where
``test_mode`` is free, the AXI registers were then clocked long after the
core's. The balancing step (``flow/rsq_top/clock_balance.tcl``) now takes
the chain out and puts delay buffers on the leg until the AXI registers'
mean latency through it matches their latency through the divided leg
(``A1``) at SS::

   [INFO FLW-0996] AXI clock mux: 39 tree delay buffers removed from the clk leg,
   22 added, AXI register latency 907.1 ps divided and 904.6 ps on clk at SS

Divided clock with two corners loaded
-------------------------------------

With the slow and fast corners loaded in one session, the divided clock
took the slow corner's latency up to its divider at the fast corner as
well. In a test of the balancing step on the tree of :doc:`rsq_top_route-2`,
the divider's clock pin read 876.6 ps at FF, its slow-corner figure, and the
AXI registers 1,073.8 ps, so that hold repair would work against -523.8 ps
on the reset synchronizer's first stage, which no single-corner timing
shows. After the tree the flow now reads ``sdc/rsq_top/flow_tree.sdc``,
which times the AXI registers on clk through the mux's clk leg, as the scan
modes do. The forwarded clock ``axi_clk_out`` is a generated clock too, and
it still mixes the corners: the hold repair after the tree stopped on
-493.1 ps at ``u_axi_regs/core_wdata[21]``, an AXI input register.

Leaf moves across a clock gate
------------------------------

The balancing step of :doc:`rsq_top_route-2` moved a late leaf onto the
input net of any nearby leaf close to the mean. One such move put the
ungated plane register ``beat_data[1]`` behind a FIFO entry's clock gate,
which changes the function. A leaf now moves only onto a leaf whose buffer
chain starts at the same net (the tree's root, or a clock gate's or mux's
output).

Scan inputs outside the shift mode
----------------------------------

The slices' timing views carry setup and hold arcs from ``scan_in`` that
no case analysis on ``scan_en`` removes, so the top's func, capture, mbist
and tap modes timed the ``scan_in`` ports at full speed into the slices
(-189.4 ps at SS on the placed top of the spine trial in :doc:`rsq_top_route-2`,
ideal clocks). Those modes now
have a false path from ``scan_in``. ``scripts/scan_in_paths`` proves on the
netlists of both levels that every ``scan_in`` reaches only SI pins of scan
flops, slice ``scan_in`` pins, and one gate that ``scan_en`` holds, and that
every such SE pin is driven from ``scan_en`` through buffers. It fails on six
planted faults (``make scan-in-paths-faults``).

On the netlist written from this pass's tree (physical-only cells left out)
and the slice's final netlist::

   scan_in_paths: rsq_top 136 scan_in ports reach 128 rsq_slice scan_in pins, 7 SI pins,
   1 gate pin held by scan_en through 158 buffers and inverters and 0 lockup latches;
   7 SE pins and 8 rsq_slice scan_en pins driven from scan_en through buffers
   scan_in_paths: PASS rsq_slice and rsq_top, 152 scan_in ports, no offending pin

The tck hops of the top's first chain into the AXI domain had no bound in the
func, mbist and tap modes, and showed -872.8 ps hold at SS on the first tree
of this pass (placement parasitics). Those modes now
bound them like the core's other TCK crossings (``sdc/rsq_top/axi_tck.tcl``).

The tree
--------

``make top-cts THREADS=8`` built the tree, balanced it and repaired timing
on ``sdc/rsq_top/flow_tree.sdc``. The balancing step, with both corners
loaded and the M5 clock-wire estimate, read::

   [INFO FLW-0990] Clock balance before: 1635 leaves, 14619 registers, latency 780.1 min 833.4 mean 924.4 max ps
   [INFO FLW-0991] Clock balance: 10 late leaves moved onto a nearby leaf's input
   [INFO FLW-0992] Clock balance: 760 delay buffers in front of early leaves
   [INFO FLW-0990] Clock balance after: 1635 leaves, 14619 registers, latency 822.8 min 843.7 mean 939.0 max ps

The project's clock script, one corner a session with the platform's wire
estimate (``scripts/clock_measure`` at SS on ``4_cts.odb``), reads the same
tree slower, and shows how far the AXI domain sits behind the core's:

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement parasitics
     - :doc:`rsq_top_route-2`
     - this pass
   * - clk register latency min / mean / max (ps)
     - 773.5 / 833.6 / 871.5
     - 881.4 / 934.7 / 1,006.1
   * - clk port registers over 47.2 ps from the mean
     - 289 of 1,138 (farthest 58.0 ps)
     - 156 of 1,131 (farthest 56.1 ps)
   * - AXI register latency mean (ps)
     - not measured
     - 1,185.5
   * - slice clock pin arrival (ps), worst slew
     - 495.3 to 569.1, 24.4
     - 530.5 to 592.6, 28.5

The divider that makes the AXI clock hangs on a late leaf of the core's tree
(156.3 ps on its leaf buffer at SS), and its clock-to-output, the mux and
the AXI tree add about 260 ps after it, so the AXI registers are clocked
250 ps after the core's mean.
Their clk-to-AXI paths then miss hold, and their own port budgets count
from the forwarded clock, which moves with them. The divider needs an early
tap of the core's tree, and that is open.

Hold repair after the tree added 10,327 buffers and stopped (RSZ-0064),
with its worst endpoint at -493.1 ps on ``u_axi_regs/core_wdata[21]``, an
AXI input register whose port budget counts from the forwarded clock
``axi_clk_out``, a generated clock like the divided one. That endpoint was
not timed again one corner a session, and the figure is not confirmed.
Setup repair before it stopped at -369.7 ps on the AXI
read data, which the flow times on clk at 943 ps. Timed one corner a session
on placement parasitics with the sign-off constraints of the func mode:

.. list-table::
   :header-rows: 1

   * - func, placement parasitics
     - SS
     - FF
   * - setup WNS (endpoints)
     - -238.0 ps (262)
     - +64.0 ps (0)
   * - hold WNS (endpoints)
     - -182.3 ps (1,808)
     - -134.3 ps (9,197)
   * - most frequent failing endpoints
     - plane pin registers' D (969 hold), lane tap registers (132 setup)
     - FIFO entries' D and SI (6,235), plane pin registers' D (982)

The FIFO entries sit behind their clock gates, whose trees add about 90 ps
at FF after the gate. On the worst such path at FF, on the first tree of this
pass, the launching plane pin
register is clocked at 558.3 ps and the entry at 688.4 ps, and one pass of
hold repair did not cover the 130 ps between them on every path.

Global route
------------

``make top-gds THREADS=8`` took the tree on to global routing. With the
stock 30 congestion iterations the route ended in GRT-0116::

   M3             3783374        877280           23.19%             0 /  1 /  9
   M5             2789032        367966           13.19%             0 /  1 / 10
   Total         15977991       2932188           18.35%             2 /  3 / 34

The 34 tracks lie one or two a cell at the mouths of the channels between
the first three slice columns, where the spine's wires turn into the
channels (x 140 to 155 um and 282 to 296 um, at both spine edges). The top's
global route now runs 10 iterations and goes on past its overflow
(``top_grt_args`` in ``flow/rsq_top/rules.mk``), which left 64 tracks there
for detailed routing.

Not run
-------

The global route stage then inserted 298 buffers for 231 slew misses, and
its incremental route after that repair failed after 83 minutes in all::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental route does not take the stage's ``-allow_congestion``, so
the remaining overflow at the channel mouths stops the stage there. The
mouths need room before the next run (fewer cells at the spine's edges
beside the channels, or soft blockages there), or the slew repair's buffers
kept out of them. Its timing repair, detailed routing, GDS, the top's whole
sign-off run and the own checks on the top's final layout were not run. Every timing and clock figure above rests on placement parasitics
and the typical-only SRAM views, and is an estimate.

Two stage stamps were written without a second run of the same command.
The placement stage's wrapper was stopped while the flow's own steps ran on
to the end, and its stamp was written afterwards for the same inputs and
command. The tree stage was run with the same command, inputs and thread
count in a folder of its own while the first tree was being routed on
trial, and its results were copied in with their stamp.
