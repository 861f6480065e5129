include = "signoff/egress_repacker.limits.toml"
design = "designs/egress_repacker.json"

[files]
synth = "build/synth/results/asap7/egress_repacker/base/1_2_yosys.v"
odb = "build/top/3_place.odb"
gds = "build/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/egress_repacker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egress_repacker.shift.sdc"]

# SHIFT MODE BUDGETS
# Functional ports keep their functional budgets while shifting, so that no path is unconstrained.
[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "credit_release_*"
modes = ["shift"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = "egress_*"
modes = ["shift"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PARTITION
# The top is timed with the partition's Liberty views, written from its placed database.
[[macro]]
name = "egress_partition"
lef = "build/partition/views/egress_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/partition/views/egress_partition_SS.lib", typical = "build/partition/views/egress_partition_TT.lib", fast = "build/partition/views/egress_partition_FF.lib" }

# Memories inside the partition
[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/request_level*"]
reason = "the register port's request level, taken into clk_core by u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/core_ack*"]
reason = "the core's acknowledge, taken into clk_reg by u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/hold_write*", "u_reg_port/hold_addr*", "u_reg_port/hold_wdata*"]
reason = "request fields held while the request level is high, taken into clk_core under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_master/access_rdata*"]
reason = "read data held from the end of the access until the next one, taken into clk_reg under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode the tester drives both resets through the synchronizer bypass"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out low"

# POWER
# Feed points are the bump sites, 40 um apart for each rail, as 16 um pads over the M9 straps. The
# list below is written by flow/top/pdn.tcl (build/top/feed_points.toml) and pasted here.
[power]
mode = "func"

