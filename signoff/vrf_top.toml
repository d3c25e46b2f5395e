include = "signoff/vrf_top.limits.toml"
design = "designs/vrf_top.json"

[files]
synth = "build/vrf_top/synth/vrf_top.v"
def = "build/vrf_top/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/vrf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_top.shift.sdc"]

[[macro]]
name = "vrf_slice"
lef = "build/vrf_slice/views/vrf_slice.lef"
lib = { slow = "build/vrf_slice/views/vrf_slice_ss.lib", fast = "build/vrf_slice/views/vrf_slice_ff.lib", typical = "build/vrf_slice/views/vrf_slice_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
reason = "outside reset pins, asserted asynchronously and released through two-flop synchronizers"

# scan pins carry no data in func; a short budget keeps them timed there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
