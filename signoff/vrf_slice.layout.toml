[files]
synth = "build/vrf_slice/synth/vrf_slice.v"
def = "build/vrf_slice/5_3_fill.def"
gds = "build/vrf_slice/6_final.gds"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer or clock mux for scan mode to bypass, and the port is kept so that every slice has the interface's scan controls"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# slice port budgets from the top's floorplan: the D path spends about 460 ps
# before the spine edge, the capture and result registers sit beside the slice,
# and the load and store lanes run along the outer strips; the minimums of the
# inputs that the parent's registers drive come from the top's layout at FF,
# as in the constraints
[[timing.port]]
name = "rd*_en"
modes = ["func"]
input_ns = [0.04, 0.46]

[[timing.port]]
name = "rd*_addr*"
modes = ["func"]
input_ns = [0.035, 0.46]

[[timing.port]]
name = "ex_*"
modes = ["func"]
input_ns = [0.037, 0.46]

[[timing.port]]
name = "inj_*"
modes = ["func"]
input_ns = [0.065, 0.46]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.032, 0.46]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.042, 0.25]

[[timing.port]]
name = "xbar_data*"
modes = ["func"]
input_ns = [0.029, 0.2]

[[timing.port]]
name = "rd0_data*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "rd1_data*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "chk_*"
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "st_data*"
modes = ["func"]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.417]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.417]

# In shift the parent's registers drive the same inputs as in functional
# mode, with the same minimums; the chain pins come from the parent's pins.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.065, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rd*_en"
modes = ["shift"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "rd*_addr*"
modes = ["shift"]
input_ns = [0.035, 4.0]

[[timing.port]]
name = "ex_*"
modes = ["shift"]
input_ns = [0.037, 4.0]

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.032, 4.0]

[[timing.port]]
name = "rst"
modes = ["shift"]
input_ns = [0.042, 4.0]

[[timing.port]]
name = "xbar_data*"
modes = ["shift"]
input_ns = [0.029, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# hand-off views, written by make views
[[rebuilt]]
committed = "views/vrf_slice.lef"
built = "build/views/vrf_slice/vrf_slice.lef"

[[rebuilt]]
committed = "views/vrf_slice_*.lib"
built = "build/views/vrf_slice/vrf_slice_*.lib"
