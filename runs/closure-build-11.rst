Eleventh build: both levels from an empty build, the flow of closure build 10
=============================================================================

The machine that held closure build 10 was replaced, and its build folder
went with it. This build lays both levels out again from an empty build
folder (``make signoff``, started 15:19) with the RTL of commit bccdf42
and the flow of closure build 10 (commit a3a5c52): no stage input differs.
Stage commands and thread counts are those of the README.

Trial: a leaf clock swap in the slice's ECO stage, not taken
-------------------------------------------------------------

Closure build 10's slice missed hold by 0.13 ps at FF on one scan hop
(``u_regs/data[25]`` QN straight to ``u_regs/data[12]/SI``), which has no
cell for the ECO stage's hold swaps to slow. While the slice routed, a
step for ``flow/common/eco_swap.tcl`` was tried on a copy of this build's
slice at global route (placement parasitics, scratch folder, not a
stage): for each register endpoint still within the hold margin, the leaf
buffer that clocks the capturing register goes from LVT to SLVT, kept only
where setup and hold misses get no worse in the session's own timing, every
register on the leaf stays within 40 ps of the mean clock arrival, and the
endpoint gains 1 ps. Three findings stopped it:

* the existing steps look instances up in the database by the timer's
  names, and the database escapes the brackets of array instances, so an
  instance in an array is not found and is passed over without a word: the
  trial's first version skipped every register in an array
  (``u_input_fifo/g_entry[3].entry_beat0[35]``) until it mapped the
  timer's objects instead; the hold swaps pass over any cell so named;
* ``u_regs/data[*]`` are registers on port paths, so the hop's capturing
  leaf is one that sign-off's port skew measures;
* the session's own timing after a clock buffer swap disagrees with a
  fresh session on the written database. Three leaf buffers swapped by
  ``replace_cell`` read 267 hold misses and -21.7 ps at FF in the session,
  also after ``sta::delays_invalid`` and ``sta::arrivals_invalid``, and 263
  misses and -11.2 ps once the database was written and read again; the
  whole trial step read 110 misses in its guard, 203 in its closing
  report and 241 in a fresh session.

A guard that reads the first figure cannot keep a swap safely, so the step
was not taken into the flow, and the hop stays open. The macro clock swap
that closure build 10 took in (``clock_swap`` of the same kind of guard)
rests on the same in-session timing; sign-off judged its result in closure
build 10 without a hold miss at a macro pin.

Slice
-----

The slice's stages ran as in closure build 10, to the same figures where
both were read: the router met 18,548, 3,290 and 2,668 violations in its
first three passes, as there. This machine is slower: the detailed route's
first three passes took from 16:05 to about 19:55 at the same 10 threads,
against 106.5 minutes for the whole detailed route in closure build 10.
Beside it ran the top's synthesis, floorplan and placement, and for about
50 minutes the trial's scratch sessions on 4 threads; how much of the
difference each accounts for was not measured.

``make signoff`` was stopped after the slice's detailed route had started,
so that the slice's whole run would not share the machine with the top's
tree and route: the slice's GDS, its views and its whole run
(``make signoff-run-slice SIGNOFF_SLICE_JOBS=10``) run one after the other,
and the top's route only after them.

Top placement
-------------

The top was placed on the slice's global-route views (``make top-place``)
beside the slice's detailed route, to the figures of closure build 10:
setup -397.8 ps at SS with ideal clocks (TNS -6,046.7 ps), 69.1%
utilization, in 50.2 minutes of flow steps (``scripts/stage_times``; the
power grid 14.8 and detailed placement 18.2 of them). ``make top-image``
drew ``runs/rsq_top_place.png`` from it: the spine's cells lie densest at
its west end, where the plane columns are, and thin out towards its east
end. The top's tree, route
and ECO stage wait for the slice's final views.

Slice stages after the route
----------------------------

The router went on as in closure build 10: 220, 1 and 1 violations, and 0
at its end; the tree stage's trim put in the same 710 port-register
buffers, and the global route's hold repair found the same 453 endpoints.
The ECO stage (``5_4_eco.log``) made the same swaps: 3 slew swaps, 213 hold
swaps, none reverted, and 8 macro clock buffer swaps (``clkbuf_sram_2`` of
``u_flow_state1.u_macro/rclk`` among them), 224 in all, with 163 pins still
over the flow's 260 ps slew limit in its own timing, the worst at
318.7 ps. Its own timing read hold -10.5 ps at FF on 23 endpoints after
the swaps, where closure build 10's whole run on the same swaps found one
endpoint at -0.13 ps: the ECO session's figures are not sign-off's.
Stage times on this machine (``scripts/stage_times``)::

   step                  wall     peak GB
   3_3_place_gp          5.0m     1.2
   4_1_cts               7.6m     1.2
   5_1_grt              21.7m     1.9
   5_2_route           323.6m    21.6
   6_report              5.8m     1.9
   total               374.3m

The slice's GDS was written at 21:41. Its views followed one corner a
session, and its whole run (``make signoff-run-slice
SIGNOFF_SLICE_JOBS=10``, ``--record``) ran beside them from 21:54 to
about 22:16 and ended::

   SIGNOFF OPEN rsq_slice (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail hold/mbist/FF: -0.000126 ns (at least 0), u_regs/data[25]$_DFFE_PP_/QN to u_regs/data[12]$_DFFE_PP_/SI; 1 of 17514 endpoints miss
   port_skew/func/SS/clk: 0.046465 ns (at most 0.04715), u_arrival/update_first[4]$_DFF_P_/CLK at 0.333, mean 0.3795; 0 of 2663 port registers over
   slew/func/SS: 0 pins over; worst _3045_/A1 0.3173 ns (at most 0.32)
   drop/VDD: 0.69111 % (at most 0.8); drop/VSS: 0.52381 %

Every figure is closure build 10's: setup +3.6 ps at SS, hold -0.13 ps at
FF on the one scan hop in func, shift, capture and mbist (74 of 78 slack
items pass), 6,281.7 um2 of cell area, 82.8 mW, clock-pin slew 31.3 ps at
TT, DRC on 52 of 260 windows and LVS pass, mutants and coverage pass. The
slice therefore passes its clocks and electrical checks and misses its
slack by 0.13 ps on one hop, which has no mend in this flow.

The top's tree, route and ECO stage were not started in this session: on
this machine they would have run past its end, and the top's whole run
with them.


After the run, the comment above the ``eg_ready`` minimum input delay in
``sdc/rsq_slice/flow.sdc`` was rewritten to give only the constraint's
reason. The constraint is unchanged, but the slice's stages hash their
inputs' content, so ``make`` at the head lays the slice out again before it
reuses anything of this build.
