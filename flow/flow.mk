# OpenROAD-flow-scripts stages for both levels, run from the repository root:
#   make -f flow/flow.mk slice-synth slice-floorplan slice-place slice-abstract
#   make -f flow/flow.mk top-synth top-floorplan top-place
# Results go to build/flow/<level>; each stage starts from the previous
# stage's saved database.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON_EXE ?= python3
RTL_DIR ?= rtl
WORK_ROOT ?= build/flow

# the platform's list plus DFFHQx4, which has no scan twin, and the larger
# latches, so that repair keeps the lockup latches at DLLx1; the platform
# overwrites DONT_USE_CELLS, so it is given on the command line
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
FLOW_DONT_USE = DFFHQx4_ASAP7_75t_* DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_*
# the clock gates are instantiated in the RTL, and after synthesis repair may
# size them up where a gated tree needs the drive
DONT_USE = $(filter-out ICG*,$(PLATFORM_DONT_USE)) $(FLOW_DONT_USE)
# synthesis maps to LVT alone, and repair brings in SLVT where it must
SYNTH_DONT_USE = $(PLATFORM_DONT_USE) $(FLOW_DONT_USE) *_ASAP7_75t_SL

# each ORFS call runs its steps one at a time (-j1), also under a make -j that
# builds the two levels' stages and the checks side by side
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR)
SLICE = $(ORFS) DESIGN_CONFIG=flow/fsu_slice/config.mk WORK_HOME=$(WORK_ROOT)/slice
TOP = $(ORFS) DESIGN_CONFIG=flow/fsu_top/config.mk WORK_HOME=$(WORK_ROOT)/top SLICE_DIR=$(SLICE_RESULTS)

# the slice's placed and routed stages are in the base variant, its routed
# database after the first ECO round in eco, and after the second round in
# eco2, with everything made from it
SLICE_BASE = $(WORK_ROOT)/slice/results/asap7/fsu_slice/base
SLICE_ECO1_RESULTS = $(WORK_ROOT)/slice/results/asap7/fsu_slice/eco
SLICE_RESULTS = $(WORK_ROOT)/slice/results/asap7/fsu_slice/eco2
TOP_BASE = $(WORK_ROOT)/top/results/asap7/fsu_top/base
TOP_ECO1_RESULTS = $(WORK_ROOT)/top/results/asap7/fsu_top/eco
TOP_RESULTS = $(WORK_ROOT)/top/results/asap7/fsu_top/eco2

# ORFS is called only through its do- targets, which run a step without
# comparing dates, because a fresh checkout gives every configuration and
# hook script a new date; whether a stage is due is decided here by content
SLICE_AFTER_SYNTH = $(SLICE) DONT_USE_CELLS='$(DONT_USE)'
SLICE_ECO1 = $(SLICE_AFTER_SYNTH) FLOW_VARIANT=eco
SLICE_ECO = $(SLICE_AFTER_SYNTH) FLOW_VARIANT=eco2
# the second round's own settings: the buffer that takes the far loads of a
# net over the slew limit, the radius around an over-limit load within which
# the other loads join it (um), and the hold margin (ps). After s1's first
# round the flow's extraction read hold 1.8 ps above sign-off's, and 6 ps
# takes the few endpoints near zero, where the first round's 12 ps took 200
SLICE_ECO2_SETTINGS = FSU_ECO2_SLEW_BUFFER=BUFx4_ASAP7_75t_L FSU_ECO2_SLEW_RADIUS=20 FSU_ECO2_HOLD_MARGIN=6
TOP_AFTER_SYNTH = $(TOP) DONT_USE_CELLS='$(DONT_USE)'
TOP_ECO1 = $(TOP_AFTER_SYNTH) FLOW_VARIANT=eco
TOP_ECO = $(TOP_AFTER_SYNTH) FLOW_VARIANT=eco2
# the top's second round: the hold margin (ps) at either corner, the most
# passes of one buffer an endpoint, and the setup slack (ps) that a hold
# buffer's place must have. After s2's first round the flow's extraction read
# the worst hold at FF as sign-off did (-24.5 ps), so the first round's
# margin of 8 ps stands
# The round first delays the clock leaves of early port registers
# (port_leaf_delay.tcl): their port registers to within the target (ps) of the
# mean, sign-off's bound being 47.2 ps, with at most so many delay cells a leaf,
# while the leaf's registers keep the setup slack (ps) given
TOP_ECO2_SETTINGS = FSU_ECO2_HOLD_MARGIN=8 FSU_ECO2_HOLD_PASSES=10 FSU_ECO2_SETUP_ROOM=50 \
  FSU_ECO2_PORT_TARGET_PS=38 FSU_ECO2_PORT_PASSES=3 FSU_ECO2_PORT_SETUP_KEEP=15
