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
no edit, no extraction, the route stage's arguments, 3 threads). It held
1,050 violations after 30% and 40% of its first iteration, against 572,948
in the ECO. The ECO session differs from it in the repairs and in
``extract_parasitics``, which the sign-off command's notes say drops the
router's patches from the database it runs on. The ECO's extraction was
then moved into a session of its own (``flow/common/eco_extract.tcl``), and
a third trial of the rerouting ECO, with the same 149 new, resized or moved
cells and 297 rerouted nets, held 1,257 violations after 30% of its first
iteration::

   Completing 20% with 0 violations.
   Completing 30% with 1257 violations.

It was stopped there, to free its threads, so whether it converges is not
known. The top keeps the rerouting ECO, now with the extraction apart.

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

Slice sign-off
--------------

``make signoff-run-slice`` (``signoff run -j 4 --record``, 34 min beside
the top's placement and tree) ran every check on the slice's new GDS::

   SIGNOFF PASS rsq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ==================  ==================
figure                                     closure-build-2     this build
=========================================  ==================  ==================
setup, worst at SS                         +9.6 ps             +9.6 ps
hold, worst at FF                          +0.06 ps            +0.06 ps
pins over the slew limit (320 ps)          1 (341.8 ps)        0 (worst 304.3 ps)
static drop, worst (limit 0.8%)            0.49% (3.10 mV)     0.49% (3.10 mV)
port registers from the mean, SS           37.3 ps             37.3 ps
clock-pin slew at TT                       26.0 ps             26.0 ps
power on the workload, SS                  81.41 mW            81.40 mW
=========================================  ==================  ==================

The drop and power figures rest on the typical-only SRAM views and are
estimates. The hold figure is the same 0.06 ps: the worst hold paths are
the input FIFO's from ``in_data``, which hold only LVT cells, so that no
swap reaches them, and the 4 to 6 ps that flat timing loses against the
block alone is not covered. The pending row ``rsq_slice:electrical`` was
removed, as the run asked.

With the ECO's extraction moved into a session of its own
(``flow/common/eco_extract.tcl``, see below) the slice's ECO stage was run
again and wrote a ``6_1_fill.odb`` identical byte for byte to the one signed
off, so the slice's later stages are up to date with the committed flow.

The own checks on the same slice: ``scripts/check_floorplan``
(``make own-slice-floorplan``) passed, ``scripts/clock_measure`` passed at
SS, TT and FF, and the scan shift simulation of the final netlist
(``make sim-scan-slice``) passed.

Top on the slice's views from global route
------------------------------------------

The top was built again from synthesis with the pinned 8 threads, first on
the slice's views from global route as the job graph then asked. Its
placement stopped in the flow's design check on ``axi_clk_out``, the
forwarded clock's source port, which has had no output budget since review
finding C3; the check now leaves a port that is a clock's source out of its
two output-delay warnings, by name (commit 4794007), and the planted faults
of ``tests/cases/design_faults`` are still all caught. Stage times at 8
threads:

===========================  ==========  ===========
stage                        wall time   peak memory
===========================  ==========  ===========
synthesis (``1_2_yosys``)    1.5 min     0.2 GB
floorplan, of it the grid    13 min, 11  6.2 GB
placement                    17 min      7.1 GB
tree and repair (4_1_cts)    17 min      2.3 GB
global route and repair      19 min      4.6 GB
===========================  ==========  ===========

The global route ended without overflow (M2 27.3%, M4 21.4% of their
tracks). Timed one corner a session at SS with the tree constraints, the
misses were a lockup latch's half-cycle hop into a scan input (-176.8 ps,
a shift path that sign-off times at 100 MHz), the AXI read-data registers
(-133.0 ps, from ``s_axi_araddr`` with half the 0.943 ns capture period as
its budget, through a decode whose AO221 drove 27 fF at 300 ps of slew) and
``eg_ready`` into three slices (-26.4 ps). The detailed route was started
at 12 threads as a probe of the new placement's routability and stopped
after 60% of its first iteration (13,258 violations in 23 min), once the
views' latency was found wrong (below).

The slice's views from global route gave its clock 285 ps of insertion at
SS (the latest register) and the routed slice's views 371 ps; 168 and
225 ps at FF. The top's tree is balanced to the views, so a top built on the
early views is wrong for the routed slice: on the routed views the slices'
input hold requirement was 272 ps at SS (``in_data[21]``), against 183 ps,
and eg_ready's setup requirement 21.7 ps, against 91.8 ps. The top's flow
now reads the routed slice's views (``TOP_FLOW_VIEW_SOURCE = 6_final``), so
the job graph waits for the slice's detailed route (commit 3389cb2). The
AXI ports got the 0.10 ns test-port budget in capture, where they are test
ports, in the same commit.

Top on the routed slice's views
-------------------------------

The second start ran from synthesis to global route on the routed slice's
views (70 min). The global route again ended without overflow. Timed one
corner a session with the tree constraints:

================================  =================  =================
figure                            SS                 FF
================================  =================  =================
setup, worst                      -264.7 ps          -67.2 ps
  of it the lockup hop above      yes                yes
  eg_ready into six slices        -40.0 to -2.1 ps   met
hold, worst                       +6.2 ps            -25.4 ps
  plane input registers           met                -25.4 ps
================================  =================  =================

The flow's hold repair at global route found 1,251 endpoints and stopped
with 208 buffers at -23.9 ps, on the plane input registers, whose window
between hold at FF and setup at SS is narrow (:doc:`closure-build-2`).

