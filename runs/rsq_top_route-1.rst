Top clock tree and global route, first pass
===========================================

The top was floorplanned and placed again on the abstract and the SS and FF
views of the routed slice (:doc:`slice-route-2`), then taken through the clock
tree and global route with ``make top-grt THREADS=8``. The run stopped in
global route with overflow, so there is no routed database, GDS or whole
sign-off run of the top.

Placement
---------

The plane pin registers used to fill a region 10 um wide in the west band
that reached 15 um past the spine into both slice rows. The trial global route
of :doc:`rsq_top_place` overflowed exactly there, on pin-to-register wires
that had to run up and down that column. The region now covers the west band
and the first 15 um of the spine, within the spine's height, and holds 1,132
cells on 410 um2 of 2,158 um2 (19%). Placement ended at -4.4 ps setup at SS
with ideal clocks.

Clock tree
----------

The tree builder put the eight slice clock pins on a macro tree and added 133
delay buffers so that the top's registers wait for the slices' own insertion
delay (358.7 ps at SS in the routed slice's view). The first attempt stopped in
legalization (DPL-0036): the tree's buffers join no placement group, and the
legalizer kept them out of the spine. The regions are now removed before the
tree is built, since they only serve global placement. Measured with
``scripts/clock_measure --estimate`` on the tree's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - top register latency (min / mean / max, ps)
     - 839.5 / 948.0 / 1,076.4
     - 545.8 / 633.4 / 750.0
   * - slice clock pin arrival (ps)
     - 531.9 to 560.5
     - 372.1 to 432.8
   * - slice clock pin slew, worst (ps)
     - 265.4
     - 260.1
   * - port registers over 47.2 ps from the mean
     - 756 of 1,137
     - 197 of 1,137

The register tree spreads over 237 ps, and hold repair after the tree found
11,921 endpoints and added 13,098 buffers without meeting the margin
(RSZ-0064). Setup repair stopped at -447 ps on ``scan_en`` paths into the TAP's
TDO flop. Those paths exist only in the flow constraints, which leave the test
inputs free, and every sign-off mode holds ``scan_en`` constant.

Global route
------------

With the hold buffers in the spine, global route ran its 30 congestion
iterations in 1 h 26 min and ended with overflow::

   M2             2367566       1240661           52.40%            15 /  1 / 97981
   M3             3040019       1513509           49.79%             1 / 16 / 69089
   M4             2325321        863318           37.13%             8 /  1 / 18151
   Total         12847381       4658648           36.26%            32 / 35 / 195796
   [ERROR GRT-0116] Global routing finished with congestion.

What is next
------------

The top's tree has to be built tighter before anything else. A skew of 237 ps
over 14,600 registers costs the hold buffers that fill the west end of the
spine. The slice pins also need buffering at their own level, to bring their
slew under the view's range. After that, the congestion at the plane FIFOs is
judged again at global route. Not run here: detailed routing, extraction, the
top's sign-off, flat timing and the top's own checks on final netlists.
