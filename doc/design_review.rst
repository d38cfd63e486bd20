======================
Hron-RSQ design review
======================

The plan was reviewed before any design work by reviewers who had only the
requirement and the plan, and who reported each fault with a case that fails.
A second review of the plan later added six cases (S1 to S6), and the protocol
models found three more (M1 to M3). The gate-level checks found one more
(G1). The *Hron-RSQ specification* states every rule as it now stands.

The last two columns name the test or run that covers each case and say how far
it has been run. A slice run is a run of ``rsq_slice_tb`` and a top run one of
``rsq_top_tb``, named by its plusargs. Every bench run is part of CI, which
runs both benches on each landing. The Murphi models run outside CI
(``make model``), and their last results are in *Protocol models*. Where the
covering check is a sign-off or flow step that has not been run yet, the row
says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Seq h+1 writes its pointer on the edge that clocks the pointer-row read
       of seq h, so the run {h, h+1} leaves with a stale slot.
     - high
     - One-deep pointer bypass of the previous update's {flow, lane, slot}
       (hazard 2). A dropped cell writes no pointer.
     - slice ``+test=order`` (h+1 then h, h+1 to h+31 then h, an arrival
       directly followed by a skip of one flow); ``rsq_pipeline`` model
     - fixed; bench in CI; model passes with the current skip rule
   * - R2
     - A two-cell slice FIFO covers a credit loop of five or more cycles, 0.8
       of the rate at best.
     - high
     - Four-cell slice input FIFO, loop counted register by register in the
       specification.
     - slice ``+test=workload`` (``slice_gbps``, ``latency_cycles``); top
       ``+test=workload +seed=1`` (``planes_gbps``)
     - fixed; bench in CI
   * - R3
     - A lost head with the window full locks the flow until the sequence
       wraps, and two losses in a row cost two timeouts.
     - high
     - The skip moves the head to the oldest buffered cell. Overrun flag and
       resynchronization.
     - slice ``+test=timeout,aging`` (lost head with the window full and
       traffic continuing, three losses in a row); ``rsq_messages`` and
       ``rsq_messages_one_flow`` models
     - fixed; bench in CI; models pass
   * - R4
     - Two updates issue while the descriptor FIFO shows 15, and the second
       pushes a 17th entry.
     - medium
     - Issue only while count plus updates in flight is below 16 (hazard 4).
     - slice ``+test=backpressure`` with the FIFO overflow assertions; top
       ``+test=traffic +seed=2`` (egress held until arrivals stall);
       ``rsq_pipeline`` model
     - fixed; bench in CI; model passes
   * - R5
     - The arbiter grants one slice from two planes in consecutive cycles and
       the tap tears a cell.
     - medium
     - Arbitrate once per cell time, slice and plane granted for both beats.
     - top ``+test=traffic +seed=2`` (four planes, then two, on one slice) with
       the tap assertion of one lane per slice
     - fixed; bench in CI
   * - R6
     - A reset stops the clock it needs (AXI), or acts only on a clock that
       may be stopped (TAP).
     - high
     - The divider stops only in a joint reset. Synchronizers assert
       asynchronously. TAP controller and IR reset from ``trst_n``
       asynchronously.
     - top ``+test=resets +seed=4``, ``+test=reset_sweep +seed=5``,
       ``+test=axi`` (core reset held, AXI released), ``+test=tap`` (TRST with
       TCK stopped low and high); four-state reset simulation
       (``scripts/sim_reset_x``)
     - fixed; bench in CI; the reset simulation runs outside CI and passes on
       the RTL and on the synthesized netlists of both levels (see G1)
   * - R7
     - Out-of-order cells take all 256 slots and every head cell is dropped
       for want of a slot.
     - high
     - The last 16 free slots are kept for cells at offset 0.
     - slice ``+test=slots``; top ``+test=traffic +seed=2`` and
       ``+test=buffer +seed=6``; message model (slot reserve property)
     - fixed; bench in CI; models pass
   * - R8
     - A reset during the march, or a read before its end, reads as a pass.
     - medium
     - Done bit cleared at start, set after the last element. Pass means done
       and not fail.
     - slice ``+test=mbist``; top ``+test=mbist`` (early read, core reset in
       the march, TAP reset in the march)
     - fixed; bench in CI
   * - R9
     - Slice ``eg_`` outputs miss the top's budget by about 120 ps (insertion
       delay and the model's driving cell).
     - high
     - Top clock tree reaches the slice early by its insertion delay. Views
       without a driving cell. Slice ``eg_`` budget 0.48 ns. Hold budget on
       ``in_``.
     - flat timing across both levels at SS and FF in every mode; top sign-off
       timing on the final slice views
     - not run yet: neither level has a clock tree, and the flat timing script
       is not written
   * - R10
     - The AXI ports on the divided clock have no reference edge at the
       boundary.
     - high
     - ``axi_clk_out`` forwards the divided clock and the AXI ports are timed
       against it.
     - top sign-off timing in func, mbist and tap; top ``+test=axi``
     - fixed; bench in CI; sign-off timing of the top not run yet
   * - R11
     - 40 um and 30 um bands beside the slices break the 12 um channel rule,
       and a 12 um spine lacks tracks.
     - medium
     - Bands at most 12 um with port registers and buffers only. Logic moves
       into the spine, sized by its track count.
     - channel measurement of the top floorplan (``make top-floorplan``);
       trial global route of the top (``make top-route-trial``)
     - not run yet on a top with the slice as built; no top run is recorded

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - S1
     - A timeout of 10,000 cycles lets a wrapped cell fill the gap and leave
       ahead of older cells.
     - high
     - TIMEOUT clamped to 64 to 3800, so that timeout, scan round and skip
       issue stay below 4,096 cycles.
     - slice ``+test=timeout,aging`` (full-rate flow with TIMEOUT 3800 across
       the wrap); slice ``+test=csr,reset`` (clamp)
     - fixed; bench in CI
   * - S2
     - In resynchronization a cell inside the window is buffered behind a new
       gap, so one cell in 32 is lost for good.
     - high
     - In resynchronization any cell below offset 2048 becomes the head.
     - slice ``+test=timeout,aging`` (resync at an offset inside the window)
     - fixed; bench in CI
   * - S3
     - During a long egress stall the age runs out and a skip goes ahead of
       the waiting missing cell, which is then dropped as late.
     - medium
     - The time base stops while hazard 4 holds. Cells in the input FIFO go
       before a skip posted after them.
     - slice ``+test=backpressure`` (egress held past the timeout, skip
       behind a waiting cell); ``rsq_pipeline`` model
     - fixed; bench in CI; model passes
   * - S4
     - A malformed plane cell loses its credit, and four of them stop the
       plane.
     - high
     - Every sop beat received against a credit returns one credit, forwarded
       or dropped. Beats without a credit return none.
     - top ``+test=plane_errors +seed=3`` (eight faults on one plane)
     - fixed; bench in CI
   * - S5
     - An asynchronously asserted reset reaches the flops of a running bus on
       different edges and writes 0 to address 0 of a live slice.
     - high
     - Two plain flops after each synchronizer, so assertion is synchronous
       too. The minimum lengths include them.
     - top ``+test=reset_sweep +seed=5`` (minimum lengths, alone and together,
       in each cycle of an access); four-state reset simulation
     - fixed; bench in CI; the reset simulation passes on the RTL and the
       synthesized netlists (see G1)
   * - S6
     - Initial plane credits reach a sender that is still in reset, and the
       plane never sends.
     - high
     - Plane credits wait for every slice's initial credits. Senders are reset
       with the core and ready by then.
     - top ``+test=credits``
     - fixed; bench in CI

