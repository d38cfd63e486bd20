Fifth build with the closure fixes
==================================

This build routed the top of the committed flow (tree split, lockup latch
clock) and took it through the restructured ECO stage. The slice, signed off
in :doc:`closure-build-3`, was not built again. Timing figures at global
route come from our own timer sessions, one corner a session, on the
stage's database with its global-route estimate and the tree constraints
(``sdc/rsq_top/flow_tree.sdc``).

The tree and global route of the top are those of ``build/top_c`` in
:doc:`closure-build-4`, made by the same commands at the same 8 threads from
the same placed database and flow files. We copied them into the top's build
folder and wrote their stage stamps instead of running the two stages again,
which saved about 50 minutes. A rebuild from an empty folder runs both.

Detailed route
--------------

``make top-route`` at 12 threads, beside the trials below (up to 8 more
threads at low priority), ended without a violation after its sixth pass,
in 2 h 31 min 50 s for the router at 22.0 GB peak::

   iteration   violations   time
   0th         25,563       50 min 15 s
   1st         4,269        61 min 49 s
   2nd         3,213        23 min 0 s
   3rd         151          13 min 15 s
   4th         11           3 min 19 s
   5th         0            7 s

The passes match those of :doc:`closure-build-4` (25,303, 4,410, 3,246, 187,
4, 0) within the difference of the trees, and the first two took longer
beside the trials. After the 2nd pass most of what was left sat on M2 again
(1,539 end-of-line keep-out and 360 end-of-line markers, 163 shorts). The
route has 1,378,147 um of wire and 749,292 vias. The picture shows it with
its fill, SLVT cells in orange, the slices as their abstracts.

.. image:: closure-build-5-top-route.png
   :width: 60%

ECO stage in two parts
----------------------

In :doc:`closure-build-4` the ECO stage's first session rerouted the 2,644
nets that its repairs touched, and each pass of the detailed router took
about 43 minutes, as long as a pass of the full route. The router's log
shows why. With nets that arrive routed, its passes 0 to 2 run in its
incremental mode, which routes only the nets without a wire and keeps every
other wire, but each pass still visits every worker of the die::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 2259 violations.
       elapsed time = 00:05:45, memory = 24343.00 (MB).

Four sessions that each rerouted would cost about four detailed routes.
The repair sessions (``flow/common/eco.tcl``) now remove the touched nets'
wires, redo their global route and write the database, and one route
session (``flow/common/eco_route.tcl``) routes them all, checks the
antennas and the router's count, and places the fill (commit 73b75fc). A
repair session times the nets without wire by the placement estimate: the
extraction writes no parasitics for them, which we checked on a copy of the
routed top with three wires removed (each kept its name in the SPEF name
map and got no ``*D_NET`` entry).

The four repair sessions ran on the routed top of :doc:`closure-build-4` in
a folder of their own (``build/top_s8r``, 3 threads)::

   session   time      repairs                                      nets without wire
   eco       14 min    hold -39.1 ps (590) to -3.7 ps (66) at FF,   2,644
                       779 slew misses to 2
   slow       5 min    nothing to repair                            2,644
   fast       4 min    17 cells                                     2,678
   func     4.5 min    8 cells, hold -0.7 ps (2) to met at FF       2,694

The route session did not run on that copy, since it needs about 25 GB
beside the detailed route of this build.

On this build's routed top, at the pinned 12 threads (make top-eco), the
repair sessions read and left::

   session   time     before                                   after                          nets without wire
   eco       5 min    setup met at SS; hold -13.0 ps (695)     hold -6.1 ps (344) at FF;      1,989
                      at FF; 697 slew misses                   2 slew misses
   slow      4 min    forwarded clock's paths met              nothing to repair              1,989
   fast      3.5 min  forwarded clock's paths met              17 cells                       2,023
   func      4.5 min  hold -4.2 ps (4) at FF                   met, 14 cells                  2,051

