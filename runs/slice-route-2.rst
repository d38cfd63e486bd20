Slice to GDS and its first whole sign-off
=========================================

The slice was synthesized again from the current RTL and taken through every
stage to GDS with ``make gds BLOCK=rsq_slice THREADS=8``, with the settings of
:doc:`slice-route-1` (hold margin 5 ps, tree on M5 with BUFx12, BUFx8 and
BUFx4). ``signoff run signoff/rsq_slice.toml --record`` then ran every check on
that GDS in 13 min 23 s on six cores.

Flow
----

Synthesis gave 35,681 cells, and placement and the clock tree came out as in
the first pass. Hold repair after the tree found 2,364 endpoints and added
4,794 buffers, and global route added 99 more with no overflow. This time
detailed routing ran to the end::

   [INFO DRT-0199]   Number of violations = 15788.
   [INFO DRT-0199]   Number of violations = 2233.
   [INFO DRT-0199]   Number of violations = 1650.
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   Took 7453 seconds: detailed_route ...

The last ten markers (M2 and M3 spacing) took the router's stubborn-tile pass,
which alone ran about 20 minutes. The whole flow took 2 h 23 min.

.. image:: rsq_slice_final.png
   :width: 45%

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (without fill and taps)
     - 42,573
   * - cell area, macros apart
     - 6,284.8 um2
   * - utilization
     - 55.4% of 130.032 x 194.940 um
   * - setup slack at SS, all modes
     - +13.0 ps
   * - hold slack at SS / FF
     - -23.8 ps / -15.6 ps
   * - register clock latency at SS (mean)
     - 352.7 ps, skew 131.4 ps
   * - port-register skew at SS
     - 48.2 ps (limit 47.15 ps)
   * - clock-pin slew at TT
     - 47.3 ps
   * - power at SS on the workload
     - 81.5 mW, of which 66.4 mW in the macros
   * - static IR drop
     - 3.07% on VDD, 2.01% on VSS (limit 0.8%)
   * - router markers, DRC violations
     - 0, 0
   * - mutants caught
     - 96.7% of 30, 80% of 20

Every check passed except four. The misses are listed in signoff/pending:

* slack: 22 hold endpoints at SS and 92 at FF miss by up to 23.8 ps, the worst
  from ``scan_in[1]`` to an input FIFO flop. The flow repaired hold with the
  placement estimate, and the extracted wires are shorter.
* electrical: 49 pins at SS exceed the 320 ps slew limit, the worst the ICG test
  enables of the pointer FIFO (341.8 ps), and 31 at FF.
* clocks: one input FIFO register of 2,657 on port paths is 48.2 ps earlier
  than the mean, 1 ps over the limit.
* ir: the drop is almost four times the limit. The worst point is at
  ``u_flow_state0``, whose M4 supply pins reach the grid only through the core
  M5 straps at a 5.4 um pitch. The power figure counts the macros at the
  specification's 3.0 and 1.2 mW each and is an estimate.

The crossing check also failed, on a configuration fault rather than on the
design: the slice listed the ``rst_n`` crossing twice, once for the functional
and once for the test modes. The second entry is removed, and
``signoff run --only crossings`` then passed.

The DRC deck ran on 56 of the die's 280 windows, and 21,028 markers in 15
rules that stock blocks also break were not judged. The SRAMs have no layout
and are read as their LEF pins in DRC and LVS. The power and IR-drop figures
rest on the typical-only SRAM views and are estimates.

What is next
------------

Hold, slew and the port skew are for an ECO on the routed database. The IR
drop needs a denser grid over the macros, which means another pass from the
floorplan.
