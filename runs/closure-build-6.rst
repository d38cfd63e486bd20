Sixth build: the age scanner and MBIST hand-over mends
======================================================

This build lays out both levels again from an empty build folder, with the
RTL of commit bccdf42: the age scanner keeps the work in flight across
CONTROL.skip_enable, and only a TAP reset clears the MBIST status hand-over.
The top's constraints give the AXI ports half of the period in capture
again (commit d1b4b73), and its placement constraints give them the capture
window (commit 48deea3). The machine was a new one with an empty
``/var/cache``, so every stage ran, each at its pinned thread count.

Slice
-----

Stage times at 8 threads, the detailed route at 10:

===========================  ==========  ===========
stage                        wall time   peak memory
===========================  ==========  ===========
synthesis (``1_2_yosys``)    0.9 min     0.2 GB
floorplan, grid included     0.9 min     0.7 GB
placement                    4.8 min     1.5 GB
tree and repair (4_1_cts)    3.0 min     1.3 GB
global route and repair      7.5 min     1.8 GB
detailed route               1 h 53 min  21.7 GB
===========================  ==========  ===========

Synthesis gave 35,605 cells (35,595 by sign-off's count), so the outline,
which the flow derives from the cell area at 52%, is 129.600 x 194.940 um,
one width step (0.432 um) narrower than in :doc:`closure-build-3`. The
top's die follows it, and ``flow/rsq_top/bumps.toml`` was written again from
the new top floorplan (``make rsq-top-bumps-update``, die 576.720 x
536.490 um). The detailed route reached zero violations after the
stubborn-tile pass::

   iteration   violations
   0th         17,644
   1st         3,077
   2nd         2,548
   3rd         161
   4th         13
   5th, 6th    7
   7th         0

The first whole run (``make signoff-run-slice``, 02:04 to 02:27, kept in
``build/so_slice_1``) ended SIGNOFF FAIL with 25 checks passing::

   fail slew/func/SS: 1 pins over; worst input305/A 0.3219 ns (at most 0.32)
   fail hold/func/FF: -0.005235 ns (at least 0), u_input_fifo/g_entry[3].entry_beat1[147]$_DFF_P_/QN to u_payload3.u_macro/wd_in[19]; 80 of 17814 endpoints miss, by 0.126 ns in all
   fail port_skew/func/SS/clk: 0.054775 ns (at most 0.04715), u_arrival/update_first[4]$_DFF_P_/CLK at 0.3346, mean 0.3894; 2 of 2663 port registers over

Slew and port skew fail the same way in every mode at SS, hold in func,
shift and capture at FF. The ECO stage had made no hold swap at all: "0
hold swaps, 332 reverted for setup". Its revert rule took back every swap
while any path of the block missed setup, and the routed slice carried four
setup misses of -5.9 ps by the flow's margins (which sign-off does not
see: its setup slack is +4.9 ps). The rule now takes back a swap only when
it adds a setup miss or makes the worst one worse (``flow/common/eco_swap.tcl``),
and the stage then made 356 hold swaps with none taken back.

The second whole run (02:37 to 02:59, ``build/so_slice_2``) read hold -3.1 ps
at FF on 32 endpoints, every one a data input of ``u_payload2`` or
``u_payload3`` (the beat-1 payload macros) from an input FIFO register.
Every cell on those paths was LVT by then, and the fakeram view asks 50 ps
of hold. The ECO stage therefore also swaps to SLVT the buffers that drive
a failing macro's clock pin alone, one after another, so that only that
macro's clock comes earlier, under the same revert rule. It swapped three
buffers in front of ``u_payload3`` and four in front of ``u_payload2``.
Setup into those macros had at least 142.5 ps at SS and hold from their
read data at least 121.1 ps, so nothing else came near a limit. The third
whole run (03:15 to 03:39, ``build/so_slice_3``) passed every slack item,
with setup +4.9 ps at SS and hold +0.25 ps at FF. It ended SIGNOFF FAIL with
25 checks passing, clocks and electrical open, and slack failed only on the
three hold rows of ``signoff/pending`` that nothing failed under any more,
which were then removed::

   SIGNOFF FAIL rsq_slice (not signed off): 25 passed; failed: slack; open: clocks, electrical

The fourth whole run on the same layout, with those rows gone and
``--record`` (03:39 to 04:10, ``build/signoff/rsq_slice``), ended::

   SIGNOFF OPEN rsq_slice (not signed off): 26 passed; open: clocks, electrical

``input305`` is the port buffer of ``in_data[199]``, which the placer put
116 um from its pin on the spine edge, so the pin's net is that long and
the sign-off driver (BUFx2) gives it 321.9 ps of slew. The two port
registers 55 ps early are ``u_arrival/update_first[4]`` and ``[9]``, two of
the 12 loads of an LVT leaf buffer behind the update stage's clock gate,
which has no slower twin. The metal-preserving ECO stage can mend neither,
and both stay open in ``signoff/pending`` with these figures.

The slice's own checks on its final netlist and database of the second
whole run all passed: ``scripts/check_floorplan``, the four-state reset
simulation, the scan shift of all 16 chains (1,074 shifts, 496 to 497
cells), the MBIST simulation with two injected faults, and
``scripts/slvt_share`` (4,892 SLVT cells of 40,569, 12.1%, after the third
ECO run).

.. image:: rsq_slice_final.png
   :width: 40%

Top trials on the slice's early views
--------------------------------------

While the slice routed, the top ran to global route on the slice's views
from global route (``TOP_FLOW_VIEW_SOURCE=5_1_grt``, 4 threads), to see the
AXI ports in capture with half the period. Own timer sessions at SS, with
``sdc/rsq_top/capture.sdc``:

