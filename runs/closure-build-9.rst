Ninth build: the top's tree mends on closure build 8's slice, and a slice trial with an eg_ready hold margin
===========================================================================================================

This build keeps the slice of closure build 8 (:doc:`closure-build-8`, the
RTL of commit bccdf42, routed, through its ECO stage, and judged by its
whole run), and lays the top out again from its tree stage with these flow
changes (commits 6b3b2b8 and faa6470):

* the tree split feeds a far copy from a nearby clock buffer of its tree
  only where that buffer's input comes within 15 ps of the original's at
  SS, and from the original's input net otherwise
  (``flow/rsq_top/clock_balance.tcl``, ``balance_feed``);
* the early-leaf step runs until no leaf is early, up to 40 rounds, and
  warns if it stops short;
* the wires from the tree to each slice's pin buffer get BUFx12 repeaters
  towards 40 um before the slices are aligned, and the slices are aligned
  to within 12 ps early at SS (was 20 ps);
* a gated tree whose registers come more than 40 ps after the core's mean
  takes its gate clock from an earlier net on its own path, over a BUFx12
  branch, as the AXI divider and the lockup latches do;
* the flow's data slew limit after the tree is 290 ps
  (``sdc/rsq_top/flow_tree.sdc``), 30 ps under sign-off's;
* after the resizer's hold repair at global route, paths from input ports
  still short of hold at FF get BUFx2 buffers after the port's buffer where
  the setup slack at SS allows (``flow/rsq_top/pre_grt.tcl``).

A trial of a new slice ran beside it, on branch ``slice-margin`` (commit
78fdb38), and is not delivered; its figures are below.

Slice trial: eg_ready hold margin, 12 ps trim, macro clock swap by pin
----------------------------------------------------------------------

The trial changed three things against closure build 8's slice:

* the flow constraints repair hold from ``eg_ready`` 40 ps beyond
  sign-off's (``set_input_delay -min -40`` in ``sdc/rsq_slice/flow.sdc``),
  since the top cannot buffer those paths: on closure build 8's top,
  ``eg_ready`` into each slice had setup slack at SS for less than the delay
  that its hold miss at FF needs (``u_slice1``: 45.4 ps of setup at SS,
  -41.5 ps of hold at FF);
* the port-register trim works to 12 ps (was 20 ps);
* the ECO stage's macro clock swap follows each failing path's own
  capturing clock pin (``endpoint_clock_pin``), a regfile's ``rclk`` or
  ``wclk`` too, and keeps a swap only where setup stays as it was and hold
  gets no worse.

It ran from an empty build folder (``/var/cache/rsq-build-t2``) at the
pinned thread counts, 06:17 to 08:33, and its whole run (``make
signoff-run-slice``, 08:50 to 09:09, on the trial's layout copied into the
main build) ended::

   SIGNOFF FAIL rsq_slice (not signed off): 25 passed; failed: electrical; open: slack, clocks
   figures: ... setup_slack_ns=0.007935 hold_slack_ns=-0.00231 ... cell_area_um2=6347.9 ... power_mw=83.128
   fail hold/func/FF: -0.00231 ns, u_flow_update/push_row[250]$_DFF_P_/QN to u_pointer_fifo/g_bank[31].g_row[0].entry[2]$_DFF_P_/D; 3 of 17814 endpoints miss
   fail port_skew/func/SS/clk: 0.050061 ns (at most 0.04715), u_arrival/update_first[4]$_DFF_P_/CLK at 0.329, mean 0.3791; 2 of 2663 port registers over
   fail slew/func/SS: 18 pins over; worst _3045_/A1 0.3314 ns (at most 0.32)

What the margin gave: the view's ``eg_ready`` hold arc (rise, pin slew 0)
fell from 173.7 to 140.9 ps at FF and from 264.6 to 203.0 ps at SS, while
its setup arc rose from -10.0 to +3.2 ps at FF and from 15.5 to 35.1 ps at
SS: part of the hold delay went on the input's shared segment. Against the
top's window that is a gain of about 33 ps at FF for 20 ps at SS.

