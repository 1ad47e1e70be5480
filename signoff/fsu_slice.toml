include = "signoff/fsu_slice.limits.toml"
design = "designs/fsu_slice.json"

# synthesis in the base variant, the final database after the ECO in eco
[vars]
synthesis = "build/flow/slice/results/asap7/fsu_slice/base"
results = "build/flow/slice/results/asap7/fsu_slice/eco2"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsu_slice.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fsu_slice.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsu_slice.shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = { slow = "build/macro_views/fakeram_256x64.lib", typical = "build/macro_views/fakeram_256x64.lib", fast = "build/macro_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lib = { slow = "build/macro_views/fakeram_256x128.lib", typical = "build/macro_views/fakeram_256x128.lib", fast = "build/macro_views/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { slow = "build/macro_views/fakeregfile_128x64.lib", typical = "build/macro_views/fakeregfile_128x64.lib", fast = "build/macro_views/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their lockup latches are added by the flow after global placement"

[[allow]]
what = "unread_input"
names = ["fill_addr[0]"]
reason = "the top's fill distribution joins the even and odd texel beats into one word, so the texel bit of the address selects nothing inside the slice"

[[allow]]
what = "latch"
names = ["scan_tail_*"]
reason = "DLLx1 lockup latches at the tail of every scan chain"

[[coverage.exclude]]
module = "fsu_arbiter"
text = ["if (~command[1] & (term == 2'd3)) begin", "fill_kind = KIND_NONE;"]
reason = "the fill distribution drops reserved commands and the plane and line beats of the reserved term without sending them, and it sends a swap of any term, which the slice decodes as a swap, so the slice's decode of a reserved command or term is never taken"

# power at the slow corner; the memories' views are read without the kit's placeholder power
# tables (scripts/macro_views.py), and each memory adds the specification's full-rate estimate
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.5

