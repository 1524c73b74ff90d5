include = "signoff/alb_slice.limits.toml"
design = "designs/alb_slice.json"

[files]
synth = "build/alb_slice/synth/alb_slice.v"
def = "build/alb_slice/final.def"
gds = "build/alb_slice/final.gds"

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
model = ["rtl/models/fakeram_256x128.sv"]
lib = { slow = "build/lib/fakeram_256x128.lib", typical = "build/lib/fakeram_256x128.lib", fast = "build/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }

# the top's counter macros, which the slice's bench (the top's) simulates
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
lib = { slow = "build/lib/fakeram_256x64.lib", typical = "build/lib/fakeram_256x64.lib", fast = "build/lib/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
