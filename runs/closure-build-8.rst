Eighth build: port buffers, the port-register trim, the split's clock wire and the slice's input checks
=========================================================================================================

This build lays both levels out again from an empty build folder (the
machine had been replaced, and ``build/`` held nothing), with the RTL of
commit bccdf42 and these flow changes against closure build 7
(:doc:`closure-build-7`):

* slice: each port buffer is moved beside its pin after global placement
  (``flow/rsq_slice/place_port_buffers.tcl``), and the tree stage's
  port-register trim works to 20 ps in up to six rounds
  (``flow/rsq_slice/post_cts.tcl``);
* slice views: the input setup and hold arcs are timed again with the
  derates in effect, at input slews of 0 and 300 ps, and written as tables
  over the pin's slew (``flow/rsq_slice/abstract.tcl``);
* top: the tree stage's clock split feeds a far copy from the nearest clock
  buffer of its tree, and each split's input net gets BUFx12 repeaters
  towards sinks beyond 80 um (``flow/rsq_top/clock_balance.tcl``), with a
  closing report of every clock net that still reaches a sink beyond 80 um;
* top: design repair aims 25% under the slew limit and 20% under the
  capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN`` in
  ``flow/rsq_top/config.mk``).

The slice's stages ran at the pinned thread counts (8, the detailed route
10). The top's floorplan and placement ran on the slice's global-route
views beside the slice's detailed route; its tree and every later stage ran
on the routed slice's views.

The slice's input checks
------------------------

Flat timing of closure build 7 read eg_ready into the egress clock gate
enables of ``u_slice6`` 25.4 ps short at SS in capture, where the top's own
sign-off, which times the slices by their view, passed. OpenSTA's
``write_timing_model`` sets the design's derating factors aside while it
times the model (``MakeTimingModel::saveSdc`` moves them with the port
delays), and writes each input's setup and hold margin as one scalar, taken
at the input's own slew, which is 0 in the view session since the view SDC
has no driving cells. The top's sign-off derates the view's delay arcs but
not its check arcs, so every path inside the slice behind an input lost its
5% (10% at the SRAMs), and the first stage inside lost the slew that the top
brings to the pin.

The view script now times every input again after writing the model, with
the slice's derates in effect and the clock uncertainty set to 0 (the top
adds its own): for each input, each input edge, setup and hold, and input
slews of 0 and 300 ps, the worst margin over every endpoint of each capture
edge, in the model's own terms (setup: data arrival less capture clock delay
plus the check; hold: capture clock delay less data arrival plus the check).
Each scalar check arc is replaced by a table over the pin's slew holding
those margins, never below the model's own value. On a test design of one
flop without derates the script reproduced the model's values (73.07 and
59.79 ps setup, -51.83 and -36.49 ps hold); with 5% derates the setup
margins rose by 1.1 to 2.6 ps and the hold margins by 1.1 to 2.5 ps, and
``sta`` read the tables and interpolated them by the pin's slew. On the
slice each view session patches 1,369 arcs of 343 inputs and takes about 4
minutes.

Slice
-----

Placement moved 649 port buffers beside their pins, the farthest by
149.9 um; legalization then moved no cell more than 7.9 um. The tree stage's
trim put 710 buffers in front of early port registers and ended when no
port register was more than 20 ps early on the placement estimate (264
stayed up to 25.7 ps late)::

   clock_trim: before: mean 394.6 ps, farthest port register -73.9 ps at u_input_fifo/g_entry[1].entry_header[1]$_DFF_P_/CLK, 874 outside 20 ps
   clock_trim: round 2: mean 396.6 ps, farthest port register +25.8 ps at u_input_fifo/g_entry[2].entry_beat1[133]$_DFF_P_/CLK, 351 outside 20 ps
   clock_trim: round 4: mean 396.8 ps, farthest port register +25.6 ps at u_input_fifo/g_entry[2].entry_beat1[133]$_DFF_P_/CLK, 264 outside 20 ps
   clock_trim: 710 port register buffers

The router met 18,441, 3,369, 2,408, 160, 28, 3 and 3 violations in its
passes and ended at 0. The ECO stage wrote 267 swaps, 7 of them on macro
clock buffers. Stage times (``scripts/stage_times``)::

   step                  wall     peak GB
   3_3_place_gp          2.6m     1.2
   4_1_cts               3.7m     1.2
   5_1_grt               8.8m     1.9
   5_2_route            88.5m    20.9
   6_report              2.6m     1.9

