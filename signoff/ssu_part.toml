# Partition sign-off
include = "signoff/ssu_part.limits.toml"
design = "designs/ssu_part.json"
# The workload and the gate-level runs simulate six partitions of about 95,000
# cells each: the workload alone took over the 40-minute time-out in the first
# full run, so every time-out is tripled
patience = 3

[files]
synth = "build/ssu_part/synth/ssu_part.v"
def = "build/ssu_part/final.def"
gds = "build/ssu_part/ssu_part.gds"

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ssu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssu_part_shift.sdc"]

# Port budgets
# Every partition port is registered inside, and 60% of the core period is
# left to the spine wires and the top's registers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.413]
output_ns = [0.0, 0.413]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop to a scan flop and stitches eight chains after placement"