Protocol models
===============

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 25 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - M1
     - Cells 0 and 2 of a flow are lost within one window. The skip of 0
       restarts the age, so 2 waits a second timeout, and at full rate the
       sender passes the late limit. Found by the message model.
     - high
     - A skip that leaves cells behind a further gap keeps the expired age
       and posts the next skip of its flow at once. A follow-on skip that
       meets another flow's pending skip waits in its own register until
       that skip issues.
     - slice ``+test=timeout,aging`` (two losses within one window of a
       full-rate flow at TIMEOUT 3800, which failed on the earlier rule, and
       ``follow_on_behind_pending``, which fails without the waiting
       register); ``rsq_messages`` and ``rsq_pipeline_follow_on`` models
     - fixed; bench in CI; both models pass with the current rule
   * - M2
     - A flow's head is lost and the cells behind it are dropped for want of a
       slot. No age starts until the first beyond-window drop, W numbers
       later. Found by the message model.
     - medium
     - None yet. The specification lists it as a known limit, and at the
       longest timeout the delay comes out of the timeout range's margin.
     - no test yet; the committed model configurations do not reach it
     - open
   * - M3
     - A resynchronizing cell finds no free slot. The flow stays in
       resynchronization with no age running while its sender runs on, and
       its later cells can be dropped as late. Found by the message model.
     - medium
     - None needed. The case cannot occur: below 17 free slots only cells at
       offset 0 and resynchronizing cells are taken, and each takes one slot
       and pushes one descriptor, while the read-out frees one slot per cell
       and pops a descriptor only with the last cell of its run. At every
       update's issue free slots plus waiting descriptors are therefore at
       least 16, so free slots reach 0 only while 16 descriptors wait, and
       hazard 4 then holds every update.
     - the argument above, in the specification's Known limits
     - closed

