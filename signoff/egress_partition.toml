include = "signoff/egress_partition.limits.toml"
design = "designs/egress_partition.json"

[files]
synth = "build/synth/results/asap7/egress_partition/base/1_2_yosys.v"
odb = "build/partition/final.odb"
gds = "build/partition/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/egress_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egress_partition.shift.sdc"]

# PORT BUDGETS
# The partition's budgets are derived from the top's in the plan, section Partition port budgets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.505]

[[timing.port]]
name = "verdict_in_*"
modes = ["func"]
input_ns = [0.030, 0.725]

[[timing.port]]
name = "verdict_out_*"
modes = ["func"]
output_ns = [0.0, 0.084]

[[timing.port]]
name = "release_*"
modes = ["func"]
output_ns = [0.0, 0.479]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.479]
output_ns = [0.0, 0.479]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4545]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4545]

[[timing.port]]
name = "verdict_out_*"
modes = ["shift"]
output_ns = [0.0, 5.900]

# The verdict bus keeps its functional earliest arrival while shifting, because the path from the
# top's verdict register is the same in both modes.
[[timing.port]]
name = "verdict_in_*"
modes = ["shift"]
input_ns = [0.030, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The band keeps 4 ns of the shift cycle between two partitions' scan pins.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

# MACROS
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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and stitched into two chains after it, and the RTL ties scan_out low"

# REGISTER ARRAYS
# Synthesis (Yosys memory_share and opt_mem_widen, then memory_map) reshapes three of the tracker's
# arrays and names each flop by its new word, so the netlist's verdict_seq[1][0] holds lane 16
# where the RTL's holds lane 1. Name pairing then matches the wrong registers.
[[retimed]]
registers = ["u_tracker.verdict_seq*", "u_tracker.zero_count*", "u_tracker.entry_age*"]
reason = "synthesis reshapes the tracker's arrays verdict_seq (32x10 to 2x160), zero_count (8x3 to 2x12) and entry_age (8x2 to 2x8) and names each flop by its new word"

# POWER
# The top's M7 straps cross every M6 supply pin of the partition 5.12 um apart, so the partition is
# fed over its pins, which is the default without sources. Macro power comes from the limits.
[power]
mode = "func"