The whole run (``make signoff-run-slice``, 00:25 to 00:48, ``--record``)::

   SIGNOFF FAIL rsq_slice (not signed off): 25 passed; failed: slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=82.787 period_ns=0.943 setup_slack_ns=0.004548 hold_slack_ns=-0.000651 timed_endpoints=72315 ...
   fail hold/func/FF: -0.000651 ns (at least 0), u_age_scan.scan_flow[6]$_SDFFE_PN0P_/QN to u_flow_state1.u_macro/ren_in; 3 of 17814 endpoints miss, by 0.001282 ns in all
   fail hold/mbist/FF: -0.000454 ns (at least 0), u_regs/data[25]$_DFFE_PP_/QN to u_regs/data[12]$_DFFE_PP_/SI; 2 of 17514 endpoints miss, by 0.000631 ns in all
   fail port_skew/func/SS/clk: 0.047203 ns (at most 0.04715), u_arrival/update_first[4]$_DFF_P_/CLK at 0.3326, mean 0.3798; 1 of 2663 port registers over

Slew now passes in every mode: the electrical check failed only on the four
pending rows of closure build 7's slew miss, under which nothing fails any
more, and those rows are gone. Port skew fell from 54.8 to 47.20 ps against
47.15 ps, on one register (``u_arrival/update_first[4]``), which the trim
had left within 20 ps on the placement estimate. Hold is new: 0.65 ps short
at FF on three paths into the read enable of ``u_flow_state1.u_macro``
(func, shift and capture), whose read clock has its own driver
(``clkbuf_sram_2``) from the tree stage, and 0.45 ps short on two scan hops
in ``u_regs`` in mbist, QN straight to SI between leaves up to 37 ps apart.
The ECO stage's hold swaps act on combinational cells, and these paths have
no SLVT cell to slow. Its macro clock swap, which brings an SRAM's clock
earlier, looks for a pin named ``clk`` and logged
``u_flow_state1.u_macro has no clk pin on a net, left as it is``: the
regfiles' clock pins are ``rclk`` and ``wclk``, so the swap never serves a
regfile. That is a weakness of the ECO stage, listed in signoff/pending;
this build does not change it. The mutants check passed both items and
named survivors 12, 94, 104 and 110.

Top: floorplan, placement and tree
----------------------------------

The top's placement ran from 22:32 to 22:58 on the slice's global-route
views. A trial of its tree stage on the slice's global-route views (``build/top_t1``)
stopped on a variable that the flow's procedure scope hid
(``balance_reach``). On the routed slice's views the stage was then started
five times. The first, with repeaters on every clock net that reached a sink
beyond 80 um, put 175 BUFx12 repeaters in the tree and spread the
registers' clock from 842 to 1,645 ps at SS on the placement estimate; it
was stopped, and the repair was limited to the nets of splits whose copy
found no feed nearby. The second finished, with no such split, and its
closing report showed a 270 um clock wire in front of ``wire12197``; its
global route was stopped. The third stopped on a net that the repeater loop
looked up by a name that ``insert_buffer`` had not given it, and a fourth
and fifth ran side by side by mistake and were stopped. The run that stands (01:08 to 01:27, ``make top-cts``) split 12
leaves, put 11 repeaters on the split step's input nets and moved 49 late
leaves::

   [INFO FLW-0988] Clock slew: 12 leaf buffers copied for a slew of at most 50.0 ps at SS
   [INFO FLW-0975] Clock wires: 11 repeaters on clock nets longer than 80.0 um
   [INFO FLW-0990] Clock balance before: 1656 leaves, 14673 registers, latency 441.6 min 865.3 mean 1042.7 max ps
   [INFO FLW-0990] Clock balance round 9: 1656 leaves, 14673 registers, latency 659.6 min 899.2 mean 1042.7 max ps
   [INFO FLW-0992] Clock balance: 2594 delay buffers in front of early leaves
   [INFO FLW-0973] Clock wires: 27 clock nets reach a sink beyond 80.0 um

The longest clock wire the closing report lists runs 145.0 um, against the
270 um that closure build 7 left in front of ``clock_split_109897``. The
second start's report had shown the cause of that wire: the split moves the
original leaf buffer to the centre of its own group, and for one split
that left ``wire12197`` 270 um from its driver, so every split's input net
now gets the repeaters.

The balancing began with leaves 424 ps before the mean, against 53 ps in
the tree of run rsq_top_route-3, and its ten rounds of delay buffers (2,594
in all) left them 240 ps before it. Those early leaves come from the split
step's new feed: a far copy takes the input net of the nearest clock
buffer of its tree, whatever that buffer's level. ``clock_split_1112219``
hangs below the leaf ``clkbuf_leaf_9_clk``, and the plane 0 port registers
behind it are clocked about 300 ps before the register that their budget
counts from. That is the cause of the top's setup and port skew misses
below. The mend, not made in this build, is to take a feed only from a net
whose latency matches the original's input, and to let the early-leaf step
run until no leaf is early.