The committed tree's lockup step shows here: no scan hop misses setup,
where the routed top of :doc:`closure-build-4` had -142.5 ps. The first
session's hold repair stopped at -6.1 ps on 344 endpoints, and the worst
of them it names are plane port registers (``g_plane[0].u_plane/beat_data[118]``
and its like), where it cannot add delay without breaking setup at SS.

The route session (make top-eco, 12 threads) routed the 2,051 nets at once
and ended without a violation after five passes, 2 h 0 min 58 s for the
router at 21.8 GB peak, beside CI at low priority for its last hour::

   iteration   violations   time
   0th         9,902        48 min 54 s
   1st         1,042        47 min 36 s
   2nd         875          12 min 48 s
   3rd         8            11 min 9 s
   4th         0            29 s

The first three passes run in the router's incremental mode, and the 0th
and 1st take as long as a pass of the full route. After the 0th pass the
shorts sat on M2 (1,726) and M4 (1,967), where the new nets met the kept
wires. No DRT-1231 stop came this time. The antenna check found no net or
pin violation, the router's count (0) is not above the route stage's (0),
and every net is routed. The routed top has 1,380,737 um of wire and
768,783 vias.

Port window step
----------------

The window step (``flow/rsq_top/eco_window.tcl``) ran on the route
session's database, extracted, one corner a session, and swapped cells
between their LVT and SLVT twins::

   eco_window: round 1, endpoints within 1.0 ps: {slow setup} 135 {fast hold} 533
   eco_window: round 1, 399 swaps
   eco_window: round 2, endpoints within 1.0 ps: {slow setup} 5 {fast hold} 496
   eco_window: round 2, 16 swaps
   eco_window: round 3, endpoints within 1.0 ps: {slow setup} 3 {fast hold} 482
   eco_window: round 3, no swap pays for itself
   eco_window: left short, hold at fast -8.77 ps at u_distributor/g_plane[0].u_plane/beat_data[118]$_DFF_P_/D

So the routed top leaves the ECO stage with setup all but met at SS (3
endpoints within 1 ps) and hold short at FF on the plane inputs, worst
-8.77 ps, with 482 endpoints within 1 ps. The plane inputs lost about
2.7 ps of hold between the repair sessions' estimate for their new nets
(-6.1 ps) and the extraction of the routed nets. The whole ECO stage took
about 2 h 30 min, 2 h 1 min of it in the route session's router.

Port window trials
------------------

The plane inputs' window (setup slack at SS plus twice the hold slack at
FF) follows the capture register's clock. Over the 1,124 plane port
registers at global route of ``build/top_c``, a fit gives
W = -1.55 L(FF) + 0.35 L(SS) + 560 ps, with L the register's clock
latency, so at the tree's own scaling (SS about 1.6 times FF) the window
loses about 1 ps for each picosecond at FF that the clock comes late. By
the registers' arrival at FF against the mean of all registers::

   arrival at FF    registers   mean window   least window
   -5 to 0 ps          249        16.6 ps        7.9 ps
    0 to 5 ps          255        12.8 ps        6.8 ps
    5 to 10 ps         224         7.9 ps        2.7 ps
   10 to 15 ps         366         2.0 ps       -6.3 ps
   15 to 20 ps          30        -3.2 ps      -15.1 ps

