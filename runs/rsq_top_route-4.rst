Top global route past the slice-channel mouths, fourth pass
===========================================================

This pass starts from the top's clock tree of :doc:`rsq_top_route-3`
(``4_cts.odb``, tree B), unchanged, and takes it through the flow's
global-route stage (``make top-grt THREADS=8``). Three faults stopped the
stage on the way; each is in the flow's handling of a route that ends with
overflow, and none changes the design.

Where the overflow is
---------------------

After 10 congestion iterations the first route leaves 64 tracks of overflow
(``congestion.rpt``)::

   M2             2941956        781292           26.56%             3 /  1 / 12
   M3             3783374        875395           23.14%             0 /  3 / 24
   M4             2889120        613693           21.24%             1 /  0 /  5
   M5             2789032        367544           13.18%             0 /  2 / 11
   M6             1797511        201203           11.19%             1 /  0 /  1
   M7             1776998         90884            5.11%             0 /  2 / 11
   Total         15977991       2930011           18.34%             5 /  8 / 64

The report's 34 entries fall in 30 global-routing cells, all at the four
corners where the first two slice channels (x 141.7 to 153.4 um and 283.4 to
295.1 um) meet the spine (y 206.8 to 329.7 um): at x 140.8 to 297.0 um and
y 205.8 to 207.5 or 328.9 to 330.6 um. Sixteen entries have a capacity of 0
or 1 and a usage of 1 to 5; the other 18 have a capacity of 3 to 26 and are
over by one to three. The nets in the zero-capacity cells include the
slices' ``csr_rdata``, ``bist_done`` and ``bist_fail_addr`` pins and the
lane taps beside them.

The slice's abstract (``build/rsq_slice/views/rsq_slice.lef``) puts its 684
signal pins on M5 along its two long edges, to within 0.2 um of the corners
(``csr_rdata[31]`` at x 129.79 of 130.03 um, ``in_data[0]`` at x 1.34 um).
A global-routing cell that holds such a pin straddles the slice's edge, and
the router counts the horizontal tracks through it as blocked by the slice.
Where the channel's wires turn into the spine at the same corner, there is
no horizontal room left in the router's model, while the detailed router
reaches an M5 pin from the channel side.

The fix at the source is a keep-out of a few microns at the slice's corners
for its pins. It changes the slice's floorplan and so every slice stage and
view after it, so it waits for the slice's next rebuild (pending row
``slice_pin_corners``). On this pass the top's stage goes on past the
overflow, and the detailed router's violation count decides.

Faults in the stage, and the fixes
----------------------------------

1. **Incremental routes stop on the overflow (GRT-0232).** The stage's first
   route takes ``-allow_congestion`` from ``GLOBAL_ROUTE_ARGS``, but its
   incremental routes after each repair do not, and the first of them
   stopped after slew repair (run of :doc:`rsq_top_route-3`, 83 minutes).
   ``flow/rsq_top/pre_grt.tcl`` now adds the flag to every
   ``global_route -end_incremental`` of the stage. With it the incremental
   route after slew repair (298 buffers on 231 nets, as before) finished in
   11 seconds with the same overflow (GRT-0115, a warning).

2. **Timing repair without gain.** In the same run the setup repair, on all
   916 violating endpoints, made about 410 passes in some seven minutes at a
   worst slack of -430.4 ps and was stopped. With ``TNS_END_PERCENT=5`` it
   repaired 45 of the 916 for more than half an hour::

      final |      25 |     308 |       26 |      0 |    64 |    +0.0% | -430.442 |   -44686.1 |   -57974.8 |    891 | u_axi_regs/s_axi_rdata\[5\]$_DFFE_PP_/D
      [WARNING RSZ-0062] Unable to repair all setup violations.
      [INFO RSZ-0046] Found 5285 endpoints with hold violations.

   The worst endpoint is an AXI read data register, which the flow times on
   clk through the test clock mux after the tree (``flow_tree.sdc``), so
   that its budget is one core period. Hold repair then started at -515.2 ps
   (TNS -84,407 ps) on an AXI input register, whose budget counts from the
   forwarded clock ``axi_clk_out`` (pending row ``flow_forwarded_clock``),
   and added about 20 buffers a minute (216 after 160 passes, 256 after 170)
   on 5,285 endpoints. It was stopped. The stage's timing repair is left out
   on this pass (``pre_grt.tcl``), and the top's setup and hold go to its
   timing closure on the routed database. Slew and capacitance repair still
   runs.

