First complete sign-off of both levels
======================================

``make -k -j3 signoff THREADS=8 SIM_THREADS=2`` ran from 16:38 to 19:54
on the content of commit 305829f, whose crossing entries were committed
while the slice's run went on and before the top's began (the top's run
took 2 h 55 min, most of it in the DRC's 627 windows). Every flow stage of both levels was up to date, so the
build step only checked its stamps, and the run went on to the whole
``signoff run`` of the slice and then of the top, with the project's own
checks beside them. The layouts are those of :doc:`slice-route-3` and
:doc:`rsq_top_route-4`: the top's detailed route still stops after the
router's second iteration. This is the first whole run of the top that
reached its end.

A first start at ``THREADS=9`` reran the top's synthesis, because the
stage stamps hash the flow command and the command named the thread count.
The run was stopped in the floorplan stage, before it wrote a database.
The new netlist had the same checksum as the two earlier ones of the same
RTL (``662d65d4``), so the synthesis stage was stamped by rerunning it at
eight threads, and the floorplan stamp was written back for the unchanged
``2_floorplan.odb``. The top's stages now pin their own thread count
(``TOP_THREADS``), as the slice's already did.

Top constraints before the run
------------------------------

The crossings of the earlier top run without an entry now have one each in
``signoff/rsq_top.toml``: the slices' ``rst_n`` pins (the slice's own
crossings check judges its reset synchronizer), ``axi_aresetn`` in capture,
the TAP's run level and select toggle and the BIST acknowledge (two-stage
synchronizers, the acknowledge one cleared by the TAP state register), the
select and status words (qualified by those toggles), and ``scan_in``
outside shift (``scripts/scan_in_paths``). ``signoff run --only crossings``
and ``--only structure`` (``build/so_cross``, ``build/so_struct``) passed
alone on the same layout, and both pending rows were removed.

Slice
-----

``SIGNOFF OPEN rsq_slice``: 24 checks passed, 4 open, the same four as in
:doc:`slice-route-3`, with the same figures::

   OPEN  electrical   24 of 25 items passed, 476 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[12], scan_out[14], scan_out[15], scan_out[4], scan_out[5]
   OPEN  slack        74 of 78 items passed, 484 s
           fail hold/func/FF: -0.001759 ns (at least 0), in_data[253] to u_input_fifo/g_entry[3].entry_beat0[253]$_DFF_P_/D; 5 of 17723 endpoints miss
   OPEN  ir           0 of 2 items passed, 1302 s
           fail drop/VDD: 1.2259 % (at most 0.8), 7.72 mV at u_flow_state1.u_macro (73.196, 15.192)
   OPEN  clocks       11 of 20 items passed, 1369 s
           fail port_skew/func/SS/clk: 0.057202 ns (at most 0.04715), u_input_fifo/g_entry[2].entry_beat0[253]$_DFF_P_/CLK at 0.2968, mean 0.3541; 8 of 2657 port registers over

DRC, LVS, routing, equivalence, gate-level simulation, crossings, power and
the rest pass. The run wrote its 15 figures to ``runs/signoff.csv``, the
same values as before.

Top
---

``SIGNOFF FAIL rsq_top``: 19 checks passed; sdc, exceptions and record
failed; routing, ir, drc, lvs, slack, clocks, electrical and levels are
open. The record failed only on its pending row (``nothing fails under the
pending row rsq_top:record``), since the run wrote the top's 16 figures to
``runs/signoff.csv`` for the first time, and that row is gone. levels is open
because the slice's own run is OPEN::

   OPEN  drc          3 of 16 items passed, 10452 s
           fail rule/M4.AUX.3: 78 of 'M4 may not bend' at (77.34, 252.98) in rsq_top, ...; stock blocks have none
           note: the deck ran on 627 of the die's 3132 windows; --seed draws others
           note: 392336 markers lie in 18 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL rsq_top (not signed off): 19 passed; failed: sdc, exceptions, record; open: routing, ir, drc, lvs, slack, clocks, electrical, levels

