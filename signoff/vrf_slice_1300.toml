include = ["signoff/vrf_slice_1300.limits.toml", "signoff/vrf_slice.layout.toml"]
design = "designs/vrf_slice_1300.json"

[[mode]]
name = "func"
sdc = ["constraints/vrf_slice.func.sdc"]
vars = { GRADE = "1300" }

[[mode]]
name = "shift"
sdc = ["constraints/vrf_slice.shift.sdc"]
vars = { GRADE = "1300" }

# power at the workload, at most 3.65 mW and no higher than release 1.2's
[[goal]]
figure = "power_mw"
max = 3.306