# flat timing of the first round's database lists the hold endpoints within
# 40 ps in func and shift at both corners, for the second round's margins; it
# runs as the second round's first step
TOP_ECO2_FLAT = $(TOP_ECO1_RESULTS)/flat
TOP_ECO2_FLAT_LISTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_ECO2_FLAT)/$(mode)_$(corner)/hold_list.txt))
FLAT_STA = bash scripts/flat_sta.sh

# stage stamps: the sha256 of every file that a stage reads and the settings
# it takes from its config.mk and from here. A stamp is written on every run
# but keeps its date while its content stands, and the stage's marker (.done)
# is a copy of it made when the stage has run. The + writes stamps under
# make -n too, so that -n lists the stages that are due.
STAMPS = $(WORK_ROOT)/stamps
STAGE_STAMP = FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/stage_stamp.py
SLICE_STAMP = --config flow/fsu_slice/config.mk --set RTL_DIR=$(RTL_DIR)
TOP_STAMP = --config flow/fsu_top/config.mk --set RTL_DIR=$(RTL_DIR) --set SLICE_DIR=$(SLICE_RESULTS)
SYNTH_STAMP = --set 'DONT_USE_CELLS=$(SYNTH_DONT_USE)'
LAYOUT_STAMP = --set 'DONT_USE_CELLS=$(DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-eco slice-abstract slice-clean
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-clean
.PHONY: slice-png top-png top-final-png slice-report top-report

# slice
slice-synth: $(STAMPS)/slice-synth.done

$(STAMPS)/%.sha: FORCE
	+@$(STAGE_STAMP) $@ $($*-stamp)

.PHONY: FORCE
FORCE:

slice-netlist-stamp = $(SLICE_STAMP) --stage netlist $(SYNTH_STAMP)
$(STAMPS)/slice-netlist.done: $(STAMPS)/slice-netlist.sha
	$(SLICE) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	cp $< $@

slice-synth-stamp = $(SLICE_STAMP) --stage synth $(SYNTH_STAMP) $(addprefix $(SLICE_BASE)/,1_2_yosys.v 1_2_yosys.sdc)
$(STAMPS)/slice-synth.sha: $(STAMPS)/slice-netlist.done
$(STAMPS)/slice-synth.done: $(STAMPS)/slice-synth.sha $(STAMPS)/slice-netlist.done
	$(SLICE) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-1_synth
	cp $< $@

slice-floorplan: $(STAMPS)/slice-floorplan.done
slice-floorplan-stamp = $(SLICE_STAMP) --stage floorplan $(LAYOUT_STAMP) $(addprefix $(SLICE_BASE)/,1_synth.odb 1_synth.sdc)
$(STAMPS)/slice-floorplan.sha: $(STAMPS)/slice-synth.done
$(STAMPS)/slice-floorplan.done: $(STAMPS)/slice-floorplan.sha $(STAMPS)/slice-synth.done
	$(SLICE_AFTER_SYNTH) do-floorplan
	cp $< $@

