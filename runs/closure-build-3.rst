Third build with the closure fixes
==================================

This build took the routed slice of :doc:`closure-build-2` through a new
ECO stage, its final stages, views and whole sign-off run, all by make, and
built the top again from synthesis, first on the slice's views from global
route and then on the routed slice's views. Thread counts were the pinned
ones (slice 8 and 10, top 8 and 12). The slice's placement stamp is older
than the last change to the flow's design check (``flow/common/check_design.tcl``,
a check that reads the database and writes nothing), so its later stages
were run with ``make -o route``, and the top's with ``make -o top-flow-views``.

Slice ECO: the rerouting ECO
----------------------------

In :doc:`closure-build-2` the slice's ECO stage held 572,900 violations
after 30% of its router's first iteration. A trial of the same stage
(``build/eco_trial``, 5 threads) cleared the guides of the 40,722 nets that
the ECO had not touched before the router ran, so that only the 297 touched
nets kept guides. Track assignment then took only those nets' guides (1,322
vertical and 928 horizontal wires, against 179,606 and 132,315), yet the
first iteration came out the same::

   Completing 30% with 572948 violations.
   Completing 100% with 1472073 violations.
   Error: checkConnectivity break, net reserve_only       (917 such nets)

The nets without connection include nets that the ECO never touched, such
as ``reserve_only`` between ``u_slot_alloc/_2538_`` and
``u_arrival/_4897_``, whose wires the log lists in full, via for via, from
pin to pin. So the router breaks the unchanged routing of the slice when it
runs in a session of its own on the routed database, whatever the guides.
A second trial ran the router on the unchanged routed slice (fill removed,
no edit, the route stage's arguments); see `Router on the unchanged
slice`_.

Slice ECO: threshold-voltage swaps
----------------------------------

The slice's ECO stage now swaps cells between their LVT and SLVT twins and
touches no wire (``flow/common/eco_swap.tcl``). In the kit's abstracts the
twins differ only in the implant layers, so every pin and blockage stays.
The stage swaps the driver of each pin over the constraints' slew limit to
SLVT, and each combinational cell on a path short of the hold margin to LVT
where the setup slack through it stays over 20 ps::

   eco before: fast min worst -18.1 ps, 108 endpoints
   eco before: slew misses 62, capacitance misses 0
   eco_swap: slew at u_egress/_3934_/A, driver u_egress/eg_valid$_SDFFE_PN0P_ to SDFHx1_ASAP7_75t_SL
   eco_swap: 2 slew swaps, 60 pins still over the limit
   eco_swap: slew still over the limit at u_pointer_fifo/head[1]$_SDFFE_PN0P_/SI, 304.3404 ps against 260.0000 ps
   eco_swap: 74 hold swaps, 0 reverted for setup
   eco repaired: fast min worst -18.1 ps, 108 endpoints

The flow's slew limit is 260 ps, against sign-off's 320 ps; the scan input
that sign-off found at 341.8 ps is at 304.3 ps after the swap of its driver.
The hold figures are the flow's, with its 10 ps hold uncertainty: the 108
endpoints short of the 5 ps margin are input FIFO registers behind
``in_data``, whose paths hold only LVT buffers, so no swap reaches them.
The swaps did not change the worst hold figure.

The first run of the stage wrote the session's database, and the whole
run's layout check then found two M2 shapes of the database missing from
the GDS (``gds/wires`` at 80.934, 56.817 and 87.774, 91.845 um). The
session had run extract_parasitics, which drops the router's patches from
the database. The stage now writes its swaps onto a fresh copy of the
routed database (76 swaps), and the final stages, views and whole run were
run again.