The checks that pass include bench, coverage and mutants, gatesim (24 of
24), equiv and rtl, crossings (17 of 17, with the new entries), structure,
grid, power, parasitics, corners, macros and constrained. The open ones:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as far as it is known
   * - slack
     - 43 of 84 items; func setup -174.7 ps at SS (406 endpoints), hold
       -115.3 ps at SS (1,759) and -78.3 ps at FF (3,285); shift hold
       -231.3 ps at SS
     - see the timing analysis below
   * - electrical
     - slew over 320 ps on 506 pins at SS (worst 384.3 ps), 111 at TT, 94 at
       FF, in every mode
     - lane taps (235 pins), plane FIFOs (218), plane middles (17); no slew
       repair after the route
   * - clocks
     - clock-pin slew 87.6 ps at TT on 26 of 14,770 pins (limit 60); port
       skew in capture 208.9 ps at SS on 87 of 1,218 port registers (the
       AXI registers, ``core_wdata``, 1.016 ns against a mean of 0.807 ns)
     - in capture the AXI domain runs on clk through the test clock mux,
       whose clk leg was balanced to the late divided leg
   * - sdc
     - TAP ports ``tms``, ``tdi`` and ``tdo``: budgets of [-0.177, 7.823] ns
       against the mean clock arrival, where [0, 8] is asked
     - the TAP delays were set on ``-clock tck`` without the mean-arrival
       reference that the other ports use; fixed in ``sdc/rsq_top/ports.tcl``
   * - exceptions
     - 2 of 27 exceptions match no path: the AXI-to-TCK ``set_max_delay``
       and hold false path of ``sdc/rsq_top/axi_tck.tcl``
     - no path runs from the AXI domain into TCK; both removed
   * - routing
     - 492 shorts in the trace; the router's rule check did not end
       (``openroad exited with -9``)
     - the unfinished detailed route; the rule check was killed by the
       kernel when memory ran out (see below)
   * - lvs
     - 273 shorts
     - the unfinished detailed route
   * - ir
     - 7.26% on VSS (45.7 mV at a lane tap cell, 396.5, 207.9 um) and 6.39%
       on VDD (40.3 mV at ``u_slice7``) against 1.6%
     - see the drop analysis below
   * - drc
     - 276 markers in 13 rules that stock blocks do not break (M4.AUX.3
       78, M4.S.2 62, M4.S.1 58, V4.S.1-2-3 56, 22 in nine rules on M3 to
       M7 and V3 to V6), in the 627 of 3,132 windows that the deck ran on
     - most lie in the spine's west part (x 47 to 100 um, y 227 to 306
       um), where the unfinished detailed route left its violations

Constraint fixes after the run
------------------------------

- The TAP ports' delays are now set against the mean TCK arrival at the
  registers, as every other port's is against clk (``sdc/rsq_top/ports.tcl``).
- The AXI-to-TCK ``set_max_delay`` and hold false path are gone: in the modes
  where the AXI domain has its divided clock, only a TAP register reaches the
  AXI registers' scan inputs, and nothing runs the other way
  (``sdc/rsq_top/axi_tck.tcl``).
- ``rst_n`` and ``axi_aresetn`` now take their input delay at the clock
  source, not at the mean register arrival. Their one-period bound ignores
  the capture clock's latency, so it had left the wire only 86 ps.

``signoff run --only sdc,exceptions,slack --out build/so_sdc2`` on the same
layout: sdc passed 48 of 48 items and exceptions 3 of 3; slack went from 43 to 46 of 84 items passing, since the recovery misses on rst_n are gone and func setup at SS misses on 402 endpoints instead of 406 (worst unchanged at -174.7 ps).

Memory
------