The global route ended without overflow (M2 28.4%, M3 15.1%, M4 21.1%).
Its design repair, now 25% under the slew limit, found 339 slew and 50
capacitance misses and inserted 829 buffers on 325 nets; its hold repair
stopped short of its margin (RSZ-0064) after 971 buffers. The router met
28,337, 5,264, 3,402, 164 and 12 violations and ended at 0 (54.0 min at 12
threads). The window step wrote 805 swaps and left plane inputs up to
17.3 ps short of hold at FF in its own timing. Stage times::

   step                  wall     peak GB
   2_4_floorplan_pdn     6.4m     5.9
   3_5_place_dp          8.0m     6.9
   4_1_cts              17.9m     2.5
   5_1_grt              29.2m     4.4
   5_2_route            54.0m    21.4
   6_report             13.3m     7.3

Top sign-off
------------

The whole run (``make signoff-run-top SIGNOFF_TOP_JOBS=11``, ``--record``)
started at 03:11. When this record was written (03:55) it had judged these
checks: lock, size, structure, design, placement, bench, coverage,
crossings, equiv, gatesim (24 of 24), rtl, grid, macros, parasitics,
corners, power, mutants and lvs pass; electrical fails and slack is open::

   fail slew/func/SS: 13 pins over; worst u_slice1/in_data[216] 0.3353 ns (at most 0.32), u_slice6/in_data[131] 0.3349 ns (at most 0.32)
   fail setup/func/SS: -0.048915 ns (at least 0), pl0_data[21] to u_distributor/g_plane[0].u_plane/beat_data[21]$_DFF_P_/D; 5 of 32225 endpoints miss
   fail hold/func/SS: -0.013171 ns (at least 0), eg1_ready to u_slice1/eg_ready; 8 of 32212 endpoints miss
   fail hold/func/TT: -0.028812 ns (at least 0), eg1_ready to u_slice1/eg_ready; 270 of 32212 endpoints miss
   fail hold/func/FF: -0.041497 ns (at least 0), eg1_ready to u_slice1/eg_ready; 989 of 32212 endpoints miss
   fail setup/capture/SS: -0.050195 ns (at least 0), pl0_data[21] to u_distributor/g_plane[0].u_plane/beat_data[21]$_DFF_P_/D; 7 of 32239 endpoints miss

The electrical check also failed on the ten pending rows of closure build
7's TT and FF slew misses, under which nothing fails any more; those rows
are gone. Slew at SS fell from 548 pins (worst 451.6 ps) to 13 (worst
335.3 ps), all at slice input pins. Hold on the plane inputs is mended at SS
and TT by the new tree (worst plane input -3.0 ps at SS), and the worst hold
paths are now the slices' ``eg_ready`` inputs, whose hold arcs now carry the
slices' derates. Setup on the plane inputs is 47 ps worse, behind the early
leaves above. The clocks, routing, drc, ir, sdc, constrained, exceptions
and levels checks had not reported; their outcome is for the next record.

Own checks on the final layouts
-------------------------------

* ``make flat-timing`` (03:40 to 03:46) failed 14 of its 20 results: setup
  -39.1 ps at SS in func, mbist and tap and -48.7 ps in capture, on the
  plane inputs; hold -37.7 ps at FF in func, mbist and tap (-33.7 ps in
  shift and capture, -24.4 ps at SS). The egress clock gate enables that
  closure build 7 read 25.4 ps short now read -0.41 ps at worst
  (``u_slice6/u_egress/u_first_gate.u_gate_clone1/ENA``, capture, SS), and
  the top's own sign-off reads hold on ``eg_ready`` 3.8 ps worse than flat
  timing, where it read the slices' inputs better before.
* ``make clock-measure``: the slice's port registers within 47.2 ps but one
  (``u_arrival/update_first[4]``, as sign-off); the top's clk port registers
  up to 207.1 ps from the mean at SS (117.6 ps at FF), 3 of 1,131 over,
  ``u_distributor/g_plane[0].u_plane/beat_data[24]``; the AXI registers
  within 1.7 ps.
* ``make slvt-share``: slice 12.0%, top with its slices 12.2%: passed.
* The slice's own floorplan check, scan shift (16 chains, 1,074 shifts) and
  MBIST simulation (10 macros, both injected faults found) passed on its
  final netlist.

Not run
-------

On closure build 8's final layouts: the chip's scan shift, MBIST, SVF and
STIL simulations, the MBIST power comparison, the channel widths, the scan
input paths, the spread drop check and ``make handoff``. Their figures in
the README are those of closure build 7's final netlists. The mutant
survivors of the slice's run (12, 94, 104 and 110) and of the top's (5, 14,
96 and 98) were not studied in this build; 110 is new and has no better
test yet.

The whole top run ended SIGNOFF FAIL with 24 checks passing; failed:
electrical, levels (the slice's run is not PASS); open: ir (its 'tool:'
rows), slack, clocks (12 of 49 items fail, the port skew rows). Routing,
DRC, sdc, constrained and exceptions pass.
