include = ["signoff/egress_repacker.limits.toml", "signoff/egress_repacker.feed_points.toml"]
design = "designs/egress_repacker.json"

[files]
synth = "build/synth/results/asap7/egress_repacker/base/1_2_yosys.v"
odb = "build/top/final.odb"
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

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

# PARTITION
# The top is timed with the partition's Liberty views, written from its final database, one corner a
# session. CI's early run names the early views, written from the placed database (-D views=early_views).
[vars]
views = "views"

[[macro]]
name = "egress_partition"
lef = "build/partition/$views/egress_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/partition/$views/egress_partition_SS.lib", typical = "build/partition/$views/egress_partition_TT.lib", fast = "build/partition/$views/egress_partition_FF.lib" }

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers and ignores address bits 1 and 0"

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
from = ["u_reg_port/request_answered*"]
reason = "the answered flag changes as the request rises and as the read data is captured, never while the core takes the request fields under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_master/access_rdata*"]
reason = "read data held from the end of the access until the next one, taken into clk_reg under the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_reg_port/u_core_reset_sync*"]
modes = ["func"]
reason = "the core reset as a level, taken into clk_reg by u_reg_port/u_core_reset_sync, which asserts and releases on clk_reg so that one flop qualifies the capture of the acknowledge and the read data"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_core_reset_sync*", "u_reg_reset_sync*"]
modes = ["func"]
reason = "asynchronous assertion of each reset synchronizer, released on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode the tester drives both resets through the synchronizer bypass"

# SCAN
[[inserted]]
hold = { scan_en = 0, "g_partition[0].u_partition/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out low; the top's chains run through its own flops before partition 0, whose scan inputs the partition ignores while scan_en is low"

# POWER
# Feed points are the bump sites, 40 um apart for each rail, as 16 um pads over the M9 straps. They are
# written by flow/top/pdn.tcl and copied into the included file by make feed-points.
[power]
mode = "func"
