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

# AHB to core handshake: a request toggle from hclk and an acknowledge toggle
# back from clk, each through two flops; the request's fields and the response
# are held from the toggle until its acknowledge returns
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_registers.acknowledge_toggle", "u_reset.core_busy"]
reason = "request and acknowledge toggles of the register handshake, and the core's busy flag, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n"]
reason = "the core reset, read on hclk only through the slave's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb.u_reset_sync.q"]
reason = "the AHB side's synchronized reset, read on clk only through the register file's two-flop synchronizer, which tells the core's reset branch that no transfer can be reading the response"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_wdata", "u_ahb.request_address"]
to = ["u_registers.write_q", "u_registers.wdata_q", "u_registers.address_q"]
reason = "request fields held on hclk from the request toggle until the acknowledge returns, captured on clk when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_error", "u_registers.response_rdata"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.state", "u_ahb.u_read_gate.u_cell.ENA", "u_ahb.ahb_hrdata"]
reason = "response held on clk from the acknowledge toggle, read on hclk once the synchronized acknowledge has changed"

[[crossing]]
scheme = "other"
from = ["u_ahb.ahb_hrdata"]
to = ["scan_out"]
reason = "the last flop of the hclk scan chain, a bit of the read data register that the stitching by location picks, drives scan_out[19], which carries no data in functional mode"

# AHB transfer type: NONSEQ and SEQ are served alike, so only htrans[1] is read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave accepts every active transfer (htrans[1] set) alike, NONSEQ or SEQ"

# The power virus is the sustained window of the bench's virus run alone, as
# at the slice; the bump feed points of the same table are in the included
# power file.
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"