Gate-level checks
=================

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 25 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - G1
     - In a four-state netlist simulation the AXI clock divider never leaves
       X. Its stop condition reads ``axi_reset_applied``, which only an
       ``axi_clk`` edge can set, so ``axi_clk_out`` and every AXI handshake
       output stay unknown after reset. RTL simulation hides it, because an
       unknown condition takes the else branch.
     - high
     - In the first clk cycle after a joint reset the divider loads 1 instead
       of toggling. For a stopped divider that is the same edge. A divider
       still running high stays high one more cycle, while the AXI domain is
       still in reset.
     - ``scripts/sim_reset_x rsq_top`` on the synthesized top and slice
       netlists, seeds 1 and 2. On the previous RTL it saw no ``axi_clk_out``
       edge and 6,586 unknown control outputs.
     - fixed; passes on the synthesized netlists; not yet run on the final
       netlists. No bench run forces the stretched-clock case.

Review of the closure changes
=============================

The changes made during closure were reviewed in the same way: the slice's
pin keep-out, clock-gate copies and tree fixes, the top's early tap for the
AXI clock, the RTL port registers and lockup latches, and both power grids.
Where a case needed figures, we ran the project's own shift simulation and
timer sessions that read existing databases without changing them. The
top's figures come from the balancing trial of the closure trials (run
closure-trials, top clock tree) with placement parasitics and typical-only
SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 25 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - C1
     - The chains are stitched after global placement, and the gate copies
       are made later, at the start of the slice's clock tree step. A chain
       that ran inside one gate's branch now passes from copy to copy, and
       each copy is a skew group of its own, so these crossings have no
       latch. A latch whose launching register went to another copy stays
       on the copy it was given. On the slice database after the clock tree
       step of the current flow (not yet a recorded run),
       ``scripts/sim_scan_shift`` reports 156 crossings without a good
       lockup latch. In 139 there is none, for example
       ``u_arrival/update_row[16]`` on copy 3 of ``u_update_gate`` to
       ``update_age_elapsed[13]`` on copy 1, and 17 latches are clocked from
       a copy other than the launching one. With the copies' clocks skewed,
       the simulation gives 3,057 wrong outputs. The same check passes on
       the placed database.
     - medium
     - Make the copies before the chains are stitched (``clone_gates.tcl``
       at the end of global placement, ahead of ``scan_stitch.tcl``), so
       that the stitcher orders each copy's registers together and puts a
       latch wherever two copies meet.
     - ``make sim-scan-slice`` on the slice's final netlist. The run above
       read the database after the clock tree step through ``--odb``.
     - fixed in the flow: the copies are made after global placement,
       ahead of the stitcher; on the rebuilt placed slice (48 copies) the
       shift simulation finds 334 crossings, all latched, and passes; not
       yet run on the final netlist
   * - C2
     - The divider is clocked from the early tap, about 200 ps before the
       core's mean at SS. The stitcher traces its clock through buffers to
       the ``clk`` port and counts it in the core's group, so the hop from
       its scan output to ``u_csr_master/csr_wdata[7]`` gets no latch. On
       the trial database that hop misses hold by 253.8 ps at SS and
       185.7 ps at FF in func and capture, and by 253.8 ps at SS in shift.
       Hold repair has to put about 300 ps of buffers (SS) on this one hop.
     - low
     - Give the divider a group of its own in the stitcher, followed by a
       DLLx1 that the balancing step moves onto the branch together with the
       divider's clock pin. The latch holds the bit for half a period, which
       covers the tap's offset at 100 MHz and at 1.06 GHz.
     - top sign-off hold in every mode at SS and FF. The shift simulation
       does not see this hop, because it skews only the gates' branches.
     - open
   * - C3
     - The integration notes give ``axi_clk_out`` an output budget counted
       from the core's mean register arrival, with a minimum of 0. With the
       early tap, the forwarded edge reaches the port before that mean, at
       927.8 ps against 935.3 ps at SS and 596.5 ps against 627.6 ps at FF
       on the trial database. With the 10 ps hold uncertainty, the minimum
       is missed by 17.5 ps and 41.1 ps. The SDC's bound on the port times
       nothing, because the timer finds no path to ``axi_clk_out`` in func,
       so neither the flow nor sign-off can see it. Before the tap the edge
       left about 250 ps later.
     - low
     - Take ``axi_clk_out`` out of that row and out of the port
       constraints, with the reason that the AXI master is clocked by it
       alone and no outside register compares it with ``clk``. Otherwise,
       state the window that the edge now has and measure it in an own
       check.
     - none: the port carries no data for a check to time
     - fixed in the constraints and the integration notes: the port's
       budget against ``clk`` is gone from ``sdc/rsq_top/ports.tcl`` and
       from the port table, with the reason, and the notes state where the
       edge leaves (first option)
   * - C4
     - The flow leaves every path from and to ``axi_clk_out`` out of its
       repairs after the tree, at global route and in the ECO stage, because
       a session with both corners mixes their latencies. Sign-off is left
       to judge them, but no step of the flow will ever fix them. On the
       trial database 34 AXI input endpoints miss hold at FF in func. The
       worst is ``s_axi_wdata[11]`` to ``u_axi_regs/core_wdata[11]``
       (-4.6 ps), an input buffer and one AO21 against the AXI tree's
       65.7 ps behind the mux. Sign-off of the first pass found 24 AXI inputs
       2.1 ps short at FF (run signoff-1).
     - medium
     - Repair hold on the forwarded clock's paths in a second session with
       the fast corner alone, after the two-corner repair, both after the
       tree and in the ECO stage.
     - top sign-off hold in func, mbist and tap at FF
     - fixed in the flow: the top's ECO stage runs a second session with
       the fast corner alone (``ECO_ONE_CORNER``), which repairs hold on
       the forwarded clock's paths; the repairs after the tree and at
       global route still leave these paths out; not yet run
   * - C5
     - The top grid's rail rule takes 0.18 uA per um of rail as the mean
       current. The top's cells draw about 0.6 uA per um2 outside the
       slices, and each rail feeds two half rows (0.54 um of height), so
       the mean is 0.32 uA per um, or 0.97 uA per um at three times the
       mean. 1.0 mV then allows 17.2 um between via stacks and 8.6 um to a
       free end, not 23 and 11.5 um. A rail end 11 um past its last stack
       passes the stated rule but drops 1.6 mV. The grid as built leaves
       no rail more than 5.4 um from a stack (0.4 mV), so no rail fails now.
     - low
     - Correct the figures in the derivation of the top power grid.
     - ``scripts/spread_drop`` at the standard cells on the top
     - fixed in the specification's derivation; the built grid already met it