At 18:25 the kernel ended the routing check's tile process (11.3 GB) when
memory ran out: the run shared the machine's 47 GB with the own checks'
flat timing (four sessions of up to 5.7 GB, the fault run beside the main
one under ``make -j3``) and two analysis sessions. The check reports this as
an error, not a figure. ``signoff run --only routing`` was run again alone
afterwards (``build/so_routing``): 4 of 33 items passed in 4,776 s; the router's rule check finds 5,325 markers (end-of-line keep-out 2,785, metal spacing 1,106, end-of-line spacing 642, shorts 549, cut spacing 224, cut shorts 19), in line with the 6,081 violations that the stopped detailed route left, and the trace 492 shorts.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_floorplan``, slice
     - passed: 130.032 x 194.940 um, 55.9% utilization, 12.1% SLVT, chains
       495 to 496
   * - ``scripts/sim_reset_x``, both levels
     - passed
   * - ``scripts/sim_mbist``, slice
     - passed, 3 runs, both injected faults found with their macro and
       address
   * - ``scripts/sim_mbist_top``
     - passed, 3 runs (2,480 s): two-state on 80 macros, the injected fault
       in slice 5 macro 8 at address 100, four-state on 3 macros
   * - ``scripts/sim_scan_shift``
     - passed: slice 16 chains, 1,072 shifts; top 136 chains, 3,700 shifts
       (simulation 5,326 s)
   * - ``scripts/mbist_power``
     - passed, MBIST against traffic 0.847 (TT, estimates)
   * - ``scripts/flat_timing``
     - failed, 18 of the mode and corner sessions: setup -397.7 ps at SS in
       func (``u_csr_master/csr_wdata[29]`` to ``u_slice0/u_regs/data[29]``),
       hold -231.3 ps at SS in shift
   * - ``scripts/clock_measure``
     - slice failed: port registers 57.2 ps from the mean at SS (limit
       47.2), 6 SRAM clock pins over 60 ps at TT (84.7 ps); top: failed, run alone
       by ``make clock-measure`` after the fix below: clock-pin slew 87.6 ps
       at TT at a lane tap register and up to 65.7 ps on 25 of 58 TCK pins
       (limit 60); port registers within 28.7 ps of the mean at SS; the AXI
       registers 1,018.0 ps against the core's 805.3 ps at SS
   * - ``scripts/slvt_share``
     - passed: slice 12.1%, top 11.9%, top with its slices 12.1%
   * - ``scripts/channel_widths``
     - passed: bands and gaps 11.664 um, edges 11.880 um, slice 1.499 high
       for 1 wide at 55.9%
   * - ``scripts/scan_in_paths``
     - passed: 152 scan_in ports reach only scan data pins
   * - ``make sim-faults``, ``make checks-faults``
     - every planted fault caught by every script

The flat setup figure is worse than the top's own -174.7 ps because the
slice's view reads the 1.87 ns slew at its ``csr_wdata`` pin from the edge
of its tables, while the flat session times the slice's own input buffer.
The top clock measurement did not run inside ``make signoff``: its recipe
stopped after the slice's failure. The recipes of ``clock-measure``,
``slvt-share`` and ``own-reset-x`` now run both levels and fail at the end.

Timing analysis
---------------

The misses were grouped from the sign-off reports' endpoint slacks and from
own OpenSTA sessions on ``6_final.odb`` and ``6_final.spef``, one corner a
session (func at SS gave the same 2,238 failing endpoints as sign-off).
The figures are estimates on the first-pass route.

- CSR write data and address to the slices (5 endpoints, -174.7 ps): 78% of
  the path is one unrepeated net, a BUFx5 driving three slices over 436 um,
  with 1.87 ns of slew at ``u_slice0/csr_wdata[29]``. The slice's timing view
  has no ``max_transition`` on its inputs, so neither the flow's repair nor
  sign-off's slew check compares that slew with a limit. 459 slice input
  pins are over 320 ps at SS, up to 2.47 ns. With ``set_max_transition 320``
  on the design, ``repair_design`` in memory cut the worst stage from
  659.5 to 343.5 ps (placement parasitics). The CSR protocol does not hold
  the data for a second cycle, so no multicycle path can be proved today.
- AXI domain late: the AXI registers are 213 ps (SS) and 124 ps (FF) after
  the core's mean clock, from the divider's clock-to-output, the test clock
  mux and the AXI tree. This gives every large AXI hold miss (33 to 45
  endpoints a corner, -115.3 ps at SS) and, through the mux's clk leg
  balanced to the same latency, the shift hold of -231.3 ps on the scan hop
  from the core reset synchronizer into the AXI one. Moved 200 ps earlier in
  an STA what-if, every AXI hold passes at SS.
