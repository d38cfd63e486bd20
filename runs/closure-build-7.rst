Seventh build: the top's layout for the two mends
==================================================

This build lays both levels out again from an empty build folder, with the
RTL, constraints and checks of closure build 6 (:doc:`closure-build-6`),
whose top had reached global route when its machine was replaced. The only
flow change is the job graph (commit 63b3d92): the top's floorplan and
placement now read the slice's global-route views and run beside the
slice's detailed route, and the top's tree and every later stage read the
routed slice's views, as before. The global-route abstract is the same file
as the routed slice's, and the tree stage compares the two before it runs.

Slice
-----

The slice was built with ``make slice-gds`` and ``make slice-views`` at the
pinned thread counts (8, the detailed route 10). Its stages repeat closure
build 6 exactly: the router met 17,644, 3,077, 2,548, 161, 13, 7 and 7
violations in its passes and ended at 0, and the ECO stage wrote the same
364 swaps. The detailed route took 141.8 min against 113 min in closure
build 6, because the top's placement and a top trial ran beside it on the
same 15 cores (``scripts/stage_times``)::

   step                  wall     peak GB
   3_3_place_gp          2.8m     1.2
   4_1_cts               3.8m     1.3
   5_1_grt              10.3m     1.8
   5_2_route           141.8m    20.8
   6_report              4.3m     2.0

The whole run (``make signoff-run-slice``, 08:50 to 09:16, ``--record``)
gave the same verdict and figures as closure build 6::

   SIGNOFF OPEN rsq_slice (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=81.678 period_ns=0.943 setup_slack_ns=0.004887 hold_slack_ns=0.000252 timed_endpoints=72315 ...

The two open checks are the rows of ``signoff/pending``: port skew of
54.8 ps against 47.15 ps at ``u_arrival/update_first[4]`` and ``[9]``, and
321.9 ps of slew against 320 ps at ``input305/A``. The mutants check passed
both items and named five survivors (12, 91, 94, 97 and 104), which the
bench section below takes up.

Top: floorplan, placement and tree
----------------------------------

The top's placement ran from 06:16 to 06:43 on the slice's global-route
views, at the pinned 8 threads, while the slice routed. Its tree started
at 08:49, once the routed slice's views existed, and balanced the slices'
clock pins with 31 delay buffers, and the AXI registers to 886.4 ps at SS
against the core's mean of 897.2 ps. The stage times::

   step                  wall     peak GB
   2_4_floorplan_pdn     9.7m     5.9
   3_3_place_gp          1.9m     2.2
   3_5_place_dp         10.6m     6.9
   4_1_cts              21.5m     2.4
   5_1_grt              40.1m     4.4

In the flow's view (both corners in one session, the tree constraints) the
tree stage's hold repair met 2,557 endpoints short of the 5 ps margin,
inserted 10,134 buffers and stopped at -122.1 ps on the plane inputs
(``g_plane[3].u_plane/beat_data[76]``). The global route ended without
overflow (M2 27.9%, M3 15.0%, M4 21.3%), its setup repair left -2.8 ps on
106 plane-input endpoints, and its hold repair met 1,594 endpoints and left
-100.1 ps at ``g_plane[3].u_plane/beat_data[68]`` after 846 buffers. The
second start of closure build 6 had left -24.9 ps there. The capture
register of that path is clocked through a BUFx12f split buffer of 115.6 ps
at FF ahead of its leaf, which an own session on the global-route database
showed. Those figures come from the flow's view, which loads both corners
at once, and are not sign-off's.

A trial ran the tree and global route of the same placement on the
slice's global-route views (``build/top_t1``, 4 threads, 06:48 to 07:34).
An own timer session on it at SS with ``sdc/rsq_top/capture.sdc`` read the
AXI capture path at +139.3 ps (``s_axi_araddr[11]`` to
``u_axi_regs/s_axi_rdata[14]``), as in closure build 6, and its global route
also ended without overflow.

Top: detailed route
-------------------

The detailed route started at 09:52 at the pinned 12 threads. After its
0th pass it had 27,540 violations.
The route ended at 11:11 without a violation, in 1 h 19 min at 22.6 GB
peak::

   iteration   violations
   0th         27,540
   1st         4,831
   2nd         3,097
   3rd         250
   4th         17
   5th, 6th    4
   7th         0

ECO stage
---------

The four repair sessions of ``make top-eco`` ran on the routed top at once
after the route. The first, with both corners, repaired to::

   eco repaired: slow min worst -67.2 ps, 21 endpoints
   eco repaired: fast min worst -105.6 ps, 1121 endpoints
   eco repaired: slew misses 2, capacitance misses 0
   eco: 2422 cells new, resized or moved, 4367 nets to reroute

The slow and fast sessions found nothing to repair, and the func session
put 13 hold buffers on 13 endpoints, so 4,393 nets went to the route
session. Its router had 15,759 violations after its 0th pass and was still
running when this record was written. The hold figures above are the
repair sessions' own, with the placement estimate on the nets without
wire, and not sign-off's.

Not run
-------

The route session's end, the port window step, the top's final stage and
GDS, its whole sign-off run with the restored AXI budget in capture, the
weighted drop check (``make spread-drop``) on a final top, flat timing,
the crossings check of the TAP reset flag and the chip-level own checks.
None of them has run on this build's top.