====================================  ===========  ===============================
database                              worst slack  where
====================================  ===========  ===============================
placement, ideal clocks               -72.9 ps     s_axi_araddr[11] to s_axi_rdata[9]
global route, propagated clocks       -100.4 ps    s_axi_araddr[11] to s_axi_rdata[1]
placement with commit 48deea3         -1.3 ps      s_axi_araddr[11] to s_axi_rdata[4]
====================================  ===========  ===============================

The path runs from the pins through the address decode (OR4, OR5, NOR3),
about 140 um west to the AO221 read-data mux beside the CSR return bus,
and 140 um back east to the read-data register beside its pin, with two wire
buffers each way. Placement is timed in func, where the AXI ports have 943 ps
inside the top against 471.5 ps in capture, so nothing pulled the mux east.
With the capture window in ``flow.sdc`` the placer upsized the gates, but the
mux stayed in the west, so the wire buffers remain.

Top on the routed slice's views
-------------------------------

The top's flow started at 02:04 on the routed slice's views, at 8 threads,
beside the slice's sign-off runs. Its tree balanced the AXI registers to
857.1 ps at SS against the core's mean of 866.9 ps. Global route ended at
03:03 (20 min 48 s, 4.5 GB), 7 min 47 s of it in hold repair, which gave up
on the plane inputs at -15.2 ps (1,496 endpoints short of the 5 ps margin
at the start, the known window between setup at SS and hold at FF). An own
timer session on that database with the capture constraints found the AXI
path at -57.7 ps, through the mux 140 um west of the pins, with the launch
clock at ``axi_clk_out`` 116 ps after the read-data registers' clock (93 ps
of it credited back as common path).

The AXI register block then got a column of its own at the spine's east
end (commit 12a8722). A trial of the committed flow to global route, at 3
threads (``build/top_t2``), placed the 463 cells of ``u_axi_regs`` in a column
5.7 um wide (x 559.4 to 565.1 um, 9.2% full), and the path from
``s_axi_araddr[11]`` read +157.5 ps after placement with ideal clocks,
against -72.9 ps in the first trial and -1.3 ps with only the new placement
constraints. Its global route ended without overflow (15.2% of the
resources used), and the path read +139.3 ps there with propagated clocks
and the global-route estimate, against -57.7 ps on the first start of the
top. The detailed route of the top without the column was stopped
in its first pass (27,352 violations after the 0th, 21 min 32 s) and the
top's flow started again from its floorplan at 03:33 with the column.

Top drop with the slice's current map
-------------------------------------

``scripts/spread_drop`` now weights each piece of a slice's pins by the
slice's own current map (commit 3aa4869). With no final top of this build,
it ran on the first trial placement of the top (slice views from global
route, the grid as committed, the bump list written from that floorplan),
with the top's standard cells given 42.3 mW by cell area (a stand-in, not
sign-off data) and the slice of this build with the instance powers of its
third whole run (81.7 mW)::

   spread_drop: VDD taps within 38.99 um of the spine edge (20% of the slice's height) draw 60.9% of the slice's power
   spread_drop: VDD worst at the standard cells 8.00 mV (1.27%) at u_distributor/g_plane\[0\].u_plane/error_count\[23\]$_SDFF_PP0_ (63.5850, 328.0500)
   spread_drop: VDD worst at the slices 11.48 mV (1.82%) at spread_tap_VDD_u_slice0_710 (86.0320, 332.0980)
   spread_drop: VSS worst at the standard cells 7.50 mV (1.19%) at wire4893 (112.5900, 208.4400)
   spread_drop: VSS worst at the slices 11.15 mV (1.77%) at spread_tap_VSS_u_slice1_2634 (68.7440, 185.3830)
   spread_drop: 2 failed

With an even share per piece the same band drew 19.7%. The slices' pins
beside the spine miss the 1.6% limit by about 0.2 points, on estimated
powers, and the miss stands in ``signoff/pending`` under ``spread_drop``. It
has not run on a final top.

Benches and mutants
-------------------

The slice bench gained ``skip_pause`` and the top bench ``status_reset``
and ``skips``. ``signoff run --only design,bench,coverage,mutants`` on the
top before ``skips`` (``build/so_top_mut``) passed 26 of 30 and 17 of 20
mutants with 98.5% of lines and 97.2% of branches. The survivors included
two on the slice's skip path (9, ``again_flow`` bit 4 stuck at 0, and 90,
``check_valid`` inverted in the scanner's new rewind), because the top bench
never lost a cell. With ``skips`` (``+test=traffic,skips +seed=2``) the same
check caught both: 27 of 30 and 18 of 20. Still surviving are 96 and 98 on
the arrival stage's skip read (``go`` inverted and ``read_skip`` stuck at 0
in flops that are read only in the cycle after ``go``, so they may change
no output; this was reasoned, not proved) and three on the MBIST side (2, 5
and 14). The slice's own draw passed 96.7% of 30 and 80% of 20 in every
whole run of this build.

Second start of the top
-----------------------

The top's flow, started again at 03:33 with the column at 8 threads,
reached the end of global route at 04:55 (23 min for the stage) without
overflow (15.2% of the resources used). Its repairs at global route met
688 setup endpoints to start with and left the plane inputs' hold at
-24.9 ps in the flow's view (1,515 endpoints short of the 5 ps margin at the
start), against -15.2 ps on the first start. An own timer session on its
database with the capture constraints read +139.3 ps on the AXI path from
``s_axi_araddr[11]`` and -14.6 ps as the worst setup slack of the capture
mode. The detailed route started at 04:55 and was in its 0th pass when this
record was written, so this build has no routed or final top, no top
sign-off run, and none of the chip-level own checks (flat timing, chip scan
and MBIST simulations, STIL and SVF, MBIST power, clock measure) on its
layouts.
