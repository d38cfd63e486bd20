Protocol models
===============

The resequencing and credit rules are the slice's main job, so we check them
with two small Murphi models before and while the ordering RTL is written. Both
live in ``model/murphi`` and run with rumur (Debian package ``rumur``). The
command is::

    make -C model/murphi

It generates the four verifiers (two configurations of each model), compiles
each with ``cc -O2 -mcx16``, runs it on four threads under a 16 GB memory limit
and a 300 s time limit, and fails on any error or on a run that does not
finish. Outputs go to ``build/model``. The
models are not run in CI.

Message model
-------------

``rsq_messages.m`` holds one slice and the senders of its flows. Cells travel
through a fabric that reorders and loses them, cross a link that needs a credit,
wait in the input FIFO and are taken one at a time by the slice rules of the
specification (drops, accept, release, skip, resynchronization, slot reserve).
Released runs go through the pointer and descriptor FIFOs to an egress that
checks every cell. Each cell carries one more sequence bit than the slice sees,
so the checks can tell a new cell from an old one with the same number. Time is
counted in cell times (ticks). A flow sends at most one cell per tick, an expired
flow is skipped within ``SCAN_DELAY`` ticks, and the time base stops while the
update pipeline is held by the descriptor FIFO.

A skip that leaves cells behind a further gap keeps the expired age and leaves
a follow-on skip due, which stands for the two cycles up to its write-back. The
scanner may post another flow's skip in that time. The next step then makes the
follow-on pending, or puts it in the waiting register if a skip is pending, and
the waiting one becomes pending when the pending skip issues. A follow-on may
come one tick after the scan deadline, because at full size each one costs
about a cell time. The case in which the pending skip issues in the very cycle
of the write-back is left to the pipeline model.

The file is run in two configurations. The Makefile makes the second one by
editing four constants.

======================  =========================  =========================
item                    ``rsq_messages``           ``rsq_messages_one_flow``
======================  =========================  =========================
flows                   2                          1
sequence numbers        5 bits, late limit 16      same
window W                4                          4
slots, reserve          4, 1                       4, 1
credits, descriptors    2, 2                       2, 2
TIMEOUT, SCAN_DELAY     1, 1 tick                  6, 1 tick
newest cell sent        at most head + 2           unlimited
fabric copies cells     no                         yes
======================  =========================  =========================

The fabric holds at most two cells of a flow beyond the newest one that reached
the slice, and it delivers or loses a cell before the sender is three past it.
A truncated cell (sop without its second beat) and a sop sent without a credit
are modelled at the link. In the two-flow run a sender sends nothing more than
two past its head. That keeps the state space small enough, and the two flows
can still fill every slot with out-of-order cells, so the reserve is exercised.
Traffic that runs on through a timeout, resynchronization, copies and the late
limit are checked in the one-flow run. We use 5-bit sequence numbers because
with a late limit of 8 and W = 4 no timeout of one tick or more keeps a full-rate
flow inside the late limit once its window is full.

Note that a sender lead of three numbers leaves no room for two gaps with a
cell behind each, so the two-flow run never makes a follow-on skip. With a lead
of four it had not finished after 225 s and 8.5 million states, and we stopped
it. Follow-on skips are therefore checked in the one-flow run, where only the
flow's own skip can be pending when one is posted, and their meeting with
another flow's skip in the pipeline model.

Checks:

==================  ========================================================
property            check
==================  ========================================================
ownership           every used slot has exactly one owner (a pointer lane,
                    or a pointer FIFO entry), and free + buffered + egress
                    = 4; pointer lanes match the bitmaps
reserve             out-of-order cells never hold more than 3 slots, and a
                    head cell is dropped for want of a slot only while the
                    egress holds one
data                every cell read from a slot is the one the descriptor
                    names (flow and sequence number)
order               per flow, each delivered cell is 1 to 15 numbers after
                    the previous one (no reordering, no cell twice, no
                    aliasing across a wrap)
late limit          no arriving cell is 16 or more ahead of its head
follow-on           a skip that leaves cells behind a further gap has its
                    follow-on due, pending or waiting until the flow's next
                    skip issues
credits             credits at the sender + cells in the input FIFO = 2
                    after init, 0 before; a credit returned to a full sender
                    or a cell during init is an error
deadlock            no state without an enabled rule, and from every state a
                    quiescent state (nothing in flight, every slot free,
                    both credits home) can be reached
