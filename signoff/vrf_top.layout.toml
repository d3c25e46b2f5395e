[files]
synth = "build/vrf_top/synth/vrf_top.v"
def = "build/vrf_top/5_3_fill.def"
gds = "build/vrf_top/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "rst_reg_n"]
reason = "in shift the reset synchronizers pass the reset pins straight through, and the tester holds them"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_dist.column_rst*", "u_reset_dist.core_rst_first"]
reason = "rst_n reaches the first distribution registers directly only through the synchronizer's scan bypass, which scan_mode holds at 0 in functional operation"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n", "rst_reg_n"]
reason = "outside reset pins, asserted and released through two-flop synchronizers in each clock that they reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.acknowledge", "u_regport.port_request"]
gated_by = ["u_regport.port_rst", "u_regport.handshake_rst"]
reason = "the register port request and acknowledge levels of the four-phase handshake, each cleared by its own domain's synchronized reset"

[[crossing]]
scheme = "qualified"
from = ["u_regport.access_addr", "u_regport.access_wdata", "u_regport.access_we"]
reason = "transfer fields held from the edge that samples the request until the request falls, and read in clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_hold"]
to = ["u_regport.reg_rdata"]
reason = "read data held from the access until the next access, and loaded in clk_reg at the edge where the synchronized acknowledge rises"

# scan pins carry no data in func; a short budget keeps them timed there
# chain 17 starts on clk_reg flops, and its constraints count its input from
# the mean arrival of that clock
[[timing.port]]
name = "scan_in[17]"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# one source at each core bump, the monitor's bump left out; the points are
# those of build/vrf_top/bumps.csv, printed by flow/top/power_sources.py
[power]
sources.VDD = [
  ["M9", 76.715, 14.750],
  ["M9", 176.715, 14.750],
  ["M9", 276.715, 14.750],
  ["M9", 26.715, 64.750],
  ["M9", 126.715, 64.750],
  ["M9", 226.715, 64.750],
  ["M9", 326.715, 64.750],
  ["M9", 76.715, 114.750],
  ["M9", 176.715, 114.750],
  ["M9", 276.715, 114.750],
  ["M9", 26.715, 164.750],
  ["M9", 126.715, 164.750],
  ["M9", 226.715, 164.750],
  ["M9", 326.715, 164.750],
  ["M9", 76.715, 214.750],
  ["M9", 176.715, 214.750],
  ["M9", 276.715, 214.750],
]
sources.VSS = [
  ["M9", 26.715, 14.750],
  ["M9", 126.715, 14.750],
  ["M9", 226.715, 14.750],
  ["M9", 326.715, 14.750],
  ["M9", 76.715, 64.750],
  ["M9", 176.715, 64.750],
  ["M9", 276.715, 64.750],
  ["M9", 26.715, 114.750],
  ["M9", 126.715, 114.750],
  ["M9", 326.715, 114.750],
  ["M9", 76.715, 164.750],
  ["M9", 176.715, 164.750],
  ["M9", 276.715, 164.750],
  ["M9", 26.715, 214.750],
  ["M9", 126.715, 214.750],
  ["M9", 226.715, 214.750],
  ["M9", 326.715, 214.750],
]

[[allow]]
what = "latch"
names = ["scan_lockup_17"]
reason = "lockup latch where chain 17 passes from the clk_reg flops to the clk flops"

[[allow]]
what = "unread_input"
names = ["op_bus[63]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "op_bus bit 63 is reserved, and no register field lies above bit 9 of the write data"

# hand-off views, written by make views
[[rebuilt]]
committed = "views/vrf_top.lef"
built = "build/views/vrf_top/vrf_top.lef"

[[rebuilt]]
committed = "views/vrf_top_*.lib"
built = "build/views/vrf_top/vrf_top_*.lib"