3. **Antenna repair empties the global routes (EST-0005).** With both fixes
   the stage reached its antenna repair, which found no violation::

      [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
      [INFO ANT-0002] Found 0 net violations.
      [INFO ANT-0001] Found 0 pin violations.
      estimate_parasitics -global_routing
      [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

   The slice's stage, whose route ended without overflow, passes the same
   steps. A test on the tree's database (first route with 2 congestion
   iterations and ``-allow_congestion``, then a detailed placement and two
   incremental routes with the flag, then ``repair_antennas -iterations 5``)
   estimated parasitics cleanly after each route and failed with EST-0005
   only after the antenna repair. Antenna repair is now left out of the
   top's global-route stage (``SKIP_ANTENNA_REPAIR=1``) and, since it goes
   through the same global router on overflowing guides, after detailed
   routing too (``SKIP_ANTENNA_REPAIR_POST_DRT=1``). The route stage's
   ``check_antennas`` still reports, and sign-off's antenna check decides.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (log in ``build/logs``)
     - stage settings
     - result
   * - ``top_grt4``
     - allow-congestion on incremental routes, stock timing repair
     - incremental route passed; setup repair stopped by hand after about
       410 passes at -430.4 ps
   * - ``top_grt5``
     - as above, ``TNS_END_PERCENT=5``
     - setup repair 45 of 916 endpoints, -430.4 ps; hold repair stopped by
       hand at about 20 buffers a minute
   * - ``top_grt6``
     - timing repair left out
     - failed at EST-0005 after the antenna repair, 25 min 51 s
   * - ``top_grt7``
     - antenna repair left out
     - ``5_1_grt.odb`` written after 22 min 25 s: first route 401 s with 64
       tracks of overflow, 298 slew buffers in 231 nets, incremental routes
       with overflow (GRT-0115, a warning)

The committed stage is the last row. The incremental routes do not write
their congestion reports when they go on past overflow, so the overflow
after slew repair is not known; the detailed router's count decides.

Timing after the global route
-----------------------------

One corner a session, mode func, placement parasitics on ``5_1_grt.odb``
(an estimate; the stage itself has no timing repair):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps), endpoints
     - hold WNS (ps), endpoints
   * - SS
     - -239.9, 204
     - -182.3, 1,810
   * - FF
     - +62.0, 0
     - -134.3, 9,221

Setup misses are at the lane taps' ``in_data`` (89), the plane pin
registers' ``beat_data`` (37), the CSR master's read data (19) and the
slices' CSR inputs. At FF, 4,211 of the hold misses are FIFO entry data
inputs behind their clock gates and 983 are ``beat_data``; these are the
figures of the tree stage (runs/rsq_top_route-3.rst), since the stage added
only slew buffers.

Hold repair passes, a trial for the next tree stage
---------------------------------------------------

The tree stage's hold repair (``post_cts.tcl``) makes one pass. In its log it
found 10,513 endpoints, inserted 10,327 buffers and stopped with RSZ-0064
at TNS -82,618.5 ps. The flow's own session on ``5_1_grt.odb`` (both corners,
``5_1_grt.sdc``, placement parasitics) still counts 1,800 hold misses at the
slow corner and 9,201 at the fast one, the same as the one-corner sessions
above. A trial on a copy of ``4_cts.odb`` in the same kind of session
(``repair_timing -hold -hold_margin 5``, run again and again; 4 threads;
not committed) gave:

.. list-table::
   :header-rows: 1

   * - after
     - buffers added
     - hold misses, slow / fast
     - setup WNS (ps, flow view)
   * - the tree stage
     - 10,327
     - 1,801 / 9,178
     - n/a
   * - a second pass
     - 12,381
     - 500 / 1,558
     - -393.3
   * - a third pass
     - 2,366
     - 411 / 881
     - -393.2

The worst hold stays at -512.6 ps on ``u_axi_regs/core_wdata[6]``, an AXI
input whose budget counts from the forwarded clock (pending row
``flow_forwarded_clock``). About 25,000 hold buffers in all would be a poor
fix for FIFO entries whose gated clock branches are late at FF; the next tree
stage should pull those branches in first and then repair what is left in
more than one pass.

