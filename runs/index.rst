Runs
====

The table holds every run of both levels, each row linked to its record.
Slice runs are timed with the flow constraints at 0.943 ns, 5% OCV and the
30 ps and 10 ps uncertainties. The top's runs before its first sign-off are
timed at SS and FF on placement parasitics, with the flow constraints or the
func mode's as the cell says, and the sign-off rows are extracted. Setup
figures are at the slow corner, hold figures are the worse of the two
corners. Placement runs have ideal clocks and no hold repair. The DRC column
counts the router's markers where it finished or was stopped, and the
sign-off deck's where it ran. Overflow is that of global placement's
routability estimate for the early slice runs and of a global route
otherwise. Figures rest on the fakeram and fakeregfile Liberty views, which
are typical only, and are estimates for paths that touch a macro. "Not
recorded" means that the record does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Size / utilization
   * - :doc:`slice-synthesis`
     - synthesis failed, then synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 38,285 cells, then 35,828
   * - :doc:`slice-place-1`
     - detailed placement
     - -144.2
     - -53,864
     - -13.7
     - not recorded
     - not routed
     - 35,360 cells / 51.9%
   * - :doc:`slice-place-2`
     - detailed placement
     - -127.5
     - -29,961
     - -13.6
     - not recorded
     - not routed
     - 35,243 cells / 51.8%
   * - :doc:`slice-place-2` (rerun)
     - detailed placement
     - -47.0
     - -7,285
     - -13.5
     - 1.8% of tiles
     - not routed
     - 35,765 cells synthesized / 51.8%
   * - :doc:`slice-place-3`
     - detailed placement
     - +17.5
     - 0
     - -13.5
     - not recorded
     - not routed
     - 35,815 cells synthesized / 51.6%
   * - :doc:`slice-cts-trial`
     - clock tree, failed in hold repair
     - +1.6
     - not recorded
     - -53.4 after 8,470 buffers
     - not run
     - not routed
     - +6.8% in hold buffers
   * - :doc:`slice-cts-trial` (lockup chains)
     - detailed placement; clock tree in a copy, not repaired
     - +17.9
     - 0
     - -52.0 after the tree
     - not recorded
     - not routed
     - not recorded
   * - :doc:`slice-route-1`
     - detailed route, stopped in the third pass
     - +2.7 at global route (-2.1 timed again)
     - 0 (-20.2 timed again)
     - +5.0 at global route
     - 0
     - 2,042 markers
     - 55% at global route
   * - :doc:`slice-route-2`
     - GDS and a whole sign-off run
     - +13.0 extracted
     - 0
     - -23.8 extracted
     - 0
     - 0 markers, 0 violations
     - 42,573 cells, 6,284.8 um2 / 55.4%
   * - :doc:`slice-route-3`
     - GDS and a whole sign-off run (FAIL, four checks open)
     - +13.7 extracted
     - 0
     - -1.8 at FF, 5 endpoints
     - 0
     - 0 markers, deck passed
     - not recorded
   * - :doc:`rsq_top_place`
     - placement and a trial global route, spine 57.5 um
     - -133.8
     - -436.8
     - -0.7
     - 119,082 tracks
     - not routed
     - 42,775 cells, die 578.4 x 471.2 um
   * - :doc:`rsq_top_place` (wider spine)
     - the same, spine 86.1 um, with setup repair
     - +0.2
     - 0
     - 0.0
     - 76,746 tracks
     - not routed
     - 46,100 cells, die 578.4 x 499.8 um
   * - :doc:`rsq_top_route-1`
     - global route, stopped with overflow
     - -447 after the tree, flow constraints
     - not recorded
     - not recorded (13,098 hold buffers, margin not met)
     - 195,796 tracks
     - not routed
     - not recorded
   * - :doc:`rsq_top_route-2`
     - clock tree, trial global route
     - -271.4 after the tree, flow constraints
     - not recorded
     - -680.9 at SS
     - 43,786 tracks, then 25,098 with the taller spine
     - not routed
     - die 578.448 x 536.490 um with the taller spine
   * - :doc:`rsq_top_route-3`
     - global-route stage, stopped in its incremental route
     - -238.0 after the tree, func
     - not recorded
     - -182.3 at SS
     - 34 tracks (trial 107)
     - not routed
     - not recorded
   * - :doc:`rsq_top_route-4`
     - GDS, detailed route stopped after its second iteration
     - -239.9 at global route, func
     - not recorded
     - -182.3 at SS
     - 64 tracks
     - 6,081 violations
     - not recorded
   * - :doc:`signoff-1`, slice
     - whole sign-off run (OPEN, four checks)
     - +13.7 extracted
     - 0
     - -1.8 at FF
     - 0
     - passed
     - 6,407.7 um2 of cells / 55.9%
   * - :doc:`signoff-1`, top
     - whole sign-off run (FAIL, 19 checks passed)
     - -174.7 extracted, func
     - not recorded
     - -231.3 at SS, shift
     - 64 tracks (the layout of rsq_top_route-4)
     - 276 deck markers beyond the stock rules in 627 of 3,132 windows;
       5,325 router markers
     - 10,510.1 um2 of top cells in a die of 310,332 um2
   * - :doc:`closure-build-1`, slice
     - detailed route, ended with the session in its fourth iteration
     - 0.00 at global route
     - 0
     - +5.0 flow margin at global route
     - 0
     - 2,450 after the third iteration
     - 35,701 cells synthesized
   * - :doc:`closure-build-1`, top
     - global route, stopped on overflow
     - -15.5 after the tree
     - not recorded
     - +5.0 flow margin after the tree
     - 37,623 tracks after five iterations
     - not routed
     - 9,558 um2 of top cells, 47,116 cells placed
   * - :doc:`closure-build-2`, slice
     - whole sign-off run (FAIL: one slew pin open, three stale pending rows)
     - +9.6 extracted
     - 0
     - +0.06 at FF
     - 0
     - 0 (router and deck)
     - 6,139.9 um2 of cells, die 25,348 um2
   * - :doc:`closure-build-2`, top
     - detailed route, in its second iteration at the end of the session (trial thread counts)
     - -163.0 at global route, SS, one corner, flow constraints
     - -1,275.5
     - +5.1 at SS
     - 0
     - 27,479 after the first iteration
     - 45,066 cells placed
   * - :doc:`closure-build-3`, slice
     - whole sign-off run, SIGNOFF PASS (28 checks), after the threshold-voltage ECO
     - +9.6 extracted
     - 0
     - +0.06 at FF
     - 0
     - 0 (router and deck)
     - 6,139.9 um2 of cells, die 25,348 um2
   * - :doc:`closure-build-3`, top on the slice's early views
     - detailed route, stopped after 60% of its first iteration (views' latency wrong)
     - -176.8 at global route, SS, one corner, tree constraints
     - -945.7
     - +9.5 at SS
     - 0
     - 13,258 after 60% of the first iteration
     - not recorded
   * - :doc:`closure-build-3`, top on the routed slice's views
     - global route
     - -264.7 at global route, SS, one corner, tree constraints
     - -472.7
     - -25.4 at FF
     - 0
     - not routed
     - not recorded
   * - :doc:`closure-build-4`, top
     - detailed route to its end, on the tree before the lockup step
     - -240.2 at global route, SS, one corner, tree constraints
     - -686.7 (stage's repair, both corners)
     - -4.2 at FF
     - 0
     - 0 (router)
     - not recorded
   * - :doc:`closure-build-4`, top with the lockup latch's clock (commit d95028a)
     - global route (``build/top_c``, 8 threads, as the 2-thread trial)
     - -9.4 at global route, SS, one corner, tree constraints
     - -66.4 (stage's repair, both corners)
     - -10.2 at FF
     - 0
     - not routed
     - not recorded
   * - :doc:`closure-build-5`, top of the committed flow (commit d95028a's tree)
     - detailed route to its end, ECO repair sessions, ECO route session to 0 violations, window step
     - met in the ECO's first session (both corners, extracted)
     - 0 (same)
     - -13.0 at FF before the ECO, -6.1 after its repairs, -8.8 after its window step (one corner)
     - 0
     - 0 (router, before the ECO)
     - not recorded
   * - :doc:`closure-build-5`, whole sign-off run of the final top (``build/so_c5w``)
     - final stages, GDS and ``signoff run signoff/rsq_top.toml``: SIGNOFF FAIL, 19 checks pass
     - -1.0 at SS, extracted, sign-off
     - -2.5 (3 endpoints)
     - -8.8 at FF (plane inputs)
     - 0
     - 0 (sign-off router check and trace); no marker in a rule beyond the stock classes in 627 of 3,132 windows
     - 10,928 um2 of top cells
   * - :doc:`closure-build-5`, ECO trials t0 to t4 on copies of the routed top
     - ECO repair sessions and window step (``build/top_t0`` to ``top_t4``, 4 threads)
     - not comparable (window step on the global-route estimate)
     - not recorded
     - plane inputs short at FF: 198 (t0, stage as it was) to 17 (t2 and t4, commit e8c7687)
     - not recorded
     - not routed
     - not recorded
   * - :doc:`closure-build-5`, trial d (port leaves moved early)
     - global route (``build/top_d``)
     - -7.3 at global route, SS, one corner, tree constraints
     - not recorded
     - -12.9 at FF
     - 0
     - not routed
     - not recorded
   * - :doc:`closure-build-5`, trial e (sharper port leaf slew)
     - global route (``build/top_e``)
     - -7.1 at global route, SS, one corner, tree constraints
     - not recorded
     - -14.4 at FF
     - 0
     - not routed
     - not recorded
   * - :doc:`closure-build-5`, trial f (buffers above port leaves lifted)
     - global route (``build/top_f``, 3 threads)
     - -5.9 at global route, SS, one corner, tree constraints
     - not recorded
     - -28.9 at FF
     - 0
     - not routed
     - not recorded
   * - :doc:`closure-build-6`, slice of commit bccdf42 from an empty build
     - detailed route to 0 violations, ECO stage, final, GDS, views; whole run: SIGNOFF OPEN, 26 checks pass
     - +4.9 at SS, extracted, sign-off
     - 0
     - +0.25 at FF (first run -5.2, second -3.1)
     - 0
     - 0 (router and sign-off deck)
     - 40,569 cells / 55.0%
   * - :doc:`closure-build-6`, top trial on the slice's early views
     - global route (4 threads)
     - AXI capture path -72.9 after placement, -100.4 at global route (own session, SS)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - 35,736 cells synthesized
   * - :doc:`closure-build-6`, top, first start
     - global route, detailed route stopped in its 1st pass (27,352 violations after the 0th)
     - AXI capture path -57.7 at global route (own session, SS)
     - not recorded
     - -15.2 at global route, flow's view
     - 0
     - 27,352 (router, after the 0th pass)
     - not recorded
   * - :doc:`closure-build-6`, top with the AXI column (``build/top_t2`` and the second start)
     - global route; detailed route not finished
     - AXI capture path +139.3, capture worst -14.6 at global route (own session, SS)
     - not recorded
     - -24.9 at global route, flow's view
     - 0
     - not routed
     - not recorded
   * - :doc:`closure-build-7`, slice from an empty build (same flow as closure build 6)
     - detailed route to 0 violations, ECO stage, final, GDS, views; whole run: SIGNOFF OPEN, 26 checks pass
     - +4.9 at SS, extracted, sign-off
     - 0
     - +0.25 at FF
     - 0
     - 0 (router and sign-off deck)
     - 40,569 cells / 55.0%
   * - :doc:`closure-build-7`, top placed on the slice's global-route views, tree onward on the routed views
     - detailed route to 0 violations; the ECO route session stalled at 2,077 violations, so the window step ran on the routed top; final, GDS; whole run: SIGNOFF FAIL, 23 checks pass
     - -1.9 at SS, extracted, sign-off (22 plane inputs)
     - -18.2 at SS (func, 22 endpoints)
     - -104.5 at FF, sign-off (plane inputs behind an unbuffered clock wire)
     - 0
     - 0 (router, sign-off deck on 627 of 3,132 windows)
     - 62,791 cells (SLVT share check)
   * - :doc:`closure-build-8`, slice with port buffers beside their pins and the 20 ps trim
     - detailed route to 0 violations, ECO stage, final, GDS, views; whole run: SIGNOFF FAIL, 25 checks pass
     - +4.5 at SS, extracted, sign-off
     - 0
     - -0.65 at FF, sign-off (3 endpoints)
     - 0
     - 0 (router and sign-off deck)
     - 41,793 cells (SLVT share check)
   * - :doc:`closure-build-8`, top with the split's repeaters and the re-timed slice views
     - detailed route to 0 violations, window step, final, GDS; whole run: SIGNOFF FAIL, 24 checks pass
     - -48.9 at SS, extracted, sign-off (5 plane inputs)
     - -181.1 at SS (func, 5 endpoints)
     - -41.5 at FF, sign-off (eg_ready into the slices)
     - 0
     - 0 (router)
     - 400,504 cells with the slices (SLVT share check)
   * - :doc:`closure-build-9`, slice trial: eg_ready hold margin, 12 ps trim, macro clock swap by pin
     - detailed route, ECO stage, final, GDS, views; whole run: SIGNOFF FAIL, 25 checks pass
     - +7.9 at SS, extracted, sign-off
     - not recorded
     - -2.31 at FF, sign-off (3 endpoints)
     - not recorded
     - 0 (router)
     - 42,474 placed cells, 6,347.9 um2
   * - :doc:`closure-build-9`, top with matched split feeds, early leaves to the end, slice feed repeaters
     - detailed route, window step, final, GDS; whole run with its figures recorded, report lost
     - -1.0, extracted, sign-off (item not kept)
     - not recorded
     - -31.5, sign-off (item not kept)
     - not recorded
     - not recorded
     - 11,222.4 um2 of top cells
   * - :doc:`closure-build-10`, slice with the eg_ready hold margin and the macro clock swap by pin
     - detailed route to 0 violations, ECO stage, final, GDS, views; whole run: SIGNOFF OPEN, 27 checks pass (report lost)
     - +3.6 at SS, extracted, sign-off
     - not recorded
     - -0.13 at FF, sign-off (1 scan hop)
     - 0
     - 0 (router and sign-off deck)
     - 41,813 placed cells, 6,281.7 um2, 55.5%
   * - :doc:`closure-build-10`, top placed on the slice's new views
     - global route, then lost with the machine
     - -397.8 at detailed placement, ideal clocks (scan_out[18])
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 47,919 cells, 69.1%
   * - :doc:`closure-build-11`, slice at the head's flow, from an empty build
     - detailed route to 0 violations, ECO stage, final, GDS, views; whole run: SIGNOFF OPEN, 27 checks pass
     - +3.6 at SS, extracted, sign-off
     - not recorded
     - -0.13 at FF, sign-off (1 scan hop)
     - 0
     - 0 (router and sign-off deck)
     - 6,281.7 um2 of cells, as closure build 10
   * - :doc:`closure-build-11`, top placed on the slice's global-route views
     - detailed placement; tree and route not run
     - -397.8 at detailed placement, ideal clocks
     - -6,046.7
     - +0.4 at FF, placement estimate, no hold repair
     - not recorded
     - not recorded
     - 69.1%
   * - :doc:`closure-trials`, top placement
     - detailed placement on the routed slice's views, density 0.35 with padding
     - +1.1 ideal clocks
     - 0
     - not repaired
     - not routed
     - not routed
     - 9,700 um2 of top cells, 48,107 cells

The picture shows the slice as placed in the early runs, spine edge at the
bottom: macros in dark blue outline, logic cells grey with SLVT cells in
orange, and the M7 supply straps in pink.

.. image:: rsq_slice_place.png
   :width: 45%

The top's records follow its congestion and clock work from the first
placement to the first routed layout. The spine grew from 57.5 um to
122.85 um, the port buffers were moved into the port region, the tree was
balanced after it was built, and the global route was taken on past the
last tracks of overflow at the slice-channel mouths. :doc:`signoff-1` is
the first complete ``make signoff``, with every own check on the final
layouts and the analysis of the top's timing and drop misses.
:doc:`closure-trials` takes those misses apart on copies of the first-pass
databases, and gives the figures behind the fixes of the next build,
:doc:`closure-build-1`. :doc:`closure-build-3` signs the slice off, after its ECO stage became a
threshold-voltage swap, and rebuilds the top on the routed slice's views.
:doc:`closure-build-2` gives each plane its own
column of the spine, which ended the global route's overflow.
:doc:`closure-build-4` opens the plane inputs' window at the tree, mends the
lockup hop and routes the top again. :doc:`closure-build-5` routes the top
of the committed flow, splits its ECO stage into repair sessions and one
route session, and finds that the plane inputs' window follows how late the
port registers' clock comes at FF. Its whole sign-off run passes routing,
DRC and LVS for the first time, and its ECO trials give the stage that the
next build routes. :doc:`closure-build-6` lays both levels out again
from an empty build for the age scanner and MBIST hand-over mends: the
slice reaches SIGNOFF OPEN, and the top gains a column for the AXI register
block and reaches global route. :doc:`closure-build-7` repeats that build
on a new machine, with the top's placement beside the slice's route. Its
top's rerouting ECO stalls, so its final top has no repair buffers, and its
whole run shows the plane inputs' hold and port skew on one leaf fed over
an unbuffered clock wire that the tree stage's slew split leaves. :doc:`closure-build-8` keeps port buffers beside the slice's pins,
trims its port registers to 20 ps, re-times the slice views' input checks
with derates and slew, and buffers the split's clock wires: the slice's slew
passes and its port skew comes within 0.05 ps of the limit, while the top's
split feed leaves early leaves that cost the plane inputs' setup. :doc:`closure-build-9` lays the top out
again with split feeds matched in delay, early leaves taken to the end and
repeaters on the slices' clock feeds, which took setup from -50.2 to -1.0 ps
and hold from -41.8 to -31.5 ps; its report was lost with the machine. Its
slice trial with an ``eg_ready`` hold margin came out worse than the slice
it would replace.