Review of the spine columns and the two-session ECO
===================================================

This review covers the spine's placement regions (one column per plane at
25% utilization, and the rule that the buffers of the west and east pins
move beside their pins before the tree), the two ECO sessions of the top
and the removal of the ``axi_clk_out`` budget against ``clk``. We worked
the cases through timer sessions with one thread on copies of the placed
and global-routed top of run closure-build-2, at SS with the global-route
estimate (D1) and the placement estimate (D2), so every figure is an
estimate. Neither the ECO stage nor sign-off has run on this layout.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 25 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - D1
     - No step after the tree repairs setup on the forwarded clock's
       paths. The repairs after the tree and at global route, and the
       first ECO session, make every path from and to ``axi_clk_out``
       false, and the second session repairs hold only. Capture mode times
       the AXI inputs with 471.5 ps against ``axi_clk_out``, and so do the
       flow's constraints after the tree. On the global-routed database,
       timed with the capture mode's constraints, 8 AXI inputs miss setup.
       The worst is ``s_axi_araddr[11]`` to
       ``u_axi_regs/s_axi_rdata[9]`` at -99.5 ps. The edge reaches the port
       at 783.9 ps, the budget adds 471.5 ps, and the input buffer, OR4,
       OR5, NOR3, two BUFx6f, an AO221 with 252.9 ps of output slew and an
       OA21 add 496.7 ps. The register's clock arrives at 688.9 ps, with
       75.5 ps of common path credited, 30 ps of uncertainty and 24.9 ps of
       setup time taken off.
     - medium
     - Add a session with the slow corner alone, ahead of the fast one,
       that repairs setup on the forwarded clock's paths and nothing else,
       and run the same pair of one-corner repairs after global route, so
       that the ECO does not start from a 100 ps miss.
     - top sign-off setup in capture at SS; the ECO's own report of the
       forwarded clock's paths once a slow session exists
     - fixed in the flow: the top's ECO stage now has a slow-corner
       session ahead of the fast one, each repairing setup and hold on the
       forwarded clock's paths alone; the pair after global route is not
       built, and neither session has run yet
   * - D2
     - The move of the port buffers takes every BUF or INV on a pin's net,
       and the ``tck`` net also holds the TAP's clock inverter
       ``u_tap_controller/_491_`` (INVx1), which clocks the TDO flop on
       the falling edge. On the placed database both stand at x 319 um. The
       ``tck`` pin lies within 12 um of the spine's region at a height
       that the region spans, so the rule moves the inverter to
       (566.6, 292.5) um, and its output net
       (``u_tap_controller/tck_inverted``) runs 248 um back to the flop.
       The tree builder does not count that net among the top's 53 clock
       nets, with or without the move, so the tree step leaves it bare. With
       40 ps assigned at the inverter's input, the flop's clock pin goes
       from 18.1 ps to 722.2 ps of slew (546.7 ps at the inverter), against
       320 ps in the top's constraints and the 60 ps to which the clock
       measurement holds every clock pin. It is the only cell of that
       kind: every other BUF or INV on a pin's net is a port or repair
       buffer on a net of its own.
     - low
     - Move only cells whose net to the pin joins no other cell, or leave
       out every cell in a clock network.
     - the top's clock-pin slew measurement (``make clock-measure``) and
       sign-off's slew check at SS; whether a repair after the tree buffers
       the net has not been checked
     - fixed in the flow: only a buffer or inverter alone on a pin's net
       moves (``tck`` keeps its inverter); the tree is being built again
       with it

