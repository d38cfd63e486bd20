Fourth build with the closure fixes
===================================

This build took the top on from its placement of :doc:`closure-build-3`
(on the routed slice's views) through a new tree, global route and detailed
route, by make with the pinned thread counts (8 for the tree and global
route, 12 for the detailed route). The slice, signed off in
:doc:`closure-build-3`, was not built again. Timing figures at global route
come from our own timer sessions, one corner a session as sign-off times,
on the stage's database with its global-route estimate and the tree
constraints (``sdc/rsq_top/flow_tree.sdc``).

The plane inputs' window
------------------------

:doc:`closure-build-3` left the plane inputs at -6.1 ps of setup at SS and
-24.2 ps of hold at FF, and put the cause in one wire-dominated tree stage.
The paths show a second part of the cause. The input budgets count from the
reference register's clock, and the timer takes no reconvergence credit
between that clock and the capture clock::

                      485.5  485.5   clock network delay (propagated)
                        0.0  485.5 v input external delay
   ...
                      574.6  574.6   clock network delay (propagated)
                       10.0  584.6   clock uncertainty
                        0.0  584.6   clock reconvergence pessimism

So the 5% derates act on the whole insertion delay of both clocks, about
84 ps at SS and 52 ps at FF, and a hold buffer costs about twice its FF
delay at SS (``hold15433``, a BUFx2: 25.8 ps at SS, 13.2 ps at FF). We took
each plane port register's setup slack at SS and hold slack at FF from the
two sessions. On the estimate that a hold buffer costs twice its FF delay at
SS, 778 of the 1,124 registers had less setup slack than twice their hold
shortfall: their window was closed, whatever the repair did. The registers'
clocks, taken from the same sessions, were within -8.3 and +28.9 ps of the
core's mean at SS and within -6.1 and +28.2 ps at FF, late at FF behind the
wire-dominated stage.

The tree step now splits every tree net that drives the leaf buffers of port
registers (``TOP_PORT_REGISTERS``) with more than 50 ps of slew at SS, as it
splits a crowded leaf (``flow/rsq_top/clock_balance.tcl``, commit a72de66).
It copied 13 buffers. A first try split the nets above every leaf buffer (153
copies, :doc:`closure-build-3`) and was not kept.

==========================================  ===================  ===================
at global route, one corner a session       closure-build-3      this build
==========================================  ===================  ===================
plane port registers from the mean, SS      -8.3 to +28.9 ps     -16.3 to +18.0 ps
plane port registers from the mean, FF      -6.1 to +28.2 ps     -9.6 to +9.7 ps
windows closed (of 1,124)                   778                  0 (least +1.5 ps)
plane input setup at SS                     -6.1 ps, 62          -8.9 ps, 371
plane input hold at FF                      -24.2 ps, 922        -4.2 ps, 64
scan hop from ``scan_lockup_130_9``, SS     -238.6 ps            -240.2 ps
``eg_ready`` into the slices, SS / FF       met / -0.9 ps        -0.3 / -0.2 ps
global route overflow                       0                    0
==========================================  ===================  ===================

The window figure is the setup slack at SS plus twice the hold slack at FF.
Every window is now open but narrow, and the stage's repair, with both
corners in one session, ended with 371 plane inputs short of setup at SS as
the one-corner sessions read them. Its hold repair stopped at -1.5 ps with
its margin of 5 ps.

The specification's Clocking section gives the reasoning, and its review
(design review, "Review of the port register tree split") worked the window
arithmetic, the stages above a split and the other top ports, and found no
failing case.

Port window ECO step
--------------------

A window of a few picoseconds is finer than a hold buffer. The top's ECO
stage gets a last step (``flow/rsq_top/eco_window.tcl``) that times SS and
FF in sessions of their own and swaps cells between their LVT and SLVT
twins on the paths short of setup or hold, where the slack through the cell
at both corners pays for the swap. It moves no wire. On a copy of this
build's global-routed database, with the global-route estimate in place of
the extraction, three rounds gave::

   eco_window: round 1, endpoints within 1.0 ps: {slow setup} 488 {fast setup} 1 {fast hold} 122
   eco_window: round 1, 559 swaps
   eco_window: round 2, endpoints within 1.0 ps: {slow setup} 48 {fast setup} 1 {fast hold} 122
   eco_window: round 2, 11 swaps
   eco_window: round 3, endpoints within 1.0 ps: {slow setup} 37 {fast setup} 1 {fast hold} 122
   eco_window: round 3, no swap pays for itself

The plane inputs short of setup at SS went from 371 to 14 (worst -3.2 ps).
The 64 short of hold at FF were left: their paths hold only LVT cells
(eight BUFx2 on ``pl1_data[207]``), the slowest twin that the flow's
libraries hold, so their fix needs a buffer and a reroute. The step has not
run on a routed top.

Scan lockup hop
---------------

The one scan input short of setup at global route is the hop from
``scan_lockup_130_9``, which the stitcher put beside
``u_core_reset/retime[1]`` at (561, 250) um, to a plane FIFO entry's flop at
(69, 218) um. The latch passes the bit on the falling edge, so the hop has
half a period, and it needs 397 ps (the latch's 69 ps and four BUFx12f)::

   471.5  471.5   clock clk (fall edge)
  1051.8 1523.3   clock network delay (propagated)
    69.0 1592.3 v scan_lockup_130_9/Q (DLLx3_ASAP7_75t_SL)
   ...
    23.2 1920.3 v u_distributor/g_plane[1].u_plane/g_entry[0].first_data[97]$_DFF_P_/SI
   943.0  943.0   clock clk (rise edge)
   777.8 1720.8   clock network delay (propagated)
                    slack (VIOLATED) -238.6

A session with ``scan_en`` held low read the same path: the library gives
the scan input an unconditional setup arc beside the conditional ones, so
the capture and functional modes, which hold ``scan_en`` low, time this hop
at the core clock too. The tree step now gives a lockup latch whose hop is
short of 30 ps of setup at SS its clock from an earlier net of its own path,
over a branch of BUFx12 as the divider's (commit d95028a). A trial of the
tree and global route in a folder of its own (``build/top_b``, 2 threads)
gave::

   [INFO FLW-0978] Lockup scan_lockup_130_9: hop slack -250.5 ps at SS, clock at 874.3 ps
   [INFO FLW-0977] Lockup scan_lockup_130_9: clock from clknet_1_1_0_clk_regs (557.0 ps) over 4 buffers, at 720.9 ps, hop slack -72.2 ps
   [INFO FLW-0977] Lockup scan_lockup_130_9: clock from delaynet_121_clk (446.5 ps) over 5 buffers, at 637.6 ps, hop slack 28.0 ps
   [INFO FLW-0977] Lockup scan_lockup_130_9: clock from delaynet_120_clk (423.1 ps) over 4 buffers, at 596.4 ps, hop slack 79.8 ps

and at that trial's global route no scan input missed setup at SS or FF.
The committed flow's tree and global route, run again at the pinned 8
threads in a folder of their own (``build/top_c``), gave the same figures.
Its review (design review, "Review of the early lockup latch clock")
corrected the hold figure in the specification and a comment.

The same trial shows how narrow the plane inputs' window stays. Its tree
matches this build's up to the lockup step, yet at global route 203 plane
port registers had a closed window (least -15.1 ps, against +1.5 ps in this
build), with 454 inputs short of setup at SS (-9.4 ps) and 320 short of hold
at FF (-10.2 ps). Its port registers came 14.8 ps after the core's mean at
SS and 6.4 ps after it at FF on average, against 3.2 and 0.4 ps here, and
its repairs took a different course once the lockup hop no longer held the
setup repair's worst path. A window of a few picoseconds moves by more than
its width between two builds, so it needs margin by structure. Against the
core's own scaling, the registers' FF arrivals range from 11.8 ps early to
23.2 ps late (the CSR master's read-data registers about 8 ps early), so a
gate-dominated branch for the port registers could win about 10 ps at FF,
20 ps of window. That was not tried.

Detailed route
--------------

The top's detailed route (``make top-route``, 12 threads) ran on this
build's global route, the tree before the lockup step, and ended without a
violation after its sixth pass, 2 h 19 min 47 s for the router at
22.7 GB peak. It is the first routed top without violations::

   iteration   violations   time
   0th         25,303       43 min 26 s
   1st         4,410        57 min 21 s
   2nd         3,246        23 min 27 s
   3rd         187          12 min 22 s
   4th         4            2 min 45 s
   5th         0            20 s

After the 2nd pass most of what was left sat on M2: 1,503 end-of-line
keep-out and 332 end-of-line markers, 311 to recheck and 191 shorts of
3,246. The finished route has 1,376,842 um of wire, most of it on M2 to M4,
and 748,410 vias. The picture shows it with its fill, SLVT cells in orange,
the slices as their abstracts.

.. image:: rsq_top_route.png
   :width: 60%

Timing of the routed top, extracted, one corner a session (tree
constraints)::

   SS setup   scan hop from scan_lockup_130_9           -142.5 ps
              u_slice*/in_sop                            -13.4 ps
              plane inputs                                 met
   FF hold    plane inputs, 851 endpoints                -13.4 ps
              scan inputs, 5 endpoints                   -39.1 ps
              other register inputs, 2 endpoints         -26.6 ps
              eg_ready                                    -1.3 ps
   slew over 320 ps: 779 pins at SS, 3 at FF

The extraction moved the plane inputs towards hold: at global route they
were short of setup at SS and met hold at FF but for 64, and routed they
meet setup and 851 miss hold. The lockup hop is that of the tree before the
lockup step. The slew misses are for the ECO stage's repair.

ECO stage
---------

The ECO stage's first session (``make top-eco``, with the route and the
slice views taken as they were, 12 threads) ran on this routed top. With
both corners and the extracted parasitics it read and repaired::

   eco before: slow max worst -142.5 ps, 2 endpoints
   eco before: fast min worst -39.1 ps, 590 endpoints
   eco before: slew misses 779, capacitance misses 0
   eco repaired: slow max worst -142.5 ps, 1 endpoints
   eco repaired: fast min worst -3.7 ps, 66 endpoints
   eco repaired: slew misses 2, capacitance misses 0
   eco: 1488 cells new, resized or moved, 2644 nets to reroute

Its reroute of those 2,644 nets held 10,555 violations after the router's
0th pass (43 min 18 s, 25.5 GB peak), 4,756 of them shorts, most on M2 and
M4, and 1,065 after its 1st. The full route had 25,303 and 4,410 after the
same passes and converged in six. In its 2nd pass the router stopped with
DRT-1231, a pin without an access point (the SE pin of
``g_plane[2].u_plane/beat_data[39]``); the stage destroyed that net's wire,
as it does for this stop, and started the router again from its 0th pass,
which was running when this record was written. Whether the rerouting ECO
ends without a violation on the top is not yet known, and the stage's later sessions, the
window step, the final stages and the sign-off run did not run.

Not run
-------

No sign-off run of the top, no flat timing across both levels and no
chip-level simulation ran on this build. The routed top's tree is the one
before the lockup step, so the committed flow rebuilds the top from its
tree. No ``make signoff`` from an empty build was made.
