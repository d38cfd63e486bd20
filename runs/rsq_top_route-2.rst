Top clock tree and congestion, second pass
==========================================

The top was floorplanned and placed again, this time on the abstract and the
SS and FF views of the slice after its clock tree (``SLICE_VIEW_SOURCE=4_cts``,
run :doc:`slice-route-3`), so that it could start while the slice was routed.
The abstract has the same pins and obstructions as the routed slice's.
Placement ended at -1.1 ps setup at SS with ideal clocks, and +15.6 ps and
+1.4 ps hold at SS and FF.

Over-slice wiring
-----------------

The slice abstract was written with every occupied layer bloated over the
whole block. The slice has only its supply straps on M7, yet M7 was closed
over all eight slices, so the top could cross a slice row on no layer at all.
The straps are pins in the view, so the M7 obstruction is now cut from the
abstract (``flow/rsq_slice/abstract.tcl``). The trial global route
(``flow/rsq_top/route_trial.tcl``, 8 congestion iterations) then gave::

   M2             2367658        668119           28.22%            14 /  1 / 9271
   M3             3040703        813603           26.76%             1 / 17 / 17823
   M5             2237303        377721           16.88%             0 / 13 / 8012
   M7             1415488         65271            4.61%             0 /  8 / 4153
   Total         12837747       2821571           21.98%            33 / 41 / 43786

against 76,746 tracks on the earlier trial (:doc:`rsq_top_place`), which had
another placement as well. The overflow is left in two places. At the spine's
west end, around the plane registers (x 0 to 30 um), the horizontal wires from
the pins to the plane FIFOs exceed the spine's horizontal tracks, and the
router pushes them into the slice rows at y 190 to 210 um and 280 to 300 um,
where the slices leave no horizontal layer. The second place is the channel
between the first two slice columns (x 130 to 160 um) at the same heights,
where the slices' input pins meet the lanes.

Both places lack horizontal tracks at the spine, and the slices offer none,
so the spine was sized again at 35% of its horizontal tracks instead of 50%
(``TOP_SPINE_TRACK_USE``). It grows from 86.1 um to 122.85 um and the die to
578.448 x 536.490 um, with the bands and channels unchanged. Floorplanned,
placed and routed on trial in a copy with the same settings otherwise::

   M2             2949218        807312           27.37%            11 /  1 / 4715
   M3             3784742        940025           24.84%             2 / 16 / 10490
   M5             2790400        404861           14.51%             1 / 10 / 4723
   M7             1776998        105543            5.94%             0 /  7 / 2418
   Total         15992712       3025928           18.92%            30 / 35 / 25098

The overflow falls from 43,786 to 25,098 tracks, in the same places at the
spine's new edges. The taller spine is in the committed configuration, with
the bump feed points written again from its floorplan. The rest needs the
plane registers and FIFOs spread further east, or the slices' input pins
spread along their spine edge, and is open.

Clock tree
----------

The stock tree was built on copies of the placed top with six sets of
arguments and measured with the project's clock script at SS on placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Tree builder arguments
     - clk register latency min / mean / max (ps)
     - port registers over 47.2 ps
   * - flow default (sink clustering, clock wire repair)
     - 715.8 / 829.4 / 950.2
     - 825 of 1,138
   * - the same with ``-balance_levels``
     - 715.8 / 829.4 / 950.2
     - 825 of 1,138
   * - clusters of 10 within 25 um
     - 699.1 / 833.6 / 958.1
     - 380 of 1,138
   * - no wire repair, buffers every 60 um
     - 739.9 / 995.6 / 1,204.4
     - not counted
   * - no wire repair, buffers every 40 um, clusters within 30 um
     - 700.0 / 1,025.7 / 1,225.0
     - not counted
   * - no wire repair
     - 752.8 / 1,034.4 / 1,210.8
     - not counted

The late leaves sit behind the buffers that repair long clock wires, up to
108 ps on one buffer::

      2   14.5   17.3   33.3 1591.3 ^ clkbuf_4_9__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
      9   34.5   18.4   52.1 1643.4 ^ wire21293/Y (BUFx16f_ASAP7_75t_SL)
      3   14.9   26.5  108.5 1751.9 ^ wire21292/Y (BUFx12f_ASAP7_75t_SL)
     18    8.6   21.4   69.2 1821.1 ^ clkbuf_leaf_80_clk_regs/Y (BUFx12_ASAP7_75t_L)

The tree's branch points fall over the slices, where no buffer can stand, so
some leaves are reached over long wires and others early. None of the
arguments changes that, and without the wire repair the skew doubles.

The top therefore balances its leaves after the tree
(``flow/rsq_top/clock_balance.tcl``, run from ``flow/rsq_top/post_cts.tcl``
before hold repair). Each slice clock pin gets a buffer beside it. A leaf
more than 40 ps late moves onto the input net of a leaf within 30 um that is
within 20 ps of the mean, and early leaves get one delay buffer a round until
they are within 20 ps of the mean. On the first tree above:

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement parasitics
     - stock tree
     - balanced
   * - clk register latency min / mean / max (ps)
     - 715.8 / 829.4 / 950.2
     - 816.6 / 838.9 / 927.3
   * - port registers, farthest from the mean (ps)
     - 120.8
     - 26.0
   * - slice clock pin slew, worst (ps)
     - 170.5
     - 24.4
   * - cells added
     - none
     - 8 pin buffers, 597 delay buffers, 8 leaves moved

The tree in the flow
--------------------

``make top-cts SLICE_VIEW_SOURCE=4_cts THREADS=6`` built the tree, balanced
it, and repaired timing on the flow constraints. In the flow session both
corners are loaded, and the balancing step read the first corner's arrivals
rather than the slow corner's, so it aimed at another mean (it now takes the
slow corner). Measured afterwards with the clock script at SS:

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement parasitics
     - first pass (:doc:`rsq_top_route-1`)
     - this pass
   * - clk register latency min / mean / max (ps)
     - 839.5 / 948.0 / 1,076.4
     - 773.5 / 833.6 / 871.5
   * - port registers over 47.2 ps from the mean
     - 756 of 1,137
     - 289 of 1,138 (farthest 58.0 ps)
   * - slice clock pin arrival (ps)
     - 531.9 to 560.5
     - 495.3 to 569.1
   * - slice clock pin slew, worst (ps)
     - 265.4
     - 24.4
   * - hold buffers added
     - 13,098
     - 12,609

Hold repair still stopped short of its margin::

   [INFO RSZ-0046] Found 12067 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12609 hold buffers.

On the repaired tree the flow constraints give -680.9 ps hold and -271.4 ps
setup at SS, with 1,830 hold endpoints left. Most are scan inputs of the plane
FIFO entries (about 900) and the plane pin registers' data inputs (435). The
worst is a removal check from ``test_mode`` into the AXI reset synchronizer,
whose clock the tree builder delayed by 26 buffers to match the core clock's
insertion. The skew is no longer the cause: the hold repair works against
the free test inputs and the AXI clock's own tree, and that is next.

Not run: global route after the tree, detailed routing, GDS and the top's
sign-off. The figures rest on the slice's clock-tree views and placement
parasitics, and are estimates.