# global placement of the slice alone, for CI; the scan chains are stitched
# here from the synthesized netlist
.PHONY: slice-gp
slice-gp: $(STAMPS)/slice-gp.done
slice-gp-stamp = $(SLICE_STAMP) --stage place --skip POST_DETAIL_PLACE_TCL $(LAYOUT_STAMP) \
  $(addprefix $(SLICE_BASE)/,2_floorplan.odb 2_floorplan.sdc 1_2_yosys.v)
$(STAMPS)/slice-gp.sha: $(STAMPS)/slice-floorplan.done
$(STAMPS)/slice-gp.done: $(STAMPS)/slice-gp.sha $(STAMPS)/slice-floorplan.done
	$(SLICE_AFTER_SYNTH) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

slice-place: $(STAMPS)/slice-place.done
slice-place-stamp = $(SLICE_STAMP) --stage place $(LAYOUT_STAMP) $(addprefix $(SLICE_BASE)/,3_3_place_gp.odb 2_floorplan.sdc)
$(STAMPS)/slice-place.sha: $(STAMPS)/slice-gp.done
$(STAMPS)/slice-place.done: $(STAMPS)/slice-place.sha $(STAMPS)/slice-gp.done
	$(SLICE_AFTER_SYNTH) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

slice-cts: $(STAMPS)/slice-cts.done
slice-cts-stamp = $(SLICE_STAMP) --stage cts $(LAYOUT_STAMP) $(addprefix $(SLICE_BASE)/,3_place.odb 3_place.sdc)
$(STAMPS)/slice-cts.sha: $(STAMPS)/slice-place.done
$(STAMPS)/slice-cts.done: $(STAMPS)/slice-cts.sha $(STAMPS)/slice-place.done
	$(SLICE_AFTER_SYNTH) do-cts
	cp $< $@

slice-grt-stamp = $(SLICE_STAMP) --stage grt $(LAYOUT_STAMP) $(addprefix $(SLICE_BASE)/,4_cts.odb 4_cts.sdc)
$(STAMPS)/slice-grt.sha: $(STAMPS)/slice-cts.done
$(STAMPS)/slice-grt.done: $(STAMPS)/slice-grt.sha $(STAMPS)/slice-cts.done
	$(SLICE_AFTER_SYNTH) do-grt
	cp $< $@

slice-route: $(STAMPS)/slice-route.done
slice-route-stamp = $(SLICE_STAMP) --stage route $(LAYOUT_STAMP) $(addprefix $(SLICE_BASE)/,5_1_grt.odb 5_1_grt.sdc)
$(STAMPS)/slice-route.sha: $(STAMPS)/slice-grt.done
$(STAMPS)/slice-route.done: $(STAMPS)/slice-route.sha $(STAMPS)/slice-grt.done
	$(SLICE_AFTER_SYNTH) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

slice-final: $(STAMPS)/slice-final.done
slice-final-stamp = $(SLICE_STAMP) --stage final $(LAYOUT_STAMP) $(addprefix $(SLICE_BASE)/,5_route.odb 5_route.sdc)
$(STAMPS)/slice-final.sha: $(STAMPS)/slice-route.done
$(STAMPS)/slice-final.done: $(STAMPS)/slice-final.sha $(STAMPS)/slice-route.done
	$(SLICE_AFTER_SYNTH) do-finish do-gds
	cp $< $@

# the last violations of the routed slice are mended by a scripted ECO, whose
# database is finished by the flow's own report and GDS steps
slice-eco: $(STAMPS)/slice-eco.done
slice-eco-stamp = $(SLICE_STAMP) --stage eco $(LAYOUT_STAMP) --hook flow/scripts/slice_eco.tcl \
  $(addprefix $(SLICE_BASE)/,6_final.odb 6_final.sdc 6_final.spef)
$(STAMPS)/slice-eco.sha: $(STAMPS)/slice-final.done
$(STAMPS)/slice-eco.done: $(STAMPS)/slice-eco.sha $(STAMPS)/slice-final.done
	$(SLICE_AFTER_SYNTH) FSU_ECO_RESULTS=$(SLICE_ECO1_RESULTS) RUN_SCRIPT=flow/scripts/slice_eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(SLICE_ECO1) do-6_report do-gds
	cp $< $@

