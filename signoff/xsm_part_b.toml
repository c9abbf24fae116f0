include = "signoff/xsm_part.limits.toml"
design = "designs/xsm_part_b.json"

[files]
synth = "build/xsm_part_b/synth/xsm_part.v"
def = "build/xsm_part_b/final/xsm_part.def"
gds = "build/xsm_part_b/final/xsm_part.gds"

# port budgets derived from the top's floorplan (specification, "Port budgets")
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.203]
output_ns = [0.0, 0.203]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["flow/constraints/xsm_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/xsm_part.shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Revision B is a metal-only respin of the routed base: every cell keeps its master and
# place, fill included, and only spare cells take new connections.
[frozen]
start = "build/xsm_part/eco/xsm_part.def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "revision B changes metal only, on spare cells placed in the base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