[power.sources]
VDD = [
  ["M9", 12.680, 14.000], ["M9", 12.680, 17.000], ["M9", 12.680, 20.000], ["M9", 12.680, 23.000],
  ["M9", 12.680, 26.000], ["M9", 20.680, 14.000], ["M9", 20.680, 17.000], ["M9", 20.680, 20.000],
  ["M9", 20.680, 23.000], ["M9", 20.680, 26.000], ["M9", 12.680, 54.000], ["M9", 12.680, 57.000],
  ["M9", 12.680, 60.000], ["M9", 12.680, 63.000], ["M9", 12.680, 66.000], ["M9", 20.680, 54.000],
  ["M9", 20.680, 57.000], ["M9", 20.680, 60.000], ["M9", 20.680, 63.000], ["M9", 20.680, 66.000],
  ["M9", 12.680, 94.000], ["M9", 12.680, 97.000], ["M9", 12.680, 100.000], ["M9", 12.680, 103.000],
  ["M9", 12.680, 106.000], ["M9", 20.680, 94.000], ["M9", 20.680, 97.000], ["M9", 20.680, 100.000],
  ["M9", 20.680, 103.000], ["M9", 20.680, 106.000], ["M9", 12.680, 134.000], ["M9", 12.680, 137.000],
  ["M9", 12.680, 140.000], ["M9", 12.680, 143.000], ["M9", 12.680, 146.000], ["M9", 20.680, 134.000],
  ["M9", 20.680, 137.000], ["M9", 20.680, 140.000], ["M9", 20.680, 143.000], ["M9", 20.680, 146.000],
  ["M9", 12.680, 174.000], ["M9", 12.680, 177.000], ["M9", 12.680, 180.000], ["M9", 12.680, 183.000],
  ["M9", 12.680, 186.000], ["M9", 20.680, 174.000], ["M9", 20.680, 177.000], ["M9", 20.680, 180.000],
  ["M9", 20.680, 183.000], ["M9", 20.680, 186.000], ["M9", 12.680, 214.000], ["M9", 12.680, 217.000],
  ["M9", 12.680, 220.000], ["M9", 12.680, 223.000], ["M9", 12.680, 226.000], ["M9", 20.680, 214.000],
  ["M9", 20.680, 217.000], ["M9", 20.680, 220.000], ["M9", 20.680, 223.000], ["M9", 20.680, 226.000],
  ["M9", 12.680, 254.000], ["M9", 12.680, 257.000], ["M9", 12.680, 260.000], ["M9", 12.680, 263.000],
  ["M9", 12.680, 266.000], ["M9", 20.680, 254.000], ["M9", 20.680, 257.000], ["M9", 20.680, 260.000],
  ["M9", 20.680, 263.000], ["M9", 20.680, 266.000], ["M9", 52.680, 14.000], ["M9", 52.680, 17.000],
  ["M9", 52.680, 20.000], ["M9", 52.680, 23.000], ["M9", 52.680, 26.000], ["M9", 60.680, 14.000],
  ["M9", 60.680, 17.000], ["M9", 60.680, 20.000], ["M9", 60.680, 23.000], ["M9", 60.680, 26.000],
  ["M9", 52.680, 54.000], ["M9", 52.680, 57.000], ["M9", 52.680, 60.000], ["M9", 52.680, 63.000],
  ["M9", 52.680, 66.000], ["M9", 60.680, 54.000], ["M9", 60.680, 57.000], ["M9", 60.680, 60.000],
  ["M9", 60.680, 63.000], ["M9", 60.680, 66.000], ["M9", 52.680, 94.000], ["M9", 52.680, 97.000],
  ["M9", 52.680, 100.000], ["M9", 52.680, 103.000], ["M9", 52.680, 106.000], ["M9", 60.680, 94.000],
  ["M9", 60.680, 97.000], ["M9", 60.680, 100.000], ["M9", 60.680, 103.000], ["M9", 60.680, 106.000],
  ["M9", 52.680, 134.000], ["M9", 52.680, 137.000], ["M9", 52.680, 140.000], ["M9", 52.680, 143.000],
  ["M9", 52.680, 146.000], ["M9", 60.680, 134.000], ["M9", 60.680, 137.000], ["M9", 60.680, 140.000],
  ["M9", 60.680, 143.000], ["M9", 60.680, 146.000], ["M9", 52.680, 174.000], ["M9", 52.680, 177.000],
  ["M9", 52.680, 180.000], ["M9", 52.680, 183.000], ["M9", 52.680, 186.000], ["M9", 60.680, 174.000],
  ["M9", 60.680, 177.000], ["M9", 60.680, 180.000], ["M9", 60.680, 183.000], ["M9", 60.680, 186.000],
  ["M9", 52.680, 214.000], ["M9", 52.680, 217.000], ["M9", 52.680, 220.000], ["M9", 52.680, 223.000],
  ["M9", 52.680, 226.000], ["M9", 60.680, 214.000], ["M9", 60.680, 217.000], ["M9", 60.680, 220.000],
  ["M9", 60.680, 223.000], ["M9", 60.680, 226.000], ["M9", 52.680, 254.000], ["M9", 52.680, 257.000],
  ["M9", 52.680, 260.000], ["M9", 52.680, 263.000], ["M9", 52.680, 266.000], ["M9", 60.680, 254.000],
  ["M9", 60.680, 257.000], ["M9", 60.680, 260.000], ["M9", 60.680, 263.000], ["M9", 60.680, 266.000],
  ["M9", 92.680, 14.000], ["M9", 92.680, 17.000], ["M9", 92.680, 20.000], ["M9", 92.680, 23.000],
  ["M9", 92.680, 26.000], ["M9", 100.680, 14.000], ["M9", 100.680, 17.000], ["M9", 100.680, 20.000],
  ["M9", 100.680, 23.000], ["M9", 100.680, 26.000], ["M9", 92.680, 54.000], ["M9", 92.680, 57.000],
  ["M9", 92.680, 60.000], ["M9", 92.680, 63.000], ["M9", 92.680, 66.000], ["M9", 100.680, 54.000],
  ["M9", 100.680, 57.000], ["M9", 100.680, 60.000], ["M9", 100.680, 63.000], ["M9", 100.680, 66.000],
  ["M9", 92.680, 94.000], ["M9", 92.680, 97.000], ["M9", 92.680, 100.000], ["M9", 92.680, 103.000],
  ["M9", 92.680, 106.000], ["M9", 100.680, 94.000], ["M9", 100.680, 97.000], ["M9", 100.680, 100.000],
  ["M9", 100.680, 103.000], ["M9", 100.680, 106.000], ["M9", 92.680, 134.000], ["M9", 92.680, 137.000],
  ["M9", 92.680, 140.000], ["M9", 92.680, 143.000], ["M9", 92.680, 146.000], ["M9", 100.680, 134.000],
  ["M9", 100.680, 137.000], ["M9", 100.680, 140.000], ["M9", 100.680, 143.000], ["M9", 100.680, 146.000],
  ["M9", 92.680, 174.000], ["M9", 92.680, 177.000], ["M9", 92.680, 180.000], ["M9", 92.680, 183.000],
  ["M9", 92.680, 186.000], ["M9", 100.680, 174.000], ["M9", 100.680, 177.000], ["M9", 100.680, 180.000],
  ["M9", 100.680, 183.000], ["M9", 100.680, 186.000], ["M9", 92.680, 214.000], ["M9", 92.680, 217.000],
  ["M9", 92.680, 220.000], ["M9", 92.680, 223.000], ["M9", 92.680, 226.000], ["M9", 100.680, 214.000],
  ["M9", 100.680, 217.000], ["M9", 100.680, 220.000], ["M9", 100.680, 223.000], ["M9", 100.680, 226.000],
  ["M9", 92.680, 254.000], ["M9", 92.680, 257.000], ["M9", 92.680, 260.000], ["M9", 92.680, 263.000],
  ["M9", 92.680, 266.000], ["M9", 100.680, 254.000], ["M9", 100.680, 257.000], ["M9", 100.680, 260.000],
  ["M9", 100.680, 263.000], ["M9", 100.680, 266.000], ["M9", 132.680, 14.000], ["M9", 132.680, 17.000],
  ["M9", 132.680, 20.000], ["M9", 132.680, 23.000], ["M9", 132.680, 26.000], ["M9", 140.680, 14.000],
  ["M9", 140.680, 17.000], ["M9", 140.680, 20.000], ["M9", 140.680, 23.000], ["M9", 140.680, 26.000],
  ["M9", 132.680, 54.000], ["M9", 132.680, 57.000], ["M9", 132.680, 60.000], ["M9", 132.680, 63.000],
  ["M9", 132.680, 66.000], ["M9", 140.680, 54.000], ["M9", 140.680, 57.000], ["M9", 140.680, 60.000],
  ["M9", 140.680, 63.000], ["M9", 140.680, 66.000], ["M9", 132.680, 94.000], ["M9", 132.680, 97.000],
  ["M9", 132.680, 100.000], ["M9", 132.680, 103.000], ["M9", 132.680, 106.000], ["M9", 140.680, 94.000],
  ["M9", 140.680, 97.000], ["M9", 140.680, 100.000], ["M9", 140.680, 103.000], ["M9", 140.680, 106.000],
  ["M9", 132.680, 134.000], ["M9", 132.680, 137.000], ["M9", 132.680, 140.000], ["M9", 132.680, 143.000],
  ["M9", 132.680, 146.000], ["M9", 140.680, 134.000], ["M9", 140.680, 137.000], ["M9", 140.680, 140.000],
  ["M9", 140.680, 143.000], ["M9", 140.680, 146.000], ["M9", 132.680, 174.000], ["M9", 132.680, 177.000],
  ["M9", 132.680, 180.000], ["M9", 132.680, 183.000], ["M9", 132.680, 186.000], ["M9", 140.680, 174.000],
  ["M9", 140.680, 177.000], ["M9", 140.680, 180.000], ["M9", 140.680, 183.000], ["M9", 140.680, 186.000],
  ["M9", 132.680, 214.000], ["M9", 132.680, 217.000], ["M9", 132.680, 220.000], ["M9", 132.680, 223.000],
  ["M9", 132.680, 226.000], ["M9", 140.680, 214.000], ["M9", 140.680, 217.000], ["M9", 140.680, 220.000],
  ["M9", 140.680, 223.000], ["M9", 140.680, 226.000], ["M9", 132.680, 254.000], ["M9", 132.680, 257.000],
  ["M9", 132.680, 260.000], ["M9", 132.680, 263.000], ["M9", 132.680, 266.000], ["M9", 140.680, 254.000],
  ["M9", 140.680, 257.000], ["M9", 140.680, 260.000], ["M9", 140.680, 263.000], ["M9", 140.680, 266.000],
  ["M9", 172.680, 14.000], ["M9", 172.680, 17.000], ["M9", 172.680, 20.000], ["M9", 172.680, 23.000],
  ["M9", 172.680, 26.000], ["M9", 180.680, 14.000], ["M9", 180.680, 17.000], ["M9", 180.680, 20.000],
  ["M9", 180.680, 23.000], ["M9", 180.680, 26.000], ["M9", 172.680, 54.000], ["M9", 172.680, 57.000],
  ["M9", 172.680, 60.000], ["M9", 172.680, 63.000], ["M9", 172.680, 66.000], ["M9", 180.680, 54.000],
  ["M9", 180.680, 57.000], ["M9", 180.680, 60.000], ["M9", 180.680, 63.000], ["M9", 180.680, 66.000],
  ["M9", 172.680, 94.000], ["M9", 172.680, 97.000], ["M9", 172.680, 100.000], ["M9", 172.680, 103.000],
  ["M9", 172.680, 106.000], ["M9", 180.680, 94.000], ["M9", 180.680, 97.000], ["M9", 180.680, 100.000],
  ["M9", 180.680, 103.000], ["M9", 180.680, 106.000], ["M9", 172.680, 134.000], ["M9", 172.680, 137.000],
  ["M9", 172.680, 140.000], ["M9", 172.680, 143.000], ["M9", 172.680, 146.000], ["M9", 180.680, 134.000],
  ["M9", 180.680, 137.000], ["M9", 180.680, 140.000], ["M9", 180.680, 143.000], ["M9", 180.680, 146.000],
  ["M9", 172.680, 174.000], ["M9", 172.680, 177.000], ["M9", 172.680, 180.000], ["M9", 172.680, 183.000],
  ["M9", 172.680, 186.000], ["M9", 180.680, 174.000], ["M9", 180.680, 177.000], ["M9", 180.680, 180.000],
  ["M9", 180.680, 183.000], ["M9", 180.680, 186.000], ["M9", 172.680, 214.000], ["M9", 172.680, 217.000],
  ["M9", 172.680, 220.000], ["M9", 172.680, 223.000], ["M9", 172.680, 226.000], ["M9", 180.680, 214.000],
  ["M9", 180.680, 217.000], ["M9", 180.680, 220.000], ["M9", 180.680, 223.000], ["M9", 180.680, 226.000],
  ["M9", 172.680, 254.000], ["M9", 172.680, 257.000], ["M9", 172.680, 260.000], ["M9", 172.680, 263.000],
  ["M9", 172.680, 266.000], ["M9", 180.680, 254.000], ["M9", 180.680, 257.000], ["M9", 180.680, 260.000],
  ["M9", 180.680, 263.000], ["M9", 180.680, 266.000], ["M9", 212.680, 14.000], ["M9", 212.680, 17.000],
  ["M9", 212.680, 20.000], ["M9", 212.680, 23.000], ["M9", 212.680, 26.000], ["M9", 220.680, 14.000],
  ["M9", 220.680, 17.000], ["M9", 220.680, 20.000], ["M9", 220.680, 23.000], ["M9", 220.680, 26.000],
  ["M9", 212.680, 54.000], ["M9", 212.680, 57.000], ["M9", 212.680, 60.000], ["M9", 212.680, 63.000],
  ["M9", 212.680, 66.000], ["M9", 220.680, 54.000], ["M9", 220.680, 57.000], ["M9", 220.680, 60.000],
  ["M9", 220.680, 63.000], ["M9", 220.680, 66.000], ["M9", 212.680, 94.000], ["M9", 212.680, 97.000],
  ["M9", 212.680, 100.000], ["M9", 212.680, 103.000], ["M9", 212.680, 106.000], ["M9", 220.680, 94.000],
  ["M9", 220.680, 97.000], ["M9", 220.680, 100.000], ["M9", 220.680, 103.000], ["M9", 220.680, 106.000],
  ["M9", 212.680, 134.000], ["M9", 212.680, 137.000], ["M9", 212.680, 140.000], ["M9", 212.680, 143.000],
  ["M9", 212.680, 146.000], ["M9", 220.680, 134.000], ["M9", 220.680, 137.000], ["M9", 220.680, 140.000],
  ["M9", 220.680, 143.000], ["M9", 220.680, 146.000], ["M9", 212.680, 174.000], ["M9", 212.680, 177.000],
  ["M9", 212.680, 180.000], ["M9", 212.680, 183.000], ["M9", 212.680, 186.000], ["M9", 220.680, 174.000],
  ["M9", 220.680, 177.000], ["M9", 220.680, 180.000], ["M9", 220.680, 183.000], ["M9", 220.680, 186.000],
  ["M9", 212.680, 214.000], ["M9", 212.680, 217.000], ["M9", 212.680, 220.000], ["M9", 212.680, 223.000],
  ["M9", 212.680, 226.000], ["M9", 220.680, 214.000], ["M9", 220.680, 217.000], ["M9", 220.680, 220.000],
  ["M9", 220.680, 223.000], ["M9", 220.680, 226.000], ["M9", 212.680, 254.000], ["M9", 212.680, 257.000],
  ["M9", 212.680, 260.000], ["M9", 212.680, 263.000], ["M9", 212.680, 266.000], ["M9", 220.680, 254.000],
  ["M9", 220.680, 257.000], ["M9", 220.680, 260.000], ["M9", 220.680, 263.000], ["M9", 220.680, 266.000],
  ["M9", 252.680, 14.000], ["M9", 252.680, 17.000], ["M9", 252.680, 20.000], ["M9", 252.680, 23.000],
  ["M9", 252.680, 26.000], ["M9", 260.680, 14.000], ["M9", 260.680, 17.000], ["M9", 260.680, 20.000],
  ["M9", 260.680, 23.000], ["M9", 260.680, 26.000], ["M9", 252.680, 54.000], ["M9", 252.680, 57.000],
  ["M9", 252.680, 60.000], ["M9", 252.680, 63.000], ["M9", 252.680, 66.000], ["M9", 260.680, 54.000],
  ["M9", 260.680, 57.000], ["M9", 260.680, 60.000], ["M9", 260.680, 63.000], ["M9", 260.680, 66.000],
  ["M9", 252.680, 94.000], ["M9", 252.680, 97.000], ["M9", 252.680, 100.000], ["M9", 252.680, 103.000],
  ["M9", 252.680, 106.000], ["M9", 260.680, 94.000], ["M9", 260.680, 97.000], ["M9", 260.680, 100.000],
  ["M9", 260.680, 103.000], ["M9", 260.680, 106.000], ["M9", 252.680, 134.000], ["M9", 252.680, 137.000],
  ["M9", 252.680, 140.000], ["M9", 252.680, 143.000], ["M9", 252.680, 146.000], ["M9", 260.680, 134.000],
  ["M9", 260.680, 137.000], ["M9", 260.680, 140.000], ["M9", 260.680, 143.000], ["M9", 260.680, 146.000],
  ["M9", 252.680, 174.000], ["M9", 252.680, 177.000], ["M9", 252.680, 180.000], ["M9", 252.680, 183.000],
  ["M9", 252.680, 186.000], ["M9", 260.680, 174.000], ["M9", 260.680, 177.000], ["M9", 260.680, 180.000],
  ["M9", 260.680, 183.000], ["M9", 260.680, 186.000], ["M9", 252.680, 214.000], ["M9", 252.680, 217.000],
  ["M9", 252.680, 220.000], ["M9", 252.680, 223.000], ["M9", 252.680, 226.000], ["M9", 260.680, 214.000],
  ["M9", 260.680, 217.000], ["M9", 260.680, 220.000], ["M9", 260.680, 223.000], ["M9", 260.680, 226.000],
  ["M9", 252.680, 254.000], ["M9", 252.680, 257.000], ["M9", 252.680, 260.000], ["M9", 252.680, 263.000],
  ["M9", 252.680, 266.000], ["M9", 260.680, 254.000], ["M9", 260.680, 257.000], ["M9", 260.680, 260.000],
  ["M9", 260.680, 263.000], ["M9", 260.680, 266.000], ["M9", 292.680, 14.000], ["M9", 292.680, 17.000],
  ["M9", 292.680, 20.000], ["M9", 292.680, 23.000], ["M9", 292.680, 26.000], ["M9", 300.680, 14.000],
  ["M9", 300.680, 17.000], ["M9", 300.680, 20.000], ["M9", 300.680, 23.000], ["M9", 300.680, 26.000],
  ["M9", 292.680, 54.000], ["M9", 292.680, 57.000], ["M9", 292.680, 60.000], ["M9", 292.680, 63.000],
  ["M9", 292.680, 66.000], ["M9", 300.680, 54.000], ["M9", 300.680, 57.000], ["M9", 300.680, 60.000],
  ["M9", 300.680, 63.000], ["M9", 300.680, 66.000], ["M9", 292.680, 94.000], ["M9", 292.680, 97.000],
  ["M9", 292.680, 100.000], ["M9", 292.680, 103.000], ["M9", 292.680, 106.000], ["M9", 300.680, 94.000],
  ["M9", 300.680, 97.000], ["M9", 300.680, 100.000], ["M9", 300.680, 103.000], ["M9", 300.680, 106.000],
  ["M9", 292.680, 134.000], ["M9", 292.680, 137.000], ["M9", 292.680, 140.000], ["M9", 292.680, 143.000],
  ["M9", 292.680, 146.000], ["M9", 300.680, 134.000], ["M9", 300.680, 137.000], ["M9", 300.680, 140.000],
  ["M9", 300.680, 143.000], ["M9", 300.680, 146.000], ["M9", 292.680, 174.000], ["M9", 292.680, 177.000],
  ["M9", 292.680, 180.000], ["M9", 292.680, 183.000], ["M9", 292.680, 186.000], ["M9", 300.680, 174.000],
  ["M9", 300.680, 177.000], ["M9", 300.680, 180.000], ["M9", 300.680, 183.000], ["M9", 300.680, 186.000],
  ["M9", 292.680, 214.000], ["M9", 292.680, 217.000], ["M9", 292.680, 220.000], ["M9", 292.680, 223.000],
  ["M9", 292.680, 226.000], ["M9", 300.680, 214.000], ["M9", 300.680, 217.000], ["M9", 300.680, 220.000],
  ["M9", 300.680, 223.000], ["M9", 300.680, 226.000], ["M9", 292.680, 254.000], ["M9", 292.680, 257.000],
  ["M9", 292.680, 260.000], ["M9", 292.680, 263.000], ["M9", 292.680, 266.000], ["M9", 300.680, 254.000],
  ["M9", 300.680, 257.000], ["M9", 300.680, 260.000], ["M9", 300.680, 263.000], ["M9", 300.680, 266.000],
  ["M9", 332.680, 14.000], ["M9", 332.680, 17.000], ["M9", 332.680, 20.000], ["M9", 332.680, 23.000],
  ["M9", 332.680, 26.000], ["M9", 340.680, 14.000], ["M9", 340.680, 17.000], ["M9", 340.680, 20.000],
  ["M9", 340.680, 23.000], ["M9", 340.680, 26.000], ["M9", 332.680, 54.000], ["M9", 332.680, 57.000],
  ["M9", 332.680, 60.000], ["M9", 332.680, 63.000], ["M9", 332.680, 66.000], ["M9", 340.680, 54.000],
  ["M9", 340.680, 57.000], ["M9", 340.680, 60.000], ["M9", 340.680, 63.000], ["M9", 340.680, 66.000],
  ["M9", 332.680, 94.000], ["M9", 332.680, 97.000], ["M9", 332.680, 100.000], ["M9", 332.680, 103.000],
  ["M9", 332.680, 106.000], ["M9", 340.680, 94.000], ["M9", 340.680, 97.000], ["M9", 340.680, 100.000],
  ["M9", 340.680, 103.000], ["M9", 340.680, 106.000], ["M9", 332.680, 134.000], ["M9", 332.680, 137.000],
  ["M9", 332.680, 140.000], ["M9", 332.680, 143.000], ["M9", 332.680, 146.000], ["M9", 340.680, 134.000],
  ["M9", 340.680, 137.000], ["M9", 340.680, 140.000], ["M9", 340.680, 143.000], ["M9", 340.680, 146.000],
  ["M9", 332.680, 174.000], ["M9", 332.680, 177.000], ["M9", 332.680, 180.000], ["M9", 332.680, 183.000],
  ["M9", 332.680, 186.000], ["M9", 340.680, 174.000], ["M9", 340.680, 177.000], ["M9", 340.680, 180.000],
  ["M9", 340.680, 183.000], ["M9", 340.680, 186.000], ["M9", 332.680, 214.000], ["M9", 332.680, 217.000],
  ["M9", 332.680, 220.000], ["M9", 332.680, 223.000], ["M9", 332.680, 226.000], ["M9", 340.680, 214.000],
  ["M9", 340.680, 217.000], ["M9", 340.680, 220.000], ["M9", 340.680, 223.000], ["M9", 340.680, 226.000],
  ["M9", 332.680, 254.000], ["M9", 332.680, 257.000], ["M9", 332.680, 260.000], ["M9", 332.680, 263.000],
  ["M9", 332.680, 266.000], ["M9", 340.680, 254.000], ["M9", 340.680, 257.000], ["M9", 340.680, 260.000],
  ["M9", 340.680, 263.000], ["M9", 340.680, 266.000], ["M9", 372.680, 14.000], ["M9", 372.680, 17.000],
  ["M9", 372.680, 20.000], ["M9", 372.680, 23.000], ["M9", 372.680, 26.000], ["M9", 380.680, 14.000],
  ["M9", 380.680, 17.000], ["M9", 380.680, 20.000], ["M9", 380.680, 23.000], ["M9", 380.680, 26.000],
  ["M9", 372.680, 54.000], ["M9", 372.680, 57.000], ["M9", 372.680, 60.000], ["M9", 372.680, 63.000],
  ["M9", 372.680, 66.000], ["M9", 380.680, 54.000], ["M9", 380.680, 57.000], ["M9", 380.680, 60.000],
  ["M9", 380.680, 63.000], ["M9", 380.680, 66.000], ["M9", 372.680, 94.000], ["M9", 372.680, 97.000],
  ["M9", 372.680, 100.000], ["M9", 372.680, 103.000], ["M9", 372.680, 106.000], ["M9", 380.680, 94.000],
  ["M9", 380.680, 97.000], ["M9", 380.680, 100.000], ["M9", 380.680, 103.000], ["M9", 380.680, 106.000],
  ["M9", 372.680, 134.000], ["M9", 372.680, 137.000], ["M9", 372.680, 140.000], ["M9", 372.680, 143.000],
  ["M9", 372.680, 146.000], ["M9", 380.680, 134.000], ["M9", 380.680, 137.000], ["M9", 380.680, 140.000],
  ["M9", 380.680, 143.000], ["M9", 380.680, 146.000], ["M9", 372.680, 174.000], ["M9", 372.680, 177.000],
  ["M9", 372.680, 180.000], ["M9", 372.680, 183.000], ["M9", 372.680, 186.000], ["M9", 380.680, 174.000],
  ["M9", 380.680, 177.000], ["M9", 380.680, 180.000], ["M9", 380.680, 183.000], ["M9", 380.680, 186.000],
  ["M9", 372.680, 214.000], ["M9", 372.680, 217.000], ["M9", 372.680, 220.000], ["M9", 372.680, 223.000],
  ["M9", 372.680, 226.000], ["M9", 380.680, 214.000], ["M9", 380.680, 217.000], ["M9", 380.680, 220.000],
  ["M9", 380.680, 223.000], ["M9", 380.680, 226.000], ["M9", 372.680, 254.000], ["M9", 372.680, 257.000],
  ["M9", 372.680, 260.000], ["M9", 372.680, 263.000], ["M9", 372.680, 266.000], ["M9", 380.680, 254.000],
  ["M9", 380.680, 257.000], ["M9", 380.680, 260.000], ["M9", 380.680, 263.000], ["M9", 380.680, 266.000],
  ["M9", 412.680, 14.000], ["M9", 412.680, 17.000], ["M9", 412.680, 20.000], ["M9", 412.680, 23.000],
  ["M9", 412.680, 26.000], ["M9", 420.680, 14.000], ["M9", 420.680, 17.000], ["M9", 420.680, 20.000],
  ["M9", 420.680, 23.000], ["M9", 420.680, 26.000], ["M9", 412.680, 54.000], ["M9", 412.680, 57.000],
  ["M9", 412.680, 60.000], ["M9", 412.680, 63.000], ["M9", 412.680, 66.000], ["M9", 420.680, 54.000],
  ["M9", 420.680, 57.000], ["M9", 420.680, 60.000], ["M9", 420.680, 63.000], ["M9", 420.680, 66.000],
  ["M9", 412.680, 94.000], ["M9", 412.680, 97.000], ["M9", 412.680, 100.000], ["M9", 412.680, 103.000],
  ["M9", 412.680, 106.000], ["M9", 420.680, 94.000], ["M9", 420.680, 97.000], ["M9", 420.680, 100.000],
  ["M9", 420.680, 103.000], ["M9", 420.680, 106.000], ["M9", 412.680, 134.000], ["M9", 412.680, 137.000],
  ["M9", 412.680, 140.000], ["M9", 412.680, 143.000], ["M9", 412.680, 146.000], ["M9", 420.680, 134.000],
  ["M9", 420.680, 137.000], ["M9", 420.680, 140.000], ["M9", 420.680, 143.000], ["M9", 420.680, 146.000],
  ["M9", 412.680, 174.000], ["M9", 412.680, 177.000], ["M9", 412.680, 180.000], ["M9", 412.680, 183.000],
  ["M9", 412.680, 186.000], ["M9", 420.680, 174.000], ["M9", 420.680, 177.000], ["M9", 420.680, 180.000],
  ["M9", 420.680, 183.000], ["M9", 420.680, 186.000], ["M9", 412.680, 214.000], ["M9", 412.680, 217.000],
  ["M9", 412.680, 220.000], ["M9", 412.680, 223.000], ["M9", 412.680, 226.000], ["M9", 420.680, 214.000],
  ["M9", 420.680, 217.000], ["M9", 420.680, 220.000], ["M9", 420.680, 223.000], ["M9", 420.680, 226.000],
  ["M9", 412.680, 254.000], ["M9", 412.680, 257.000], ["M9", 412.680, 260.000], ["M9", 412.680, 263.000],
  ["M9", 412.680, 266.000], ["M9", 420.680, 254.000], ["M9", 420.680, 257.000], ["M9", 420.680, 260.000],
  ["M9", 420.680, 263.000], ["M9", 420.680, 266.000], ["M9", 452.680, 14.000], ["M9", 452.680, 17.000],
  ["M9", 452.680, 20.000], ["M9", 452.680, 23.000], ["M9", 452.680, 26.000], ["M9", 460.680, 14.000],
  ["M9", 460.680, 17.000], ["M9", 460.680, 20.000], ["M9", 460.680, 23.000], ["M9", 460.680, 26.000],
  ["M9", 452.680, 54.000], ["M9", 452.680, 57.000], ["M9", 452.680, 60.000], ["M9", 452.680, 63.000],
  ["M9", 452.680, 66.000], ["M9", 460.680, 54.000], ["M9", 460.680, 57.000], ["M9", 460.680, 60.000],
  ["M9", 460.680, 63.000], ["M9", 460.680, 66.000], ["M9", 452.680, 94.000], ["M9", 452.680, 97.000],
  ["M9", 452.680, 100.000], ["M9", 452.680, 103.000], ["M9", 452.680, 106.000], ["M9", 460.680, 94.000],
  ["M9", 460.680, 97.000], ["M9", 460.680, 100.000], ["M9", 460.680, 103.000], ["M9", 460.680, 106.000],
  ["M9", 452.680, 134.000], ["M9", 452.680, 137.000], ["M9", 452.680, 140.000], ["M9", 452.680, 143.000],
  ["M9", 452.680, 146.000], ["M9", 460.680, 134.000], ["M9", 460.680, 137.000], ["M9", 460.680, 140.000],
  ["M9", 460.680, 143.000], ["M9", 460.680, 146.000], ["M9", 452.680, 174.000], ["M9", 452.680, 177.000],
  ["M9", 452.680, 180.000], ["M9", 452.680, 183.000], ["M9", 452.680, 186.000], ["M9", 460.680, 174.000],
  ["M9", 460.680, 177.000], ["M9", 460.680, 180.000], ["M9", 460.680, 183.000], ["M9", 460.680, 186.000],
  ["M9", 452.680, 214.000], ["M9", 452.680, 217.000], ["M9", 452.680, 220.000], ["M9", 452.680, 223.000],
  ["M9", 452.680, 226.000], ["M9", 460.680, 214.000], ["M9", 460.680, 217.000], ["M9", 460.680, 220.000],
  ["M9", 460.680, 223.000], ["M9", 460.680, 226.000], ["M9", 452.680, 254.000], ["M9", 452.680, 257.000],
  ["M9", 452.680, 260.000], ["M9", 452.680, 263.000], ["M9", 452.680, 266.000], ["M9", 460.680, 254.000],
  ["M9", 460.680, 257.000], ["M9", 460.680, 260.000], ["M9", 460.680, 263.000], ["M9", 460.680, 266.000],
  ["M9", 492.680, 14.000], ["M9", 492.680, 17.000], ["M9", 492.680, 20.000], ["M9", 492.680, 23.000],
  ["M9", 492.680, 26.000], ["M9", 500.680, 14.000], ["M9", 500.680, 17.000], ["M9", 500.680, 20.000],
  ["M9", 500.680, 23.000], ["M9", 500.680, 26.000], ["M9", 492.680, 54.000], ["M9", 492.680, 57.000],
  ["M9", 492.680, 60.000], ["M9", 492.680, 63.000], ["M9", 492.680, 66.000], ["M9", 500.680, 54.000],
  ["M9", 500.680, 57.000], ["M9", 500.680, 60.000], ["M9", 500.680, 63.000], ["M9", 500.680, 66.000],
  ["M9", 492.680, 94.000], ["M9", 492.680, 97.000], ["M9", 492.680, 100.000], ["M9", 492.680, 103.000],
  ["M9", 492.680, 106.000], ["M9", 500.680, 94.000], ["M9", 500.680, 97.000], ["M9", 500.680, 100.000],
  ["M9", 500.680, 103.000], ["M9", 500.680, 106.000], ["M9", 492.680, 134.000], ["M9", 492.680, 137.000],
  ["M9", 492.680, 140.000], ["M9", 492.680, 143.000], ["M9", 492.680, 146.000], ["M9", 500.680, 134.000],
  ["M9", 500.680, 137.000], ["M9", 500.680, 140.000], ["M9", 500.680, 143.000], ["M9", 500.680, 146.000],
  ["M9", 492.680, 174.000], ["M9", 492.680, 177.000], ["M9", 492.680, 180.000], ["M9", 492.680, 183.000],
  ["M9", 492.680, 186.000], ["M9", 500.680, 174.000], ["M9", 500.680, 177.000], ["M9", 500.680, 180.000],
  ["M9", 500.680, 183.000], ["M9", 500.680, 186.000], ["M9", 492.680, 214.000], ["M9", 492.680, 217.000],
  ["M9", 492.680, 220.000], ["M9", 492.680, 223.000], ["M9", 492.680, 226.000], ["M9", 500.680, 214.000],
  ["M9", 500.680, 217.000], ["M9", 500.680, 220.000], ["M9", 500.680, 223.000], ["M9", 500.680, 226.000],
  ["M9", 492.680, 254.000], ["M9", 492.680, 257.000], ["M9", 492.680, 260.000], ["M9", 492.680, 263.000],
  ["M9", 492.680, 266.000], ["M9", 500.680, 254.000], ["M9", 500.680, 257.000], ["M9", 500.680, 260.000],
  ["M9", 500.680, 263.000], ["M9", 500.680, 266.000], ["M9", 532.680, 14.000], ["M9", 532.680, 17.000],
  ["M9", 532.680, 20.000], ["M9", 532.680, 23.000], ["M9", 532.680, 26.000], ["M9", 540.680, 14.000],
  ["M9", 540.680, 17.000], ["M9", 540.680, 20.000], ["M9", 540.680, 23.000], ["M9", 540.680, 26.000],
  ["M9", 532.680, 54.000], ["M9", 532.680, 57.000], ["M9", 532.680, 60.000], ["M9", 532.680, 63.000],
  ["M9", 532.680, 66.000], ["M9", 540.680, 54.000], ["M9", 540.680, 57.000], ["M9", 540.680, 60.000],
  ["M9", 540.680, 63.000], ["M9", 540.680, 66.000], ["M9", 532.680, 94.000], ["M9", 532.680, 97.000],
  ["M9", 532.680, 100.000], ["M9", 532.680, 103.000], ["M9", 532.680, 106.000], ["M9", 540.680, 94.000],
  ["M9", 540.680, 97.000], ["M9", 540.680, 100.000], ["M9", 540.680, 103.000], ["M9", 540.680, 106.000],
  ["M9", 532.680, 134.000], ["M9", 532.680, 137.000], ["M9", 532.680, 140.000], ["M9", 532.680, 143.000],
  ["M9", 532.680, 146.000], ["M9", 540.680, 134.000], ["M9", 540.680, 137.000], ["M9", 540.680, 140.000],
  ["M9", 540.680, 143.000], ["M9", 540.680, 146.000], ["M9", 532.680, 174.000], ["M9", 532.680, 177.000],
  ["M9", 532.680, 180.000], ["M9", 532.680, 183.000], ["M9", 532.680, 186.000], ["M9", 540.680, 174.000],
  ["M9", 540.680, 177.000], ["M9", 540.680, 180.000], ["M9", 540.680, 183.000], ["M9", 540.680, 186.000],
  ["M9", 532.680, 214.000], ["M9", 532.680, 217.000], ["M9", 532.680, 220.000], ["M9", 532.680, 223.000],
  ["M9", 532.680, 226.000], ["M9", 540.680, 214.000], ["M9", 540.680, 217.000], ["M9", 540.680, 220.000],
  ["M9", 540.680, 223.000], ["M9", 540.680, 226.000], ["M9", 532.680, 254.000], ["M9", 532.680, 257.000],
  ["M9", 532.680, 260.000], ["M9", 532.680, 263.000], ["M9", 532.680, 266.000], ["M9", 540.680, 254.000],
  ["M9", 540.680, 257.000], ["M9", 540.680, 260.000], ["M9", 540.680, 263.000], ["M9", 540.680, 266.000],
]
VSS = [
  ["M9", 34.080, 34.000], ["M9", 34.080, 37.000], ["M9", 34.080, 40.000], ["M9", 34.080, 43.000],
  ["M9", 34.080, 46.000], ["M9", 42.080, 34.000], ["M9", 42.080, 37.000], ["M9", 42.080, 40.000],
  ["M9", 42.080, 43.000], ["M9", 42.080, 46.000], ["M9", 34.080, 74.000], ["M9", 34.080, 77.000],
  ["M9", 34.080, 80.000], ["M9", 34.080, 83.000], ["M9", 34.080, 86.000], ["M9", 42.080, 74.000],
  ["M9", 42.080, 77.000], ["M9", 42.080, 80.000], ["M9", 42.080, 83.000], ["M9", 42.080, 86.000],
  ["M9", 34.080, 114.000], ["M9", 34.080, 117.000], ["M9", 34.080, 120.000], ["M9", 34.080, 123.000],
  ["M9", 34.080, 126.000], ["M9", 42.080, 114.000], ["M9", 42.080, 117.000], ["M9", 42.080, 120.000],
  ["M9", 42.080, 123.000], ["M9", 42.080, 126.000], ["M9", 34.080, 154.000], ["M9", 34.080, 157.000],
  ["M9", 34.080, 160.000], ["M9", 34.080, 163.000], ["M9", 34.080, 166.000], ["M9", 42.080, 154.000],
  ["M9", 42.080, 157.000], ["M9", 42.080, 160.000], ["M9", 42.080, 163.000], ["M9", 42.080, 166.000],
  ["M9", 34.080, 194.000], ["M9", 34.080, 197.000], ["M9", 34.080, 200.000], ["M9", 34.080, 203.000],
  ["M9", 34.080, 206.000], ["M9", 42.080, 194.000], ["M9", 42.080, 197.000], ["M9", 42.080, 200.000],
  ["M9", 42.080, 203.000], ["M9", 42.080, 206.000], ["M9", 34.080, 234.000], ["M9", 34.080, 237.000],
  ["M9", 34.080, 240.000], ["M9", 34.080, 243.000], ["M9", 34.080, 246.000], ["M9", 42.080, 234.000],
  ["M9", 42.080, 237.000], ["M9", 42.080, 240.000], ["M9", 42.080, 243.000], ["M9", 42.080, 246.000],
  ["M9", 74.080, 34.000], ["M9", 74.080, 37.000], ["M9", 74.080, 40.000], ["M9", 74.080, 43.000],
  ["M9", 74.080, 46.000], ["M9", 82.080, 34.000], ["M9", 82.080, 37.000], ["M9", 82.080, 40.000],
  ["M9", 82.080, 43.000], ["M9", 82.080, 46.000], ["M9", 74.080, 74.000], ["M9", 74.080, 77.000],
  ["M9", 74.080, 80.000], ["M9", 74.080, 83.000], ["M9", 74.080, 86.000], ["M9", 82.080, 74.000],
  ["M9", 82.080, 77.000], ["M9", 82.080, 80.000], ["M9", 82.080, 83.000], ["M9", 82.080, 86.000],
  ["M9", 74.080, 114.000], ["M9", 74.080, 117.000], ["M9", 74.080, 120.000], ["M9", 74.080, 123.000],
  ["M9", 74.080, 126.000], ["M9", 82.080, 114.000], ["M9", 82.080, 117.000], ["M9", 82.080, 120.000],
  ["M9", 82.080, 123.000], ["M9", 82.080, 126.000], ["M9", 74.080, 154.000], ["M9", 74.080, 157.000],
  ["M9", 74.080, 160.000], ["M9", 74.080, 163.000], ["M9", 74.080, 166.000], ["M9", 82.080, 154.000],
  ["M9", 82.080, 157.000], ["M9", 82.080, 160.000], ["M9", 82.080, 163.000], ["M9", 82.080, 166.000],
  ["M9", 74.080, 194.000], ["M9", 74.080, 197.000], ["M9", 74.080, 200.000], ["M9", 74.080, 203.000],
  ["M9", 74.080, 206.000], ["M9", 82.080, 194.000], ["M9", 82.080, 197.000], ["M9", 82.080, 200.000],
  ["M9", 82.080, 203.000], ["M9", 82.080, 206.000], ["M9", 74.080, 234.000], ["M9", 74.080, 237.000],
  ["M9", 74.080, 240.000], ["M9", 74.080, 243.000], ["M9", 74.080, 246.000], ["M9", 82.080, 234.000],
  ["M9", 82.080, 237.000], ["M9", 82.080, 240.000], ["M9", 82.080, 243.000], ["M9", 82.080, 246.000],
  ["M9", 114.080, 34.000], ["M9", 114.080, 37.000], ["M9", 114.080, 40.000], ["M9", 114.080, 43.000],
  ["M9", 114.080, 46.000], ["M9", 122.080, 34.000], ["M9", 122.080, 37.000], ["M9", 122.080, 40.000],
  ["M9", 122.080, 43.000], ["M9", 122.080, 46.000], ["M9", 114.080, 74.000], ["M9", 114.080, 77.000],
  ["M9", 114.080, 80.000], ["M9", 114.080, 83.000], ["M9", 114.080, 86.000], ["M9", 122.080, 74.000],
  ["M9", 122.080, 77.000], ["M9", 122.080, 80.000], ["M9", 122.080, 83.000], ["M9", 122.080, 86.000],
  ["M9", 114.080, 114.000], ["M9", 114.080, 117.000], ["M9", 114.080, 120.000], ["M9", 114.080, 123.000],
  ["M9", 114.080, 126.000], ["M9", 122.080, 114.000], ["M9", 122.080, 117.000], ["M9", 122.080, 120.000],
  ["M9", 122.080, 123.000], ["M9", 122.080, 126.000], ["M9", 114.080, 154.000], ["M9", 114.080, 157.000],
  ["M9", 114.080, 160.000], ["M9", 114.080, 163.000], ["M9", 114.080, 166.000], ["M9", 122.080, 154.000],
  ["M9", 122.080, 157.000], ["M9", 122.080, 160.000], ["M9", 122.080, 163.000], ["M9", 122.080, 166.000],
  ["M9", 114.080, 194.000], ["M9", 114.080, 197.000], ["M9", 114.080, 200.000], ["M9", 114.080, 203.000],
  ["M9", 114.080, 206.000], ["M9", 122.080, 194.000], ["M9", 122.080, 197.000], ["M9", 122.080, 200.000],
  ["M9", 122.080, 203.000], ["M9", 122.080, 206.000], ["M9", 114.080, 234.000], ["M9", 114.080, 237.000],
  ["M9", 114.080, 240.000], ["M9", 114.080, 243.000], ["M9", 114.080, 246.000], ["M9", 122.080, 234.000],
  ["M9", 122.080, 237.000], ["M9", 122.080, 240.000], ["M9", 122.080, 243.000], ["M9", 122.080, 246.000],
  ["M9", 154.080, 34.000], ["M9", 154.080, 37.000], ["M9", 154.080, 40.000], ["M9", 154.080, 43.000],
  ["M9", 154.080, 46.000], ["M9", 162.080, 34.000], ["M9", 162.080, 37.000], ["M9", 162.080, 40.000],
  ["M9", 162.080, 43.000], ["M9", 162.080, 46.000], ["M9", 154.080, 74.000], ["M9", 154.080, 77.000],
  ["M9", 154.080, 80.000], ["M9", 154.080, 83.000], ["M9", 154.080, 86.000], ["M9", 162.080, 74.000],
  ["M9", 162.080, 77.000], ["M9", 162.080, 80.000], ["M9", 162.080, 83.000], ["M9", 162.080, 86.000],
  ["M9", 154.080, 114.000], ["M9", 154.080, 117.000], ["M9", 154.080, 120.000], ["M9", 154.080, 123.000],
  ["M9", 154.080, 126.000], ["M9", 162.080, 114.000], ["M9", 162.080, 117.000], ["M9", 162.080, 120.000],
  ["M9", 162.080, 123.000], ["M9", 162.080, 126.000], ["M9", 154.080, 154.000], ["M9", 154.080, 157.000],
  ["M9", 154.080, 160.000], ["M9", 154.080, 163.000], ["M9", 154.080, 166.000], ["M9", 162.080, 154.000],
  ["M9", 162.080, 157.000], ["M9", 162.080, 160.000], ["M9", 162.080, 163.000], ["M9", 162.080, 166.000],
  ["M9", 154.080, 194.000], ["M9", 154.080, 197.000], ["M9", 154.080, 200.000], ["M9", 154.080, 203.000],
  ["M9", 154.080, 206.000], ["M9", 162.080, 194.000], ["M9", 162.080, 197.000], ["M9", 162.080, 200.000],
  ["M9", 162.080, 203.000], ["M9", 162.080, 206.000], ["M9", 154.080, 234.000], ["M9", 154.080, 237.000],
  ["M9", 154.080, 240.000], ["M9", 154.080, 243.000], ["M9", 154.080, 246.000], ["M9", 162.080, 234.000],
  ["M9", 162.080, 237.000], ["M9", 162.080, 240.000], ["M9", 162.080, 243.000], ["M9", 162.080, 246.000],
  ["M9", 194.080, 34.000], ["M9", 194.080, 37.000], ["M9", 194.080, 40.000], ["M9", 194.080, 43.000],
  ["M9", 194.080, 46.000], ["M9", 202.080, 34.000], ["M9", 202.080, 37.000], ["M9", 202.080, 40.000],
  ["M9", 202.080, 43.000], ["M9", 202.080, 46.000], ["M9", 194.080, 74.000], ["M9", 194.080, 77.000],
  ["M9", 194.080, 80.000], ["M9", 194.080, 83.000], ["M9", 194.080, 86.000], ["M9", 202.080, 74.000],
  ["M9", 202.080, 77.000], ["M9", 202.080, 80.000], ["M9", 202.080, 83.000], ["M9", 202.080, 86.000],
  ["M9", 194.080, 114.000], ["M9", 194.080, 117.000], ["M9", 194.080, 120.000], ["M9", 194.080, 123.000],
  ["M9", 194.080, 126.000], ["M9", 202.080, 114.000], ["M9", 202.080, 117.000], ["M9", 202.080, 120.000],
  ["M9", 202.080, 123.000], ["M9", 202.080, 126.000], ["M9", 194.080, 154.000], ["M9", 194.080, 157.000],
  ["M9", 194.080, 160.000], ["M9", 194.080, 163.000], ["M9", 194.080, 166.000], ["M9", 202.080, 154.000],
  ["M9", 202.080, 157.000], ["M9", 202.080, 160.000], ["M9", 202.080, 163.000], ["M9", 202.080, 166.000],
  ["M9", 194.080, 194.000], ["M9", 194.080, 197.000], ["M9", 194.080, 200.000], ["M9", 194.080, 203.000],
  ["M9", 194.080, 206.000], ["M9", 202.080, 194.000], ["M9", 202.080, 197.000], ["M9", 202.080, 200.000],
  ["M9", 202.080, 203.000], ["M9", 202.080, 206.000], ["M9", 194.080, 234.000], ["M9", 194.080, 237.000],
  ["M9", 194.080, 240.000], ["M9", 194.080, 243.000], ["M9", 194.080, 246.000], ["M9", 202.080, 234.000],
  ["M9", 202.080, 237.000], ["M9", 202.080, 240.000], ["M9", 202.080, 243.000], ["M9", 202.080, 246.000],
  ["M9", 234.080, 34.000], ["M9", 234.080, 37.000], ["M9", 234.080, 40.000], ["M9", 234.080, 43.000],
  ["M9", 234.080, 46.000], ["M9", 242.080, 34.000], ["M9", 242.080, 37.000], ["M9", 242.080, 40.000],
  ["M9", 242.080, 43.000], ["M9", 242.080, 46.000], ["M9", 234.080, 74.000], ["M9", 234.080, 77.000],
  ["M9", 234.080, 80.000], ["M9", 234.080, 83.000], ["M9", 234.080, 86.000], ["M9", 242.080, 74.000],
  ["M9", 242.080, 77.000], ["M9", 242.080, 80.000], ["M9", 242.080, 83.000], ["M9", 242.080, 86.000],
  ["M9", 234.080, 114.000], ["M9", 234.080, 117.000], ["M9", 234.080, 120.000], ["M9", 234.080, 123.000],
  ["M9", 234.080, 126.000], ["M9", 242.080, 114.000], ["M9", 242.080, 117.000], ["M9", 242.080, 120.000],
  ["M9", 242.080, 123.000], ["M9", 242.080, 126.000], ["M9", 234.080, 154.000], ["M9", 234.080, 157.000],
  ["M9", 234.080, 160.000], ["M9", 234.080, 163.000], ["M9", 234.080, 166.000], ["M9", 242.080, 154.000],
  ["M9", 242.080, 157.000], ["M9", 242.080, 160.000], ["M9", 242.080, 163.000], ["M9", 242.080, 166.000],
  ["M9", 234.080, 194.000], ["M9", 234.080, 197.000], ["M9", 234.080, 200.000], ["M9", 234.080, 203.000],
  ["M9", 234.080, 206.000], ["M9", 242.080, 194.000], ["M9", 242.080, 197.000], ["M9", 242.080, 200.000],
  ["M9", 242.080, 203.000], ["M9", 242.080, 206.000], ["M9", 234.080, 234.000], ["M9", 234.080, 237.000],
  ["M9", 234.080, 240.000], ["M9", 234.080, 243.000], ["M9", 234.080, 246.000], ["M9", 242.080, 234.000],
  ["M9", 242.080, 237.000], ["M9", 242.080, 240.000], ["M9", 242.080, 243.000], ["M9", 242.080, 246.000],
  ["M9", 274.080, 34.000], ["M9", 274.080, 37.000], ["M9", 274.080, 40.000], ["M9", 274.080, 43.000],
  ["M9", 274.080, 46.000], ["M9", 282.080, 34.000], ["M9", 282.080, 37.000], ["M9", 282.080, 40.000],
  ["M9", 282.080, 43.000], ["M9", 282.080, 46.000], ["M9", 274.080, 74.000], ["M9", 274.080, 77.000],
  ["M9", 274.080, 80.000], ["M9", 274.080, 83.000], ["M9", 274.080, 86.000], ["M9", 282.080, 74.000],
  ["M9", 282.080, 77.000], ["M9", 282.080, 80.000], ["M9", 282.080, 83.000], ["M9", 282.080, 86.000],
  ["M9", 274.080, 114.000], ["M9", 274.080, 117.000], ["M9", 274.080, 120.000], ["M9", 274.080, 123.000],
  ["M9", 274.080, 126.000], ["M9", 282.080, 114.000], ["M9", 282.080, 117.000], ["M9", 282.080, 120.000],
  ["M9", 282.080, 123.000], ["M9", 282.080, 126.000], ["M9", 274.080, 154.000], ["M9", 274.080, 157.000],
  ["M9", 274.080, 160.000], ["M9", 274.080, 163.000], ["M9", 274.080, 166.000], ["M9", 282.080, 154.000],
  ["M9", 282.080, 157.000], ["M9", 282.080, 160.000], ["M9", 282.080, 163.000], ["M9", 282.080, 166.000],
  ["M9", 274.080, 194.000], ["M9", 274.080, 197.000], ["M9", 274.080, 200.000], ["M9", 274.080, 203.000],
  ["M9", 274.080, 206.000], ["M9", 282.080, 194.000], ["M9", 282.080, 197.000], ["M9", 282.080, 200.000],
  ["M9", 282.080, 203.000], ["M9", 282.080, 206.000], ["M9", 274.080, 234.000], ["M9", 274.080, 237.000],
  ["M9", 274.080, 240.000], ["M9", 274.080, 243.000], ["M9", 274.080, 246.000], ["M9", 282.080, 234.000],
  ["M9", 282.080, 237.000], ["M9", 282.080, 240.000], ["M9", 282.080, 243.000], ["M9", 282.080, 246.000],
  ["M9", 314.080, 34.000], ["M9", 314.080, 37.000], ["M9", 314.080, 40.000], ["M9", 314.080, 43.000],
  ["M9", 314.080, 46.000], ["M9", 322.080, 34.000], ["M9", 322.080, 37.000], ["M9", 322.080, 40.000],
  ["M9", 322.080, 43.000], ["M9", 322.080, 46.000], ["M9", 314.080, 74.000], ["M9", 314.080, 77.000],
  ["M9", 314.080, 80.000], ["M9", 314.080, 83.000], ["M9", 314.080, 86.000], ["M9", 322.080, 74.000],
  ["M9", 322.080, 77.000], ["M9", 322.080, 80.000], ["M9", 322.080, 83.000], ["M9", 322.080, 86.000],
  ["M9", 314.080, 114.000], ["M9", 314.080, 117.000], ["M9", 314.080, 120.000], ["M9", 314.080, 123.000],
  ["M9", 314.080, 126.000], ["M9", 322.080, 114.000], ["M9", 322.080, 117.000], ["M9", 322.080, 120.000],
  ["M9", 322.080, 123.000], ["M9", 322.080, 126.000], ["M9", 314.080, 154.000], ["M9", 314.080, 157.000],
  ["M9", 314.080, 160.000], ["M9", 314.080, 163.000], ["M9", 314.080, 166.000], ["M9", 322.080, 154.000],
  ["M9", 322.080, 157.000], ["M9", 322.080, 160.000], ["M9", 322.080, 163.000], ["M9", 322.080, 166.000],
  ["M9", 314.080, 194.000], ["M9", 314.080, 197.000], ["M9", 314.080, 200.000], ["M9", 314.080, 203.000],
  ["M9", 314.080, 206.000], ["M9", 322.080, 194.000], ["M9", 322.080, 197.000], ["M9", 322.080, 200.000],
  ["M9", 322.080, 203.000], ["M9", 322.080, 206.000], ["M9", 314.080, 234.000], ["M9", 314.080, 237.000],
  ["M9", 314.080, 240.000], ["M9", 314.080, 243.000], ["M9", 314.080, 246.000], ["M9", 322.080, 234.000],
  ["M9", 322.080, 237.000], ["M9", 322.080, 240.000], ["M9", 322.080, 243.000], ["M9", 322.080, 246.000],
  ["M9", 354.080, 34.000], ["M9", 354.080, 37.000], ["M9", 354.080, 40.000], ["M9", 354.080, 43.000],
  ["M9", 354.080, 46.000], ["M9", 362.080, 34.000], ["M9", 362.080, 37.000], ["M9", 362.080, 40.000],
  ["M9", 362.080, 43.000], ["M9", 362.080, 46.000], ["M9", 354.080, 74.000], ["M9", 354.080, 77.000],
  ["M9", 354.080, 80.000], ["M9", 354.080, 83.000], ["M9", 354.080, 86.000], ["M9", 362.080, 74.000],
  ["M9", 362.080, 77.000], ["M9", 362.080, 80.000], ["M9", 362.080, 83.000], ["M9", 362.080, 86.000],
  ["M9", 354.080, 114.000], ["M9", 354.080, 117.000], ["M9", 354.080, 120.000], ["M9", 354.080, 123.000],
  ["M9", 354.080, 126.000], ["M9", 362.080, 114.000], ["M9", 362.080, 117.000], ["M9", 362.080, 120.000],
  ["M9", 362.080, 123.000], ["M9", 362.080, 126.000], ["M9", 354.080, 154.000], ["M9", 354.080, 157.000],
  ["M9", 354.080, 160.000], ["M9", 354.080, 163.000], ["M9", 354.080, 166.000], ["M9", 362.080, 154.000],
  ["M9", 362.080, 157.000], ["M9", 362.080, 160.000], ["M9", 362.080, 163.000], ["M9", 362.080, 166.000],
  ["M9", 354.080, 194.000], ["M9", 354.080, 197.000], ["M9", 354.080, 200.000], ["M9", 354.080, 203.000],
  ["M9", 354.080, 206.000], ["M9", 362.080, 194.000], ["M9", 362.080, 197.000], ["M9", 362.080, 200.000],
  ["M9", 362.080, 203.000], ["M9", 362.080, 206.000], ["M9", 354.080, 234.000], ["M9", 354.080, 237.000],
  ["M9", 354.080, 240.000], ["M9", 354.080, 243.000], ["M9", 354.080, 246.000], ["M9", 362.080, 234.000],
  ["M9", 362.080, 237.000], ["M9", 362.080, 240.000], ["M9", 362.080, 243.000], ["M9", 362.080, 246.000],
  ["M9", 394.080, 34.000], ["M9", 394.080, 37.000], ["M9", 394.080, 40.000], ["M9", 394.080, 43.000],
  ["M9", 394.080, 46.000], ["M9", 402.080, 34.000], ["M9", 402.080, 37.000], ["M9", 402.080, 40.000],
  ["M9", 402.080, 43.000], ["M9", 402.080, 46.000], ["M9", 394.080, 74.000], ["M9", 394.080, 77.000],
  ["M9", 394.080, 80.000], ["M9", 394.080, 83.000], ["M9", 394.080, 86.000], ["M9", 402.080, 74.000],
  ["M9", 402.080, 77.000], ["M9", 402.080, 80.000], ["M9", 402.080, 83.000], ["M9", 402.080, 86.000],
  ["M9", 394.080, 114.000], ["M9", 394.080, 117.000], ["M9", 394.080, 120.000], ["M9", 394.080, 123.000],
  ["M9", 394.080, 126.000], ["M9", 402.080, 114.000], ["M9", 402.080, 117.000], ["M9", 402.080, 120.000],
  ["M9", 402.080, 123.000], ["M9", 402.080, 126.000], ["M9", 394.080, 154.000], ["M9", 394.080, 157.000],
  ["M9", 394.080, 160.000], ["M9", 394.080, 163.000], ["M9", 394.080, 166.000], ["M9", 402.080, 154.000],
  ["M9", 402.080, 157.000], ["M9", 402.080, 160.000], ["M9", 402.080, 163.000], ["M9", 402.080, 166.000],
  ["M9", 394.080, 194.000], ["M9", 394.080, 197.000], ["M9", 394.080, 200.000], ["M9", 394.080, 203.000],
  ["M9", 394.080, 206.000], ["M9", 402.080, 194.000], ["M9", 402.080, 197.000], ["M9", 402.080, 200.000],
  ["M9", 402.080, 203.000], ["M9", 402.080, 206.000], ["M9", 394.080, 234.000], ["M9", 394.080, 237.000],
  ["M9", 394.080, 240.000], ["M9", 394.080, 243.000], ["M9", 394.080, 246.000], ["M9", 402.080, 234.000],
  ["M9", 402.080, 237.000], ["M9", 402.080, 240.000], ["M9", 402.080, 243.000], ["M9", 402.080, 246.000],
  ["M9", 434.080, 34.000], ["M9", 434.080, 37.000], ["M9", 434.080, 40.000], ["M9", 434.080, 43.000],
  ["M9", 434.080, 46.000], ["M9", 442.080, 34.000], ["M9", 442.080, 37.000], ["M9", 442.080, 40.000],
  ["M9", 442.080, 43.000], ["M9", 442.080, 46.000], ["M9", 434.080, 74.000], ["M9", 434.080, 77.000],
  ["M9", 434.080, 80.000], ["M9", 434.080, 83.000], ["M9", 434.080, 86.000], ["M9", 442.080, 74.000],
  ["M9", 442.080, 77.000], ["M9", 442.080, 80.000], ["M9", 442.080, 83.000], ["M9", 442.080, 86.000],
  ["M9", 434.080, 114.000], ["M9", 434.080, 117.000], ["M9", 434.080, 120.000], ["M9", 434.080, 123.000],
  ["M9", 434.080, 126.000], ["M9", 442.080, 114.000], ["M9", 442.080, 117.000], ["M9", 442.080, 120.000],
  ["M9", 442.080, 123.000], ["M9", 442.080, 126.000], ["M9", 434.080, 154.000], ["M9", 434.080, 157.000],
  ["M9", 434.080, 160.000], ["M9", 434.080, 163.000], ["M9", 434.080, 166.000], ["M9", 442.080, 154.000],
  ["M9", 442.080, 157.000], ["M9", 442.080, 160.000], ["M9", 442.080, 163.000], ["M9", 442.080, 166.000],
  ["M9", 434.080, 194.000], ["M9", 434.080, 197.000], ["M9", 434.080, 200.000], ["M9", 434.080, 203.000],
  ["M9", 434.080, 206.000], ["M9", 442.080, 194.000], ["M9", 442.080, 197.000], ["M9", 442.080, 200.000],
  ["M9", 442.080, 203.000], ["M9", 442.080, 206.000], ["M9", 434.080, 234.000], ["M9", 434.080, 237.000],
  ["M9", 434.080, 240.000], ["M9", 434.080, 243.000], ["M9", 434.080, 246.000], ["M9", 442.080, 234.000],
  ["M9", 442.080, 237.000], ["M9", 442.080, 240.000], ["M9", 442.080, 243.000], ["M9", 442.080, 246.000],
  ["M9", 474.080, 34.000], ["M9", 474.080, 37.000], ["M9", 474.080, 40.000], ["M9", 474.080, 43.000],
  ["M9", 474.080, 46.000], ["M9", 482.080, 34.000], ["M9", 482.080, 37.000], ["M9", 482.080, 40.000],
  ["M9", 482.080, 43.000], ["M9", 482.080, 46.000], ["M9", 474.080, 74.000], ["M9", 474.080, 77.000],
  ["M9", 474.080, 80.000], ["M9", 474.080, 83.000], ["M9", 474.080, 86.000], ["M9", 482.080, 74.000],
  ["M9", 482.080, 77.000], ["M9", 482.080, 80.000], ["M9", 482.080, 83.000], ["M9", 482.080, 86.000],
  ["M9", 474.080, 114.000], ["M9", 474.080, 117.000], ["M9", 474.080, 120.000], ["M9", 474.080, 123.000],
  ["M9", 474.080, 126.000], ["M9", 482.080, 114.000], ["M9", 482.080, 117.000], ["M9", 482.080, 120.000],
  ["M9", 482.080, 123.000], ["M9", 482.080, 126.000], ["M9", 474.080, 154.000], ["M9", 474.080, 157.000],
  ["M9", 474.080, 160.000], ["M9", 474.080, 163.000], ["M9", 474.080, 166.000], ["M9", 482.080, 154.000],
  ["M9", 482.080, 157.000], ["M9", 482.080, 160.000], ["M9", 482.080, 163.000], ["M9", 482.080, 166.000],
  ["M9", 474.080, 194.000], ["M9", 474.080, 197.000], ["M9", 474.080, 200.000], ["M9", 474.080, 203.000],
  ["M9", 474.080, 206.000], ["M9", 482.080, 194.000], ["M9", 482.080, 197.000], ["M9", 482.080, 200.000],
  ["M9", 482.080, 203.000], ["M9", 482.080, 206.000], ["M9", 474.080, 234.000], ["M9", 474.080, 237.000],
  ["M9", 474.080, 240.000], ["M9", 474.080, 243.000], ["M9", 474.080, 246.000], ["M9", 482.080, 234.000],
  ["M9", 482.080, 237.000], ["M9", 482.080, 240.000], ["M9", 482.080, 243.000], ["M9", 482.080, 246.000],
  ["M9", 514.080, 34.000], ["M9", 514.080, 37.000], ["M9", 514.080, 40.000], ["M9", 514.080, 43.000],
  ["M9", 514.080, 46.000], ["M9", 522.080, 34.000], ["M9", 522.080, 37.000], ["M9", 522.080, 40.000],
  ["M9", 522.080, 43.000], ["M9", 522.080, 46.000], ["M9", 514.080, 74.000], ["M9", 514.080, 77.000],
  ["M9", 514.080, 80.000], ["M9", 514.080, 83.000], ["M9", 514.080, 86.000], ["M9", 522.080, 74.000],
  ["M9", 522.080, 77.000], ["M9", 522.080, 80.000], ["M9", 522.080, 83.000], ["M9", 522.080, 86.000],
  ["M9", 514.080, 114.000], ["M9", 514.080, 117.000], ["M9", 514.080, 120.000], ["M9", 514.080, 123.000],
  ["M9", 514.080, 126.000], ["M9", 522.080, 114.000], ["M9", 522.080, 117.000], ["M9", 522.080, 120.000],
  ["M9", 522.080, 123.000], ["M9", 522.080, 126.000], ["M9", 514.080, 154.000], ["M9", 514.080, 157.000],
  ["M9", 514.080, 160.000], ["M9", 514.080, 163.000], ["M9", 514.080, 166.000], ["M9", 522.080, 154.000],
  ["M9", 522.080, 157.000], ["M9", 522.080, 160.000], ["M9", 522.080, 163.000], ["M9", 522.080, 166.000],
  ["M9", 514.080, 194.000], ["M9", 514.080, 197.000], ["M9", 514.080, 200.000], ["M9", 514.080, 203.000],
  ["M9", 514.080, 206.000], ["M9", 522.080, 194.000], ["M9", 522.080, 197.000], ["M9", 522.080, 200.000],
  ["M9", 522.080, 203.000], ["M9", 522.080, 206.000], ["M9", 514.080, 234.000], ["M9", 514.080, 237.000],
  ["M9", 514.080, 240.000], ["M9", 514.080, 243.000], ["M9", 514.080, 246.000], ["M9", 522.080, 234.000],
  ["M9", 522.080, 237.000], ["M9", 522.080, 240.000], ["M9", 522.080, 243.000], ["M9", 522.080, 246.000],
]
