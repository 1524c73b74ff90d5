include = "signoff/alb_slice.limits.toml"
design = "designs/alb_slice_port_disable.json"

# The ECO's own layout, and the patched RTL's netlist, which equivalence compares
# the layout with
[files]
synth = "build/eco/port_disable/alb_slice/synth/alb_slice.v"
def = "build/eco/port_disable/alb_slice/final.def"
gds = "build/eco/port_disable/alb_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alb_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alb_slice/shift.sdc"]

# slice budgets: the top's port budgets plus about 60 ps for its port buffer and wire
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cong_in*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cong_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# chain outputs in functional mode, budgeted as the decisions
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# synchronous core reset from the top's reset register
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The SRAMs' views are run-time copies of the kit's with the internal power
# scaled to the specification's (make sram-libs); their timing is the kit's.
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/port_disable/src/rtl/models/fakeram_256x128.sv"]
lib = { slow = "build/lib/fakeram_256x128.lib", typical = "build/lib/fakeram_256x128.lib", fast = "build/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/port_disable/src/rtl/models/fakeregfile_128x64.sv"]
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }

# the top's counter macros, which the slice's bench (the top's) simulates
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/port_disable/src/rtl/models/fakeram_256x64.sv"]
lib = { slow = "build/lib/fakeram_256x64.lib", typical = "build/lib/fakeram_256x64.lib", fast = "build/lib/fakeram_256x64.lib" }

# Header bits that the interface ignores: the destination's bits [11:9], since
# the path group is bits [8:0], and the reserved bits [95:74] of each pipe
[[allow]]
what = "unread_input"
names = ["hdr_data[9]", "hdr_data[10]", "hdr_data[11]", "hdr_data[74]", "hdr_data[75]",
  "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]", "hdr_data[80]",
  "hdr_data[81]", "hdr_data[82]", "hdr_data[83]", "hdr_data[84]", "hdr_data[85]",
  "hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]", "hdr_data[90]",
  "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]",
  "hdr_data[105]", "hdr_data[106]", "hdr_data[107]", "hdr_data[170]", "hdr_data[171]",
  "hdr_data[172]", "hdr_data[173]", "hdr_data[174]", "hdr_data[175]", "hdr_data[176]",
  "hdr_data[177]", "hdr_data[178]", "hdr_data[179]", "hdr_data[180]", "hdr_data[181]",
  "hdr_data[182]", "hdr_data[183]", "hdr_data[184]", "hdr_data[185]", "hdr_data[186]",
  "hdr_data[187]", "hdr_data[188]", "hdr_data[189]", "hdr_data[190]", "hdr_data[191]"]
reason = "the header format leaves destination bits [11:9] and bits [95:74] unused"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# The power virus is the sustained window of the bench's virus run alone: over
# the whole run, whose 65,536-cycle initialization wait is mostly idle, the
# slice drew 27.5 mW, and 62.3 mW in the window.
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

# Release 1.2's routed slice is the start. Its pins, their order, the outline
# and every placed cell stay, but for the cells that the ECO removes, which
# are copied from removed_cells.txt in the ECO's layout folder after a run.
[frozen]
start = "build/alb_slice/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = []
reason = "the port-disable ECO removes the release's cells that fed only the replaced cones, and the fill and decap cells that made room for the new ones"

[[goal]]
figure = "cells_moved"
max = 0