# the second ECO round, on the first round's database and the flow's
# extraction of it (slice_eco2.tcl says what it mends)
.PHONY: slice-eco2
slice-eco2: $(STAMPS)/slice-eco2.done
slice-eco2-stamp = $(SLICE_STAMP) --stage eco2 $(LAYOUT_STAMP) $(addprefix --set ,$(SLICE_ECO2_SETTINGS)) \
  --hook flow/scripts/slice_eco2.tcl $(addprefix $(SLICE_ECO1_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef)
$(STAMPS)/slice-eco2.sha: $(STAMPS)/slice-eco.done
$(STAMPS)/slice-eco2.done: $(STAMPS)/slice-eco2.sha $(STAMPS)/slice-eco.done
	$(SLICE_ECO1) $(SLICE_ECO2_SETTINGS) FSU_ECO_RESULTS=$(SLICE_RESULTS) RUN_SCRIPT=flow/scripts/slice_eco2.tcl RUN_LOG_NAME_STEM=6_eco2 run
	$(SLICE_ECO) do-6_report do-gds
	cp $< $@

# the slice's hand-off views from its final database; each timing view in a
# session of its own, because with both corners loaded the fast view gets the
# slow clock-to-output
SLICE_VIEWS = $(SLICE_RESULTS)/fsu_slice.lef $(addprefix $(SLICE_RESULTS)/fsu_slice_,slow.lib typ.lib fast.lib)

slice-abstract: $(STAMPS)/slice-abstract.done
slice-abstract-stamp = $(SLICE_STAMP) --stage abstract $(LAYOUT_STAMP) --hook flow/scripts/slice_views.tcl \
  $(addprefix $(SLICE_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef)
$(STAMPS)/slice-abstract.sha: $(STAMPS)/slice-eco2.done
$(STAMPS)/slice-abstract.done: $(STAMPS)/slice-abstract.sha $(STAMPS)/slice-eco2.done
	$(SLICE_ECO) ABSTRACT_SOURCE=6_final CORNERS=slow RUN_SCRIPT=flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=7_views_slow run
	$(SLICE_ECO) ABSTRACT_SOURCE=6_final CORNERS=typ RUN_SCRIPT=flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=7_views_typ run
	$(SLICE_ECO) ABSTRACT_SOURCE=6_final CORNERS=fast RUN_SCRIPT=flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=7_views_fast run
	cp $< $@

slice-clean:
	rm -rf $(WORK_ROOT)/slice $(STAMPS)/slice-*

# top; its stamps name the slice views that each stage reads (LEF and Liberty
# in synthesis, Liberty in every later stage, the insertion delay in the clock
# tree, GDS and LEF in the final stage), so a new slice reruns the top from
# the first stage whose view changed

# the top's synthesized netlist alone, which needs no slice views, for CI
.PHONY: top-netlist
top-netlist: $(STAMPS)/top-netlist.done
top-netlist-stamp = $(TOP_STAMP) --stage netlist $(SYNTH_STAMP)
$(STAMPS)/top-netlist.done: $(STAMPS)/top-netlist.sha
	$(TOP) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	cp $< $@

top-synth: $(STAMPS)/top-synth.done
top-synth-stamp = $(TOP_STAMP) --stage synth $(SYNTH_STAMP) $(addprefix $(TOP_BASE)/,1_2_yosys.v 1_2_yosys.sdc)
$(STAMPS)/top-synth.sha: $(STAMPS)/top-netlist.done $(STAMPS)/slice-abstract.done
$(STAMPS)/top-synth.done: $(STAMPS)/top-synth.sha $(STAMPS)/top-netlist.done
	$(TOP) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-1_synth
	cp $< $@

top-floorplan: $(STAMPS)/top-floorplan.done
top-floorplan-stamp = $(TOP_STAMP) --stage floorplan $(LAYOUT_STAMP) $(addprefix $(TOP_BASE)/,1_synth.odb 1_synth.sdc)
$(STAMPS)/top-floorplan.sha: $(STAMPS)/top-synth.done
$(STAMPS)/top-floorplan.done: $(STAMPS)/top-floorplan.sha $(STAMPS)/top-synth.done
	$(TOP_AFTER_SYNTH) do-floorplan
	cp $< $@

top-place: $(STAMPS)/top-place.done
top-place-stamp = $(TOP_STAMP) --stage place $(LAYOUT_STAMP) $(addprefix $(TOP_BASE)/,2_floorplan.odb 2_floorplan.sdc 1_2_yosys.v)
$(STAMPS)/top-place.sha: $(STAMPS)/top-floorplan.done
$(STAMPS)/top-place.done: $(STAMPS)/top-place.sha $(STAMPS)/top-floorplan.done
	$(TOP_AFTER_SYNTH) do-place
	cp $< $@

top-cts: $(STAMPS)/top-cts.done
top-cts-stamp = $(TOP_STAMP) --stage cts $(LAYOUT_STAMP) $(addprefix $(TOP_BASE)/,3_place.odb 3_place.sdc)
$(STAMPS)/top-cts.sha: $(STAMPS)/top-place.done
$(STAMPS)/top-cts.done: $(STAMPS)/top-cts.sha $(STAMPS)/top-place.done
	$(TOP_AFTER_SYNTH) do-cts
	cp $< $@

# global route alone, where layout ideas are judged before detailed routing
top-grt: $(STAMPS)/top-grt.done
top-grt-stamp = $(TOP_STAMP) --stage grt $(LAYOUT_STAMP) $(addprefix $(TOP_BASE)/,4_cts.odb 4_cts.sdc)
$(STAMPS)/top-grt.sha: $(STAMPS)/top-cts.done
$(STAMPS)/top-grt.done: $(STAMPS)/top-grt.sha $(STAMPS)/top-cts.done
	$(TOP_AFTER_SYNTH) do-grt
	cp $< $@

top-route: $(STAMPS)/top-route.done
top-route-stamp = $(TOP_STAMP) --stage route $(LAYOUT_STAMP) $(addprefix $(TOP_BASE)/,5_1_grt.odb 5_1_grt.sdc)
$(STAMPS)/top-route.sha: $(STAMPS)/top-grt.done
$(STAMPS)/top-route.done: $(STAMPS)/top-route.sha $(STAMPS)/top-grt.done
	$(TOP_AFTER_SYNTH) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

top-final: $(STAMPS)/top-final.done
top-final-stamp = $(TOP_STAMP) --stage final $(LAYOUT_STAMP) $(addprefix $(TOP_BASE)/,5_route.odb 5_route.sdc)
$(STAMPS)/top-final.sha: $(STAMPS)/top-route.done
$(STAMPS)/top-final.done: $(STAMPS)/top-final.sha $(STAMPS)/top-route.done
	$(TOP_AFTER_SYNTH) do-finish do-gds
	cp $< $@

# the routed top's own ECO, finished by the flow's report and GDS steps
top-eco: $(STAMPS)/top-eco.done
top-eco-stamp = $(TOP_STAMP) --stage eco $(LAYOUT_STAMP) --hook flow/scripts/top_eco.tcl \
  --hook flow/scripts/top_eco_slack.tcl --hook flow/scripts/top_eco_shift.tcl \
  constraints/fsu_top.shift.sdc constraints/fsu_top.func.sdc \
  $(addprefix $(TOP_BASE)/,6_final.odb 6_final.sdc 6_final.spef)
$(STAMPS)/top-eco.sha: $(STAMPS)/top-final.done
# hold in shift first, in a session of its own with the fast corner alone,
# after a session at the slow corner that lists the functional setup slack
$(STAMPS)/top-eco.done: $(STAMPS)/top-eco.sha $(STAMPS)/top-final.done
	$(TOP_AFTER_SYNTH) CORNERS=slow RUN_SCRIPT=flow/scripts/top_eco_slack.tcl RUN_LOG_NAME_STEM=6_eco_slack run
	$(TOP_AFTER_SYNTH) CORNERS=fast RUN_SCRIPT=flow/scripts/top_eco_shift.tcl RUN_LOG_NAME_STEM=6_eco_shift run
	$(TOP_AFTER_SYNTH) FSU_ECO_RESULTS=$(TOP_ECO1_RESULTS) RUN_SCRIPT=flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(TOP_ECO1) do-6_report do-gds
	cp $< $@

# the top's second ECO round, on the first round's database and the flow's
# extraction of it (top_eco2.tcl says what it mends); a session at the slow
# corner alone first lists the clock arrivals as sign-off reads them, for its
# port register step. The round's edits move paths of scan shift, whose hold
# the functional constraints do not time, so a shift session with the fast
# corner alone follows them, as in the first round, and the route session
# then routes every net again
.PHONY: top-eco2
top-eco2: $(STAMPS)/top-eco2.done
top-eco2-stamp = $(TOP_STAMP) --stage eco2 $(LAYOUT_STAMP) $(addprefix --set ,$(TOP_ECO2_SETTINGS)) \
  --hook flow/scripts/top_eco2.tcl --hook flow/scripts/top_eco_slack.tcl --hook flow/scripts/top_eco_shift.tcl \
  --hook flow/scripts/top_eco2_route.tcl constraints/fsu_top.shift.sdc \
  $(addprefix $(TOP_ECO1_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef 6_final.v) \
  $(addprefix $(SLICE_RESULTS)/,6_final.v 6_final.spef) scripts/flat_sta.sh scripts/flat_sta.tcl
$(STAMPS)/top-eco2.sha: $(STAMPS)/top-eco.done
$(STAMPS)/top-eco2.done: $(STAMPS)/top-eco2.sha $(STAMPS)/top-eco.done
	$(FLAT_STA) SLICE_RESULTS=$(SLICE_RESULTS) TOP_RESULTS=$(TOP_ECO1_RESULTS) MODES='func shift' \
	  JOBS=4 LIST_PS=40 OUT=$(TOP_ECO2_FLAT)
	$(TOP_ECO1) CORNERS=slow RUN_SCRIPT=flow/scripts/top_eco_slack.tcl RUN_LOG_NAME_STEM=6_eco2_slack run
	$(TOP_ECO1) $(TOP_ECO2_SETTINGS) FSU_ECO2_FLAT_LISTS='$(TOP_ECO2_FLAT_LISTS)' FSU_ECO_RESULTS=$(TOP_RESULTS) RUN_SCRIPT=flow/scripts/top_eco2.tcl RUN_LOG_NAME_STEM=6_eco2 run
	$(TOP_ECO1) CORNERS=fast FSU_SHIFT_DB=$(TOP_RESULTS)/6_eco2_edit.odb FSU_SHIFT_OUT=$(TOP_RESULTS)/6_eco2_shift FSU_SHIFT_PREFIX=eco2_shift_hold RUN_SCRIPT=flow/scripts/top_eco_shift.tcl RUN_LOG_NAME_STEM=6_eco2_shift run
	$(TOP_ECO1) FSU_ECO_RESULTS=$(TOP_RESULTS) RUN_SCRIPT=flow/scripts/top_eco2_route.tcl RUN_LOG_NAME_STEM=6_eco2_route run
	$(TOP_ECO) do-6_report do-gds
	cp $< $@

# hand-off parasitics of both final databases, and the views of both levels at
# each corner in every mode, one corner and mode a session. The top's view of a
# mode reads the slice's view of that mode; the slice's flow views above come
# from the flow constraints, where the scan pins have no setup check
HANDOFF_CORNERS = slow typ fast
VIEW_MODES = func mbist shift
SLICE_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_RESULTS)/6_final_$(corner).spef)
TOP_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_RESULTS)/6_final_$(corner).spef)
mode_views = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(mode)_$(corner).lib))
SLICE_MODE_VIEWS = $(call mode_views,$(SLICE_RESULTS),fsu_slice)
TOP_VIEWS = $(TOP_RESULTS)/fsu_top.lef $(call mode_views,$(TOP_RESULTS),fsu_top)

