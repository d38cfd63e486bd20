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

The slow and fast sessions found nothing to repair on the AXI paths, and
the func session put 13 hold buffers on 13 endpoints, so 4,393 nets went to
the route session. The session ran three times. Its first two attempts
stopped in the router's 2nd pass on DRT-1231 (no access point on
``g_plane[3].u_plane/g_entry[0].first_data[237]/SI``,
``g_entry[2].second_data[87]/D`` and then ``g_entry[3].second_data[122]/D``),
and the session destroyed those nets' wires and started again, about an
hour each time. The third attempt ran to the router's end and stalled::

   pass        violations
   0th         15,759
   1st         3,327
   2nd         3,046
   3rd         2,083
   4th to 64th 2,077

   eco: 2077 routing violations, 0 after the route stage
   Error: eco: the reroute left 2077 violations, more than the route stage's 0

The 2,077 are Metal Spacing (1,259), Short (440), end-of-line keep-out
(206) and cut spacing (139), on M2 (1,112) and M1 (646) above all, and
all of them lie in the spine between the slice rows (y from 207 to
329 um), where the 1,313 hold buffers and 874 slew buffers of the first
session went in beside the kept plane wires. Closure build 5's route
session, with 2,644 fewer nets, had ended at 0. The router's ripup stopped
gaining from its 4th pass, and no further cause was traced. The session
wrote no database.

Since commit 6c13c1c the repair and route sessions run only with
``TOP_ECO_REROUTE=1``, and the port window step reads the routed database
(``5_route.odb``, 0 violations). The top below therefore has none of the
repair sessions' buffers.

Port window step
----------------

The window step ran on ``5_route.odb`` (18:21 to 18:27), timed SS and FF
one corner a session on the extracted routed nets, and swapped cells
between their LVT and SLVT twins::

   eco_window: round 1, endpoints within 1.0 ps: {slow setup} 3 {slow hold} 73 {fast hold} 1192
   eco_window: round 1, 1309 swaps
   eco_window: round 2, endpoints within 1.0 ps: {slow setup} 17 {slow hold} 49 {fast hold} 1141
   eco_window: round 2, 2 swaps
   eco_window: left short, hold at fast -101.96 ps at u_distributor/g_plane[3].u_plane/beat_data[52]$_DFF_P_/D
   eco_window: 1311 swaps written onto 6_1_fill.odb

