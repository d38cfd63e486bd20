# Hron-RSQ

Hron-RSQ is the egress cell resequencer of a fabric interface chip. Fabric cells
reach it over four planes in any order, and it hands them to eight egress ports
with every flow back in sequence. Each of the eight slices (`rsq_slice`) serves
one port and its 128 flows with a 32-deep window per flow, 256 cell slots and
ten SRAMs. The top level (`rsq_top`) holds the distributor that steers the
planes' 256-bit beats to the slices, an AXI4-Lite register block, an
IEEE 1149.1 TAP and the MBIST controller. It is built in ASAP7 at 1.06 GHz.

**Status: neither level is signed off.** The RTL is that of commit
bccdf42, and the flow at the head is that of commit a3a5c52.

The slice at the head's flow was laid out from an empty build in closure
build 10 (runs/closure-build-10.rst): routed without a violation, taken
through its ECO stage, which swaps threshold voltages and keeps every wire,
and judged by a whole sign-off run (`make signoff-run-slice`): SIGNOFF
OPEN, 27 checks passing. The one open item is hold, -0.13 ps at FF on one
scan hop (`u_regs/data[25]` QN straight to `u_regs/data[12]/SI`, between
two leaves 36.9 ps apart) in func, shift, capture and mbist. Setup passes
with +3.6 ps, port skew with 46.46 ps against 47.15 ps, and slew with
317.3 ps against 320 ps. The machine that held that build was replaced
before the layout could be kept. Closure build 11
(runs/closure-build-11.rst) laid the same flow out again from an empty
build and judged it by a whole run with the same result and figures; its
picture is below.

The last top layout whose whole sign-off run was read is closure build 8's
(runs/closure-build-8.rst: RTL of bccdf42, top flow of commit c251fbc,
finished with its window step, threshold-voltage swaps on the routed
database; `TOP_ECO_REROUTE` defaults to 0 since commit 6c13c1c, and its
repair and route sessions last ran in full on closure build 5 at commit
0881aed). That run ended SIGNOFF FAIL with 24 checks passing: hold -41.5 ps
at FF (989 endpoints), -28.8 ps at TT and -13.2 ps at SS on the slices'
`eg_ready` inputs, setup -48.9 ps at SS on 5 plane inputs (-50.2 ps in
capture), slew over 320 ps on 13 slice input pins (worst 335.3 ps), and
plane 0 port registers 207.1 ps from the mean clock arrival at SS against
47.15 ps by the own clock measurement, behind an early split copy of the
tree. Flat timing across both levels (`make flat-timing`) read setup
-48.7 ps at SS in capture and hold -37.7 ps at FF. Every miss of that top
stands in signoff/pending with its figure.

The top's flow at the head (the tree mends of commits 6b3b2b8 and faa6470:
split copies fed only from buffers matched in delay, early leaves taken to
the end, repeaters on the slices' clock feeds, a data slew limit of 290 ps
in the flow and a hold finish on input ports; placement on the slice views
that carry the slice's `eg_ready` hold margin) has not been laid out to the
end and judged. Closure build 9 (runs/closure-build-9.rst) laid out the
tree mends on closure build 8's slice, and its whole run recorded setup
-1.0 ps and hold -31.5 ps as its worst figures before its machine was
replaced; the items behind them and the verdict were not read. Closure
build 10 placed the top on the new slice views and reached global route
before its machine was replaced, and closure build 11 placed it again
(setup -397.8 ps with ideal clocks, 69.1% utilization, as before); its
tree, route and whole run did not fit in the session on this machine,
whose detailed route of the slice took 323.6 minutes against 106.5. Our drop check `make spread-drop` read
1.81% on VDD and 1.77% on VSS at the slice pins beside the spine against
1.6% on closure build 7's top, an estimate on typical-only SRAM power. The
chip's scan, MBIST, SVF and STIL simulations and the MBIST power comparison
were last run on closure build 7's final netlists, of the same RTL.

**RTL freeze.** The RTL has been frozen since the slice's first routed run
(slice-route-2), except for changes with reasons from sign-off findings and
failing tests: dedicated output port registers and two lockup latches in
the top's RTL scan segment (commit a3fb3b1), and the two mends of commit
bccdf42, each with the tests that fail without it (slice `skip_pause`, top
`status_reset`). The slice of closure build 6 has 35,595 cells synthesized
and 40,569 placed, 6,162.3 um2 of cell area and 55.0% utilization in its
outline of 129.600 x 194.940 um, which the flow derives from the cell area
(sign-off figures of `make signoff-run-slice` in runs/closure-build-6.rst).
An RTL change needs a reason from a report, a review or a failing test, and
CI runs coverage at both levels.

![routed slice, closure build 11](runs/rsq_slice_final.png) ![final top level, closure build 8](runs/rsq_top_final.png)

## Targets and results

Figures on macro paths rest on the typical-only fakeram and fakeregfile
Liberty views and are estimates. "Not run" means no run of this project has
measured the figure yet.