==================  ========================================================

Left out: the update pipeline, counters, ``skip_enable`` = 0, TIMEOUT writes,
resets after init, MBIST and the egress beat split. The distributor and the
slice input FIFO are folded into one link with one credit pool. The egress takes
at least one cell in every tick that has one waiting, so egress backpressure
longer than a cell time is not covered.

Pipeline model
--------------

``rsq_pipeline.m`` steps the slice update pipeline one clock edge at a time. It
holds the flow-state rows as the regfile holds them, the pointer rows, the
one-deep row forwarding register, the one-deep {flow, lane, slot} pointer bypass,
the descriptor FIFO count and the updates in flight, the skip request with its
count of cells ahead, the waiting register of a follow-on skip, the slot free
vector and the pointer FIFO. An update is issued on a phase-A edge (read
addresses clocked), computes on the next edge, writes its row and pointer on the
edge after that (the same edge as the next update's read, which returns the old
row), and pushes on the fourth. The scanner reads the regfile on phase-B edges,
and the egress issues one payload read per cell time and frees its slot. A skip
that leaves cells behind a further gap posts its follow-on on its write-back
edge. It takes the pending place if no skip is pending or the pending one issues
on that edge, and otherwise it waits in its own register. Cells arrive at most
one per cell time, at offset 0, 1 or 2 from the head. The stalls and bypasses
are the specification's hazards 1 to 5 and no others (the init engine of hazard
6 is left out).

A follow-on skip needs two gaps with a cell behind each, which W = 2 cannot
hold. The Makefile therefore also runs a follow-on configuration
(``rsq_pipeline_follow_on``) by editing five constants. It has W = 4, 4-bit
sequence numbers and a late limit of 8, lets cells arrive at offset 3 as well,
and sends no more than four cells in all. Four cells are enough for
one flow with two gaps, another flow's expired row and one cell waiting ahead
of that flow's skip.

A second copy of the tables (the shadow) takes every update in one step, in
issue order, at the update's compute edge. The checks are:

* every update sees the shadow's row, and every pointer of its window, through
  the regfile, the forwarding register and the bypass
* nothing is pushed into a full descriptor or pointer FIFO
* a skip never issues ahead of a cell that was waiting when it was posted
  (checked at the issue edge, against the cells marked by the pending skip)
* a skip that leaves cells behind a further gap has its follow-on on the way
  to write-back, pending or waiting until the flow's next skip issues
* slot ownership as in the message model, and the data check at the egress
* from every state the pipeline can drain with every slot free

Sizes are two flows, 3-bit sequence numbers, W = 2, late limit 4, three slots
with a reserve of one, one input FIFO place and two descriptors. The time base
has two values, so "expired" means one tick has passed since the age started.
A kept age therefore looks young again after a second tick, and a follow-on
skip that issues then does nothing until the scanner finds the row again.
Left out: the payload data path, counters, CSR, init and MBIST. Released pointer
lanes are cleared instead of keeping their stale slot, so a stale read shows up
as an empty lane. Both models keep each flow's head in 0..W-1 by shifting all of
that flow's numbers, because the rules only use differences and lanes.

Results
-------

From ``make -C model/murphi THREADS=3`` on the build machine (9 min 33 s in
all, peak memory 158 MB):

==========================  ==========  ============  ========  =======
run                         states      rules fired   time      result
==========================  ==========  ============  ========  =======
rsq_messages                2,432,887   10,809,523    125 s     pass
rsq_messages_one_flow       3,089,671   16,317,613    155 s     pass
rsq_pipeline                1,021,752   9,643,456     120 s     pass
rsq_pipeline_follow_on      1,027,212   9,337,080     154 s     pass
==========================  ==========  ============  ========  =======

The two-flow message run and the W = 2 pipeline run give the same counts as
with the earlier skip rule, because neither can make a follow-on skip. With
the current rule the one-flow run was also tried at TIMEOUT 7, 9 and 11, and it
passes at each (4,754,311 states in 251 s at 11). These runs are not part of
``make model``.

Every property in the two check lists was seen to fail on a broken copy of a
model, run with one thread and not committed, except the pointer FIFO half of
the full-FIFO check. The copies were made afresh from
the current models. The shortest counterexamples:

