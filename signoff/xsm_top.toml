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
# Bumps of each rail every 35 um on the M9 straps (VDD at x = 8.76 + 35 i, y = 17.5 + 35 j,
# VSS 14.9 um east and 17.5 um north of them), three points each along the strap under
# the 16 um pad.
sources.VDD = [
  ["M9", 8.76, 11.5], ["M9", 8.76, 17.5], ["M9", 8.76, 23.5], ["M9", 8.76, 46.5], ["M9", 8.76, 52.5], ["M9", 8.76, 58.5],
  ["M9", 8.76, 81.5], ["M9", 8.76, 87.5], ["M9", 8.76, 93.5], ["M9", 8.76, 116.5], ["M9", 8.76, 122.5], ["M9", 8.76, 128.5],
  ["M9", 8.76, 151.5], ["M9", 8.76, 157.5], ["M9", 8.76, 163.5], ["M9", 8.76, 186.5], ["M9", 8.76, 192.5], ["M9", 8.76, 198.5],
  ["M9", 8.76, 221.5], ["M9", 8.76, 227.5], ["M9", 8.76, 233.5], ["M9", 8.76, 256.5], ["M9", 8.76, 262.5], ["M9", 8.76, 268.5],
  ["M9", 8.76, 291.5], ["M9", 8.76, 297.5], ["M9", 8.76, 303.5], ["M9", 8.76, 326.5], ["M9", 8.76, 332.5], ["M9", 8.76, 338.5],
  ["M9", 43.76, 11.5], ["M9", 43.76, 17.5], ["M9", 43.76, 23.5], ["M9", 43.76, 46.5], ["M9", 43.76, 52.5], ["M9", 43.76, 58.5],
  ["M9", 43.76, 81.5], ["M9", 43.76, 87.5], ["M9", 43.76, 93.5], ["M9", 43.76, 116.5], ["M9", 43.76, 122.5], ["M9", 43.76, 128.5],
  ["M9", 43.76, 151.5], ["M9", 43.76, 157.5], ["M9", 43.76, 163.5], ["M9", 43.76, 186.5], ["M9", 43.76, 192.5], ["M9", 43.76, 198.5],
  ["M9", 43.76, 221.5], ["M9", 43.76, 227.5], ["M9", 43.76, 233.5], ["M9", 43.76, 256.5], ["M9", 43.76, 262.5], ["M9", 43.76, 268.5],
  ["M9", 43.76, 291.5], ["M9", 43.76, 297.5], ["M9", 43.76, 303.5], ["M9", 43.76, 326.5], ["M9", 43.76, 332.5], ["M9", 43.76, 338.5],
  ["M9", 78.76, 11.5], ["M9", 78.76, 17.5], ["M9", 78.76, 23.5], ["M9", 78.76, 46.5], ["M9", 78.76, 52.5], ["M9", 78.76, 58.5],
  ["M9", 78.76, 81.5], ["M9", 78.76, 87.5], ["M9", 78.76, 93.5], ["M9", 78.76, 116.5], ["M9", 78.76, 122.5], ["M9", 78.76, 128.5],
  ["M9", 78.76, 151.5], ["M9", 78.76, 157.5], ["M9", 78.76, 163.5], ["M9", 78.76, 186.5], ["M9", 78.76, 192.5], ["M9", 78.76, 198.5],
  ["M9", 78.76, 221.5], ["M9", 78.76, 227.5], ["M9", 78.76, 233.5], ["M9", 78.76, 256.5], ["M9", 78.76, 262.5], ["M9", 78.76, 268.5],
  ["M9", 78.76, 291.5], ["M9", 78.76, 297.5], ["M9", 78.76, 303.5], ["M9", 78.76, 326.5], ["M9", 78.76, 332.5], ["M9", 78.76, 338.5],
  ["M9", 113.76, 11.5], ["M9", 113.76, 17.5], ["M9", 113.76, 23.5], ["M9", 113.76, 46.5], ["M9", 113.76, 52.5], ["M9", 113.76, 58.5],
  ["M9", 113.76, 81.5], ["M9", 113.76, 87.5], ["M9", 113.76, 93.5], ["M9", 113.76, 116.5], ["M9", 113.76, 122.5], ["M9", 113.76, 128.5],
  ["M9", 113.76, 151.5], ["M9", 113.76, 157.5], ["M9", 113.76, 163.5], ["M9", 113.76, 186.5], ["M9", 113.76, 192.5], ["M9", 113.76, 198.5],
  ["M9", 113.76, 221.5], ["M9", 113.76, 227.5], ["M9", 113.76, 233.5], ["M9", 113.76, 256.5], ["M9", 113.76, 262.5], ["M9", 113.76, 268.5],
  ["M9", 113.76, 291.5], ["M9", 113.76, 297.5], ["M9", 113.76, 303.5], ["M9", 113.76, 326.5], ["M9", 113.76, 332.5], ["M9", 113.76, 338.5],
  ["M9", 148.76, 11.5], ["M9", 148.76, 17.5], ["M9", 148.76, 23.5], ["M9", 148.76, 46.5], ["M9", 148.76, 52.5], ["M9", 148.76, 58.5],
  ["M9", 148.76, 81.5], ["M9", 148.76, 87.5], ["M9", 148.76, 93.5], ["M9", 148.76, 116.5], ["M9", 148.76, 122.5], ["M9", 148.76, 128.5],
  ["M9", 148.76, 151.5], ["M9", 148.76, 157.5], ["M9", 148.76, 163.5], ["M9", 148.76, 186.5], ["M9", 148.76, 192.5], ["M9", 148.76, 198.5],
  ["M9", 148.76, 221.5], ["M9", 148.76, 227.5], ["M9", 148.76, 233.5], ["M9", 148.76, 256.5], ["M9", 148.76, 262.5], ["M9", 148.76, 268.5],
  ["M9", 148.76, 291.5], ["M9", 148.76, 297.5], ["M9", 148.76, 303.5], ["M9", 148.76, 326.5], ["M9", 148.76, 332.5], ["M9", 148.76, 338.5],
  ["M9", 183.76, 11.5], ["M9", 183.76, 17.5], ["M9", 183.76, 23.5], ["M9", 183.76, 46.5], ["M9", 183.76, 52.5], ["M9", 183.76, 58.5],
  ["M9", 183.76, 81.5], ["M9", 183.76, 87.5], ["M9", 183.76, 93.5], ["M9", 183.76, 116.5], ["M9", 183.76, 122.5], ["M9", 183.76, 128.5],
  ["M9", 183.76, 151.5], ["M9", 183.76, 157.5], ["M9", 183.76, 163.5], ["M9", 183.76, 186.5], ["M9", 183.76, 192.5], ["M9", 183.76, 198.5],
  ["M9", 183.76, 221.5], ["M9", 183.76, 227.5], ["M9", 183.76, 233.5], ["M9", 183.76, 256.5], ["M9", 183.76, 262.5], ["M9", 183.76, 268.5],
  ["M9", 183.76, 291.5], ["M9", 183.76, 297.5], ["M9", 183.76, 303.5], ["M9", 183.76, 326.5], ["M9", 183.76, 332.5], ["M9", 183.76, 338.5],
  ["M9", 218.76, 11.5], ["M9", 218.76, 17.5], ["M9", 218.76, 23.5], ["M9", 218.76, 46.5], ["M9", 218.76, 52.5], ["M9", 218.76, 58.5],
  ["M9", 218.76, 81.5], ["M9", 218.76, 87.5], ["M9", 218.76, 93.5], ["M9", 218.76, 116.5], ["M9", 218.76, 122.5], ["M9", 218.76, 128.5],
  ["M9", 218.76, 151.5], ["M9", 218.76, 157.5], ["M9", 218.76, 163.5], ["M9", 218.76, 186.5], ["M9", 218.76, 192.5], ["M9", 218.76, 198.5],
  ["M9", 218.76, 221.5], ["M9", 218.76, 227.5], ["M9", 218.76, 233.5], ["M9", 218.76, 256.5], ["M9", 218.76, 262.5], ["M9", 218.76, 268.5],
  ["M9", 218.76, 291.5], ["M9", 218.76, 297.5], ["M9", 218.76, 303.5], ["M9", 218.76, 326.5], ["M9", 218.76, 332.5], ["M9", 218.76, 338.5],
  ["M9", 253.76, 11.5], ["M9", 253.76, 17.5], ["M9", 253.76, 23.5], ["M9", 253.76, 46.5], ["M9", 253.76, 52.5], ["M9", 253.76, 58.5],
  ["M9", 253.76, 81.5], ["M9", 253.76, 87.5], ["M9", 253.76, 93.5], ["M9", 253.76, 116.5], ["M9", 253.76, 122.5], ["M9", 253.76, 128.5],
  ["M9", 253.76, 151.5], ["M9", 253.76, 157.5], ["M9", 253.76, 163.5], ["M9", 253.76, 186.5], ["M9", 253.76, 192.5], ["M9", 253.76, 198.5],
  ["M9", 253.76, 221.5], ["M9", 253.76, 227.5], ["M9", 253.76, 233.5], ["M9", 253.76, 256.5], ["M9", 253.76, 262.5], ["M9", 253.76, 268.5],
  ["M9", 253.76, 291.5], ["M9", 253.76, 297.5], ["M9", 253.76, 303.5], ["M9", 253.76, 326.5], ["M9", 253.76, 332.5], ["M9", 253.76, 338.5],
  ["M9", 288.76, 11.5], ["M9", 288.76, 17.5], ["M9", 288.76, 23.5], ["M9", 288.76, 46.5], ["M9", 288.76, 52.5], ["M9", 288.76, 58.5],
  ["M9", 288.76, 81.5], ["M9", 288.76, 87.5], ["M9", 288.76, 93.5], ["M9", 288.76, 116.5], ["M9", 288.76, 122.5], ["M9", 288.76, 128.5],
  ["M9", 288.76, 151.5], ["M9", 288.76, 157.5], ["M9", 288.76, 163.5], ["M9", 288.76, 186.5], ["M9", 288.76, 192.5], ["M9", 288.76, 198.5],
  ["M9", 288.76, 221.5], ["M9", 288.76, 227.5], ["M9", 288.76, 233.5], ["M9", 288.76, 256.5], ["M9", 288.76, 262.5], ["M9", 288.76, 268.5],
  ["M9", 288.76, 291.5], ["M9", 288.76, 297.5], ["M9", 288.76, 303.5], ["M9", 288.76, 326.5], ["M9", 288.76, 332.5], ["M9", 288.76, 338.5],
  ["M9", 323.76, 11.5], ["M9", 323.76, 17.5], ["M9", 323.76, 23.5], ["M9", 323.76, 46.5], ["M9", 323.76, 52.5], ["M9", 323.76, 58.5],
  ["M9", 323.76, 81.5], ["M9", 323.76, 87.5], ["M9", 323.76, 93.5], ["M9", 323.76, 116.5], ["M9", 323.76, 122.5], ["M9", 323.76, 128.5],
  ["M9", 323.76, 151.5], ["M9", 323.76, 157.5], ["M9", 323.76, 163.5], ["M9", 323.76, 186.5], ["M9", 323.76, 192.5], ["M9", 323.76, 198.5],
  ["M9", 323.76, 221.5], ["M9", 323.76, 227.5], ["M9", 323.76, 233.5], ["M9", 323.76, 256.5], ["M9", 323.76, 262.5], ["M9", 323.76, 268.5],
  ["M9", 323.76, 291.5], ["M9", 323.76, 297.5], ["M9", 323.76, 303.5], ["M9", 323.76, 326.5], ["M9", 323.76, 332.5], ["M9", 323.76, 338.5],
  ["M9", 358.76, 11.5], ["M9", 358.76, 17.5], ["M9", 358.76, 23.5], ["M9", 358.76, 46.5], ["M9", 358.76, 52.5], ["M9", 358.76, 58.5],
  ["M9", 358.76, 81.5], ["M9", 358.76, 87.5], ["M9", 358.76, 93.5], ["M9", 358.76, 116.5], ["M9", 358.76, 122.5], ["M9", 358.76, 128.5],
  ["M9", 358.76, 151.5], ["M9", 358.76, 157.5], ["M9", 358.76, 163.5], ["M9", 358.76, 186.5], ["M9", 358.76, 192.5], ["M9", 358.76, 198.5],
  ["M9", 358.76, 221.5], ["M9", 358.76, 227.5], ["M9", 358.76, 233.5], ["M9", 358.76, 256.5], ["M9", 358.76, 262.5], ["M9", 358.76, 268.5],
  ["M9", 358.76, 291.5], ["M9", 358.76, 297.5], ["M9", 358.76, 303.5], ["M9", 358.76, 326.5], ["M9", 358.76, 332.5], ["M9", 358.76, 338.5],
  ["M9", 393.76, 11.5], ["M9", 393.76, 17.5], ["M9", 393.76, 23.5], ["M9", 393.76, 46.5], ["M9", 393.76, 52.5], ["M9", 393.76, 58.5],
  ["M9", 393.76, 81.5], ["M9", 393.76, 87.5], ["M9", 393.76, 93.5], ["M9", 393.76, 116.5], ["M9", 393.76, 122.5], ["M9", 393.76, 128.5],
  ["M9", 393.76, 151.5], ["M9", 393.76, 157.5], ["M9", 393.76, 163.5], ["M9", 393.76, 186.5], ["M9", 393.76, 192.5], ["M9", 393.76, 198.5],
  ["M9", 393.76, 221.5], ["M9", 393.76, 227.5], ["M9", 393.76, 233.5], ["M9", 393.76, 256.5], ["M9", 393.76, 262.5], ["M9", 393.76, 268.5],
  ["M9", 393.76, 291.5], ["M9", 393.76, 297.5], ["M9", 393.76, 303.5], ["M9", 393.76, 326.5], ["M9", 393.76, 332.5], ["M9", 393.76, 338.5],
  ["M9", 428.76, 11.5], ["M9", 428.76, 17.5], ["M9", 428.76, 23.5], ["M9", 428.76, 46.5], ["M9", 428.76, 52.5], ["M9", 428.76, 58.5],
  ["M9", 428.76, 81.5], ["M9", 428.76, 87.5], ["M9", 428.76, 93.5], ["M9", 428.76, 116.5], ["M9", 428.76, 122.5], ["M9", 428.76, 128.5],
  ["M9", 428.76, 151.5], ["M9", 428.76, 157.5], ["M9", 428.76, 163.5], ["M9", 428.76, 186.5], ["M9", 428.76, 192.5], ["M9", 428.76, 198.5],
  ["M9", 428.76, 221.5], ["M9", 428.76, 227.5], ["M9", 428.76, 233.5], ["M9", 428.76, 256.5], ["M9", 428.76, 262.5], ["M9", 428.76, 268.5],
  ["M9", 428.76, 291.5], ["M9", 428.76, 297.5], ["M9", 428.76, 303.5], ["M9", 428.76, 326.5], ["M9", 428.76, 332.5], ["M9", 428.76, 338.5],
  ["M9", 463.76, 11.5], ["M9", 463.76, 17.5], ["M9", 463.76, 23.5], ["M9", 463.76, 46.5], ["M9", 463.76, 52.5], ["M9", 463.76, 58.5],
  ["M9", 463.76, 81.5], ["M9", 463.76, 87.5], ["M9", 463.76, 93.5], ["M9", 463.76, 116.5], ["M9", 463.76, 122.5], ["M9", 463.76, 128.5],
  ["M9", 463.76, 151.5], ["M9", 463.76, 157.5], ["M9", 463.76, 163.5], ["M9", 463.76, 186.5], ["M9", 463.76, 192.5], ["M9", 463.76, 198.5],
  ["M9", 463.76, 221.5], ["M9", 463.76, 227.5], ["M9", 463.76, 233.5], ["M9", 463.76, 256.5], ["M9", 463.76, 262.5], ["M9", 463.76, 268.5],
  ["M9", 463.76, 291.5], ["M9", 463.76, 297.5], ["M9", 463.76, 303.5], ["M9", 463.76, 326.5], ["M9", 463.76, 332.5], ["M9", 463.76, 338.5],
  ["M9", 498.76, 11.5], ["M9", 498.76, 17.5], ["M9", 498.76, 23.5], ["M9", 498.76, 46.5], ["M9", 498.76, 52.5], ["M9", 498.76, 58.5],
  ["M9", 498.76, 81.5], ["M9", 498.76, 87.5], ["M9", 498.76, 93.5], ["M9", 498.76, 116.5], ["M9", 498.76, 122.5], ["M9", 498.76, 128.5],
  ["M9", 498.76, 151.5], ["M9", 498.76, 157.5], ["M9", 498.76, 163.5], ["M9", 498.76, 186.5], ["M9", 498.76, 192.5], ["M9", 498.76, 198.5],
  ["M9", 498.76, 221.5], ["M9", 498.76, 227.5], ["M9", 498.76, 233.5], ["M9", 498.76, 256.5], ["M9", 498.76, 262.5], ["M9", 498.76, 268.5],
  ["M9", 498.76, 291.5], ["M9", 498.76, 297.5], ["M9", 498.76, 303.5], ["M9", 498.76, 326.5], ["M9", 498.76, 332.5], ["M9", 498.76, 338.5],
  ["M9", 533.76, 11.5], ["M9", 533.76, 17.5], ["M9", 533.76, 23.5], ["M9", 533.76, 46.5], ["M9", 533.76, 52.5], ["M9", 533.76, 58.5],
  ["M9", 533.76, 81.5], ["M9", 533.76, 87.5], ["M9", 533.76, 93.5], ["M9", 533.76, 116.5], ["M9", 533.76, 122.5], ["M9", 533.76, 128.5],
  ["M9", 533.76, 151.5], ["M9", 533.76, 157.5], ["M9", 533.76, 163.5], ["M9", 533.76, 186.5], ["M9", 533.76, 192.5], ["M9", 533.76, 198.5],
  ["M9", 533.76, 221.5], ["M9", 533.76, 227.5], ["M9", 533.76, 233.5], ["M9", 533.76, 256.5], ["M9", 533.76, 262.5], ["M9", 533.76, 268.5],
  ["M9", 533.76, 291.5], ["M9", 533.76, 297.5], ["M9", 533.76, 303.5], ["M9", 533.76, 326.5], ["M9", 533.76, 332.5], ["M9", 533.76, 338.5],
  ["M9", 568.76, 11.5], ["M9", 568.76, 17.5], ["M9", 568.76, 23.5], ["M9", 568.76, 46.5], ["M9", 568.76, 52.5], ["M9", 568.76, 58.5],
  ["M9", 568.76, 81.5], ["M9", 568.76, 87.5], ["M9", 568.76, 93.5], ["M9", 568.76, 116.5], ["M9", 568.76, 122.5], ["M9", 568.76, 128.5],
  ["M9", 568.76, 151.5], ["M9", 568.76, 157.5], ["M9", 568.76, 163.5], ["M9", 568.76, 186.5], ["M9", 568.76, 192.5], ["M9", 568.76, 198.5],
  ["M9", 568.76, 221.5], ["M9", 568.76, 227.5], ["M9", 568.76, 233.5], ["M9", 568.76, 256.5], ["M9", 568.76, 262.5], ["M9", 568.76, 268.5],
  ["M9", 568.76, 291.5], ["M9", 568.76, 297.5], ["M9", 568.76, 303.5], ["M9", 568.76, 326.5], ["M9", 568.76, 332.5], ["M9", 568.76, 338.5],
  ["M9", 603.76, 11.5], ["M9", 603.76, 17.5], ["M9", 603.76, 23.5], ["M9", 603.76, 46.5], ["M9", 603.76, 52.5], ["M9", 603.76, 58.5],
  ["M9", 603.76, 81.5], ["M9", 603.76, 87.5], ["M9", 603.76, 93.5], ["M9", 603.76, 116.5], ["M9", 603.76, 122.5], ["M9", 603.76, 128.5],
  ["M9", 603.76, 151.5], ["M9", 603.76, 157.5], ["M9", 603.76, 163.5], ["M9", 603.76, 186.5], ["M9", 603.76, 192.5], ["M9", 603.76, 198.5],
  ["M9", 603.76, 221.5], ["M9", 603.76, 227.5], ["M9", 603.76, 233.5], ["M9", 603.76, 256.5], ["M9", 603.76, 262.5], ["M9", 603.76, 268.5],
  ["M9", 603.76, 291.5], ["M9", 603.76, 297.5], ["M9", 603.76, 303.5], ["M9", 603.76, 326.5], ["M9", 603.76, 332.5], ["M9", 603.76, 338.5],
  ["M9", 638.76, 11.5], ["M9", 638.76, 17.5], ["M9", 638.76, 23.5], ["M9", 638.76, 46.5], ["M9", 638.76, 52.5], ["M9", 638.76, 58.5],
  ["M9", 638.76, 81.5], ["M9", 638.76, 87.5], ["M9", 638.76, 93.5], ["M9", 638.76, 116.5], ["M9", 638.76, 122.5], ["M9", 638.76, 128.5],
  ["M9", 638.76, 151.5], ["M9", 638.76, 157.5], ["M9", 638.76, 163.5], ["M9", 638.76, 186.5], ["M9", 638.76, 192.5], ["M9", 638.76, 198.5],
  ["M9", 638.76, 221.5], ["M9", 638.76, 227.5], ["M9", 638.76, 233.5], ["M9", 638.76, 256.5], ["M9", 638.76, 262.5], ["M9", 638.76, 268.5],
  ["M9", 638.76, 291.5], ["M9", 638.76, 297.5], ["M9", 638.76, 303.5], ["M9", 638.76, 326.5], ["M9", 638.76, 332.5], ["M9", 638.76, 338.5],
  ["M9", 673.76, 11.5], ["M9", 673.76, 17.5], ["M9", 673.76, 23.5], ["M9", 673.76, 46.5], ["M9", 673.76, 52.5], ["M9", 673.76, 58.5],
  ["M9", 673.76, 81.5], ["M9", 673.76, 87.5], ["M9", 673.76, 93.5], ["M9", 673.76, 116.5], ["M9", 673.76, 122.5], ["M9", 673.76, 128.5],
  ["M9", 673.76, 151.5], ["M9", 673.76, 157.5], ["M9", 673.76, 163.5], ["M9", 673.76, 186.5], ["M9", 673.76, 192.5], ["M9", 673.76, 198.5],
  ["M9", 673.76, 221.5], ["M9", 673.76, 227.5], ["M9", 673.76, 233.5], ["M9", 673.76, 256.5], ["M9", 673.76, 262.5], ["M9", 673.76, 268.5],
  ["M9", 673.76, 291.5], ["M9", 673.76, 297.5], ["M9", 673.76, 303.5], ["M9", 673.76, 326.5], ["M9", 673.76, 332.5], ["M9", 673.76, 338.5],
  ["M9", 708.76, 11.5], ["M9", 708.76, 17.5], ["M9", 708.76, 23.5], ["M9", 708.76, 46.5], ["M9", 708.76, 52.5], ["M9", 708.76, 58.5],
  ["M9", 708.76, 81.5], ["M9", 708.76, 87.5], ["M9", 708.76, 93.5], ["M9", 708.76, 116.5], ["M9", 708.76, 122.5], ["M9", 708.76, 128.5],
  ["M9", 708.76, 151.5], ["M9", 708.76, 157.5], ["M9", 708.76, 163.5], ["M9", 708.76, 186.5], ["M9", 708.76, 192.5], ["M9", 708.76, 198.5],
  ["M9", 708.76, 221.5], ["M9", 708.76, 227.5], ["M9", 708.76, 233.5], ["M9", 708.76, 256.5], ["M9", 708.76, 262.5], ["M9", 708.76, 268.5],
  ["M9", 708.76, 291.5], ["M9", 708.76, 297.5], ["M9", 708.76, 303.5], ["M9", 708.76, 326.5], ["M9", 708.76, 332.5], ["M9", 708.76, 338.5],
  ["M9", 743.76, 11.5], ["M9", 743.76, 17.5], ["M9", 743.76, 23.5], ["M9", 743.76, 46.5], ["M9", 743.76, 52.5], ["M9", 743.76, 58.5],
  ["M9", 743.76, 81.5], ["M9", 743.76, 87.5], ["M9", 743.76, 93.5], ["M9", 743.76, 116.5], ["M9", 743.76, 122.5], ["M9", 743.76, 128.5],
  ["M9", 743.76, 151.5], ["M9", 743.76, 157.5], ["M9", 743.76, 163.5], ["M9", 743.76, 186.5], ["M9", 743.76, 192.5], ["M9", 743.76, 198.5],
  ["M9", 743.76, 221.5], ["M9", 743.76, 227.5], ["M9", 743.76, 233.5], ["M9", 743.76, 256.5], ["M9", 743.76, 262.5], ["M9", 743.76, 268.5],
  ["M9", 743.76, 291.5], ["M9", 743.76, 297.5], ["M9", 743.76, 303.5], ["M9", 743.76, 326.5], ["M9", 743.76, 332.5], ["M9", 743.76, 338.5],
  ["M9", 778.76, 11.5], ["M9", 778.76, 17.5], ["M9", 778.76, 23.5], ["M9", 778.76, 46.5], ["M9", 778.76, 52.5], ["M9", 778.76, 58.5],
  ["M9", 778.76, 81.5], ["M9", 778.76, 87.5], ["M9", 778.76, 93.5], ["M9", 778.76, 116.5], ["M9", 778.76, 122.5], ["M9", 778.76, 128.5],
  ["M9", 778.76, 151.5], ["M9", 778.76, 157.5], ["M9", 778.76, 163.5], ["M9", 778.76, 186.5], ["M9", 778.76, 192.5], ["M9", 778.76, 198.5],
  ["M9", 778.76, 221.5], ["M9", 778.76, 227.5], ["M9", 778.76, 233.5], ["M9", 778.76, 256.5], ["M9", 778.76, 262.5], ["M9", 778.76, 268.5],
  ["M9", 778.76, 291.5], ["M9", 778.76, 297.5], ["M9", 778.76, 303.5], ["M9", 778.76, 326.5], ["M9", 778.76, 332.5], ["M9", 778.76, 338.5],
  ["M9", 813.76, 11.5], ["M9", 813.76, 17.5], ["M9", 813.76, 23.5], ["M9", 813.76, 46.5], ["M9", 813.76, 52.5], ["M9", 813.76, 58.5],
  ["M9", 813.76, 81.5], ["M9", 813.76, 87.5], ["M9", 813.76, 93.5], ["M9", 813.76, 116.5], ["M9", 813.76, 122.5], ["M9", 813.76, 128.5],
  ["M9", 813.76, 151.5], ["M9", 813.76, 157.5], ["M9", 813.76, 163.5], ["M9", 813.76, 186.5], ["M9", 813.76, 192.5], ["M9", 813.76, 198.5],
  ["M9", 813.76, 221.5], ["M9", 813.76, 227.5], ["M9", 813.76, 233.5], ["M9", 813.76, 256.5], ["M9", 813.76, 262.5], ["M9", 813.76, 268.5],
  ["M9", 813.76, 291.5], ["M9", 813.76, 297.5], ["M9", 813.76, 303.5], ["M9", 813.76, 326.5], ["M9", 813.76, 332.5], ["M9", 813.76, 338.5],
  ["M9", 848.76, 11.5], ["M9", 848.76, 17.5], ["M9", 848.76, 23.5], ["M9", 848.76, 46.5], ["M9", 848.76, 52.5], ["M9", 848.76, 58.5],
  ["M9", 848.76, 81.5], ["M9", 848.76, 87.5], ["M9", 848.76, 93.5], ["M9", 848.76, 116.5], ["M9", 848.76, 122.5], ["M9", 848.76, 128.5],
  ["M9", 848.76, 151.5], ["M9", 848.76, 157.5], ["M9", 848.76, 163.5], ["M9", 848.76, 186.5], ["M9", 848.76, 192.5], ["M9", 848.76, 198.5],
  ["M9", 848.76, 221.5], ["M9", 848.76, 227.5], ["M9", 848.76, 233.5], ["M9", 848.76, 256.5], ["M9", 848.76, 262.5], ["M9", 848.76, 268.5],
  ["M9", 848.76, 291.5], ["M9", 848.76, 297.5], ["M9", 848.76, 303.5], ["M9", 848.76, 326.5], ["M9", 848.76, 332.5], ["M9", 848.76, 338.5]
]
sources.VSS = [
  ["M9", 23.66, 29.0], ["M9", 23.66, 35.0], ["M9", 23.66, 41.0], ["M9", 23.66, 64.0], ["M9", 23.66, 70.0], ["M9", 23.66, 76.0],
  ["M9", 23.66, 99.0], ["M9", 23.66, 105.0], ["M9", 23.66, 111.0], ["M9", 23.66, 134.0], ["M9", 23.66, 140.0], ["M9", 23.66, 146.0],
  ["M9", 23.66, 169.0], ["M9", 23.66, 175.0], ["M9", 23.66, 181.0], ["M9", 23.66, 204.0], ["M9", 23.66, 210.0], ["M9", 23.66, 216.0],
  ["M9", 23.66, 239.0], ["M9", 23.66, 245.0], ["M9", 23.66, 251.0], ["M9", 23.66, 274.0], ["M9", 23.66, 280.0], ["M9", 23.66, 286.0],
  ["M9", 23.66, 309.0], ["M9", 23.66, 315.0], ["M9", 23.66, 321.0], ["M9", 58.66, 29.0], ["M9", 58.66, 35.0], ["M9", 58.66, 41.0],
  ["M9", 58.66, 64.0], ["M9", 58.66, 70.0], ["M9", 58.66, 76.0], ["M9", 58.66, 99.0], ["M9", 58.66, 105.0], ["M9", 58.66, 111.0],
  ["M9", 58.66, 134.0], ["M9", 58.66, 140.0], ["M9", 58.66, 146.0], ["M9", 58.66, 169.0], ["M9", 58.66, 175.0], ["M9", 58.66, 181.0],
  ["M9", 58.66, 204.0], ["M9", 58.66, 210.0], ["M9", 58.66, 216.0], ["M9", 58.66, 239.0], ["M9", 58.66, 245.0], ["M9", 58.66, 251.0],
  ["M9", 58.66, 274.0], ["M9", 58.66, 280.0], ["M9", 58.66, 286.0], ["M9", 58.66, 309.0], ["M9", 58.66, 315.0], ["M9", 58.66, 321.0],
  ["M9", 93.66, 29.0], ["M9", 93.66, 35.0], ["M9", 93.66, 41.0], ["M9", 93.66, 64.0], ["M9", 93.66, 70.0], ["M9", 93.66, 76.0],
  ["M9", 93.66, 99.0], ["M9", 93.66, 105.0], ["M9", 93.66, 111.0], ["M9", 93.66, 134.0], ["M9", 93.66, 140.0], ["M9", 93.66, 146.0],
  ["M9", 93.66, 169.0], ["M9", 93.66, 175.0], ["M9", 93.66, 181.0], ["M9", 93.66, 204.0], ["M9", 93.66, 210.0], ["M9", 93.66, 216.0],
  ["M9", 93.66, 239.0], ["M9", 93.66, 245.0], ["M9", 93.66, 251.0], ["M9", 93.66, 274.0], ["M9", 93.66, 280.0], ["M9", 93.66, 286.0],
  ["M9", 93.66, 309.0], ["M9", 93.66, 315.0], ["M9", 93.66, 321.0], ["M9", 128.66, 29.0], ["M9", 128.66, 35.0], ["M9", 128.66, 41.0],
  ["M9", 128.66, 64.0], ["M9", 128.66, 70.0], ["M9", 128.66, 76.0], ["M9", 128.66, 99.0], ["M9", 128.66, 105.0], ["M9", 128.66, 111.0],
  ["M9", 128.66, 134.0], ["M9", 128.66, 140.0], ["M9", 128.66, 146.0], ["M9", 128.66, 169.0], ["M9", 128.66, 175.0], ["M9", 128.66, 181.0],
  ["M9", 128.66, 204.0], ["M9", 128.66, 210.0], ["M9", 128.66, 216.0], ["M9", 128.66, 239.0], ["M9", 128.66, 245.0], ["M9", 128.66, 251.0],
  ["M9", 128.66, 274.0], ["M9", 128.66, 280.0], ["M9", 128.66, 286.0], ["M9", 128.66, 309.0], ["M9", 128.66, 315.0], ["M9", 128.66, 321.0],
  ["M9", 163.66, 29.0], ["M9", 163.66, 35.0], ["M9", 163.66, 41.0], ["M9", 163.66, 64.0], ["M9", 163.66, 70.0], ["M9", 163.66, 76.0],
  ["M9", 163.66, 99.0], ["M9", 163.66, 105.0], ["M9", 163.66, 111.0], ["M9", 163.66, 134.0], ["M9", 163.66, 140.0], ["M9", 163.66, 146.0],
  ["M9", 163.66, 169.0], ["M9", 163.66, 175.0], ["M9", 163.66, 181.0], ["M9", 163.66, 204.0], ["M9", 163.66, 210.0], ["M9", 163.66, 216.0],
  ["M9", 163.66, 239.0], ["M9", 163.66, 245.0], ["M9", 163.66, 251.0], ["M9", 163.66, 274.0], ["M9", 163.66, 280.0], ["M9", 163.66, 286.0],
  ["M9", 163.66, 309.0], ["M9", 163.66, 315.0], ["M9", 163.66, 321.0], ["M9", 198.66, 29.0], ["M9", 198.66, 35.0], ["M9", 198.66, 41.0],
  ["M9", 198.66, 64.0], ["M9", 198.66, 70.0], ["M9", 198.66, 76.0], ["M9", 198.66, 99.0], ["M9", 198.66, 105.0], ["M9", 198.66, 111.0],
  ["M9", 198.66, 134.0], ["M9", 198.66, 140.0], ["M9", 198.66, 146.0], ["M9", 198.66, 169.0], ["M9", 198.66, 175.0], ["M9", 198.66, 181.0],
  ["M9", 198.66, 204.0], ["M9", 198.66, 210.0], ["M9", 198.66, 216.0], ["M9", 198.66, 239.0], ["M9", 198.66, 245.0], ["M9", 198.66, 251.0],
  ["M9", 198.66, 274.0], ["M9", 198.66, 280.0], ["M9", 198.66, 286.0], ["M9", 198.66, 309.0], ["M9", 198.66, 315.0], ["M9", 198.66, 321.0],
  ["M9", 233.66, 29.0], ["M9", 233.66, 35.0], ["M9", 233.66, 41.0], ["M9", 233.66, 64.0], ["M9", 233.66, 70.0], ["M9", 233.66, 76.0],
  ["M9", 233.66, 99.0], ["M9", 233.66, 105.0], ["M9", 233.66, 111.0], ["M9", 233.66, 134.0], ["M9", 233.66, 140.0], ["M9", 233.66, 146.0],
  ["M9", 233.66, 169.0], ["M9", 233.66, 175.0], ["M9", 233.66, 181.0], ["M9", 233.66, 204.0], ["M9", 233.66, 210.0], ["M9", 233.66, 216.0],
  ["M9", 233.66, 239.0], ["M9", 233.66, 245.0], ["M9", 233.66, 251.0], ["M9", 233.66, 274.0], ["M9", 233.66, 280.0], ["M9", 233.66, 286.0],
  ["M9", 233.66, 309.0], ["M9", 233.66, 315.0], ["M9", 233.66, 321.0], ["M9", 268.66, 29.0], ["M9", 268.66, 35.0], ["M9", 268.66, 41.0],
  ["M9", 268.66, 64.0], ["M9", 268.66, 70.0], ["M9", 268.66, 76.0], ["M9", 268.66, 99.0], ["M9", 268.66, 105.0], ["M9", 268.66, 111.0],
  ["M9", 268.66, 134.0], ["M9", 268.66, 140.0], ["M9", 268.66, 146.0], ["M9", 268.66, 169.0], ["M9", 268.66, 175.0], ["M9", 268.66, 181.0],
  ["M9", 268.66, 204.0], ["M9", 268.66, 210.0], ["M9", 268.66, 216.0], ["M9", 268.66, 239.0], ["M9", 268.66, 245.0], ["M9", 268.66, 251.0],
  ["M9", 268.66, 274.0], ["M9", 268.66, 280.0], ["M9", 268.66, 286.0], ["M9", 268.66, 309.0], ["M9", 268.66, 315.0], ["M9", 268.66, 321.0],
  ["M9", 303.66, 29.0], ["M9", 303.66, 35.0], ["M9", 303.66, 41.0], ["M9", 303.66, 64.0], ["M9", 303.66, 70.0], ["M9", 303.66, 76.0],
  ["M9", 303.66, 99.0], ["M9", 303.66, 105.0], ["M9", 303.66, 111.0], ["M9", 303.66, 134.0], ["M9", 303.66, 140.0], ["M9", 303.66, 146.0],
  ["M9", 303.66, 169.0], ["M9", 303.66, 175.0], ["M9", 303.66, 181.0], ["M9", 303.66, 204.0], ["M9", 303.66, 210.0], ["M9", 303.66, 216.0],
  ["M9", 303.66, 239.0], ["M9", 303.66, 245.0], ["M9", 303.66, 251.0], ["M9", 303.66, 274.0], ["M9", 303.66, 280.0], ["M9", 303.66, 286.0],
  ["M9", 303.66, 309.0], ["M9", 303.66, 315.0], ["M9", 303.66, 321.0], ["M9", 338.66, 29.0], ["M9", 338.66, 35.0], ["M9", 338.66, 41.0],
  ["M9", 338.66, 64.0], ["M9", 338.66, 70.0], ["M9", 338.66, 76.0], ["M9", 338.66, 99.0], ["M9", 338.66, 105.0], ["M9", 338.66, 111.0],
  ["M9", 338.66, 134.0], ["M9", 338.66, 140.0], ["M9", 338.66, 146.0], ["M9", 338.66, 169.0], ["M9", 338.66, 175.0], ["M9", 338.66, 181.0],
  ["M9", 338.66, 204.0], ["M9", 338.66, 210.0], ["M9", 338.66, 216.0], ["M9", 338.66, 239.0], ["M9", 338.66, 245.0], ["M9", 338.66, 251.0],
  ["M9", 338.66, 274.0], ["M9", 338.66, 280.0], ["M9", 338.66, 286.0], ["M9", 338.66, 309.0], ["M9", 338.66, 315.0], ["M9", 338.66, 321.0],
  ["M9", 373.66, 29.0], ["M9", 373.66, 35.0], ["M9", 373.66, 41.0], ["M9", 373.66, 64.0], ["M9", 373.66, 70.0], ["M9", 373.66, 76.0],
  ["M9", 373.66, 99.0], ["M9", 373.66, 105.0], ["M9", 373.66, 111.0], ["M9", 373.66, 134.0], ["M9", 373.66, 140.0], ["M9", 373.66, 146.0],
  ["M9", 373.66, 169.0], ["M9", 373.66, 175.0], ["M9", 373.66, 181.0], ["M9", 373.66, 204.0], ["M9", 373.66, 210.0], ["M9", 373.66, 216.0],
  ["M9", 373.66, 239.0], ["M9", 373.66, 245.0], ["M9", 373.66, 251.0], ["M9", 373.66, 274.0], ["M9", 373.66, 280.0], ["M9", 373.66, 286.0],
  ["M9", 373.66, 309.0], ["M9", 373.66, 315.0], ["M9", 373.66, 321.0], ["M9", 408.66, 29.0], ["M9", 408.66, 35.0], ["M9", 408.66, 41.0],
  ["M9", 408.66, 64.0], ["M9", 408.66, 70.0], ["M9", 408.66, 76.0], ["M9", 408.66, 99.0], ["M9", 408.66, 105.0], ["M9", 408.66, 111.0],
  ["M9", 408.66, 134.0], ["M9", 408.66, 140.0], ["M9", 408.66, 146.0], ["M9", 408.66, 169.0], ["M9", 408.66, 175.0], ["M9", 408.66, 181.0],
  ["M9", 408.66, 204.0], ["M9", 408.66, 210.0], ["M9", 408.66, 216.0], ["M9", 408.66, 239.0], ["M9", 408.66, 245.0], ["M9", 408.66, 251.0],
  ["M9", 408.66, 274.0], ["M9", 408.66, 280.0], ["M9", 408.66, 286.0], ["M9", 408.66, 309.0], ["M9", 408.66, 315.0], ["M9", 408.66, 321.0],
  ["M9", 443.66, 29.0], ["M9", 443.66, 35.0], ["M9", 443.66, 41.0], ["M9", 443.66, 64.0], ["M9", 443.66, 70.0], ["M9", 443.66, 76.0],
  ["M9", 443.66, 99.0], ["M9", 443.66, 105.0], ["M9", 443.66, 111.0], ["M9", 443.66, 134.0], ["M9", 443.66, 140.0], ["M9", 443.66, 146.0],
  ["M9", 443.66, 169.0], ["M9", 443.66, 175.0], ["M9", 443.66, 181.0], ["M9", 443.66, 204.0], ["M9", 443.66, 210.0], ["M9", 443.66, 216.0],
  ["M9", 443.66, 239.0], ["M9", 443.66, 245.0], ["M9", 443.66, 251.0], ["M9", 443.66, 274.0], ["M9", 443.66, 280.0], ["M9", 443.66, 286.0],
  ["M9", 443.66, 309.0], ["M9", 443.66, 315.0], ["M9", 443.66, 321.0], ["M9", 478.66, 29.0], ["M9", 478.66, 35.0], ["M9", 478.66, 41.0],
  ["M9", 478.66, 64.0], ["M9", 478.66, 70.0], ["M9", 478.66, 76.0], ["M9", 478.66, 99.0], ["M9", 478.66, 105.0], ["M9", 478.66, 111.0],
  ["M9", 478.66, 134.0], ["M9", 478.66, 140.0], ["M9", 478.66, 146.0], ["M9", 478.66, 169.0], ["M9", 478.66, 175.0], ["M9", 478.66, 181.0],
  ["M9", 478.66, 204.0], ["M9", 478.66, 210.0], ["M9", 478.66, 216.0], ["M9", 478.66, 239.0], ["M9", 478.66, 245.0], ["M9", 478.66, 251.0],
  ["M9", 478.66, 274.0], ["M9", 478.66, 280.0], ["M9", 478.66, 286.0], ["M9", 478.66, 309.0], ["M9", 478.66, 315.0], ["M9", 478.66, 321.0],
  ["M9", 513.66, 29.0], ["M9", 513.66, 35.0], ["M9", 513.66, 41.0], ["M9", 513.66, 64.0], ["M9", 513.66, 70.0], ["M9", 513.66, 76.0],
  ["M9", 513.66, 99.0], ["M9", 513.66, 105.0], ["M9", 513.66, 111.0], ["M9", 513.66, 134.0], ["M9", 513.66, 140.0], ["M9", 513.66, 146.0],
  ["M9", 513.66, 169.0], ["M9", 513.66, 175.0], ["M9", 513.66, 181.0], ["M9", 513.66, 204.0], ["M9", 513.66, 210.0], ["M9", 513.66, 216.0],
  ["M9", 513.66, 239.0], ["M9", 513.66, 245.0], ["M9", 513.66, 251.0], ["M9", 513.66, 274.0], ["M9", 513.66, 280.0], ["M9", 513.66, 286.0],
  ["M9", 513.66, 309.0], ["M9", 513.66, 315.0], ["M9", 513.66, 321.0], ["M9", 548.66, 29.0], ["M9", 548.66, 35.0], ["M9", 548.66, 41.0],
  ["M9", 548.66, 64.0], ["M9", 548.66, 70.0], ["M9", 548.66, 76.0], ["M9", 548.66, 99.0], ["M9", 548.66, 105.0], ["M9", 548.66, 111.0],
  ["M9", 548.66, 134.0], ["M9", 548.66, 140.0], ["M9", 548.66, 146.0], ["M9", 548.66, 169.0], ["M9", 548.66, 175.0], ["M9", 548.66, 181.0],
  ["M9", 548.66, 204.0], ["M9", 548.66, 210.0], ["M9", 548.66, 216.0], ["M9", 548.66, 239.0], ["M9", 548.66, 245.0], ["M9", 548.66, 251.0],
  ["M9", 548.66, 274.0], ["M9", 548.66, 280.0], ["M9", 548.66, 286.0], ["M9", 548.66, 309.0], ["M9", 548.66, 315.0], ["M9", 548.66, 321.0],
  ["M9", 583.66, 29.0], ["M9", 583.66, 35.0], ["M9", 583.66, 41.0], ["M9", 583.66, 64.0], ["M9", 583.66, 70.0], ["M9", 583.66, 76.0],
  ["M9", 583.66, 99.0], ["M9", 583.66, 105.0], ["M9", 583.66, 111.0], ["M9", 583.66, 134.0], ["M9", 583.66, 140.0], ["M9", 583.66, 146.0],
  ["M9", 583.66, 169.0], ["M9", 583.66, 175.0], ["M9", 583.66, 181.0], ["M9", 583.66, 204.0], ["M9", 583.66, 210.0], ["M9", 583.66, 216.0],
  ["M9", 583.66, 239.0], ["M9", 583.66, 245.0], ["M9", 583.66, 251.0], ["M9", 583.66, 274.0], ["M9", 583.66, 280.0], ["M9", 583.66, 286.0],
  ["M9", 583.66, 309.0], ["M9", 583.66, 315.0], ["M9", 583.66, 321.0], ["M9", 618.66, 29.0], ["M9", 618.66, 35.0], ["M9", 618.66, 41.0],
  ["M9", 618.66, 64.0], ["M9", 618.66, 70.0], ["M9", 618.66, 76.0], ["M9", 618.66, 99.0], ["M9", 618.66, 105.0], ["M9", 618.66, 111.0],
  ["M9", 618.66, 134.0], ["M9", 618.66, 140.0], ["M9", 618.66, 146.0], ["M9", 618.66, 169.0], ["M9", 618.66, 175.0], ["M9", 618.66, 181.0],
  ["M9", 618.66, 204.0], ["M9", 618.66, 210.0], ["M9", 618.66, 216.0], ["M9", 618.66, 239.0], ["M9", 618.66, 245.0], ["M9", 618.66, 251.0],
  ["M9", 618.66, 274.0], ["M9", 618.66, 280.0], ["M9", 618.66, 286.0], ["M9", 618.66, 309.0], ["M9", 618.66, 315.0], ["M9", 618.66, 321.0],
  ["M9", 653.66, 29.0], ["M9", 653.66, 35.0], ["M9", 653.66, 41.0], ["M9", 653.66, 64.0], ["M9", 653.66, 70.0], ["M9", 653.66, 76.0],
  ["M9", 653.66, 99.0], ["M9", 653.66, 105.0], ["M9", 653.66, 111.0], ["M9", 653.66, 134.0], ["M9", 653.66, 140.0], ["M9", 653.66, 146.0],
  ["M9", 653.66, 169.0], ["M9", 653.66, 175.0], ["M9", 653.66, 181.0], ["M9", 653.66, 204.0], ["M9", 653.66, 210.0], ["M9", 653.66, 216.0],
  ["M9", 653.66, 239.0], ["M9", 653.66, 245.0], ["M9", 653.66, 251.0], ["M9", 653.66, 274.0], ["M9", 653.66, 280.0], ["M9", 653.66, 286.0],
  ["M9", 653.66, 309.0], ["M9", 653.66, 315.0], ["M9", 653.66, 321.0], ["M9", 688.66, 29.0], ["M9", 688.66, 35.0], ["M9", 688.66, 41.0],
  ["M9", 688.66, 64.0], ["M9", 688.66, 70.0], ["M9", 688.66, 76.0], ["M9", 688.66, 99.0], ["M9", 688.66, 105.0], ["M9", 688.66, 111.0],
  ["M9", 688.66, 134.0], ["M9", 688.66, 140.0], ["M9", 688.66, 146.0], ["M9", 688.66, 169.0], ["M9", 688.66, 175.0], ["M9", 688.66, 181.0],
  ["M9", 688.66, 204.0], ["M9", 688.66, 210.0], ["M9", 688.66, 216.0], ["M9", 688.66, 239.0], ["M9", 688.66, 245.0], ["M9", 688.66, 251.0],
  ["M9", 688.66, 274.0], ["M9", 688.66, 280.0], ["M9", 688.66, 286.0], ["M9", 688.66, 309.0], ["M9", 688.66, 315.0], ["M9", 688.66, 321.0],
  ["M9", 723.66, 29.0], ["M9", 723.66, 35.0], ["M9", 723.66, 41.0], ["M9", 723.66, 64.0], ["M9", 723.66, 70.0], ["M9", 723.66, 76.0],
  ["M9", 723.66, 99.0], ["M9", 723.66, 105.0], ["M9", 723.66, 111.0], ["M9", 723.66, 134.0], ["M9", 723.66, 140.0], ["M9", 723.66, 146.0],
  ["M9", 723.66, 169.0], ["M9", 723.66, 175.0], ["M9", 723.66, 181.0], ["M9", 723.66, 204.0], ["M9", 723.66, 210.0], ["M9", 723.66, 216.0],
  ["M9", 723.66, 239.0], ["M9", 723.66, 245.0], ["M9", 723.66, 251.0], ["M9", 723.66, 274.0], ["M9", 723.66, 280.0], ["M9", 723.66, 286.0],
  ["M9", 723.66, 309.0], ["M9", 723.66, 315.0], ["M9", 723.66, 321.0], ["M9", 758.66, 29.0], ["M9", 758.66, 35.0], ["M9", 758.66, 41.0],
  ["M9", 758.66, 64.0], ["M9", 758.66, 70.0], ["M9", 758.66, 76.0], ["M9", 758.66, 99.0], ["M9", 758.66, 105.0], ["M9", 758.66, 111.0],
  ["M9", 758.66, 134.0], ["M9", 758.66, 140.0], ["M9", 758.66, 146.0], ["M9", 758.66, 169.0], ["M9", 758.66, 175.0], ["M9", 758.66, 181.0],
  ["M9", 758.66, 204.0], ["M9", 758.66, 210.0], ["M9", 758.66, 216.0], ["M9", 758.66, 239.0], ["M9", 758.66, 245.0], ["M9", 758.66, 251.0],
  ["M9", 758.66, 274.0], ["M9", 758.66, 280.0], ["M9", 758.66, 286.0], ["M9", 758.66, 309.0], ["M9", 758.66, 315.0], ["M9", 758.66, 321.0],
  ["M9", 793.66, 29.0], ["M9", 793.66, 35.0], ["M9", 793.66, 41.0], ["M9", 793.66, 64.0], ["M9", 793.66, 70.0], ["M9", 793.66, 76.0],
  ["M9", 793.66, 99.0], ["M9", 793.66, 105.0], ["M9", 793.66, 111.0], ["M9", 793.66, 134.0], ["M9", 793.66, 140.0], ["M9", 793.66, 146.0],
  ["M9", 793.66, 169.0], ["M9", 793.66, 175.0], ["M9", 793.66, 181.0], ["M9", 793.66, 204.0], ["M9", 793.66, 210.0], ["M9", 793.66, 216.0],
  ["M9", 793.66, 239.0], ["M9", 793.66, 245.0], ["M9", 793.66, 251.0], ["M9", 793.66, 274.0], ["M9", 793.66, 280.0], ["M9", 793.66, 286.0],
  ["M9", 793.66, 309.0], ["M9", 793.66, 315.0], ["M9", 793.66, 321.0], ["M9", 828.66, 29.0], ["M9", 828.66, 35.0], ["M9", 828.66, 41.0],
  ["M9", 828.66, 64.0], ["M9", 828.66, 70.0], ["M9", 828.66, 76.0], ["M9", 828.66, 99.0], ["M9", 828.66, 105.0], ["M9", 828.66, 111.0],
  ["M9", 828.66, 134.0], ["M9", 828.66, 140.0], ["M9", 828.66, 146.0], ["M9", 828.66, 169.0], ["M9", 828.66, 175.0], ["M9", 828.66, 181.0],
  ["M9", 828.66, 204.0], ["M9", 828.66, 210.0], ["M9", 828.66, 216.0], ["M9", 828.66, 239.0], ["M9", 828.66, 245.0], ["M9", 828.66, 251.0],
  ["M9", 828.66, 274.0], ["M9", 828.66, 280.0], ["M9", 828.66, 286.0], ["M9", 828.66, 309.0], ["M9", 828.66, 315.0], ["M9", 828.66, 321.0],
  ["M9", 863.66, 29.0], ["M9", 863.66, 35.0], ["M9", 863.66, 41.0], ["M9", 863.66, 64.0], ["M9", 863.66, 70.0], ["M9", 863.66, 76.0],
  ["M9", 863.66, 99.0], ["M9", 863.66, 105.0], ["M9", 863.66, 111.0], ["M9", 863.66, 134.0], ["M9", 863.66, 140.0], ["M9", 863.66, 146.0],
  ["M9", 863.66, 169.0], ["M9", 863.66, 175.0], ["M9", 863.66, 181.0], ["M9", 863.66, 204.0], ["M9", 863.66, 210.0], ["M9", 863.66, 216.0],
  ["M9", 863.66, 239.0], ["M9", 863.66, 245.0], ["M9", 863.66, 251.0], ["M9", 863.66, 274.0], ["M9", 863.66, 280.0], ["M9", 863.66, 286.0],
  ["M9", 863.66, 309.0], ["M9", 863.66, 315.0], ["M9", 863.66, 321.0]
]