``make top-final`` then ran the stock final report (18:27 to 18:42, the
flow's own drop estimate 2.03%), ``make top-gds`` merged the slice's GDS,
and ``make top-image-final`` drew ``rsq_top_final.png``.

.. image:: rsq_top_final.png
   :width: 60%

Plane inputs' hold
------------------

An own timer session at FF on the final top (``6_final.odb`` and
``6_final.spef``, ``sdc/rsq_top/func.sdc``, propagated clocks) put the mean
clock arrival of the 14,722 registers on clk at 546.9 ps. The capture
registers of ``pl3_data`` in ``g_plane[3]`` come at up to 634.4 ps, 87 ps
after it, and 21 of the 1,024 ``beat_data`` registers come more than 30 ps
after the mean. They hang from one leaf, ``clkbuf_leaf_140_clk_regs`` at
(14.4, 219.0) um, whose driver ``clock_split_109897`` is a copy that the
tree stage's slew split (``flow/rsq_top/clock_balance.tcl``) put beside
the leaf. The copy takes its input from the net of the original
(``net9876``), driven by ``wire9877`` at (192.2, 310.5) um, so about 270 um
of clock wire lies between them without a buffer. At FF that wire costs
107.7 ps (input arrival 598.2 ps against 490.5 ps at ``wire9877``), and
the plane inputs' budget counts from the mean arrival. The split step
must drive a far copy from a buffer near it, and the tree, global route and
route must run again for it. That has not been done.

Top sign-off
------------

``make signoff-run-top`` (``signoff run -j 12 --record``) started at 18:43
on the final top and its GDS, with the benches of commit 6ed534e. The
checks ended as follows (seconds into the run)::

   PASS  size, design, structure, placement, bench (16 of 16), equiv,
         coverage, crossings (18 of 18), rtl, power, parasitics, corners,
         mutants, grid, macros, lvs (7 of 7, 3,606 s)
   FAIL  gatesim      22 of 24 items passed, 982 s
   FAIL  electrical   16 of 31 items passed, 1300 s
   FAIL  slack        65 of 84 items passed, 1310 s
   OPEN  ir           0 of 2 items passed, 2322 s
   PASS  exceptions (3 of 3), constrained (40 of 40), sdc (48 of 48)
   FAIL  clocks       37 of 49 items passed, 4614 s
   PASS  routing      6 of 6 items passed, 5836 s
   PASS  drc          3 of 3 items passed, 6126 s
   OPEN  levels       0 of 1 items passed (the slice's own run is OPEN)
   SIGNOFF FAIL rsq_top (not signed off): 23 passed; failed: gatesim, slack, clocks, electrical; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=695.25 setup_slack_ns=-0.001856 hold_slack_ns=-0.10454 timed_endpoints=1.7331e+05 exceptions=23 wire_length_um=1.3711e+06

The worst item of each kind::

   hold/func/FF: -0.10422 ns, pl3_data[78] to u_distributor/g_plane[3].u_plane/beat_data[78]; 1127 of 32212 endpoints miss
   hold/func/SS: -0.067517 ns, the same path; 50 of 32212 endpoints miss
   setup/func/SS: -0.001856 ns, pl0_data[100] to u_distributor/g_plane[0].u_plane/beat_data[100]; 22 of 32225 endpoints miss
   slew/func/SS: 548 pins over; worst u_distributor/g_tap[5].g_east.u_tap/_0719_/A 0.4516 ns
   slew/func/FF: 11 pins over; worst clock_split_109897/A 0.3239 ns
   drop/VDD: 2.2083 % (at most 1.6), 13.9 mV at u_slice2
   port_skew/func/FF/clk: 0.083125 ns (at most 0.04715), g_plane[3].u_plane/beat_data[55] at 0.5984, mean 0.5153; 21 of 1131 port registers over

Every slack miss is a plane input, and the hold misses at every corner come
from the late leaf of the section above, and so do the 12 port skew items
that fail (func, capture, mbist and tap at each corner). The AXI registers
no longer miss in capture: they sit 1.6 ps from their mean (``make
clock-measure``). The setup item in capture, which
now times the AXI ports with half the period, fails at -0.5 ps on a plane
input. That item has 5 failing endpoints, and the five worst paths of the
clk group in capture at SS, which holds the AXI registers in that mode, are
all plane inputs, so every AXI path meets the half-period budget. The deck
ran on 627 of the 3,132 windows and found no marker beyond the 19 rules
that stock blocks break too (769,223 markers). The run ended at 20:25 and
wrote its 16 figures to ``runs/signoff.csv``. The slew misses at SS are those that the first repair
session had repaired (650) and that the stalled route session dropped with
its database. The ir items stand on their 'tool:' rows, read again in this
run at 2.18% and 2.21% at the slices.

Gatesim failed on test ``tap`` on the synthesized netlist (from its
all-ones start) and on the final one (from every start): ``scan segment:
TDO is 1 after shift 10``. The RTL scan segment holds eleven stages, so
after shift 10 TDO still shows what the last stage held before the first
shift, which test mode leaves at power-up. RTL simulation starts it at 0.
The check now starts at shift 11 (commit 424b04f), and ``signoff run
--only gatesim --out so_gatesim`` on the same final top passed 24 of 24.

Own checks on the final top
---------------------------

These ran beside the whole run on the final netlists of both levels:

* ``make checks``: SLVT share passes (top 13.3%, top with its slices
  12.3%), channel widths and scan inputs pass. Clock measure fails at both
  levels: the slice's two port registers as in the slice's rows, and at
  the top 22 of 1,131 port registers at SS (64.7 ps from the mean at
  ``g_plane[3].u_plane/beat_data[55]``, 83.1 ps at FF), the late leaf
  again. Flat timing fails: setup -13.0 ps at SS in func (-25.4 ps in
  capture) into the slices' egress clock gate enables, and hold -101.1 ps
  at FF on the plane inputs.
* ``make spread-drop``, with this run's instance powers and the slice's
  current map: 1.81% on VDD (11.43 mV at ``u_slice2``) and 1.77% on VSS at
  the slice pins against 1.6%, and 1.30% and 1.37% at the top's cells.
  Not met, an estimate on typical-only SRAM power. Its planted faults were
  all caught.
* Reset (four-state, both levels), slice floorplan, slice MBIST with its two
  injected faults, slice scan shift (16 chains) and the slice's STIL shift
  (997 vectors) pass. Chip MBIST passes: all 80 macros in two-state, the
  stuck bit in slice 5 gives macro 8, address 100, and the four-state run
  on three macros passes. All 136 chains of the chip shift (3,702 shifts,
  ``make sim-scan-top``), the chip's STIL chain test passes (3,697 vectors,
  78,270 compares), and the SVF MBIST sequence played through the TAP pins
  passes and gives slice 5, macro 8, address 100 for the stuck bit.
  ``make sim-faults`` and ``make sim-test-faults`` caught every planted
  fault.
* ``make mbist-power``: all-slice MBIST 540.9 mW against 635.0 mW at full
  traffic (ratio 0.852, TT, with parasitics), so MBIST is the lighter case.

Benches and mutants
-------------------

The slice bench gained ``mbist_scanner`` and an exact check of the cycle at
which ``bist_fail`` rises, and the top bench ``mbist_abort`` (commit
6ed534e). They catch slice mutant 91 and top mutant 2. With them the top's
whole run read 28 of 30 and 18 of 20 mutants, and a slice run of
``signoff run --only design,bench,mutants`` on the same benches read 96.7%
of 30 and 85% of 20, with 97 now proved equivalent by the check. The
survivors are slice 12, 94, 104 and 110 and top 5, 14, 96 and 98. No test
was written for them: 12, 94, 5, 14, 96 and 98 change no port in operation
(reasoned from the RTL, not proved), and 104 and 110 need counter values
that take about 268 million and 2.1 million cycles.
The top's coverage in its whole run was 99.6% of lines and 98.0% of
branches, and the slice's in ``signoff run --only coverage`` on the same
benches 100% and 98.4%.

Not run
-------

No new layout was made for the late leaf, and the stall of the route
session was not traced further.
