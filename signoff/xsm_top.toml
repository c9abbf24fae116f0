include = "signoff/xsm_top.limits.toml"
design = "designs/xsm_top.json"

[files]
synth = "build/xsm_top/synth/xsm_top.v"
def = "build/xsm_top/final/xsm_top.def"
gds = "build/xsm_top/final/xsm_top.gds"

# scan ports keep their shift budget in the functional mode too, where only the hops between partitions are timed
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[mode]]
name = "func"
sdc = ["flow/constraints/xsm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/xsm_top.shift.sdc"]

[[macro]]
name = "xsm_part"
lef = "build/xsm_part/final/xsm_part.lef"
gds = "build/xsm_part/final/xsm_part.gds"
lib = { slow = "build/xsm_part/final/xsm_part_SS.lib", typical = "build/xsm_part/final/xsm_part_TT.lib", fast = "build/xsm_part/final/xsm_part_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched in the layout, and chains 0 to 7 run through the partitions"

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