Further cases on the spine columns and the ECO sessions
=======================================================

A further review of the same changes, with the ECO stage as it now stands
(three sessions, the one-corner sessions on the tree constraints too), added
two cases. The figures come from our own timer sessions, one corner each, that
read a copy of the global-routed top of run closure-build-2 without changing
it, with the global-route estimate and the slice views from the slice's global
route, so they are estimates. That database predates the current rule for the
port buffers. Each row says which constraints a session read.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 25 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - D3
     - The flow times the AXI registers through the test clock mux's ``clk``
       leg, but in func, mbist and tap they are clocked through the divider.
       The two legs were balanced at SS only. At FF the divider leg reaches
       ``u_axi_regs/core_wdata[26]`` 9.8 ps earlier (418.3 ps against
       428.1 ps), so the hop to ``u_csr_master/csr_wdata[26]`` misses hold
       by 3.2 ps with the func constraints, while the tree constraints show
       +6.6 ps. Eight AXI-to-core endpoints fail by 0.9 to 3.2 ps, seven of
       them ``core_wdata`` to ``csr_wdata``. The two-corner session repairs
       only what the tree constraints show. The one-corner sessions read the
       same constraints and repair only the ``axi_clk_out`` paths, so no
       session sees these misses.
     - medium
     - Let the fast-corner session read the functional constraints and
       repair hold on the paths to and from ``axi_clk`` as well. With one
       corner loaded the divided clock's latency is exact. These paths keep
       at least 79.5 ps of setup margin at SS in func, so the hold buffers
       cannot break them.
     - top sign-off hold in func, mbist and tap at FF
     - fixed in the flow: the top's ECO stage has a fourth session, at the
       fast corner with the functional constraints, that repairs the paths
       of ``axi_clk`` and ``axi_clk_out`` alone; not yet run
   * - D4
     - The port region holds the pin registers and the inverters and buffers
       between them and their pins. The AND gate in front of each
       ``beat_valid`` register (its synchronous reset) is neither, so it
       joins the plane's column. For plane 3 it stands at x 141.0 um, while
       its register is at x 24.6 um and the pin at the west edge. So
       ``pl3_valid`` runs 141 um east to the gate and 116 um back, on a path
       that has a third of the period. At SS it is the worst plane input,
       at -15.8 ps with the tree constraints against -2.3 ps for
       ``pl3_sop``, which stays in the port region (-4.5 ps and +9.0 ps
       with the stage's written constraints). The port-buffer rule moves
       only the buffer, so the gate still sits in the column.
     - medium
     - Count each port register's D-side gates up to the pin as port
       cells, so that they are placed in the port region. The other way is
       to register ``plN_valid`` plainly and apply the reset behind the
       register.
     - top sign-off setup in func at SS on ``pl*_valid``
     - fixed in the floorplan script: a gate that drives a port register's
       D pin from an input pin, through buffers or inverters at most,
       joins the port region (the four ``beat_valid`` reset gates on the
       floorplan of closure-build-2); not yet placed

Review of the slice clock alignment
===================================

The change aligns each slice's mean register clock with the core's at SS by
putting delay buffers in front of the slice's pin buffer. We worked the
boundary paths through it at SS and FF, with figures from our own timer
sessions, one corner each, on a copy of the global-routed top of run
closure-build-3 (on the routed slice's views, with that stage's written
constraints and the global-route estimate) and from the slice's SS and FF
Liberty views. The figures rest on the slice's abstract, so they are
estimates. Means are taken as the midpoint of the early and late arrival, as
the balancing step takes them. The egress outputs at SS, the slices' input
setup, the scan ports in shift and the input hold of ``in_*`` and
``scan_in`` at FF kept their margin and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 25 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - E1
     - The step finds each slice's pin buffer by the name
       ``clock_pin_<slice>``, but ``insert_buffer`` appends a number to
       the name it is given, so on the database of run closure-build-3
       the buffer of ``u_slice0`` is ``clock_pin_u_slice010328``. The
       lookup returns ``NULL``, and the rebuilt tree stops right after its
       first report line::

         [INFO FLW-0983] Slice clock: u_slice0 registers at 739.1 ps against the core's mean of 810.8 ps
         Error: cts.tcl, 90 invalid command name "NULL"

       No slice gets a delay buffer, and the top has no tree.
     - high
     - Take the pin buffer as the driver of the slice's ``clk`` net
       instead of looking it up by name, and stop with an error when that
       driver is not a buffer.
     - the top's tree step, whose log must show the FLW-0982 line for all
       eight slices
     - fixed in the flow: the buffer is the driver of the slice's ``clk``
       net, and the step stops when there is none
   * - E2
     - The alignment holds at SS only, and the slices' hold at FF takes
       the extra delay. On the database above the core's mean is 832.7 ps
       at SS and 518.2 ps at FF. ``u_slice6``'s pin is reached at
       455.9 ps (SS) and 310.3 ps (FF), so its registers are 56.3 ps early
       at SS but only 13.3 ps early at FF, because the core's tree is
       mostly delay buffers while the slice's pin path is mostly long
       wire. To come within 20 ps at SS the step adds two BUFx4 of
       33.9 ps each. At FF these add 2 x 19.1 ps (the mean of the 41 leaf
       delay buffers on that database), so the registers move to 24.9 ps
       late. The hold slack of ``u_slice6/eg_ready`` at FF was 24.2 ps and
       becomes -14.0 ps. In the same way ``u_slice7``, ``u_slice4`` and
       ``u_slice1`` go to -5.2, -5.0 and -2.9 ps, while ``in_*`` keeps at
       least 22.2 ps (``u_slice4``) and ``scan_in`` 11.5 ps
       (``u_slice7``). After the step every slice lies between 9.9 ps
       early and 24.9 ps late at FF.
     - medium
     - None in the alignment itself. The misses can be repaired, because
       the same step gives ``eg_ready`` between 30.7 and 66.4 ps of setup
       slack at SS (``u_slice5`` and ``u_slice1``), against the 14 ps of
       hold delay that FF needs. The hold repair at FF must run after the
       step, and the specification's clocking section should say that the
       slices and the core share one mean at SS, and at FF only to within
       the spread above.
     - top sign-off hold at FF in func and capture on
       ``u_slice*/eg_ready``, and the flow's hold repair at FF after the
       tree
     - specification updated (Clocking); the repair at FF is to be seen
       at the top's global route
   * - E3
     - The specification gives 169 ps as the slices' offset at SS before
       the step. That figure is ``u_slice0``'s pin at its early arrival
       (395.2 ps) plus the slice's mean of 320.5 ps, against the late
       arrival (885.0 ps) of the one plane FIFO register that the port
       constraints take as the reference for the core's mean. Against the core's mean, measured
       as the step measures it, the slices were 46.3 ps (``u_slice4``) to
       92.5 ps (``u_slice0``) early on the same database, and the rebuilt
       tree's own first line reads 71.7 ps for ``u_slice0``. The step
       therefore adds one to three buffers per slice, not five.
     - low
     - Give the offset against the core's mean (46 to 93 ps at SS in run
       closure-build-3), as the step computes it.
     - the FLW-0983 lines of the top's tree step
     - fixed in the specification and the step's comment