What it lost: the trim's 12 ps window put 1,338 buffers in front of port
registers (710 at 20 ps), and ``u_arrival/update_first[4]`` still came
50.06 ps early after routing, against 47.20 ps in closure build 8. The
twelve ``update_first`` registers sit behind ``u_arrival/u_update_gate``,
whose clock the builder takes from ``clkbuf_leaf_83_clk`` ahead of the
tree's delay chain (``delaybuf_56_clk`` to ``delaybuf_60_clk``); the
placement estimate puts them within the window and the routed clock 45 to
50 ps early, in both builds, so a tighter window does not reach them. The
slew miss is new: ``place4921``, a BUFx5 that the ECO stage had already
swapped to SLVT, drives 87 loads, the write-data selects of
``u_payload0.u_macro``, at up to 331 ps; closure build 8's placement of
the same net passed. The ECO stage's macro clock swap now served
``u_payload2`` and ``u_payload3`` (7 swaps, hold misses in its own timing
from 101 to 79).

The trial misses by more than the slice that it would replace, on slew and
port skew, so the slice flow went back to closure build 8's (commit
71568b9), and the trial's changes stayed on branch ``slice-margin``. Its
build and whole run were kept outside the repository and were lost with the
machine. Closure build 10 takes up the trial's ``eg_ready`` margin and its
macro clock swap, without the 12 ps trim.

Top trial tree stage
--------------------

Before the top was laid out, the tree stage with the changes above ran on
its own (``build/top_t1``, scratch, on an earlier set of slice views, not
the final ones of closure build 8), to judge them ahead of global route. Its log read:

* latency before the early-leaf step: 744.2 ps min, 863 ps mean and
  1,042.7 ps max at SS (closure build 8's tree: 441.6 ps min);
* one split copy fed from a matched buffer, 14 repeaters on split inputs
  and 9 on slice clock feeds;
* the early-leaf rounds ended at round 16 with no early leaf, after 2,606
  delay buffers;
* the slices after alignment between 886 and 906 ps against a mean of
  897 ps at SS;
* the late-gate step moved 4 gated trees of plane 3, from 42.9 to 48.6 ps
  late to 9.9 to 18.7 ps.

Its global route repaired setup to -7.2 ps (``u_slice0/eg_ready``). The
resizer's hold repair there took 1,790 endpoints and 880 buffers and
stopped at -42.7 ps (``u_slice7/eg_ready``, RSZ-0064). The hold finish on
the input ports held back all 1,128 loads that it found, since none had
the setup slack at SS for a buffer (setup guard 5 ps plus 22 ps of buffer
delay), and inserted nothing. Two earlier versions of the finish failed in
that trial: the first crashed on a path end that the timer had freed, and
the second put the buffer at the endpoint, where every load was held back
too.

Top layout
----------

The top was then laid out from its tree stage on closure build 8's slice,
with the flow of commit faa6470: tree, global route, detailed route,
window step, final and GDS, then its whole run (``make signoff-run-top
SIGNOFF_TOP_JOBS=11``, ``--record``) and the final picture (``make
top-image-final``, ``runs/rsq_top_final.png``). The machine that held the
build folder was replaced before the run's report, the flow logs and the
own checks' outputs were read, and all of them were lost. What survives is
what the run recorded in ``runs/signoff.csv`` and the picture:

* setup slack -1.0 ps (-0.998 ps; closure build 8: -50.2 ps);
* hold slack -31.5 ps (closure build 8: -41.8 ps);
* cell area 11,222.4 um2, wire length 1,375,360 um, power 703.7 mW.

The file keeps the worst slack over every mode and corner, not the item,
corner or endpoint, and not the verdict. Which checks failed, the port
skew and slew figures, and flat timing and the clock measurement of this
layout are therefore not known. The flow at commit faa6470 has not been
laid out again; closure build 10 (:doc:`closure-build-10`) lays out both
levels from an empty build folder with the changes that followed.