Detailed route
--------------

The first detailed route (``top_route1``, 8 threads, the flow's stock
iterations) took 5 min 53 s for pin access and 54 min 36 s for its first
iteration, at 21.9 GB peak, and left 30,494 violations on 1,684,033 um of
wire::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    514      0    375      0     59      0     29      0
   EOL                  0   1481      0    460      0    198      0     23      0     13      0      2
   Metal Spacing      451    686      0   1751      0    552      0    118      0     22      0      6
   Recheck             20   3174      0   2518      0   1206      0    251      0     37      0      4
   Short                0   2901    227   1590     28    581     33    237     14    174      2     24
   eolKeepOut           0   7992      0   1568      0    989      0    120      0     63      0      0

Its second iteration was at 20% (23,056 violations) after 16 min 32 s. At
that pace, and with the slice's route as a guide (first iteration 38 min, the
next three 61, 59 and 43 min, 3 h 45 min in all;
:doc:`slice-route-3`), the full route would have ended after the working
session, and the flow writes no database before the route ends. The run was
stopped by hand, and the route stage of this first pass stops the router
early (``DETAILED_ROUTE_END_ITERATION=1``, at a pinned 12 threads). With
that setting the router ran its 0th and its 1st iteration, not the 0th
alone, so that a routed, if dirty, database reaches GDS and the whole
sign-off run. The full route comes back with the top's timing closure.

The stage (``top_route2``) took 1 h 28 min 44 s for the route at 24.1 GB
peak: pin access, then the 0th iteration in 37 min 40 s with the same
30,494 violations as at 8 threads, then the 1st in 51 min 2 s. It ends with
6,081 violations on 1,682,556 um of wire and 787,104 vias, and no antenna
violation by ``check_antennas`` (0 nets, 0 pins)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     84      0    136      0      3      0      1      0
   EOL                  0    489      0    117      0     31      0      3      0      1      0      1
   Metal Spacing      222    116      0    762      0     79      0      5      0      3      0      2
   Recheck             11    372      0    253      0     30      0      1      0      0      0      0
   Short                0    291     17    203      2     57      0      2      0      0      0      0
   eolKeepOut           0   2235      0    400      0    140      0      9      0      3      0      0

Most of the violations are on M2 and M3, among the standard cells; 572 are
shorts. The route was stopped while its count was still falling fivefold an
iteration (30,494 to 6,081). The slice's route went from 16,422 after its 0th
iteration to 2,176 after its 1st and to none at the end; whether the top's
closes the same way is not known until its full route runs.

Final and GDS
-------------

``make top-gds THREADS=8`` then took the routed database through the flow's
final stage (extraction of 62,909 nets) and merged the slice's GDS
(``6_final.gds``), in about 25 minutes. The flow's own drop report in the
final stage, with its default sources and power, gives a worst drop of
15.27% on VDD and an average of 1.96 mV; sign-off's drop check, fed at the
bump positions, decides. The routed picture (``make top-image-final``):

.. image:: rsq_top_route-4-final.png
   :width: 60%

First whole sign-off run, unfinished at the landing
--------------------------------------------------

``signoff run -j 8 --record signoff/rsq_top.toml`` started on the new GDS at
14:02 and had not ended at the landing: its DRC, cut into 627 windows, had
finished 63 of them by 14:47, at about three a minute, which puts its end
some four hours later, past the session's end; clocks, routing, the
constraint checks, levels, goals, faults and record were still to come. So
the run has written no report and no record row. The
checks that had ended, as the tool printed them::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   FAIL  antenna      0 of 1 items passed, 41 s
   OPEN  structure    3 of 6 items passed, 102 s
   PASS  design       14 of 14 items passed, 126 s
   FAIL  placement    4 of 5 items passed, 130 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 211 s
   FAIL  equiv        6 of 7 items passed, 409 s
   OPEN  gatesim      0 of 24 items passed, 412 s
   FAIL  rtl          6 of 7 items passed, 1038 s
   OPEN  crossings    5 of 10 items passed, 1216 s
   FAIL  power        3 of 4 items passed, 1223 s
   PASS  mutants      2 of 2 items passed, 1268 s
   FAIL  grid         7 of 8 items passed, 1379 s
   FAIL  parasitics   3 of 4 items passed, 1400 s
   OPEN  electrical   16 of 31 items passed, 1407 s
   FAIL  macros       7 of 8 items passed, 1417 s
   FAIL  corners      20 of 21 items passed, 1422 s
   OPEN  slack        43 of 84 items passed, 1424 s
   OPEN  lvs          6 of 7 items passed, 2113 s
   OPEN  ir           0 of 2 items passed, 2632 s

