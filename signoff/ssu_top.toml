# Top sign-off
include = ["signoff/ssu_top.limits.toml", "signoff/ssu_top.power.toml"]
design = "designs/ssu_top.json"
patience = 3

[files]
synth = "build/ssu_top/synth/ssu_top.v"
def = "build/ssu_top/final.def"
gds = "build/ssu_top/ssu_top.gds"

# Hardened partition
[[macro]]
name = "ssu_part"
lef = "build/ssu_part/ssu_part.lef"
gds = "build/ssu_part/ssu_part.gds"
lib = { slow = "build/ssu_part/ssu_part_ss.lib", typical = "build/ssu_part/ssu_part_tt.lib", fast = "build/ssu_part/ssu_part_ff.lib" }

# Memories inside the partition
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
sdc = ["constraints/ssu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssu_top_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops to scan flops and stitches its chains by clock domain after placement"
