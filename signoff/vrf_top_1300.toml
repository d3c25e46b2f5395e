include = ["signoff/vrf_top_1300.limits.toml", "signoff/vrf_top.layout.toml"]
design = "designs/vrf_top_1300.json"

[[mode]]
name = "func"
sdc = ["constraints/vrf_top.func.sdc"]
vars = { GRADE = "1300" }

[[mode]]
name = "shift"
sdc = ["constraints/vrf_top.shift.sdc"]
vars = { GRADE = "1300" }

# the slice signed off at the same grade
[[macro]]
name = "vrf_slice"
lef = "build/vrf_slice/views/vrf_slice.lef"
gds = "build/vrf_slice/6_final.gds"
lib = { slow = "build/vrf_slice/views/vrf_slice_ss.lib", fast = "build/vrf_slice/views/vrf_slice_ff.lib", typical = "build/vrf_slice/views/vrf_slice_tt.lib" }
report = "build/signoff/vrf_slice_1300/report.json"

# power at the workload, the block at most 42.6 mW and the top's own cells
# at most 14.46 mW, each no higher than release 1.2's
[[goal]]
figure = "power_mw"
max = 40.375

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 13.930
