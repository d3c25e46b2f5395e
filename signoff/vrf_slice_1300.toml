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
