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