The latest of them (``g_plane[2].u_plane/beat_hdr[19]``, 17.7 ps late at
FF) sits behind a split copy that drives its leaves over a long wire
(``clock_split_710342``, BUFx8, 13 loads over 29.1 fF, 63.4 ps at FF). Three trials of the tree and global route, in folders of their own
(``build/top_d``, ``build/top_e`` and ``build/top_f``, 8, 8 and 3 threads
at low priority beside this build's route), aimed to clock the input port
registers early:

* d: the balancing step moved a late port leaf onto a nearby leaf that lay
  within 10 ps of a target 15 ps before the core's mean at SS, and added
  delay to a port leaf only below 35 ps before the mean. It moved 44 leaves
  against 3. The moved registers came 5 to 15 ps early at FF with windows
  of about 19 ps, but the leaves they joined took their load, and 459
  registers came 15 to 22 ps late, with windows down to -10.8 ps (the
  heaviest, ``clock_split_410339``, BUFx8 with 25 loads over 50.5 fF,
  61.6 ps at FF).
* e: the split step held the leaf inputs of port registers to 30 ps of
  slew at SS instead of 50 ps. It copied 25 buffers against 13, but the
  port registers came later at FF, not earlier (0 to 19 ps, median
  10.9 ps).
* f: the buffer above a late input port leaf took its input from one tree
  level higher, for two rounds (17 buffers). The port registers came
  earlier at SS (median 7.5 ps after the mean against 20.5 ps) but later at
  FF (median 20.5 ps against 8.2 ps): the level taken out was a buffer's,
  which scales from SS to FF as the core does, and the lifted buffers now
  drive over the longer wire of the level above, which does not scale.

==========================  ==============  ==============  ==============  ==============
global route, one corner    c, committed    d               e               f
==========================  ==============  ==============  ==============  ==============
closed windows (of 1,124)   203             437             699             1,106
least window                -15.1 ps        -10.8 ps        -12.3 ps        -46.7 ps
plane input setup at SS     -9.4 ps, 454    -7.3 ps, 202    -7.1 ps, 339    -2.6 ps, 2
plane input hold at FF      -10.2 ps, 320   -12.9 ps, 551   -14.4 ps, 872   -28.9 ps, 1,120
==========================  ==============  ==============  ==============  ==============

None was kept. What the three show is that the window follows how late the
port register's clock comes at FF, and so the share of wire in its clock
path against the core's. A step that takes a buffer out of that path or
adds wire to it moves the clock earlier at SS and later at FF. The next try
should take wire out instead, with a gate-dominated branch of the port
registers' own whose last wires are short, so that their clock scales from
SS to FF as the core's mean register's does or a little more. It was not
tried.

Final stages
------------

``make top-final`` ran the stock final report on the window step's database
(6_final.odb, 6_final.spef, 6_final.v) and took about 22 minutes, most of it
in the flow's drop analysis, which gave 1.86% and 1.69% for its two nets
(the flow's own estimate, not the sign-off figure). The final top's
picture is ``rsq_top_final.png`` (``make top-image-final``), also in the README.

.. image:: rsq_top_final.png
   :width: 60%

Sign-off timing group
---------------------

``signoff run signoff/rsq_top.toml --only timing -j 10 --out build/so_c5``
ran on the final top (08:13 onwards). These checks had finished when this
record was written::

   PASS  parasitics   3 of 3 items passed, 964 s
   OPEN  electrical   26 of 31 items passed, 967 s
   OPEN  slack        75 of 84 items passed, 976 s
   PASS  corners      20 of 20 items passed, 976 s

Every slack item that fails is a plane input::

   fail setup/func/SS: -0.001021 ns, pl0_data[175] to u_distributor/g_plane[0].u_plane/beat_data[175]$_DFF_P_/D; 3 of 32220 endpoints miss
   fail hold/func/FF: -0.008417 ns, pl0_data[118] to u_distributor/g_plane[0].u_plane/beat_data[118]$_DFF_P_/D; 385 of 32208 endpoints miss
   fail hold/shift/FF: -0.008766 ns, pl0_data[118] to u_distributor/g_plane[0].u_plane/beat_data[118]$_DFF_P_/D; 413 of 32344 endpoints miss

and the capture, mbist and tap modes read the same. The first whole run
(:doc:`signoff-1`) passed 43 of the 84 slack items, with setup -174.7 ps
and hold -231.3 ps. The electrical misses are slew on four pins at SS in
every mode, worst the lane tap register ``g_tap[7].g_east.u_tap/in_data[111]``
at 349 ps and ``u_slice0/in_data[159]`` at 333.9 ps against 320 ps. The
rest of the group finished at 09:35, 78 min after it started::

   FAIL  exceptions   2 of 3 items passed, 4684 s
   OPEN  clocks       48 of 49 items passed, 4685 s
   PASS  constrained  40 of 40 items passed, 4687 s
   PASS  sdc          48 of 48 items passed, 4712 s
   fail paths: 2 of 25 exceptions match no path in any mode: set_max_delay at sdc/rsq_top/axi_tck.tcl:6, set_false_path at sdc/rsq_top/axi_tck.tcl:7
   fail port_skew/capture/SS/clk: 0.050933 ns (at most 0.04715), u_axi_regs/core_wdata[28]$_DFFE_PP_/CLK at 0.707, mean 0.758; 89 of 1220 port registers over

The two exceptions bound the hop from a TAP register into the AXI
registers' scan inputs, and no path runs under them on this top; why has
not been traced. In capture the AXI registers run on the test mux's clk
leg, which the tree step matches to the divided clock at SS, and they come
about 51 ps before the core's mean there. The clock-pin slew items pass.

Exceptions from tck to axi_clk
------------------------------

The two exceptions of ``sdc/rsq_top/axi_tck.tcl`` were written (commit
2a46256) for a hop of the top chain from a TAP register into the AXI
registers' scan inputs. The RTL lockup latches of commit a3fb3b1 order the
top's RTL segment from clk to axi_clk to tck, so that hop is gone. An own
timer session on the final top (``build/lead/exc``, func constraints, no
parasitics) found no path from tck to axi_clk, with the case analysis on
``scan_en`` and ``test_mode`` as the mode sets it and with both removed.
Commit 0881aed removed the file. The ECO stage's functional session read
it; run again without it, that session wrote a database identical to the
byte (md5 ea3cd457), so every later stage stayed up to date.

Gate-level bench
----------------

The whole run below failed its gatesim check on ``test=tap`` (23 of 24
items): from cycle 6 the bench read plane credits while the core reset was
held. That test first shifts one bit through the top's RTL scan segment
with ``test_mode`` and ``scan_en`` at 1 and the core reset held. In the
final netlist every flop is a scan flop on a chain, the credit port
registers included, so they shift test data onto the pins, and the
synchronous reset takes effect only after ``test_mode`` falls. The bench now
holds its credit and egress checks off while ``test_mode`` is 1 and for
``RESET_TAKES`` cycles after (commit c351d2e), and the integration notes
say that the functional outputs carry test data in shift and capture.
``signoff run --only bench,gatesim`` on the same final top
(``build/so_gs``) then passed bench 16 of 16 and gatesim 24 of 24.

Whole sign-off run
------------------

``signoff run -j 10 signoff/rsq_top.toml --out build/so_c5w`` ran on the
final top and its GDS (``make top-gds`` first, 49 s) from 10:37 to 13:48,
with the constraints of commit 0881aed and without ``--record``. It ended::

   SIGNOFF FAIL rsq_top (not signed off): 19 passed; failed: gatesim, routing,
   drc, lvs, exceptions, levels, record; open: ir, slack, clocks, electrical

Routing (6 of 7 items), DRC (3 of 4, the last check to end, 3 h 11 min
into the run), LVS (7 of 8), exceptions (3 of 4) and levels (1 of 2)
failed only on their pending rows,
which nothing failed under any more: the top's route, its rule deck on the
627 of 3,132 windows that the run drew, its trace and its constraints are
clean, for the first time. The deck lists 777,206 markers in 17 rules that
stock blocks break too, which it does not judge. Gatesim failed on the
bench, as the section above says. The record check compared the run's
figures with those recorded by the first whole run and found five of them
moved (setup -1.0 against -174.7 ps, hold -8.8 against -231.3 ps, 23
exceptions against 27, 1.381 against 1.683 m of wire, 10,928 against
10,510 um2 of top cells); a run with ``--record`` writes the new ones.
Slack, clocks and electrical read as in the timing group above. The ir
check read 2.17% on VSS at ``u_slice5`` and 2.20% on VDD at ``u_slice2``
against 1.6%. In its own solution the top's standard cells reach 0.68% and
0.80% and its tap and filler cells 1.31% and 1.43%, so the worst points are
the slices themselves, where the command's model of a hardened block puts
each slice's current. The own check with each slice's current spread along
its M7 pins, on the same powers (``make spread-drop`` with the run's
instance powers, ``build/checks_c5w``), reads 0.86% on VSS and 0.85% on VDD
at the cells, 0.77% and 0.81% at the slices' pins, and passes. The first
whole run read 7.26% and 6.39%. The ir row is now a 'tool:' row, with that
check standing in.

``signoff run --only coverage,mutants`` with the new bench
(``build/so_mut``) passed both: the mutant rates still meet their bars.

Own checks on the final netlists
--------------------------------

``make -k -j2 own-checks`` ran beside the whole run on the final netlists
of this build's top and closure build 3's slice:

* floorplan (slice), reset (four-state, both levels), slice MBIST with its
  two injected faults, slice and chip scan shift (136 chains, 3,702 shifts
  in 91 min), MBIST power (ratio 0.850), clock measure, SLVT share (top
  16.1%, top with its slices 12.9%), channel widths and scan inputs passed,
  and each of them caught its planted faults.
* The chip's MBIST simulation (``make sim-mbist-top``) stopped when its
  Verilator build ran past its 40-minute limit on the loaded machine. Run
  again afterwards (``build/sims/final2``, build 26 min), its two-state runs
  passed: all 80 macros pass, and the stuck bit in slice 5 gives macro 8,
  address 100. Its four-state run (Icarus, macros 8 and 9 of slice 5 and
  macro 8 of slice 6, with the stuck bit) passed too: 3 runs in 69 min.
* Flat timing across both levels missed in 9 of its 10 mode and corner
  results: setup -21.8 ps at SS on paths from the top into clock gate
  enables inside ``u_slice7``, ``u_slice4`` and ``u_slice6`` (input FIFO and
  egress gates) and hold -12.2 ps at FF from ``eg_ready`` into
  ``u_slice0``'s and ``u_slice2``'s egress registers. Both are slice
  inputs that the top's sign-off, timed by the slice's view, passes: the
  worst setup path, from the lane tap register ``g_tap[7].g_east``'s
  ``in_sop`` into ``u_slice7/in_sop``, reads +10.7 ps at the top in the
  whole run and -21.8 ps flat, so the view is 32.5 ps optimistic on that
  pin. Its launch register's clock comes at 934.9 ps (SS, late derate),
  about 130 ps after the core's mean before derating, behind
  ``clock_split_210337`` (114.7 ps). Why the view reads the pin
  better has not been traced. The first whole run read -397.7 and
  -231.3 ps.
* The STIL chain tests passed: slice 997 vectors; chip 3,697 vectors with
  78,267 compares, through all 136 chains (41 min, most of it the Verilator
  build). The SVF MBIST sequence played through tck, tms, tdi and tdo passed
  (247 scans with TDO as expected), and with the stuck bit only slice 5's
  macro 8 fails, at address 100. Each of these checks caught its planted
  faults (``make sim-test-faults``).
* ``make handoff`` wrote the views of both levels from these databases in
  3 min (slice 14 files, top 11, each level with its manifest). The
  manifests name the commit checked out, ab0e066, while the top's database
  was built by the stage of commit 0881aed; a manifest does not say which
  commit built its database.

Where the plane inputs' window goes
-----------------------------------

The sign-off timing group's reports (``build/so_c5``) give the plane
inputs' budget term by term. Their port budgets count from a reference
register near the core's mean clock arrival, and the 5% OCV derate applies
to its clock path and to the port register's with no common path credited.
For the worst hold endpoint, ``pl0_data[118]`` into ``g_plane[0]``'s
``beat_data[118]``, at FF::

   reference register clock (early, derated 0.95)     439.4 ps
   port register clock (late, derated 1.05)            520.4 ps
   uncertainty and hold time                          15.3 ps
   data path needed                                    96.3 ps
   data path there (nine BUFx2, eight of them hold)     87.9 ps   -> -8.4 ps

Of the 81.0 ps between the two clocks, the derate is 47.9 ps, and the port
register comes 33.1 ps after the reference before derating. At SS, for
``pl0_data[175]`` (setup -1.0 ps), the derate takes 77.3 ps (reference 807.2
ps late, port register 738.9 ps early) and the port register comes only 9.0
ps after the reference before derating. So the port register's branch is
later against the reference at FF than at SS by 24 ps: its clock has more
wire in it than the reference's. Each picosecond of hold bought with a
buffer costs about 2.2 ps of setup at SS, so these 24 ps cost about 50 ps of
the window, and the derate on clock latencies of 440 to 810 ps costs about
170 ps of it (77.3 ps + 2 x 47.9 ps). What is left, setup slack at SS plus
twice hold slack at FF, is at least 4.8 ps at every one of the 1,120 plane
port registers (13 ps at the median; a one-off script outside the
repository, ``build/lead/exc/wstat.py``, on the group's timing tables),
against a hold buffer step of about 10 ps at FF and 23 ps at SS: no window
is closed, but the repair's step is too coarse for many of them. Two ways to
widen it that need a new tree: give the port registers' branch the
reference's mix of gate and wire delay, and cut the top's clock latency,
which is set by the slices' own latency behind their clock pins.

ECO trials for the next build
-----------------------------

Each trial ran the four ECO repair sessions on a copy of this build's
routed top at 4 threads, and then the window step on the global-route
estimate instead of an extraction, one corner a session. That estimate
reads the plane inputs' setup at SS far worse than the extraction does
(-18 ps against -1 ps on the committed stage), so it serves only to compare
the trials with each other. Plane inputs short after the window step::

   trial   change                                     hold at FF        setup at SS
   t0      the stage as committed                     198, -7.47 ps     236, -18.34 ps
   t1      SLVT hold buffers, 15% slew margin         119, -7.47 ps     258, -20.24 ps
   t2      t1 and the AXI clock leg step               17, -5.12 ps      75, -18.44 ps
   t3      15% slew margin and the AXI leg step        64, -5.12 ps      74, -16.53 ps

t0 repeats the committed stage's first session exactly (476 hold buffers,
-6.1 ps on 344 endpoints, 1,989 nets to route). The AXI leg step measured
the 95 AXI registers at 708.0 ps on clk at SS against the core's mean of
756.8 ps, the 51 ps of the clocks check, and two BUFx4 at the mux's clk
input took them to 756.3 ps. Why the leg step moves the plane inputs as
much as it does has not been traced; the port budgets' reference register
is picked by the core's mean, which the AXI registers are part of. With
SLVT hold buffers the first session added 849 hold buffers against 476,
and the route session would get about 3,490 nets against 2,051. The three
changes of t2 are now in the committed ECO stage (``flow/common/eco.tcl``,
``flow/rsq_top/eco_axi_leg.tcl``): the 15% slew margin for the four slew
misses, the leg step for the capture port skew, and SLVT hold buffers for
the plane inputs. They have not been routed, so this build's final top,
and every sign-off figure in this record, come from the stage as it was
(commit 0881aed).

Not run
-------

The ECO stage of commit e8c7687 was started on this build's routed top in
``build/rsq_top`` at 13:52 and did not finish in this session. Its first
repair session added two AXI leg buffers, 905 slew buffers and 849 SLVT
hold buffers and left -5.8 ps of hold at FF on 143 endpoints by its
estimate, and the four sessions left 3,487 nets for the route session. The
router's 0th pass took 53 min (14,111 violations) and its 1st ended at
1,268. In its 2nd pass it stopped with DRT-1231, a pin without an access
point (the scan enable of ``g_plane[0].u_plane/g_entry[1].first_data[58]``),
as in :doc:`closure-build-4`; the route session destroyed that net's wire
and started the router again from its 0th pass, which was running when
this record was written.

No ``make signoff`` from an empty build was made, and the job graph is far
from the 6.5 hours that such a run must fit in: the slice's detailed route
alone took 3 h 52 min in :doc:`closure-build-2`, and the top's tree, global
route, route and ECO stage take about 5 h 50 min together.