Each FAIL above is the same single item, ``nothing fails under the pending
row ...: remove the row``: antenna, placement, equiv, rtl, power, grid,
parasitics, macros and corners passed on the first-pass layout, and their
rows are gone from signoff/pending. The open items, now in their rows with
the figures:

- **gatesim**: all 24 runs, on the synthesized and the final netlist,
  stopped in the first core cycle (printed as time 0 ns) on the slice RTL's
  ``a_no_overflow`` assertion in ``u_slice5.u_desc_fifo``, from seeds 1 to 3
  and from all ones, while the bench passes at RTL. Cause: the slices run
  as RTL in the top's gate-level model, and each domain reset reaches its
  logic through ``rsq_reset_sync``, whose last two stages are plain
  registers, so the domain reset asserts only on the third clock edge. In a
  two-state simulation those registers power up at random, so for the first
  cycles the FIFO's reset is off and its count and push are random, and the
  assertion, disabled only by that reset, fires. The bench now holds the
  design's assertions off until the first reset has been applied and
  released (``$assertoff``/``$asserton`` in ``tb/rsq_top_tb.sv``); all 21 of
  them carry a ``disable iff`` on their domain reset. ``signoff run
  signoff/rsq_top.toml --only gatesim`` then passed all 24 runs on the same
  netlists (``build/gatesim_check/run1``, 270 s), and the pending row is
  gone. With the bench change, ``--only bench,coverage,mutants``
  (``build/gatesim_check/bench1``) passed: 16 of 16 runs, 98.5% of lines
  and 96.5% of branches, and 26 of 30 and 17 of 20 mutants caught.
- **structure**: 3 lockup latches, 2 constant AXI response bits and 10 unread
  AXI inputs. They are now listed under ``[[allow]]`` with reasons, not yet
  run.
- **crossings**: 169 to 178 crossings a mode with no ``[[crossing]]`` entry,
  and ``rst_n`` reaching the slices' ``rst_n`` pins.
- **electrical**: slew over 320 ps on 506 pins at SS (worst 384.3 ps), 111
  at TT and 94 at FF.
- **slack**: 41 of 84 items, among them func setup -174.7 ps at SS, hold
  -115.3 ps at SS and -78.3 ps at FF, and shift hold -231.3 ps at SS.
- **lvs**: 273 shorts, from the unfinished route.
- **ir**: 7.26% on VSS and 6.39% on VDD against 1.6%. The worst VDD point is
  inside ``u_slice7``; the worst VSS point is a lane tap cell at the spine's
  edge.

Own checks on the final netlists
--------------------------------

``make -k -j2 own-checks THREADS=8 SIM_THREADS=2`` was started beside the
run. By the landing it had given:

- ``scripts/check_floorplan`` on the slice: passed.
- ``scripts/sim_reset_x``: passed on the slice's and the top's final netlists.
- ``scripts/sim_mbist`` on the slice: passed, with both injected faults found.
- ``scripts/sim_scan_shift`` on the slice: 16 chains, 1,072 shifts, passed.
- ``scripts/sim_mbist_top`` on the final top and slice netlists: passed, 3
  runs in 3,839 s: two-state clean (80 macros read, 0 failing), two-state
  with the injected fault in slice 5 macro 8 found at address 100, and
  four-state on three macros with the same fault.

- ``scripts/sim_scan_shift`` on the final top and slice netlists: 136
  chains, 3,700 shifts, passed (simulation 4,812 s).
- ``scripts/mbist_power`` on the final netlists with their parasitics (TT,
  estimates): a slice draws 64.58 mW at full traffic and 52.67 mW in MBIST;
  the top with its eight slices 623.74 mW and 528.49 mW (its own logic
  counted as one vectorless 107.11 mW in both); MBIST / traffic 0.847,
  passed.

The fault runs and the layout checks (flat timing, clock measure, SLVT
share, channel widths, scan-in paths) had not ended at the landing.
