Runs
====

Every run below is of the full-size slice, timed with the flow constraints at
0.943 ns, 5% OCV and the 30 ps and 10 ps uncertainties. Setup figures are at
the slow corner, hold figures are the worse of the two corners. Placement runs
have ideal clocks and no hold repair. The DRC column counts the router's
markers, where it finished or was stopped.
Figures rest on the fakeram and fakeregfile Liberty views, which are typical
only, and are estimates for paths that touch a macro.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GP overflow
     - DRC
     - Cell area (um2) / utilization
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
     - not kept
     - not routed
     - 5,578 / 51.9%
   * - :doc:`slice-place-2`
     - detailed placement
     - -127.5
     - -29,961
     - -13.6
     - not kept
     - not routed
     - 5,558 / 51.8%
   * - :doc:`slice-place-2` (rerun)
     - detailed placement
     - -47.0
     - -7,285
     - -13.5
     - 1.8% of tiles
     - not routed
     - 5,524 / 51.8%
   * - :doc:`slice-place-3`
     - detailed placement
     - +17.5
     - 0
     - -13.5
     - 1.9% of tiles
     - not routed
     - 5,498 / 51.6%
   * - :doc:`slice-cts-trial`
     - clock tree, failed in hold repair
     - +1.6
     - 0
     - -53.4 after 8,470 buffers
     - n/a
     - not routed
     - +6.8% in hold buffers
   * - :doc:`slice-cts-trial` (lockup chains)
     - detailed placement; clock tree in a copy, not repaired
     - +17.9
     - 0
     - +0.8 placed, -52.0 after the tree
     - 1.9% of tiles
     - not routed
     - 5,567 / 51.8%
   * - :doc:`slice-route-1`
     - detailed route, stopped in the third pass
     - +2.7 at global route
     - 0
     - +5.0 at global route
     - 0 at global route
     - 2,042 markers
     - 13,575 / 55%
   * - :doc:`slice-route-2`
     - GDS and a whole sign-off run
     - +13.0 extracted
     - 0
     - -23.8 extracted
     - 0 at global route
     - 0 markers
     - 6,285 and 7,210 of macros / 55.4%

The picture shows the placed slice of the last run, spine edge at the bottom:
macros in dark blue outline, logic cells grey with SLVT cells in orange, and
the M7 supply straps in pink.

.. image:: rsq_slice_place.png
   :width: 45%

The top level has its own records: :doc:`rsq_top_place`, with the placed
top at -133.8 ps WNS at SS and later +0.2 ps, :doc:`rsq_top_route-1`, with
its clock tree and a global route that ends in overflow, and
:doc:`rsq_top_route-2`, with the slices opened to M7, a balanced clock tree
and a trial route that still overflows, and :doc:`rsq_top_route-3`, on the
routed slice's views, with the west port buffers moved into the port region
(trial overflow 20,770 down to 107 tracks), the AXI clock mux's tree delay
buffers taken out and the scan inputs excepted outside the shift mode, and
:doc:`rsq_top_route-4`, whose global-route stage goes on past the 64 tracks
of overflow at the slice-channel mouths, where the slice's pins reach its
corners, and which starts the top's detailed route.

:doc:`signoff-1` is the first complete ``make signoff``: the whole sign-off
run of the slice (OPEN in four checks) and of the top (FAIL, 19 checks
passed), and every own check on the final layouts, with the analysis of the
top's timing and drop misses.