The path into ``u_slice0/eg_ready`` showed the cause of the eg_ready misses:
the slice's clk pin was reached 395.2 ps after the clk port at SS, and the
slice's own registers 320.5 ps after its pin (the mean, measured on the
routed slice without the clock port's driver), that is at 715.7 ps, while
the register that the port constraints take as the core's reference was
clocked at 885.0 ps. Against the core's mean, as the balancing step
measures it, the slices' registers were 46 to 93 ps early (design review,
"Review of the slice clock alignment", finding E3), and the slices' port
budgets count from the mean of their own registers. The slice's view now writes that
mean beside the Liberty file (``rsq_slice_SS_clock.txt``, from
``flow/rsq_slice/abstract.tcl``; the views were written again and came out
identical), and the top's tree step puts delay buffers in front of each
slice's pin buffer until the slice's registers are within 20 ps of the
core's mean (``flow/rsq_top/clock_balance.tcl``).

Top with the slices' clocks aligned
-----------------------------------

The tree step ran again with the alignment (placement estimate, SS)::

   [INFO FLW-0983] Slice clock: u_slice0 registers at 739.1 ps against the core's mean of 810.8 ps
   [INFO FLW-0982] Slice clock after: u_slice0 registers at 812.4 ps against the core's mean of 810.7 ps
   [INFO FLW-0982] Slice clock after: u_slice2 registers at 790.9 ps against the core's mean of 810.7 ps
   [INFO FLW-0981] Clock balance: 16 delay buffers in front of the slices' clock pins

Before the step the slices' registers lay 43 to 78 ps before the core's
mean, after it from 19.8 ps before to 1.7 ps after it. The global route again ended without overflow,
and its repair left one setup endpoint (the lockup hop) and 1,209 hold
endpoints, on which it stopped with 192 buffers at -23.2 ps. Timed one
corner a session with the tree constraints:

==================================  =================  =================  =================
figure                              SS, not aligned    SS, aligned        FF, aligned
==================================  =================  =================  =================
eg_ready into the slices            -40.0 to -2.1 ps   +4.1 to +16.5 ps   +211.6 ps or more
plane input registers, setup        -8.0 ps            -6.1 ps            met
plane input registers, hold         met                +7.4 ps            -24.2 ps
lockup hop into a scan input        -264.7 ps          -238.6 ps          -39.5 ps
==================================  =================  =================  =================

The plane input paths show why their window is narrow. At SS the register
``g_plane[0].u_plane/beat_hdr[2]`` is clocked at 789.9 ps, 96 ps before the
register that the constraints take as the core's reference (886.0 ps); at FF
the register ``g_plane[2].u_plane/beat_data[158]`` is clocked at 574.6 ps,
89 ps after the reference (485.5 ps). The hold repair has already put seven
buffers on the setup path of ``pl0_hdr[2]``, so it cannot add more.

The clock path of ``beat_data[158]`` shows where its time goes. It runs
from the root through eleven delay buffers and the register tree's five
levels to ``clkbuf_4_2_0_clk_regs``, a BUFx8 that drives 17 leaf buffers
over 43 fF of wire with 81 ps of slew at SS, and the stage into the leaf
``clkbuf_leaf_31_clk_regs`` takes 104.7 ps at SS and still 80.4 ps at FF::

   17   43.1   81.1   43.4  802.9 ^ clkbuf_4_2_0_clk_regs/Y (BUFx8_ASAP7_75t_L)      SS
   18   12.1   28.0  104.7  907.7 ^ clkbuf_leaf_31_clk_regs/Y (BUFx12_ASAP7_75t_L)
   17   47.0   29.5   24.2  491.9 ^ clkbuf_4_2_0_clk_regs/Y (BUFx8_ASAP7_75t_L)      FF
   18   13.4   17.0   80.4  572.3 ^ clkbuf_leaf_31_clk_regs/Y (BUFx12_ASAP7_75t_L)

A stage dominated by wire keeps most of its delay at FF, where the buffer
chains of the rest of the tree speed up by about 40%, so the registers
behind it fall from early at SS to late at FF. A trial split every net of
the tree whose loads, registers or tree buffers, saw more than 50 ps of slew
at SS, instead of the leaf nets alone. It copied 229 tree buffers and raised
the registers' latency from 744.8, 804.2 and 964.4 ps (least, mean, most)
to 880.1, 1027.7 and 1203.3 ps before balancing, since each copy loads the
net above it, so it was stopped and left out of the flow. A second trial split only the
nets that drive leaf buffers: it copied 153 buffers, and the registers'
latency before balancing was 768.9, 828.1 and 1,062.3 ps. At its global
route the hold repair reached -7.5 ps (on ``u_slice1/eg_ready``, with 627
endpoints found short, against 1,209), but the setup repair left 1,098
endpoints at -17,983.6 ps of total slack, against one before. It was stopped
during the hold repair and is not in the flow; the build folder's tree and
global route are this trial's, so the committed flow redoes them. The tree was balanced with the placement estimate,
and the core's reference moved from 810.7 ps to 886.0 ps at global route.

A detailed route of this top was started at 12 threads as a probe of the
rebuilt placement's routability, knowing that the plane inputs still miss,
and stopped after 20% of its first iteration (6,302 violations) to free the
cores for the tree trials.

Not run
-------

The top's detailed route to its end, its ECO stages (the rerouting ECO has
not been seen to converge), final stages and whole sign-off run, flat
timing across both levels and the chip-level simulations were not run on
this build. No ``make signoff`` from an empty build was made, and the job
graph now waits for the slice's detailed route before the top starts, so
the 6.5-hour target is further away: the slice's detailed route alone took
3 h 52 min in :doc:`closure-build-2`.
