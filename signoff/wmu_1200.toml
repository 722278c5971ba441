include = "signoff/wmu_1200.limits.toml"
design = "grade/design.json"

# about 80,000 placed cells and a gate-level workload, so every tool gets three times its usual time
patience = 3

[[mode]]
name = "func"
sdc = ["grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into 16 chains after global placement"

[[allow]]
what = "constant_output"
names = ["fill_req_id[5]"]
reason = "the id field is six bits wide for up to 48 miss entries, and with MISS_ENTRIES at 24 its top bit is always 0 (specification, Structure)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion into the two-flop synchronizer, whose output two plain flops bring onto the clock for both assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode holds the synchronized reset inactive, so rst_n reaches only the synchronizer's own flops"

# The grade keeps A0's outline and every pin at A0's position, layer and order (specification, "1.2 GHz speed grade").
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[files]
synth = "build/wmu_1200/orfs/results/asap7/wmu/base/1_2_yosys.v"
odb = "build/wmu_1200/final.odb"
gds = "build/wmu_1200/final.gds"

# a full-mask write sets its sector's complete flag on every directory line, which only the port-level
# fill requests show
[[extra_bench]]
top = "wmu_complete_flag_tb"
files = ["tests/wmu_complete_flag_tb.sv"]
plusargs = ["+seed=1"]

# the drain's exact edges after a timeout or watermark change, and its classification when a write lands in
# the cycle before it, which the locked bench's runs do not reach
[[extra_bench]]
top = "wmu_drain_timing_tb"
files = ["tests/wmu_drain_timing_tb.sv"]
plusargs = ["+seed=1"]

# beats waiting on both return ports behind a busy bank, whose merged sectors must reach l2_wr in the order the
# beats arrived, which no run of the locked bench shows
[[extra_bench]]
top = "wmu_return_order_tb"
files = ["tests/wmu_return_order_tb.sv"]
plusargs = ["+seed=1"]