=========================================================  ===============================  =====
broken copy                                                caught by                        steps
=========================================================  ===============================  =====
release leaves the pointer lane set                        one owner per slot               4
slot taken without being marked, owner check removed       no slot leaks                    5
descriptor names the next sequence number                  cell differs from descriptor     5
pointer stored at lane = offset                            released lane holds no pointer   7
out-of-order pointer stored one lane on                    pointer table matches bitmaps    5
head cell kept in the bitmap                               head bit never stored            4
egress never moves within a run                            descriptors cover the pointers   8
no slot reserve                                            reserve held free                15
same, that invariant removed                               head cell finds every slot held  17
update issued with the descriptor FIFO full                descriptor into a full FIFO      10
truncated cell returns no credit (one flow)                credit count                     3
same, credit check removed (one flow)                      quiescent state reachable        42
stray sop returns a credit                                 credit count                     1
credits before init                                        credit count                     0
beyond-window drop sets no overrun (one flow)              age on an empty window           33
same, that assertion removed (one flow)                    late limit                       57
skip restarts the age, the earlier rule (one flow)         late limit                       60
same, late-limit check removed, TIMEOUT 8 (one flow)       order (cell out of order)        100
follow-on skip never posted (one flow)                     follow-on skip lost              16
no row forwarding                                          stale flow-state row             6
pushed descriptor names the next sequence number           cell differs from descriptor     6
no pointer bypass                                          empty pointer lane               6
no bypass, lanes never cleared, rows filled at reset       stale pointer                    8
descriptor check without in-flight updates                 descriptor into a full FIFO      10
skip issued ahead of waiting cells                         skip ahead of a waiting cell     9
egress never frees its slot                                one owner per slot               6
skip count of cells ahead never falls (two slots)          idle state reachable             16
follow-on dropped while a skip is pending (follow-on run)  follow-on skip lost              11
waiting follow-on never made pending (follow-on run)       idle state reachable             21
promoted follow-on counts no cells ahead (follow-on run)   skip ahead of a waiting cell     13
=========================================================  ===============================  =====

The other assertions of the models (pointer FIFO overflow, a full waiting
register, a slot allocated twice, a read of an unwritten slot and the like)
guard the models' own bookkeeping and were not each broken on purpose. The
longest copies took 525 s (quiescent state, 4.0 million states) and 278 s
(idle state in the follow-on run).

Findings
--------

Two timeouts could follow each other under the earlier rule (fixed). A skip
that left cells in the window restarted the age, so the next gap got a full
timeout of its own. In the one-flow run the late limit held up to TIMEOUT +
SCAN_DELAY = 6 ticks and was reached at 7, with two losses in one window (cells
0 and 2 lost, 1 and 3 received, and so on) and two timeouts back to back. At
full size the TIMEOUT clamp of 3800 cycles covered one timeout only, because
two lost cells within one window of a full-rate flow, with TIMEOUT = 2048, took
2 x (2048 + 296) cycles, more than the 4096 cycles in which the sender reaches
the late limit. The specification now keeps the expired age after such a skip
and posts a follow-on skip at once. The one-flow run uses TIMEOUT 6, at which
the earlier rule reaches the late limit (the broken copy above), and passes.

A follow-on skip can meet another flow's skip. The pipeline model's
counterexample for a dropped follow-on takes 11 edges. Flow 0 buffers cells at
offsets 1 and 3, flow 1 gets a cell beyond its window, and both ages expire.
The scanner posts flow 0's skip, which issues at once. The scanner then finds
flow 1 expired and posts its skip while a cell of flow 1 waits in the input
FIFO, so that skip is still pending when flow 0's skip writes back with a cell
behind its second gap. The follow-on has to wait in its own register. Dropped,
it would wait for the scanner to come round, up to a whole round of 256
cycles at full size.

The scanner can read a flow's row between the issue and the write-back of its
skip, and post a second skip of the same flow. The row it reads is stale but
still expired. Under the current rule that skip then acts as the follow-on,
because the age is kept, and the real follow-on later finds the row no longer
expired or takes the next gap. This is harmless. It did break the model's first
skip-order check, which marked the waiting cells per cell instead of per skip,
so the check now runs when a skip issues.

The age does not start on a no-slot drop. When a flow's out-of-order cells are
dropped for want of a slot, its age only starts at the first beyond-window drop,
W numbers later. An earlier run with two flows, unlimited sender lead and a late
limit of 8 reached the late limit this way, so the clamp must also leave W cell
times (64 cycles) and the fabric skew. This one is open and listed in the
specification as a known limit. The model also reached a resynchronizing cell
with no free slot, which left the flow in the resync state with no timer. Its
reserve of one slot is smaller than its descriptor depth of two. At full size
both are 16, and the specification's Known limits shows why the case then
cannot occur.

