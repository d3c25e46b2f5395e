include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice.json"

[files]
synth = "build/vrf_slice/synth/vrf_slice.v"
def = "build/vrf_slice/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/vrf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