| target | specification | measured | run |
|---|---|---|---|
| slice throughput, sustained | at least 271 Gb/s | 271 Gb/s | slice bench `+test=workload`, in the whole slice run of runs/closure-build-6.rst |
| first beat in to first beat out, in-order cell | at most 12 cycles | 10 cycles | same run |
| four planes at full rate, all slices | at least 1085 Gb/s | 1085 Gb/s | top bench `+test=workload +seed=1`, RTL (commit 2048666) |
| slice size | about 22,000 cells (bar 66,000) | 35,595 cells synthesized, 40,569 placed and routed | whole slice run of runs/closure-build-6.rst |
| top's own size | about 15,000 cells (bar 45,000) | 35,722 cells, 27,147 without buffers, inverters and ties | top synthesis of commit a3fb3b1 (`scripts/cell_count.py`) |
| slice setup and hold, every mode, SS and FF, extracted | no negative slack | setup +3.6 ps at SS; hold -0.13 ps at FF on 1 scan hop in func, shift, capture and mbist (not met) | whole slice runs of runs/closure-build-10.rst and runs/closure-build-11.rst (`make signoff-run-slice`) |
| top setup and hold, extracted | no negative slack | setup -48.9 ps at SS on 5 plane inputs (-50.2 ps in capture); hold -41.5 ps at FF (989 endpoints), -28.8 ps at TT and -13.2 ps at SS on the slices' eg_ready inputs; 65 of 84 slack items pass. Flat across both levels: setup -48.7 ps at SS in capture, hold -37.7 ps at FF (not met) | whole top run (as far as it had reported) and `make flat-timing` in runs/closure-build-8.rst |
| slice outline | 3:2 at 52% | 129.600 x 194.940 um, 52.0% planned, 55.0% routed | runs/closure-build-6.rst |
| SLVT share | at most 32% of cells | slice 12.0%; top with its slices 12.2% | `make slvt-share` in runs/closure-build-8.rst |
| scan chains | 16 per slice and 8 at top, lengths within 2% | slice: 16 of 496 to 497 cells, shift passes on the final netlist (1,074 shifts) and the STIL chain test passes (997 vectors); chip, final netlists of closure build 7: all 136 chains shift (3,702 shifts), the longest 1,847 cells, and the STIL chain test passes (3,697 vectors, 78,270 compares) | `make sim-scan-slice`, `make sim-scan-top` and `make sim-stil-shift` in runs/closure-build-7.rst |
| MBIST, March C- on every macro | passes on the final netlist | slice: passes, and two injected faults give their macro and address; chip, final netlists of closure build 7: all 80 macros pass in two-state, an injected fault gives slice 5, macro 8, address 100, the four-state run on three macros passes, and the SVF sequence played through the TAP pins passes with the same result | `make sim-mbist-slice`, `make sim-mbist-top` and `make sim-svf` in runs/closure-build-7.rst |
| mutants caught, slice | 85% of 30, 70% of 20 | 96.7% of 30, 85% of 20 | `signoff run --only design,bench,mutants` on the benches of commit 6ed534e (runs/closure-build-7.rst) |
| mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | whole top run of runs/closure-build-7.rst |
| coverage, lines and branches | 90% | slice 100% of lines, 98.4% of branches; top 99.6% of lines, 98.0% of branches | slice: `signoff run --only coverage` on the benches of commit 6ed534e; top: whole top run (runs/closure-build-7.rst) |
| clock tree, skew at port registers | 5% or 30 ps | slice 46.46 ps at SS against 47.15 ps (`u_arrival/update_first[4]`, passes); top, closure build 8: 207.1 ps at SS and 117.6 ps at FF on 3 of 1,131 port registers, plane 0 capture registers behind an early split copy (not met) | slice: sign-off in runs/closure-build-11.rst; top: `make clock-measure` in runs/closure-build-8.rst |
| clock-pin slew at TT | at most 60 ps | slice 24.3 ps by sign-off; top 39.5 ps on clk and 12.4 ps on tck by `scripts/clock_measure`, and every clock-pin slew item of sign-off passes | slice: runs/closure-build-6.rst; top: runs/closure-build-5.rst |
| static IR drop | 0.8% slice, 1.6% top | slice 0.53% (3.34 mV, an estimate); top, with each slice pin drawing by the slice's own current map, 1.81% on VDD and 1.77% on VSS at the slice pins beside the spine and 1.30% and 1.37% at the top's cells (not met, an estimate); the sign-off command reads 2.18% and 2.21% at the slices, where its model puts each slice's current (tool row, see signoff/pending) | slice: runs/closure-build-6.rst; top: `make spread-drop` and the whole top run in runs/closure-build-7.rst |
| slice power on the workload | estimate | 82.8 mW at SS | runs/closure-build-8.rst |
| MBIST power against traffic | estimate | top 540.9 mW in all-slice MBIST against 635.0 mW at full traffic (ratio 0.852), TT, on the final netlists of closure build 7 with parasitics | `make mbist-power`, runs/closure-build-7.rst |
| DRC and LVS | no class beyond a stock block's | slice: passes (runs/closure-build-6.rst); top: no marker beyond the stock classes in the 627 of 3,132 windows that the deck drew, LVS passes (trace), routing check passes | whole top run in runs/closure-build-7.rst |

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage` at both levels, the
mutants at both levels, the slice flow through placement with the floorplan and
design checks, and `signoff run --early` on the placed slice and the
synthesized top.

Sign-off, outside CI because it takes hours:

    make signoff

It builds the slice to its global route, and then runs the slice's detailed
route, ECO stage and GDS beside the top's floorplan and placement, which
read the slice's global-route views (their abstract is the routed slice's).
The slice's views (abstract and SS, TT and FF timing, each corner in a
session of its own, with the input checks timed again with the derates and
written as tables over the pin's slew) follow, and then the slice's whole `signoff run` beside
the top's tree, global and detailed route, which read the routed slice's
views, as do the top's ECO stage and everything after it. The top's ECO stage
runs its port window step, which swaps threshold voltages and keeps every
wire, on the routed database. `TOP_ECO_REROUTE=1` puts its four repair
sessions and their route session ahead of it, as they ran in full on closure
build 5 (commit 0881aed); on closure build 7 their route session stalled. The top's whole
`signoff run` then runs beside the project's own checks, and `make handoff`
writes the hand-off views last. Flow stages run at pinned thread counts
(`SLICE_THREADS` and `TOP_THREADS` 8, the slice's detailed route 10 and the
top's 12), because the router's result depends on the count and a stage is
redone when its command changes. `THREADS`, `SIGNOFF_SLICE_JOBS` and
`SIGNOFF_TOP_JOBS` set only the check jobs. `scripts/stage_times` lists the
wall time and peak memory of each flow step from a level's logs.

| own check | command | what it judges |
|---|---|---|
| floorplan | `scripts/check_floorplan` | slice outline, macro places, Vt and scan targets |
| reset | `scripts/sim_reset_x` | no control output unknown after reset, four-state (Icarus) |
| scan shift | `make sim-scan-slice`, `make sim-scan-top` | every chain shifts with its traced length |
| MBIST | `make sim-mbist-slice`, `make sim-mbist-top` | all macros pass, and an injected fault gives its macro and address |
| MBIST power | `make mbist-power` | all-slice MBIST draws less than full traffic |
| flat timing | `make flat-timing` | setup and hold across both levels, every mode, SS and FF |
| clock tree | `make clock-measure` | insertion delay, skew, clock-pin slew and port-register spread |
| SLVT share | `make slvt-share` | SLVT cells at most 32% of the cells of each level |
| channels | `make channel-widths` | every channel at most 12 um, slice outline and utilization |
| scan inputs | `make scan-in-paths` | every scan_in reaches only scan data pins, and every such flop's scan enable comes from scan_en, the proof behind the top's scan_in false path outside shift |
| top drop, current along the slice pins | `make spread-drop` | the top's static drop with each piece of a slice's M7 pins drawing the current of the slice's instances nearest to it, from the slice's own sign-off powers, after the whole runs |
| test program | `make test-program sim-svf sim-stil-shift` | the STIL chain description and the SVF MBIST sequence, played through the ports of the final netlists |

`make checks-faults`, `make sim-faults`, `make spread-drop-faults` and `make sim-test-faults` run each of these on a planted bad
input that it must fail. The static IR drop is the sign-off command's own
check, at the traffic workload's power against the specification's shares
divided by 1.25. Static drop grows in proportion to the current, so that is
the drop at 1.25 times the heavier workload as long as `make mbist-power`
finds MBIST the lighter one. At the top the command's ir check cannot serve
the design: its model of a hardened block puts each slice's current at the
slice, and its worst points are the slices themselves. That item stays open
as a 'tool:' row in signoff/pending, and `make spread-drop`, on the same
instance powers, stands in for it.

Other targets:

| command | what it does |
|---|---|
| `make gds BLOCK=rsq_slice` | the slice through every stage to GDS |
| `make slice-views` | the slice's abstract and timing views |
| `make top-gds` | the top through every stage to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner and SDC per mode of both levels, with a manifest, in build/handoff/ |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make model` | the Murphi models of the protocol and the update pipeline (outside CI, about 10 minutes) |

Every stage saves a database under `build/BLOCK/` and is redone only when the
content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts (in `$FLOW_HOME`) with OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform. `make model` needs
Debian's `rumur` package.

## Documents

| document | content |
|---|---|
| doc/spec.rst | the specification, with the floorplan, clocking and derived sizes |
| doc/interface.rst | ports and registers of both levels |
| doc/integration.rst | notes for chip integration and the test program |
| doc/design_review.rst | the review findings and the tests that cover them |
| doc/models.rst | the protocol models and what they found |
| runs/index.rst | the run table and run records |
