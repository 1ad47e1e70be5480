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
DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4_ASAP7_75t_* DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_*
# synthesis maps to LVT alone, and repair brings in SLVT where it must
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR)
SLICE = $(ORFS) DESIGN_CONFIG=flow/fsu_slice/config.mk WORK_HOME=$(WORK_ROOT)/slice
TOP = $(ORFS) DESIGN_CONFIG=flow/fsu_top/config.mk WORK_HOME=$(WORK_ROOT)/top SLICE_DIR=$(SLICE_RESULTS)

# the slice's placed and routed stages are in the base variant, and its
# routed database after the ECO with everything made from it in eco
SLICE_BASE = $(WORK_ROOT)/slice/results/asap7/fsu_slice/base
SLICE_RESULTS = $(WORK_ROOT)/slice/results/asap7/fsu_slice/eco
TOP_BASE = $(WORK_ROOT)/top/results/asap7/fsu_top/base
TOP_RESULTS = $(WORK_ROOT)/top/results/asap7/fsu_top/eco

# later stages never resynthesize (that would map without the synthesis
# don't-use list): the synth targets bring the netlists up to date
SYNTH_OUTPUTS = 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc
SLICE_AFTER_SYNTH = $(SLICE) DONT_USE_CELLS='$(DONT_USE)' $(addprefix -o $(SLICE_BASE)/,$(SYNTH_OUTPUTS))
SLICE_ECO = $(SLICE_AFTER_SYNTH) FLOW_VARIANT=eco
TOP_AFTER_SYNTH = $(TOP) DONT_USE_CELLS='$(DONT_USE)' $(addprefix -o $(TOP_BASE)/,$(SYNTH_OUTPUTS))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-eco slice-abstract slice-clean
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-clean
.PHONY: slice-png top-png slice-report top-report

slice-synth:
	$(SLICE) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

slice-floorplan: slice-synth
	$(SLICE_AFTER_SYNTH) floorplan

slice-place: slice-floorplan
	$(SLICE_AFTER_SYNTH) place

slice-cts: slice-place
	$(SLICE_AFTER_SYNTH) cts

slice-route: slice-cts
	$(SLICE_AFTER_SYNTH) grt route

slice-final: slice-route
	$(SLICE_AFTER_SYNTH) finish

# the last violations of the routed slice are mended by a scripted ECO, whose
# database is finished by the flow's own report and GDS steps
SLICE_ECO_ODB = $(SLICE_RESULTS)/6_1_fill.odb

slice-eco: slice-final $(SLICE_RESULTS)/6_final.odb

$(SLICE_ECO_ODB): $(SLICE_BASE)/6_final.odb flow/scripts/slice_eco.tcl flow/scripts/eco_route.tcl
	$(SLICE_AFTER_SYNTH) FSU_ECO_RESULTS=$(SLICE_RESULTS) RUN_SCRIPT=flow/scripts/slice_eco.tcl RUN_LOG_NAME_STEM=6_eco run

$(SLICE_RESULTS)/6_final.odb: $(SLICE_ECO_ODB)
	$(SLICE_ECO) do-6_report do-gds

# made by the flow's own rules in slice-final
$(SLICE_BASE)/6_final.odb: ;

# the slice's hand-off views from its final database; each timing view in a
# session of its own, because with both corners loaded the fast view gets the
# slow clock-to-output
SLICE_VIEWS = $(SLICE_RESULTS)/fsu_slice.lef $(addprefix $(SLICE_RESULTS)/fsu_slice_,slow.lib typ.lib fast.lib)

slice-abstract: slice-eco $(SLICE_VIEWS)

$(SLICE_VIEWS) &: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_ECO) ABSTRACT_SOURCE=6_final CORNERS=slow RUN_SCRIPT=flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=7_views_slow run
	$(SLICE_ECO) ABSTRACT_SOURCE=6_final CORNERS=typ RUN_SCRIPT=flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=7_views_typ run
	$(SLICE_ECO) ABSTRACT_SOURCE=6_final CORNERS=fast RUN_SCRIPT=flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=7_views_fast run

slice-clean:
	rm -rf $(WORK_ROOT)/slice

# the top reads the slice as its abstract
top-synth: $(SLICE_VIEWS)
	$(TOP) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

top-floorplan: top-synth
	$(TOP_AFTER_SYNTH) floorplan

top-place: top-floorplan
	$(TOP_AFTER_SYNTH) place

top-cts: top-place
	$(TOP_AFTER_SYNTH) cts

# global route alone, where layout ideas are judged before detailed routing
top-grt: top-cts
	$(TOP_AFTER_SYNTH) grt

top-route: top-cts
	$(TOP_AFTER_SYNTH) grt route

top-final: top-route
	$(TOP_AFTER_SYNTH) do-finish do-gds

# the routed top's own ECO, finished by the flow's report and GDS steps
top-eco: top-final $(TOP_RESULTS)/6_final.odb

$(TOP_RESULTS)/6_1_fill.odb: $(TOP_BASE)/6_final.odb flow/scripts/top_eco.tcl flow/scripts/eco_route.tcl
	$(TOP_AFTER_SYNTH) FSU_ECO_RESULTS=$(TOP_RESULTS) RUN_SCRIPT=flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_eco run

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_AFTER_SYNTH) FLOW_VARIANT=eco do-6_report do-gds

$(TOP_BASE)/6_final.odb: ;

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
	$(TOP_AFTER_SYNTH) FLOW_VARIANT=eco CORNERS=$* RUN_SCRIPT=flow/scripts/extract_corner.tcl RUN_LOG_NAME_STEM=7_spef_$* run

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
	    $(TOP_AFTER_SYNTH) FLOW_VARIANT=eco SLICE_VIEW=fsu_slice_$$mode CORNERS=$$corner FSU_VIEW_MODE=$$mode FSU_VIEW_ABSTRACT=1 \
	      RUN_SCRIPT=flow/scripts/mode_views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner run || exit 1; \
	  done; \
	done

top-clean:
	rm -rf $(WORK_ROOT)/top

# layout pictures of the placed levels
slice-png:
	STAGE_ODB=$(SLICE_BASE)/3_place.odb STAGE_BOXES=$(SLICE_BASE)/3_place.boxes \
	  openroad -no_init -exit flow/scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/flow_layout_png.py $(SLICE_BASE)/3_place.boxes runs/fsu_slice_place.png

top-png:
	STAGE_ODB=$(TOP_BASE)/3_place.odb STAGE_BOXES=$(TOP_BASE)/3_place.boxes \
	  openroad -no_init -exit flow/scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/flow_layout_png.py $(TOP_BASE)/3_place.boxes runs/fsu_top_place.png

# timing, threshold mix and utilization of the placed levels, and congestion
# from a global route that is not saved
slice-report:
	$(SLICE_AFTER_SYNTH) STAGE_DB=3_place.odb RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report run
	$(SLICE_AFTER_SYNTH) RUN_SCRIPT=flow/scripts/report_congestion.tcl RUN_LOG_NAME_STEM=3_congestion run

top-report:
	$(TOP_AFTER_SYNTH) STAGE_DB=3_place.odb RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report run
	$(TOP_AFTER_SYNTH) RUN_SCRIPT=flow/scripts/report_congestion.tcl RUN_LOG_NAME_STEM=3_congestion run

# global placement of the slice alone, for CI
.PHONY: slice-gp
slice-gp: slice-floorplan
	$(SLICE_AFTER_SYNTH) 3_3_place_gp

# the top's synthesized netlist alone, which needs no slice views, for CI
.PHONY: top-netlist
top-netlist:
	$(TOP) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