$(SLICE_RESULTS)/6_final_%.spef: $(SLICE_RESULTS)/6_final.odb flow/scripts/extract_corner.tcl
	$(SLICE_ECO) CORNERS=$* RUN_SCRIPT=flow/scripts/extract_corner.tcl RUN_LOG_NAME_STEM=7_spef_$* run

$(TOP_RESULTS)/6_final_%.spef: $(TOP_RESULTS)/6_final.odb flow/scripts/extract_corner.tcl
	$(TOP_ECO) CORNERS=$* RUN_SCRIPT=flow/scripts/extract_corner.tcl RUN_LOG_NAME_STEM=7_spef_$* run

$(SLICE_MODE_VIEWS) &: $(SLICE_RESULTS)/6_final.odb $(SLICE_SPEFS) flow/scripts/mode_views.tcl $(wildcard constraints/fsu_slice.*.sdc)
	for mode in $(VIEW_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(SLICE_ECO) CORNERS=$$corner FSU_VIEW_MODE=$$mode \
	      RUN_SCRIPT=flow/scripts/mode_views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner run || exit 1; \
	  done; \
	done

$(TOP_VIEWS) &: $(TOP_RESULTS)/6_final.odb $(TOP_SPEFS) $(SLICE_MODE_VIEWS) flow/scripts/mode_views.tcl $(wildcard constraints/fsu_top.*.sdc)
	for mode in $(VIEW_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(TOP_ECO) SLICE_VIEW=fsu_slice_$$mode CORNERS=$$corner FSU_VIEW_MODE=$$mode FSU_VIEW_ABSTRACT=1 \
	      RUN_SCRIPT=flow/scripts/mode_views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner run || exit 1; \
	  done; \
	done

top-clean:
	rm -rf $(WORK_ROOT)/top $(STAMPS)/top-*

# layout pictures of the placed levels
slice-png:
	STAGE_ODB=$(SLICE_BASE)/3_place.odb STAGE_BOXES=$(SLICE_BASE)/3_place.boxes \
	  openroad -no_init -exit flow/scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/flow_layout_png.py $(SLICE_BASE)/3_place.boxes runs/fsu_slice_place.png

top-png:
	STAGE_ODB=$(TOP_BASE)/3_place.odb STAGE_BOXES=$(TOP_BASE)/3_place.boxes \
	  openroad -no_init -exit flow/scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/flow_layout_png.py $(TOP_BASE)/3_place.boxes runs/fsu_top_place.png

# the README's picture: the top's final database after its ECO rounds
top-final-png:
	STAGE_ODB=$(TOP_RESULTS)/6_final.odb STAGE_BOXES=$(TOP_RESULTS)/6_final.boxes \
	  openroad -no_init -exit flow/scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/flow_layout_png.py $(TOP_RESULTS)/6_final.boxes runs/fsu_top_final.png

# timing, threshold mix and utilization of the placed levels, and congestion
# from a global route that is not saved
slice-report:
	$(SLICE_AFTER_SYNTH) STAGE_DB=3_place.odb RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report run
	$(SLICE_AFTER_SYNTH) RUN_SCRIPT=flow/scripts/report_congestion.tcl RUN_LOG_NAME_STEM=3_congestion run

top-report:
	$(TOP_AFTER_SYNTH) STAGE_DB=3_place.odb RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report run
	$(TOP_AFTER_SYNTH) RUN_SCRIPT=flow/scripts/report_congestion.tcl RUN_LOG_NAME_STEM=3_congestion run
