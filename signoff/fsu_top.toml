# the supply bumps come from scripts/bump_sources.py, run on the top grid
include = ["signoff/fsu_top.limits.toml", "signoff/fsu_top.bumps.toml"]
design = "designs/fsu_top.json"

[vars]
slice = "build/flow/slice/results/asap7/fsu_slice/eco2"
synthesis = "build/flow/top/results/asap7/fsu_top/base"
results = "build/flow/top/results/asap7/fsu_top/eco2"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

[[macro]]
name = "fsu_slice"
lef = "$slice/fsu_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/fsu_slice_slow.lib", typical = "$slice/fsu_slice_typ.lib", fast = "$slice/fsu_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fsu_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fsu_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsu_top.shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the scan pins keep the specification's 4 ns in the functional modes too, where they carry nothing
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their lockup latches are added by the flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_tail_*"]
reason = "DLLx1 lockup latches at the tail of every scan chain and where a chain passes between the clk and reg_clk trees"

# the register port, MBIST reader, Test-Logic-Reset and swap decode cases that the locked bench cannot
# take; the power-up case needs random start states and runs in scripts/repair_bench.sh alone
[[extra_bench]]
top = "fsu_repair_tb"
files = ["tb/fsu_repair_tb.sv"]
plusargs = ["+test=reg_reset_reserve", "+test=slow_reader +reader=tap +period_ns=0 +resume=100", "+test=slow_reader +reader=reg +period_ns=4000", "+test=tlr_withdraw", "+test=swap_term"]

[[coverage.exclude]]
module = "fsu_arbiter"
text = ["if (~command[1] & (term == 2'd3)) begin", "fill_kind = KIND_NONE;"]
reason = "the fill distribution drops reserved commands and the plane and line beats of the reserved term without sending them, and it sends a swap of any term, which the slice decodes as a swap, so the slice's decode of a reserved command or term is never taken"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin clears only the two stages of its own reset synchronizer, which release it in their own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["mbist", "shift"]
reason = "the test modes keep the reset synchronizers of func, since no reset is bypassed for scan"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "1149.1 resets the tap asynchronously. TRST is released with TMS high, which holds Test-Logic-Reset, so the controller stays in Test-Logic-Reset on the TCK edges that follow"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_req", "u_regs.core_ack"]
reason = "core register request and acknowledge, a four-phase handshake through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_addr_q", "u_regs.core_write_q", "u_regs.core_wdata_q", "u_regs.core_rdata"]
reason = "address, direction and write data are held from before the request until the acknowledge, and read data from before the acknowledge until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.mbist_req", "u_tap.mbist_req", "u_mbist_ctrl.reg_ack", "u_mbist_ctrl.tap_ack"]
reason = "MBIST start, a level request from each reader with a four-phase acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.reg_snap_req", "u_mbist_ctrl.tap_snap_req", "u_regs.snap_ack", "u_tap.snap_ack"]
reason = "MBIST result snapshot, a four-phase transfer to each reader"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.reg_snap_data", "u_mbist_ctrl.tap_snap_data"]
reason = "the snapshot is loaded before its request rises and held until the reader's acknowledge has been seen"

[[crossing]]
scheme = "static"
from = ["u_tap.scan_mode*"]
reason = "scan mode is set through the tap before a test and held by case analysis in every mode"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "mbist"]
reason = "with scan_en at 0 the slices' scan flops take D, so the slice scan inputs carry nothing in these modes"

# power at the slow corner; the memories' views are read without the kit's placeholder power
# tables (scripts/macro_views.py), and each memory adds the specification's full-rate estimate
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

