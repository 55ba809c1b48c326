include = "signoff/aec_shared.limits.toml"
design = "designs/aec_shared.json"

# Routing and DRC of a partition with its SRAMs outlast the stock time-outs.
patience = 3

[files]
synth = "build/aec_shared/results/1_2_yosys.v"
odb = "build/aec_shared/results/6_final.odb"
gds = "build/aec_shared/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aec_shared.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aec_shared.sdc"]

# PORT BUDGETS
# Every partition port is registered on both sides, so 70% of the period lies outside the partition
# and 30% inside it (Port budgets in the specification).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.622]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The partition is tested where it stands, inside the top's bench, which also holds the lanes' and the
# top's SRAMs.
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"