Review of the port register tree split
======================================

We worked the new paragraph of the specification's Clocking section with the
figures of closure build 3 and the SS and FF tables of the ASAP7 LVT library,
without a timer or flow run: the window of a plane input at the core's mean
(84.3 ps of derate at SS and 52 ps at FF, and a hold buffer at 51 to 54% of
its SS delay at FF, which leaves about 52 ps of setup slack at SS after the
hold fix at FF and closes the window at about 23 ps late at FF), the stage of
104.7 and 80.4 ps (15.8 ps late at FF against the core's own scaling), the
load that a split adds on the net above ahead of the leaf and slice balancing,
the stages above a split net, the other top ports and a stage left just under
50 ps of slew, and none of these cases failed.

Review of the early lockup latch clock
======================================

The change gives a scan lockup latch whose hop to the next scan input misses
setup at SS its clock from an earlier net on its own path from the ``clk``
port, over a branch of BUFx12. We worked the latch that led to the change,
``scan_lockup_130_9`` beside ``u_core_reset/retime[1]`` at (561, 250) um,
whose hop feeds a plane FIFO entry at (69, 218) um. The figures come from the
record of run closure-build-4. Before the change, at global route, the
latch's falling edge came at 1051.8 ps (late), the capture clock at 777.8 ps
(early), and a hop of 69 ps in the latch and 328 ps in four BUFx12f left
-238.6 ps. At the tree stage, on the placement estimate, the latch's rising
edge moved from 874.3 to 596.4 ps (midway between early and late) and the
hop's slack from -250.5 to +79.8 ps. They rest on the slices' views and the
top's estimates, so they are estimates. We added the ASAP7 LVT tables at SS
and FF and worked by hand, without a timer or flow run. We took the launching
flop's clock as the old latch's, since the two shared a leaf. These cases
kept their margin:

* Hold at the latch. At SS the latch now closes at 626.2 ps (late), and the
  flop's bit arrives no earlier than about 885 ps (830.6 ps early plus about
  54 ps of SDFHx1 clock-to-output), so the margin grew by about the 278 ps of
  the move. A bit cannot pass the latch and the next flop in one cycle in
  shift or capture, even with the flop's clock late.
