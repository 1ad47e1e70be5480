export PLATFORM         = asap7
export DESIGN_NAME      = fsu_slice
export DESIGN_NICKNAME  = fsu_slice

RTL_DIR ?= rtl
export SYNTH_HDL_FRONTEND = slang
# the slice's own modules only, so that a change to the top's leaves the slice's stages standing
export VERILOG_FILES    = $(addprefix $(RTL_DIR)/,fsu_pkg.sv fsu_slice.sv fsu_arbiter.sv fsu_clock_gate.sv fsu_combine.sv \
  fsu_gather.sv fsu_lerp_line.sv fsu_lerp_plane.sv fsu_mbist_engine.sv fsu_regfile_128x64.sv fsu_sram_256x64.sv fsu_window.sv)
export SDC_FILE         = flow/fsu_slice/flow.sdc

# synthesis
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
# register arrays one flop a word, so that the netlist keeps the RTL's register names
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_registers.tcl

# memories
MACRO_NAMES = fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY  = fake.*

# corners
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical, for the slice's third timing view only
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FLOORPLAN_UTILIZATION = 53
# the outline that 53% gave at the first synthesis (specification, Sizing), held as the die_area goal
export SLICE_DIE_SIZE   = 166.536 161.730
export PLACE_SITE       = asap7sc7p5t
export PRE_FLOORPLAN_TCL = flow/scripts/slice_outline.tcl
export FOOTPRINT_TCL    = flow/scripts/slice_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/slice_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL          = flow/scripts/slice_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY    = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT  = 100

# clock tree: memories on the register tree, port budgets and repair after it
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl
export PRE_CTS_TCL      = flow/scripts/cts_pre.tcl
export POST_CTS_TCL     = flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FSU_FLOW_SDC     = $(SDC_FILE)
# memories clocked ahead of their input registers at the fast corner, each
# behind a buffer of its own (cts_post.tcl)
export FSU_MEMORY_CLOCK_ADVANCE_PS = 60
export FSU_MEMORY_CLOCK_REACH_UM = 120
export FSU_MEMORY_CLOCK_WIRE_PS_UM = 0.25
export FSU_MEMORY_CLOCK_BUFFER_PS = 28
export FSU_GATE_BALANCE_PS = 10
export FSU_GATE_PASSES  = 2
export FSU_GATE_DELAY_PS = 16
export FSU_GATE_DELAY_CELL = BUFx2_ASAP7_75t_L
export FSU_GATE_SKEW_ROUNDS = 3
# each gate's subtree at most one level deep (gate_flatten.tcl)
export FSU_GATE_DIRECT_SINKS = 16
# a leaf's registers at most 16: in f7, at 32, gate_leaf_335 drove 24 of them
# in a 14 x 14 um box over 61.8 um of wire (M2 15.8, M3 28.7, M4 17.3), which
# took its edge from 24.1 ps at the buffer to 59.4 ps at the far register at
# SS, and sign-off read 60.18 ps at TT (limit 60); an upsized leaf (f7e2) read
# 64.19 ps, so the wire, not the driver, sets the edge
export FSU_GATE_LEAF_SINKS = 16
export FSU_GATE_LEAF_SPAN_UM = 40
export FSU_GATE_LEAF_CELL = BUFx12_ASAP7_75t_L
export FSU_GATE_FLAT_CELL = ICGx5_ASAP7_75t_L

# routing
export SKIP_REPORT_METRICS = 1

# ECO on the routed slice
export FSU_PORT_BUFFER  = BUFx2_ASAP7_75t_L
export FSU_MEMORY_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export FSU_ECO_SETUP_MARGIN = 10
export FSU_ECO_SKEW_ROOM = 25
export FSU_ECO_HOLD_MARGIN = 12