- Scan SI hold (652 to 2,035 endpoints, up to -90.4 ps): hops between FIFO
  entries behind different clock gates. The stitcher orders by place, not
  by gate branch.
- Plane inputs (about 1,070 endpoints, -78.3 ps at FF): input hold against
  the mean-clock budget, 56 ps of it OCV on the clock path. Hold buffers fit,
  with +4.5 ps of setup left at SS on the worst pin.
- ``rst_n`` (6 endpoints, -61.4 ps): its input delay counts from the mean
  register clock while the ``set_max_delay -ignore_clock_latency`` bound
  drops the capture latency, so 86 ps are left for the wire.
- Lane taps (381 endpoints, -112.6 ps), ``eg*_ready`` into the slices (8,
  -65.0 ps), egress output hold (71, -6.9 ps): long spine paths and the
  slices' early clock pins, with no timing repair at global route.

Drop analysis
-------------

Own ``analyze_power_grid`` runs on a copy of the final database (TT,
0.695 W, feed at the bump points) gave 45.5 and 37.7 mV for the unchanged
grid, against sign-off's 45.7 and 40.3 mV.

- The worst VSS point lies on a rail beside ``u_slice5`` that has no M2 to M5
  via stack for 59.4 um: pdngen pulls an M5 strap back 1.1 um from the slice
  wherever a slice M5 pin lies near it, and the strap then starts just above
  the rail. 87% of the drop is along 27.7 um of that rail. Every rail along
  the slices' pin edges has it.
- The solver joins a hardened block's whole current to one node joined to
  the middle of each supply pin shape, so each slice's 129.5 mA enters its
  M7 strips at their midpoints. Spread along the strips, the worst slice pin
  reads 12.0 mV on VSS instead of 37.9 mV.
- The M8/M9 mesh carries 86% of the channels' 15 to 22 mV.

A slice grid halo 0.1 um smaller than the rows' in y (every rail then gets
its via stacks), and a mesh of 2.0 um straps at a 6.25 um pitch, gave 9.4
and 8.7 mV at the standard cells, and 18.5 mV at the slice terminals under
the solver's model, in the same own runs. Neither was built by the flow or
checked for DRC.

Trial: the AXI clock from an early tap
--------------------------------------

On a copy of the top's ``4_cts.odb`` (not in the flow, placement parasitics,
one corner a session, an estimate), the divider register's clock pin was
moved from its core leaf to the output of ``delaybuf_131_clk``, the 13th of
the 15 delay buffers at the root, which four BUFx12 then carry 282 um to the
divider. The 22 buffers of the test mux's clk leg were replaced by 12, so
that the AXI registers on clk come no earlier than on the divided clock less
10 ps. ``detailed_placement`` moved cells 8.5 um in all.

.. list-table::
   :header-rows: 1

   * - AXI registers against the core mean (ps)
     - SS before
     - SS after
     - FF before
     - FF after
   * - func (divided clock)
     - +242.1
     - +1.0
     - +135.2
     - -11.3
   * - clk leg (shift, capture)
     - +267.4
     - -1.5
     - +159.4
     - +1.1

Hold from clk into the AXI domain went from -130.3 to +88.2 ps at SS and
from -81.8 to +56.7 ps at FF; the shift hop from the core reset synchronizer
from -250.3 to +50.0 ps at SS. Setup from clk into the AXI domain fell from
305.8 to 69.2 ps at SS. The edit makes two groups of new hold misses: the
divider's own scan output (-224.4 ps at SS) and the AXI-to-core hops
(-16.1 ps at FF on 33 endpoints), which 121 BUFx2 on 39 endpoints closed in
the same trial. The routed tree, congestion, DRC and the TT corner were not
checked.

Open
----

Every miss above has its row in ``signoff/pending``. The next pass needs the
top rebuilt: the AXI clock and the test mux leg, a slew limit at the slice
inputs, the grid halo and mesh, scan order by gate branch, hold repair in
more than one pass, timing repair at global route and a full detailed route.
The SDC fixes of this record are in the flow constraints too, so the next
``make signoff`` rebuilds the top from its floorplan.
