include = ["signoff/maracas_alb.limits.toml", "signoff/maracas_alb.power.toml"]
design = "designs/maracas_alb.json"

# The slice's views: those of the routed slice, or with
# -D slice_views=build/alb_slice/layout/abstract those of the placed slice,
# which the early checks of a placed top read. A scratch build is judged
# with -D build=FOLDER and a slice_views inside it.
[vars]
build = "build"
slice_views = "build/alb_slice/views"

[files]
synth = "$build/maracas_alb/synth/maracas_alb.v"
def = "$build/maracas_alb/final.def"
gds = "$build/maracas_alb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/maracas_alb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maracas_alb/shift.sdc"]

# chain outputs in functional mode, budgeted as the decisions
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the hardened slice, from its own flow
[[macro]]
name = "alb_slice"
lef = "$slice_views/alb_slice.lef"
gds = "$build/alb_slice/final.gds"
lib = { slow = "$slice_views/alb_slice_slow.lib", typical = "$slice_views/alb_slice_typical.lib", fast = "$slice_views/alb_slice_fast.lib" }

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

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
lib = { slow = "build/lib/fakeram_256x64.lib", typical = "build/lib/fakeram_256x64.lib", fast = "build/lib/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset pin, synchronized by two flops before use"
