Tenth build: both levels from an empty build, with the slice's eg_ready hold margin
===================================================================================

The machine that held closure build 9 was replaced, and its build folder
went with it. This build lays both levels out again from an empty build
folder (``make signoff``), with the RTL of commit bccdf42 and these changes
against closure build 9:

* the slice's flow constraints repair hold from ``eg_ready`` 40 ps beyond
  the sign-off constraint (``sdc/rsq_slice/flow.sdc``), the margin of the
  slice trial of :doc:`closure-build-9`, without its 12 ps trim window;
* the slice's ECO stage swaps a macro's clock buffers by the path's own
  capturing pin, a regfile's ``rclk`` or ``wclk`` too
  (``flow/common/eco_swap.tcl``), as in that trial;
* the top's placement stage takes the slice views that it reads as inputs
  (``flow/rsq_top/rules.mk``);
* ``make signoff`` runs the two branches of its job graph as two makes side
  by side. Under ``-j2`` the jobserver reached the flow's own make, and on
  the empty build the slice's fill step started beside its detailed route
  and failed on the missing database, as did the top's floorplan beside its
  netlist step. The first start of this build stopped there, after the
  slice's global route, and was started again from its stamps.

The top's flow is that of closure build 9 (commits 6b3b2b8 and faa6470).
Stage commands and thread counts are those of the README, so each stage is
comparable with closure build 8's.

Slice
-----

The slice ran from synthesis to GDS from 01:19 to 04:01 (``make
signoff``), the detailed route from 02:11 after the restart. Placement and
the tree stage came out as in closure build 8: the margin acts only on
hold, which neither repairs, and the port-register trim read the same
rounds and put in the same 710 buffers::

   clock_trim: before: mean 394.6 ps, farthest port register -73.9 ps at u_input_fifo/g_entry[1].entry_header[1]$_DFF_P_/CLK, 874 outside 20 ps
   clock_trim: round 4: mean 396.8 ps, farthest port register +25.6 ps at u_input_fifo/g_entry[2].entry_beat1[133]$_DFF_P_/CLK, 264 outside 20 ps
   clock_trim: 710 port register buffers

The global route ended without overflow (M2 28.2%, M3 36.1%, M4 18.3%);
its design repair inserted 78 buffers on 50 slew misses and its hold repair
189 hold buffers on 453 endpoints. The router met 18,548, 3,290, 2,668,
220, 1 and 1 violations and ended at 0. The ECO stage made 3 slew swaps,
213 hold swaps and 8 macro clock buffer swaps, among them ``clkbuf_sram_2``
of ``u_flow_state1.u_macro/rclk``, the regfile read clock that the search
by pin name had missed in closure build 8. In its own timing 163 pins stayed
over the flow's 260 ps slew limit, the worst at 318.7 ps. Stage times
(``scripts/stage_times build/rsq_slice/logs/asap7/rsq_slice/base``)::

   step                  wall     peak GB
   3_3_place_gp          3.3m     1.2
   4_1_cts               4.4m     1.2
   5_1_grt              10.4m     1.9
   5_2_route           106.5m    20.9
   6_report              2.4m     1.9

The margin did what the trial showed. The routed slice's view
(``build/rsq_slice/views``, rise, first slew point) reads:

.. list-table::
   :header-rows: 1

   * - ``eg_ready`` arc
     - closure build 8
     - this build
   * - hold at FF
     - 173.7 ps
     - 136.6 ps
   * - hold at SS
     - 264.6 ps
     - 197.5 ps
   * - setup at FF
     - -10.0 ps
     - -0.5 ps
   * - setup at SS
     - 15.5 ps
     - 30.0 ps

So the top gets 37.1 ps of hold at FF for 14.5 ps of setup at SS.

Its whole run (``make signoff-run-slice``, ``--record``) first ended
SIGNOFF FAIL only because signoff/pending still held the port skew rows of
closure build 8, under which nothing failed any more. With those rows
taken out, the second whole run ended::

   SIGNOFF OPEN rsq_slice: 27 passed; open: slack

* setup +3.6 ps at SS (``in_valid`` into a clone of the input FIFO's
  clock gate enable);
* hold -0.13 ps at FF on 1 of 17,814 endpoints, in func, shift, capture
  and mbist: the scan hop ``u_regs/data[25]`` to ``u_regs/data[12]/SI``,
  QN straight to SI between the register block's leaves
  ``clkbuf_leaf_58_clk_regs`` and ``clkbuf_leaf_59_clk_regs``, 36.9 ps
  apart at FF; the hop has no cell for the ECO stage's hold swaps to slow;
* port skew 46.46 ps at SS against 47.15 ps (``u_arrival/update_first[4]``
  at 333.0 ps against a mean of 379.5 ps): passes;
* slew passes, worst 317.3 ps at ``_3045_/A1`` against 320 ps;
* 41,813 placed cells, 6,281.7 um2 of cell area, 55.5% utilization,
  power 82.8 mW at SS on the workload, IR drop 0.69%, DRC and LVS pass;
  mutants 96.7% of 30 and 85% of 20, coverage 100% of lines and 98.4% of
  branches.

Top
---

The top was placed on the slice's views of its global route (``make
top-place``) beside the slice's detailed route. Detailed placement read
setup -397.8 ps at ``scan_out[18]`` with ideal clocks, 47,919 cells and
69.1% utilization. The tree stage gave the figures of the trial tree stage
of :doc:`closure-build-9`: 744.2, 863.4 and 1,042.7 ps of latency before
the early-leaf step, which ended at round 16 after 2,606 delay buffers,
9 repeaters on the slices' clock feeds, the slices after alignment between
886.1 and 905.5 ps against a mean of 897.2 ps at SS, 29 delay buffers at
the slices' clock pins, and the late-gate step on the gated trees of
plane 3. The global route finished.

The machine that held the build folder was then replaced. The slice's
layout, its whole run's report, the top's databases and every log were
lost; the figures above were read from the logs and the report before
that. ``runs/signoff.csv``, which a sign-off run with ``--record``
writes, held top figures other than closure build 9's when the next
session began (setup -12.7 ps, hold -24.9 ps, 11,222.5 um2 of cell area,
703.8 mW); no report, log or record of the run that wrote them survived,
so the run, its items and its verdict are not known, and they stand
nowhere else. Closure build 11 (:doc:`closure-build-11`) lays both levels
out again.