* Setup into the latch. In capture at SS the latch opens at least 1,127 ps
  after the edge and the flop's bit arrives at about 1,010 ps, so nothing is
  borrowed, and the closing edge leaves about 450 ps. Shift adds 9 ns.
* Hold at the next flop. With the hop at 359 ps early and the capture clock
  at 859.7 ps late, it keeps about 600 ps in capture at SS and about 550 ps
  at FF (latencies scaled by 0.62, the core's ratio of FF to SS in run
  closure-build-3). Shift adds 4.5 ns.
* Clock-pin slew. A 70 um segment on the estimate's clock wire (51.4 ohm and
  0.145 fF per um) with a BUFx12 input has about 22 ps of Elmore delay and
  46 ps of slew at the next buffer, and the last buffer stands beside the
  latch, so the latch's clock pin switches in under 20 ps.
* Port registers. The stitcher puts a latch only in front of a register,
  never after a chain's last one, so no latch is on a ``scan_out`` path. The
  moved latch shifts the core's mean by about 0.02 ps among the 14,770 clock
  pins of run signoff-1.
* Choice of net. The walk up the latch's path stops at the first cell that
  is not a buffer (the AO22 test clock mux or an ICG), so the net is on the
  latch's own path and on the same side of every gate. A TCK latch's hop into
  ``clk`` is bounded by a maximum delay that ignores clock latency, so its
  clock could not change that slack.

