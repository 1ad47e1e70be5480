export PLATFORM         = asap7
export DESIGN_NAME      = fsu_top
export DESIGN_NICKNAME  = fsu_top

RTL_DIR ?= rtl
SLICE_DIR ?= build/flow/slice/results/asap7/fsu_slice/base
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES    = $(RTL_DIR)/fsu_pkg.sv $(filter-out $(RTL_DIR)/fsu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE         = flow/fsu_top/flow.sdc

# synthesis; the slice is a hardened block, read as its abstract
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES       = fsu_slice
export SYNTH_CANONICALIZE_TCL = flow/scripts/top_blackbox.tcl
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# memories and the slice abstract
MACRO_NAMES = fakeram_256x64 fakeram_256x128
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) $(SLICE_DIR)/fsu_slice.lef
# the slice's RTL is parsed though its module is a black box, so its
# register file must be known too
export ADDITIONAL_LIBS  = $(MACRO_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_GDS   = $(SLICE_DIR)/6_final.gds
export GDS_ALLOW_EMPTY  = fake.*

# corners; the flow reads the slice's flow views, and the hand-off views of
# each mode the slice's view of that mode (SLICE_VIEW = fsu_slice_MODE)
SLICE_VIEW ?= fsu_slice
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_DIR)/$(SLICE_VIEW)_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_DIR)/$(SLICE_VIEW)_fast.lib
# typical, for the hand-off views only
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_DIR)/$(SLICE_VIEW)_typ.lib

# floorplan
export PLACE_SITE       = asap7sc7p5t
export PRE_FLOORPLAN_TCL = flow/scripts/top_outline.tcl
export FOOTPRINT_TCL    = flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL          = flow/scripts/top_pdn.tcl
export POST_PDN_TCL     = flow/scripts/top_pins_clear.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL    = flow/scripts/top_fastroute.tcl
# the global route's range reaches M8 (see top_fastroute.tcl), the detailed
# router's must not
export PRE_DETAIL_ROUTE_TCL = flow/scripts/top_detail_route.tcl

# placement
export PLACE_DENSITY    = 0.45
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT  = 100

# routing: nets that would cross a slice are buffered along the spine first
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_corridors.tcl
# and again after the global route's repairs, whose buffers stand on the
# straight path
export POST_GLOBAL_ROUTE_TCL = flow/scripts/top_corridors_grt.tcl
export FSU_CORRIDOR_BUFFER = BUFx4_ASAP7_75t_L

# reports: M8 and M9 carry the grid but have no resistance in the platform
export PRE_FINAL_REPORT_TCL = flow/scripts/top_layer_rc.tcl

# clock tree: memories on the register tree, the slices' pins balanced
# against their insertion delay, port budgets and repair after it
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl
export PRE_CTS_TCL      = flow/scripts/cts_pre.tcl
export POST_CTS_TCL     = flow/scripts/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FSU_FLOW_SDC     = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1
export FSU_SLICE_INSERTION = $(SLICE_DIR)/fsu_slice_slow.insertion
export FSU_SLICE_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# the buffer beside each slice's clock pin, which gives the slice the edge that it is closed with
export FSU_SLICE_PIN_BUFFER = BUFx24_ASAP7_75t_L
# tree connections whose routable path is longer than this (um) get a chain
# of FSU_SLICE_CLOCK_BUFFERs along it (top_clock_paths.tcl)
export FSU_CLOCK_CHAIN_UM = 120
export FSU_BALANCE_CLOCK = clk
export FSU_CLOCK_BALANCE_PS = 10
export FSU_GATE_BALANCE_PS = 10
export FSU_GATE_PASSES  = 2
export FSU_GATE_DELAY_PS = 16
export FSU_GATE_DELAY_CELL = BUFx2_ASAP7_75t_L
export FSU_GATE_SKEW_ROUNDS = 3
# the ungated tree's subtrees to within this of its median (top_tree_balance.tcl)
export FSU_TREE_BALANCE_PS = 10
export FSU_TREE_BALANCE_PASSES = 2
export FSU_TREE_BALANCE_RANK = 97
export FSU_TREE_LIFT_UM = 40
# a FSU_GATE_DELAY_CELL in front of a BUFx24 tree buffer (y2: 29.7 ps on
# average over 89 of them at SS)
export FSU_TREE_DELAY_PS = 28
# the resizer's buffer budget in the tree stage's repair (top_cts_post.tcl)
export FSU_MAX_BUFFER_PERCENT = 30
# each gate's subtree at most one level deep (gate_flatten.tcl)
export FSU_GATE_DIRECT_SINKS = 16
# at most 16 registers a leaf, as in the slice (flow/fsu_slice/config.mk)
export FSU_GATE_LEAF_SINKS = 16
export FSU_GATE_LEAF_SPAN_UM = 40
export FSU_GATE_LEAF_CELL = BUFx12_ASAP7_75t_L
export FSU_GATE_FLAT_CELL = ICGx5_ASAP7_75t_L
# in scan mode the register port's tree hangs behind this mux on clk
export FSU_SCAN_CLOCK_MUX = u_clock_mux/u_cell
export FSU_SCAN_CLOCK_TREE = reg_clk
# the top's registers lie along the spine, the east strip and the south
# channel; small leaf clusters keep the leaves' delay even across them
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20
export FSU_PORT_BUFFER  = BUFx2_ASAP7_75t_L
export FSU_ECO_HOLD_MARGIN = 8
# passes of the ECO's hold step, each one buffer in front of every endpoint still short
export FSU_ECO_HOLD_PASSES = 6
# the ECO speeds up every net whose edge at SS passes this on the extraction
# that it reads, ahead of a new routing that adds capacitance (sign-off's limit
# is 320 ps); drivers that are neither buffers nor inverters get this buffer
export FSU_ECO_SLEW_PS  = 260
export FSU_SLEW_BUFFER  = BUFx4_ASAP7_75t_L
# a slow net's loads further than this along their path go behind a buffer half way
export FSU_ECO_WIRE_UM  = 120
export FSU_WIRE_BUFFER  = BUFx12f_ASAP7_75t_L
# port registers further than this from the mean clock arrival, as sign-off
# reads it, move to a nearer leaf in the ECO (sign-off's limit is 5% of the
# period, 47.2 ps). In t9, at 40 ps by the ECO's former measure (the late
# arrival against the top registers' own mean, which read 23 to 24 ps above
# sign-off's), 53 registers moved and one of the moves broke hold by 9.4 ps
export FSU_PORT_SKEW_PS = 45
# the clock tree stage moves port registers further than this from the mean on
# the tree's estimated wires, the ECO those that routing takes past
# FSU_PORT_SKEW_PS; both move a register to a leaf within FSU_PORT_LEAF_UM
export FSU_CTS_PORT_SKEW_PS = 38
export FSU_PORT_LEAF_UM = 30
# the ECO moves a port register to the leaf within this of the mean that
# arrives nearest the register, so that its clock moves no further than it must
export FSU_PORT_TARGET_PS = 30
# hold in scan shift is repaired in a session of its own, with this SDC alone
export FSU_SHIFT_SDC    = constraints/fsu_top.shift.sdc
# and puts no hold buffer where the functional setup slack at SS does not pay
# for it (top_eco_slack.tcl lists the slack of the pins under the first figure;
# each buffer is taken to cost the second, and the pin keeps the third)
export FSU_FUNC_SDC     = constraints/fsu_top.func.sdc
export FSU_SLACK_LIST_PS = 400
export FSU_SHIFT_BUFFER_PS = 25
export FSU_SHIFT_SETUP_KEEP_PS = 20
