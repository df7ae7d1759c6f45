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

# Reserved header bits
[[allow]]
what = "unread_input"
names = ["fab_in_data[192]", "fab_in_data[193]", "fab_in_data[194]", "fab_in_data[195]", "fab_in_data[196]", "fab_in_data[197]", "fab_in_data[198]", "fab_in_data[199]", "fab_in_data[200]", "fab_in_data[201]", "fab_in_data[202]", "fab_in_data[203]", "fab_in_data[204]", "fab_in_data[205]", "fab_in_data[206]", "fab_in_data[207]", "fab_in_data[208]", "fab_in_data[209]", "fab_in_data[210]", "fab_in_data[211]", "fab_in_data[212]", "fab_in_data[213]", "fab_in_data[214]", "fab_in_data[215]", "fab_in_data[216]", "fab_in_data[217]", "fab_in_data[218]", "fab_in_data[219]", "fab_in_data[220]", "fab_in_data[221]", "fab_in_data[222]", "fab_in_data[223]", "fab_in_data[224]", "fab_in_data[225]", "fab_in_data[226]"]
reason = "bits [226:192] of a packet header are reserved: the fabric sends them as 0 and the top ignores them on input (doc/interface.rst, packet format)"

# The neighbour field on input
[[allow]]
what = "unread_input"
names = ["fab_in_data[227]", "fab_in_data[228]", "fab_in_data[229]", "fab_in_data[230]", "fab_in_data[231]"]
reason = "bits [231:227] of a packet header hold the neighbour index, which no packet kind reads on input: a fabric halo request is answered with neighbour 0 and a halo answer is matched by its slot (doc/interface.rst, fabric packets)"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_port.u_in_fifo.read_gray", "u_fabric_port.u_in_fifo.write_gray", "u_fabric_port.u_out_fifo.read_gray", "u_fabric_port.u_out_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-stage synchronizer of the other clock (doc/top.rst, fabric port)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode is 1, and the reset bypass passes both pins on as data to the registers of their domains, the synchronizers' stages, the registered copies and the partitions' part_rst_n among them; with scan_mode at 0 the pins reach the partitions through the synchronizers alone. The tester drives the pins in step with the shift clocks, and the shift constraints time each pin against both clocks with the tester's 4.0 ns budget"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "u_fabric_port.u_in_fifo.read_active"]
reason = "the reset pins, asynchronous by the specification, reach only the asynchronous clears of reset synchronizers with scan_mode at 0, and with scan_mode at 1 the bypass selects pass them on as data timed by the tester. Every synchronizer output falls asynchronously and goes straight into registers of its own clock, never into logic or a clock gate, as the project's reset-as-data check shows on the RTL. The input FIFO's read-side active flag is one of those registers, in core_clk, and reaches fabric_clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_port.u_out_fifo.g_entry[*].entry_data"]
to = ["u_fabric_port.out_data_q"]
reason = "output FIFO words, read on fabric_clk only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_port.u_in_fifo.g_entry[*].entry_data"]
to = ["u_decoder.packet"]
reason = "input FIFO words, read on core_clk only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan data, shifted only with scan_en at 1 in the shift mode; in func mode scan_en is 0 and the partitions' scan inputs are not read"
