First build with the closure fixes
==================================

Both levels were built again with the fixes of :doc:`closure-trials`, in the
job graph that ``make signoff`` now uses: the slice to global route, then
the slice's detailed route beside the top's flow on the slice's views from
global route. Five findings stopped a branch on the way and were fixed in the
flow before it was restarted, so this record covers two starts of the slice
and six of the top. No branch
reached a whole sign-off run in this build.

Slice
-----

The first start (commit 43293a5) ran to its detailed route. The review of
the closure changes (design review C1) then found that the clock-gate
copies, made at the start of the tree, split registers that the stitcher had
already chained, so that 156 hops between two copies' registers had no good
lockup latch, and the shift simulation of the tree's database failed. The
route was stopped 33 minutes in, and the copies now come after global
placement and ahead of the stitcher (commit 82ab8df). The second start:

==========================================  ===========================================
step                                        result
==========================================  ===========================================
synthesis                                   35,701 cells (28,253 without buffers)
clock-gate copies                           14 of 286 gates split into 48 copies
scan stitch                                 16 chains of 496 to 497, 334 lockup latches
shift simulation of the placed database     passes, 334 crossings, each shifted with
                                            the capturing branch late
``scripts/check_floorplan``                 passes, no pin within 6 um of a corner
tree fixes                                  SRAM clock slew 75.4 to 30.7 ps, port
                                            registers from -40.1 to +31.9 ps of the
                                            mean (placement estimate, SS)
hold repair after the tree                  2,689 buffers, setup +0.4 ps
global route                                no overflow, setup 0.00 ps, 185 hold buffers
``clock_measure --estimate``, global route  port registers 41.5 ps from the mean at SS
                                            (limit 47.2), clock slew 36.3 ps at SS,
                                            passes at SS, TT and FF
detailed route, 10 threads                  running at the time of this record
==========================================  ===========================================

The slice's steps up to global route took 38 minutes, 17 of them in global
route with its repair (``scripts/stage_times``). Its first iteration of
detailed routing held 10,331 violations at 80% after 24 minutes, close to the
previous build's pace.

Top
---

The top was floorplanned and placed on the first slice's views from global
route (the abstract is the same for both slices: every obstruction now
covers the outline). With the plane FIFOs spread (density 0.35, padding),
placement ended at -0.1 ps setup with ideal clocks, 47,116 cells and
9,558 um2, and no 10 um bin of the spine west end above 34%.

The new balancing step put the AXI divider on a net at 336.9 ps (SS) of
the clk tree, over a branch of five BUFx12, and the AXI registers at
752.0 ps against the core's mean of 761.2 ps (the test mux's leg at 760.5).
Hold repair after the tree added 8,399 buffers, and setup stood at -15.5 ps
on one clock-gate enable in a lane tap. ``scripts/clock_measure
--estimate`` on that tree:

=====================================  =============  ==========================
figure, SS                             first pass     this build
=====================================  =============  ==========================
worst clk clock-pin slew (TT)          87.6 ps        43.0 ps
port registers from the mean           28.7 ps        35.8 ps (37.2 at TT)
AXI registers against the core mean    +213 ps        -26.5 ps (826.0 / 852.5)
worst TCK clock-pin slew (TT)          65.7 ps        83.3 ps, one lockup latch
=====================================  =============  ==========================

The TCK miss was a lockup latch that the stitcher had put beside the
capturing register, 109 um from the leaf of the register that launches its
bit. The stitcher now puts every latch beside its launching register
(commit 434077f).

Global route did not converge. After five congestion iterations it held
37,623 tracks of overflow in 13,935 cells, all at the mouths of the first
two channels (x 100 to 180 and 260 to 300 um, y 170 to 210 and 320 to
350 um), in cells inside the slices' outlines that have no capacity. The
nets there joined buffers that placement and repair had put in the channels
below the spine::

   net23255  place23255/A at (150.7, 193.9)  place23256/Y at (291.1, 194.1)
   net3658   place21862/A at (146.4, 193.6)  u_slice1/scan_out[4]

2,949 cells stood in the six channels between slices: 1,701 repair
buffers, 996 distributor cells, 137 of the CSR master and 81 of the BIST
controller. The route was stopped, and the channels between slices got hard placement
blockages (commit 6c01e35, in ``flow/rsq_top/macro_place.tcl``). The third
start of the top stopped three minutes into global placement, in the
placer's timing repair::

   [CRITICAL RSZ-2008] buffering pin input1225/Y: wire step options empty

The rebuffering finds no place for a buffer along a wire that crosses a
blockage. With soft blockages the fourth start stopped at the same
buffer, with the same 5,408 buffers inserted before it, so the global
placement is no longer timing driven (commit 8a9e378, in
``flow/rsq_top/config.mk``), and the repair after placement and after the
tree close the timing. The fifth start, with soft blockages and without
timing drive, stopped when the global placer diverged::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

In the second start the cells in the channels had no placement group: the
placer's timing repair had made them (1,701 buffers and 1,001 cells under
``u_distributor``, all groupless), and at the low density the placer spread
them where no region holds them. The sixth start has no blockages and no
timing drive, so every cell that the global placer moves is a member of the
spine or port region. After detailed placement no cell stands in the
channels between slices, and no 10 um bin of the spine is over 35%.
Placement ends at -403.2 ps (TNS -6,804 ps). Its worst paths run from the
slices' ``scan_out`` pins to the top's, which the flow constraints time at
the core clock (sign-off's shift mode runs at 10 ns). The sixth start went on to the tree, where the
AXI registers came out at 762.1 ps against the core's mean of 763.6 ps
(SS) and hold repair added 9,642 buffers and stopped at -7.2 ps on plane
inputs. Its global route held 691 tracks of overflow in 531 cells after
five congestion iterations, against 37,623 in the second start, all in the
spine's west part (x 80 to 160 um) where the plane FIFOs sit, and 433 in
386 cells after ten. It was still in its congestion iterations when this
record was written, and the slice's detailed route had 2,450 violations
after its second iteration (1,871 in the previous build).

Not run
-------

Detailed route, ECO stage and sign-off at either level, in this build. The
top's later stages ran on the first slice's views, whose timing differs
from the second slice's, so the top is placed and routed again once the
slice's views are written from its final global route.
