Closure trials on the first-pass layouts
========================================

The misses of :doc:`signoff-1` were taken apart one class at a time on
copies of the first-pass databases, before the next build of both levels.
Each trial below ran its own OpenROAD sessions on a copy, so its figures are
estimates (placement or global-route parasitics, typical-only SRAM views)
and no trial changed a committed database. The fixes that they justified
went into the flow scripts named in each section.

Slice grid
----------

Own ``analyze_power_grid`` runs on a copy of the routed slice, with the grid
taken off and rebuilt by a trial ``pdn.tcl``, and with sign-off's instance
powers, layer resistances and M7 sources, reproduced sign-off's 7.72 mV
(1.23%) on VDD. Setting one layer group at a time to near zero resistance
showed where the drop builds up at the worst regfile:

===============================  ============  ============
VDD drop removed by an ideal     old grid      new grid
===============================  ============  ============
M6 straps and M6-M7 vias         5.2 mV        1.0 mV
M5 straps and M5-M6 vias         1.0 mV        0.8 mV
M4 stripes and M4-M5 vias        3.3 mV        2.0 mV
worst drop, VDD / VSS            7.72 / 7.81   3.01 / 2.68
===============================  ============  ============

The M6 current between M7 straps 10.8 um apart set the old figure, so the M7
pins now repeat every 5.4 um per net and the M6 straps are twice as wide
(``flow/rsq_slice/pdn.tcl``, derivation in the specification). A trial with
0.216 um M5 straps over the macros gave 2.88 mV but bar-shaped M4-M5 cuts,
so the straps stay 0.12 um wide and stand 0.54 um apart instead (3.01 mV).
Global route of the placed slice with the new grid, without pin access,
ended without overflow after five extra iterations (three with the old
grid).

Slice clock tree
----------------

Trial trees (ORFS ``do-cts`` on a copy of the placed slice), measured by
``scripts/clock_measure --estimate``:
====================================  ============  ================  ===============

====================================  ============  ================  ===============
figure, SS unless noted               flow's tree   tree fixes        and gate copies
====================================  ============  ================  ===============
farthest port register from the mean  -58.6 ps      +50.4 ps, 7 over  31.1 ps, 0 over
worst clock-pin slew (TT)             117.0 (92.4)  42.8 (36.3)       33.5 (26.0)
hold buffers                          6,265         5,811             2,793
mean register clock latency           383.6 ps      372.4 ps          394.3 ps
====================================  ============  ================  ===============

In the routed slice the early register hung alone on a branch buffer, and
the seven late ones were header flops at the south edge fed over 120 um from
their gate's branch. Up to four 25 fF SRAM clock pins shared one leaf. The
tree fixes (``flow/rsq_slice/post_cts.tcl``) give each slow SRAM pin its own
driver, buffer long clock wires and delay early port registers. Copies of
every clock gate whose registers spread over 30 um
(``flow/rsq_slice/clone_gates.tcl``) took the late group in. A 35 um radius
left one register 48.4 ps early.

Top clock tree
--------------

A balancing trial on a copy of the top's tree (``clock_balance.tcl`` with the
AXI clock taken from an early tap, measured one corner and mode a session):

========================================  ===============  ===============
figure                                    flow's tree      new balancing
========================================  ===============  ===============
AXI registers against the core mean, SS   +250.9 ps        -6.1 ps
AXI registers against the core mean, FF   +147.2 ps        -26.7 ps
clk to AXI hold, func, SS                 -182.3 ps        +104.1 ps
shift hop, core reset to AXI reset, SS    -291.5 ps        +46.0 ps
divider scan output hold, SS              +30.3 ps         -253.8 ps
worst clk clock-pin slew, TT              80.0 ps          46.8 ps
worst TCK clock-pin slew, TT              63.3 ps          62.3 ps
========================================  ===============  ===============

The old step measured the divided leg with both corners loaded, where
OpenSTA takes a generated clock's early latency from FF and its late one
from SS, so it read 805 ps at SS where the path gives 1,047 ps, and balanced
the test mux's clk leg to the wrong figure. The new step measures the
divided leg as the data arrival from the divider. The divider's scan hop
and the AXI-to-core hops are left to hold repair. One TCK lockup latch at
the end of a long wire stays over 60 ps.

Top timing repair
-----------------

On a copy of the first-pass global-route database, both corners loaded:
with ``set_max_transition 320`` in the flow constraints, ``repair_design``
cut the slice input pins over 320 ps from 519 (worst 3,193.8 ps) to 15 with
760 buffers, and the CSR setup miss into the slices from -178.0 to
-140.4 ps. With the forwarded clock's paths left out of the repair, setup
repair went from -185.2 to -142.8 ps in 214 s (without buffer removal and
gate cloning, which made it swing between -148 and -301 ps). Those paths
read -435.7 ps setup and -515.2 ps hold with both corners loaded, where
sign-off, one corner a session, finds 24 AXI inputs 2.1 ps short at FF.
``eg*_ready`` into the slices stays 66 ps short: the top's path is one
buffer, and the miss lies between the top's 420 ps input budget and the
slice's view.

Top placement
-------------

The top was placed again (floorplan and placement at four threads, 40 min)
on the routed slice's views with ``PLACE_DENSITY`` 0.35 and padding of two
sites in global and one in detailed placement, against 0.45 without padding.
In 10 um bins of the spine, the plane FIFOs had filled x 20 to 130 um to
45-53% at placement (50-67% once the tree and hold buffers were in), while
the spine east of 150 um stayed under 10%. With the new settings no bin is
over 33% and the FIFOs spread from x 40 to 230 um. Placement ended at
+1.1 ps setup with ideal clocks (48,107 cells, 9,700 um2). The detailed
router's violations of the first pass gathered in the crowded west end.

Top grid
--------

Own solver runs on a copy of the top's final database with the grid rebuilt
and sign-off's powers:
==================================  =============  =============

==================================  =============  =============
worst drop, VDD / VSS (mV)          first grid     new grid
==================================  =============  =============
slice pins, whole-slice current     40.3 (VDD)     19.71 / 19.68
cells, whole-slice current          45.7 (VSS)     9.26 / 10.29
slice pins, current along the pins  12.12 / 12.50  5.63 / 5.31
cells, current along the pins       23.17 / 47.81  5.81 / 6.89
==================================  =============  =============

The slice grid's halo now stays 0.1 um inside the rows' halo, which gives
every rail beside a slice a via stack (the longest run without one fell from
59.4 to 5.4 um), and the mesh has 2.0 um straps every 6.25 um. With each
slice's current put at the middles of its pin shapes, as the solver does,
the M7 pin strip alone drops 7 to 11 mV, which no mesh on the bump array
can remove. ``scripts/spread_drop`` checks the top with each slice's current
spread along its pins. A bare global route of the placed top gave the same
overflow with either grid (22,280 and 22,316 tracks before repair).

Not run
-------

None of these trials reached a detailed route, extraction or sign-off. The
ECO scripts were run up to their reroute: the slice's reroute of 472
touched nets was stopped in the router's first pass at 14.6 GB, and the
top's was not started.