We did not work the load that the branch adds on the tapped net (up to 70 um
of wire and a BUFx12 input, about 11 fF, or 5.3 ps at SS and 2.6 ps at FF
behind a BUFx12). It delays every register below that net after the slices,
the AXI branch and the plane port registers have been balanced, and without
the database we could not tell which registers those are.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 25 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - H1
     - The specification says that the next flop's hold loses what the latch
       clock moves, 278 ps at SS. That is the move of the rising edge,
       midway between early and late (874.3 to 596.4 ps). The hop starts at
       the falling edge, which on this path runs behind the rising one
       (1051.8 ps late before the change, or 1001.7 ps without the 5%
       derate, against 874.3 ps). On one estimate the hop's setup went from
       -250.5 to +79.8 ps, a gain of 330.3 ps. Whatever made that gain (the
       falling edge, the latch's clock-to-output on a sharper clock, or a
       later capture clock under the tapped net) takes the same time off the
       next flop's hold, less the derates, so the hold loses about 300 ps,
       not 278 ps. Nothing fails for this latch, which keeps about 600 ps.
     - low
     - Give the hold loss as the hop's setup gain less the derates (about
       300 ps for this latch at SS), or quote the move of the falling edge.
     - top sign-off hold on the hop from ``scan_lockup_130_9`` in capture
       and shift at SS and FF, on the routed top
     - fixed in the specification
   * - H2
     - The comment above the lockup step in the top's clock balancing says
       that an earlier latch clock widens the next flop's hold window too. It
       narrows it by the advance (about 300 ps for ``scan_lockup_130_9`` at
       SS, finding H1), as the specification says. A reader who trusts the
       comment would not check that hold for a latch moved further.
     - low
     - Say in the comment that the next flop's hold loses the advance and
       keeps about half a period plus the hop.
     - none beyond the same sign-off hold check
     - fixed in the step's comment

Findings on the laid-out design
===============================

Two design faults came to light after both levels had been laid out. The
mends changed the RTL (commit bccdf42), so both levels were laid out again.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - L1
     - With TIMEOUT 64, flows 68 and 69 expire together, and CONTROL is
       written 0 as the scanner reads flow 68's row. The check of that row
       two cycles later finds skip_enable at 0 and is dropped, but the scan
       pointer has already moved to 69. When skips return, flow 68 waits a
       whole scanner round (267 cycles). A follow-on skip asked for after
       skip_enable fell was dropped the same way. Near TIMEOUT 3800 the
       extra round exceeds the timeout range's 88 cycles of margin.
     - medium
     - A dropped check rewinds the scan pointer to its row, and a follow-on
       skip is taken whatever skip_enable is.
     - slice ``+test=timeout,aging,skip_pause`` (``check_at_fall``,
       ``follow_on_at_fall`` and the exact ``scanner_pause`` figure), which
       fails on the RTL before the fix
     - fixed; bench in CI
   * - L2
     - A failed macro's status is read as valid through MBIST_STATUS. A core
       reset then clears the holding register at a clk edge while the TAP
       still takes the word as valid, and a capture near that edge can read
       done 1 and fail 0, a pass.
     - high
     - Only the TAP resets the core side of the hand-over, through a
       Test-Logic-Reset flag and a synchronizer, so a core reset leaves the
       status word as it was.
     - top ``+test=mbist_fail,status_reset``, which fails on the RTL before
       the fix (24 of 24 captures)
     - fixed; bench in CI; the top's layout with the fix had not reached
       sign-off at this writing
