Slice with a denser grid over its macros
========================================

The first whole sign-off run (:doc:`slice-route-2`) left four checks open.
The static drop and the two flow margins needed a new pass from the
floorplan, so the slice was built again with ``make gds BLOCK=rsq_slice
THREADS=8`` from synthesis, on the same frozen RTL (35,691 cells).

Changes
-------

Static drop. The worst point was ``u_flow_state0``, a regfile 8.36 um wide
whose M4 supply stripes met the core's M5 straps (5.4 um apart) once on VDD.
Over every macro the M5 straps now stand 1.08 um apart and join the core's M6
straps (``flow/rsq_slice/pdn.tcl``). Counted on the new floorplan over
``u_flow_state0``:

.. list-table::
   :header-rows: 1

   * - Shapes over u_flow_state0
     - before
     - after
   * - M5 straps, VDD / VSS
     - 1 / 1
     - 8 / 8
   * - M4-M5 vias, VDD / VSS
     - 18 / 38
     - 144 / 152
   * - M5-M6 vias, VDD / VSS
     - 12 / 12
     - 48 / 48

Hold and slew. The flow constraints (``sdc/rsq_slice/flow.sdc``) now repair
hold from ``scan_in`` 30 ps beyond the sign-off constraint, and slew to 260 ps
against the sign-off limit of 320 ps. Both misses of the first run came from
wires that the placement estimate had put longer or shorter than extraction.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - slice-route-2
     - this run
   * - placement, setup WNS at SS (ideal clocks)
     - not kept
     - +27.6 ps
   * - hold buffers after the tree
     - 4,794
     - 6,265
   * - global route: overflow, setup WNS, worst slew slack
     - 0, n/a, n/a
     - 0, -3.2 ps, -17.5 ps against 260 ps
   * - detailed route, markers by iteration
     - 15,788, 2,233, 1,650, 90, 10, 10, 0
     - 16,422, 2,176, 1,871, 115, 21, 5, 0
   * - detailed route, time on eight threads
     - 2 h 4 min
     - 3 h 45 min

Sign-off
--------

``signoff run -j 12 --record signoff/rsq_slice.toml`` ran every check on the
new GDS in 16 min. Own checks on the same layout: ``scripts/check_floorplan``
passed, ``scripts/slvt_share`` gave 12.1% SLVT, and ``scripts/clock_measure``
failed as below. The reset, scan and MBIST simulations of the final netlist
were not run on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-2
     - this run
   * - static drop VDD / VSS (limit 0.8%)
     - 3.07% / 2.01%
     - 1.23% / 1.24% (7.7 mV at u_flow_state1)
   * - hold, worst (FF)
     - -23.8 ps SS, -15.6 ps FF
     - -1.8 ps FF, 5 endpoints (in_data to input FIFO)
   * - setup, worst
     - +13.0 ps
     - +13.7 ps
   * - pins over the 320 ps slew limit
     - 49 at SS
     - 0
   * - port-register skew at SS (limit 47.15 ps)
     - 48.2 ps, 1 register
     - 57.2 ps, 8 registers
   * - scan_out ports without a buffer
     - 0
     - 5
   * - power on the workload (estimate)
     - 81.5 mW
     - 81.6 mW

Verdict: SIGNOFF FAIL, with ir, slack, clocks and electrical open and the
pending row of the record check to remove (done). The drop fell by 60% and
is still 1.5 times the limit, now at the other regfile of the pair. Hold and
slew are nearly met. The port skew and the unbuffered scan ports are for the
ECO stage, which is not landed. The power and drop figures rest on the
typical-only SRAM views and the specification's macro powers and are
estimates.
