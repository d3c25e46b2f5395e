include = ["signoff/vrf_slice.limits.toml", "signoff/vrf_slice.layout.toml"]
design = "designs/vrf_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/vrf_slice.func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/vrf_slice.shift.sdc"]
vars = { GRADE = "1200" }
