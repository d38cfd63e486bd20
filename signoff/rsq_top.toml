# Top level: implementation settings beside the locked limits
include = ["signoff/rsq_top.limits.toml", "flow/rsq_top/bumps.toml"]
design = "design.json"

# The top's layout holds eight routed slices, so its extraction, timing and
# rule decks take several times a slice's
patience = 3

[files]
synth = "build/rsq_top/results/asap7/rsq_top/base/1_2_yosys.v"
odb = "build/rsq_top/results/asap7/rsq_top/base/6_final.odb"
gds = "build/rsq_top/results/asap7/rsq_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rsq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rsq_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/rsq_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/rsq_top/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["sdc/rsq_top/tap.sdc"]

# Forwarded AXI clock on axi_clk_out: axi_clk, or clk itself in the scan modes
[[timing.clock]]
name = ["axi_clk_out"]
modes = ["func", "mbist", "tap"]
period_ns = 1.886
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["axi_clk_out"]
modes = ["capture"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["axi_clk_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The AXI ports in capture, where the AXI domain runs on clk: the
# specification's half period, as in the other modes
[[timing.port]]
name = ["s_axi_*"]
modes = ["capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# Ports that the locked budgets leave out: test, resets and the forwarded clock
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "rsq_slice"
lef = "build/rsq_slice/views/rsq_slice.lef"
gds = "build/rsq_slice/results/asap7/rsq_slice/base/6_final.gds"
lib = { slow = "build/rsq_slice/views/rsq_slice_SS.lib", typical = "build/rsq_slice/views/rsq_slice_TT.lib", fast = "build/rsq_slice/views/rsq_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
reason = "each slice takes rst_n into its own reset synchronizer, asserted asynchronously and released on its clk, which the slice's own crossings check judges; at the top the slice is a hardened block whose pin is no flip-flop"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func", "mbist", "tap"]
reason = "domain resets, asserted asynchronously and released through each domain's own synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, clearing the TAP controller and instruction register asynchronously while TCK may be stopped"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
modes = ["capture"]
reason = "in capture test_mode holds every reset synchronizer's asynchronous clear off at both levels, so the tester steps the domain resets through the chains; axi_aresetn still reaches the two-stage synchronizer that restarts the AXI clock divider"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.g_reset_flop[8].u_flop.g_clear.u_flop", "u_tap_controller.g_reset_flop[9].u_flop.g_clear.u_flop"]
gated_by = ["u_bist_control.u_tap_reset_sync.q"]
reason = "the TAP's MBIST run level and its select request toggle (TCK) enter the clk domain through the BIST controller's two-stage synchronizers u_run_sync and u_request_sync; the synchronized Test-Logic-Reset flag clears u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.g_reset_flop[10].u_flop.g_set.u_flop"]
reason = "the TAP's Test-Logic-Reset flag (TCK) enters the clk domain through the BIST controller's two-stage synchronizer u_tap_reset_sync, whose output resets the core side of the MBIST status hand-over"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.status_ack"]
gated_by = ["u_tap_controller.g_reset_flop[0].u_flop.g_clear.u_flop", "u_tap_controller.g_reset_flop[1].u_flop.g_clear.u_flop", "u_tap_controller.g_reset_flop[2].u_flop.g_clear.u_flop", "u_tap_controller.g_reset_flop[3].u_flop.g_clear.u_flop"]
reason = "the BIST controller's acknowledge toggle (clk) enters the TCK domain through the TAP's two-stage synchronizer u_ack_sync, which the TAP state register clears synchronously in Test-Logic-Reset"

[[crossing]]
scheme = "qualified"
from = ["u_tap_controller.select"]
reason = "the MBIST slice and macro select (TCK) is held from UPDATE-DR until the next select request; the TAP flips its request toggle on the same TCK edge that updates the select, and the BIST controller loads the select only on a change of that toggle after its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.status_hold"]
reason = "the BIST status word (clk) changes only in the cycle in which the acknowledge toggle turns to the request, and while the TAP's Test-Logic-Reset flag holds the hand-over in reset; the core reset leaves it. The TAP captures it only while the synchronized acknowledge equals its request toggle (zeros otherwise), and the flag falls two TCK edges before the earliest Capture-DR after Test-Logic-Reset, which leaves the synchronizer and the reset many core cycles"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "capture", "mbist", "tap"]
reason = "scan data into the slices' chains; outside shift scan_en is held at 0, so every scan flop and scan mux selects its functional input and no state depends on scan_in (scripts/scan_in_paths proves this on the netlists of both levels: make scan-in-paths)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitcher puts wherever one of the top's chains passes from one clock gate's branch or clock to another on the same edge, each clocked by the group it leaves and open while that clock is low"

[[allow]]
what = "latch"
names = ["u_core_reset_lockup*", "u_axi_reset_lockup*"]
reason = "DLLx1 lockup latches of the RTL scan segment from scan_in[128], where it passes from clk to axi_clk and from axi_clk to tck; each is clocked by the clock it leaves and open while that clock is low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of each AXI response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot[*]", "s_axi_arprot[*]"]
reason = "the registers are 32-bit words, so the byte offset in address bits 1:0 is not decoded, and the block makes no use of the AXI protection attributes"
