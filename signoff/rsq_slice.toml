# Slice partition: implementation settings beside the locked limits
include = "signoff/rsq_slice.limits.toml"
design = "designs/rsq_slice.json"

[files]
synth = "build/rsq_slice/results/asap7/rsq_slice/base/1_2_yosys.v"
odb = "build/rsq_slice/results/asap7/rsq_slice/base/6_final.odb"
gds = "build/rsq_slice/results/asap7/rsq_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rsq_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rsq_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/rsq_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/rsq_slice/mbist.sdc"]

# Port budgets of the slice, against the mean register clock. The named
# groups stand ahead of the "*" entry, so that each group is held to the
# figure written here; "*" covers the cell inputs, in_credit, the test ports,
# and the driver and load of every port.
[[timing.port]]
name = ["eg_*"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["csr_*", "bist_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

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
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset pin, asserted asynchronously and released through the slice's own synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitcher puts wherever a chain passes from one clock gate's branch or clock to another on the same edge, each clocked by the group it leaves and open while that clock is low"