Decisions the plan left open, as modelled:

* The scanner posts one skip request at a time and does not post while one is
  pending.
* The cells that go ahead of a skip are those in the input FIFO on the edge
  where the skip is posted. A cell that arrives on that edge goes after it. For
  a follow-on that waited, the edge is the one on which it becomes pending.
* A follow-on skip is posted on its skip's write-back edge. It takes the
  pending place when no skip is pending or the pending one issues on that edge,
  and otherwise waits in one register. One register is enough, because a
  follow-on comes two cycles after its own skip issued, and that issue made
  any waiting follow-on pending (the models assert that the register is never
  found full).
* The forwarding register and the pointer bypass hold the last update's write
  and are cleared by an update that writes nothing (a drop). They are applied
  whenever the flow matches, which is harmless when the write has already
  landed.
* The slot taken on the issue edge is only marked used when the cell is
  accepted on the compute edge. No other update allocates in between.
* A dropped cell and a skip that releases nothing count as in flight until
  their push edge.

Bench tests from the counterexamples
------------------------------------

Each line gives the stimulus at model size and the test at full size. Cells
are given as flow and sequence number. "Back to back" means one cell per cell
time with nothing else in flight.

1. Pointer bypass. Flow 0: cell h+1, then cell h back to back. Expect h and h+1
   out in order with their own data, and every slot freed.
2. Row forwarding. Flow 0: cells h and h+1 back to back, both in order. Expect
   both out with the head at h+2.
3. Descriptor FIFO count. Egress held off. Flow 0: h and h+1 back to back, then
   flow 1: cell 0. At full size fill the descriptor FIFO to 15 with in-order
   cells of different flows, then send two more back to back. Expect no push
   into a full FIFO and every cell out after the egress resumes.
4. Skip order. Flow 0: h, then h+2 (the age starts), then h+1 arriving in the
   cycle in which the age expires, so that it waits in the input FIFO when the
   skip is posted. Expect h+1 out, no skip, and h+2 out after it.
5. Slot reserve. Flows 0 and 1 each send 0, 1, 2 with cell 0 held back until
   1 and 2 of both flows are buffered. At full size: cells n+1 and n+2 of
   every flow ahead of cell n. Expect every cell n accepted. Out-of-order cells
   past 240 may be dropped for want of a slot, but no cell at offset 0 is.
6. Lost head, window full, traffic continuing. Model (from the copy without
   overrun, as run with the earlier rule at TIMEOUT 5): one flow, one cell per tick, cells 0, 3, 6, 8, 10, 12, 14 and 16
   lost, TIMEOUT 5. At full size: flow 9 loses cell 500 and keeps sending at
   full rate. Expect one timeout, cells 501 to 531 out, and the flow
   resynchronized with the next cell.
7. Two gaps in one window. Model: the one-flow copy with the earlier rule,
   two losses in one window and the late limit reached after 60 steps at
   TIMEOUT 6. At full size: a flow loses cells h and h+10 and keeps sending at
   full rate with TIMEOUT = 3800. Expect no more than a few
   cells dropped as late (slice ``+test=timeout``, ``two_losses_one_timeout``).
8. Credits. A truncated cell (sop, then sop) returns exactly one credit, a sop
   sent without a credit returns none, and no credit leaves the slice before
   init is done.
9. Follow-on behind a pending skip. Model: the 11 edges above. At full size
   (slice ``+test=timeout``, ``follow_on_behind_pending``): flow 52 sends at
   full rate with cells h and h+10 lost and TIMEOUT = 3800, flow 53 loses its
   head and sends the next cell two cycles before flow 52's first. The start is
   placed so that the ages expire about 150 cycles before the two flows' scanner
   visits, on the cycle parity at which flow 52's skip finds no cell waiting and
   flow 53's skip finds one. Expect flow 53's cell out between flow 52's two
   skipped runs, flow 52's second run at most 64 cycles after its first, no cell
   dropped as late, and the flow resynchronized. On the RTL the second run
   follows the first after 4 cycles. On a scratch copy of the RTL in which the
   follow-on is dropped instead of waiting, it follows after 244 cycles, 142
   cells are dropped as late and the flow does not resume, so the test fails.
