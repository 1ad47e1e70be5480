# Umangite-FSU: model, cases, bench, flow and sign-off
include flow/flow.mk

SIGNOFF_OUT = build/signoff-runs
PYTHON ?= python3

.PHONY: bumps macro-views ci cases model-test reset-check bench early floorplan-check signoff handoff flat-sta scan-shift

# the checks that run on every landing
ci:
	bash scripts/ci.sh

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

reset-check:
	bash scripts/reset_x_check.sh

# the top's supply feed points for sign-off, from its grid (the file is committed)
bumps: top-floorplan
	openroad -exit -no_init -python scripts/bump_sources.py $(TOP_BASE)/2_floorplan.odb signoff/fsu_top.bumps.toml

# the memories' Liberty views for sign-off, without the kit's placeholder power
macro-views:
	$(PYTHON) scripts/macro_views.py build/macro_views

bench: macro-views
	signoff run signoff/fsu_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/top-bench

early: slice-place top-synth
	signoff run signoff/fsu_slice.toml --early $(SLICE_BASE)/3_place.odb
	signoff run signoff/fsu_top.toml --early $(WORK_ROOT)/top/results/asap7/fsu_top/base/1_2_yosys.v

floorplan-check: slice-place
	openroad -exit -no_init -python scripts/check_floorplan.py $(SLICE_BASE)/3_place.odb

# every level to GDS, then the whole sign-off and the project's own checks
# (hours; outside CI; make -k runs every check past the first that fails). Full runs write to build/signoff/NAME, where the top's
# levels check finds the slice's report
HANDOFF = build/handoff
SLICE_FINAL = $(SLICE_RESULTS)/6_final.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb

signoff: macro-views slice-abstract top-eco
	signoff run signoff/fsu_slice.toml
	signoff run signoff/fsu_top.toml
	signoff run signoff/fsu_slice_mbist.toml --only power,ir --out $(SIGNOFF_OUT)/fsu_slice_mbist
	signoff run signoff/fsu_top_mbist.toml --only power,ir --out $(SIGNOFF_OUT)/fsu_top_mbist
	$(PYTHON) scripts/check_targets.py mbist build/signoff/fsu_top/bench
	$(PYTHON) scripts/check_targets.py ir build/signoff/fsu_slice/report.json build/signoff/fsu_top/report.json
	$(PYTHON) scripts/check_targets.py ir --factor 1 $(SIGNOFF_OUT)/fsu_slice_mbist/report.json $(SIGNOFF_OUT)/fsu_top_mbist/report.json
	openroad -exit -no_init -python scripts/check_floorplan.py $(SLICE_FINAL)
	openroad -exit -no_init -python scripts/check_floorplan.py $(TOP_FINAL)
	bash scripts/flat_sta.sh SLICE_RESULTS=$(SLICE_RESULTS) TOP_RESULTS=$(TOP_RESULTS)
	sh scripts/scan_shift.sh $(HANDOFF)/fsu_slice/scan_chains.txt $(SLICE_FINAL)
	sh scripts/scan_shift.sh $(HANDOFF)/fsu_top/scan_chains.txt $(SLICE_FINAL) $(TOP_FINAL)

# shift through every chain of the final netlists; the chain lengths go to the hand-off
scan-shift: slice-abstract top-eco
	sh scripts/scan_shift.sh $(HANDOFF)/fsu_slice/scan_chains.txt $(SLICE_FINAL)
	sh scripts/scan_shift.sh $(HANDOFF)/fsu_top/scan_chains.txt $(SLICE_FINAL) $(TOP_FINAL)

# MBIST on the final netlists: started and read back through the TAP, again with one memory's
# model faulty, and through the register port
GL_MBIST_FAULT = u_slice2.u_line_t1

.PHONY: gl-mbist
gl-mbist: slice-abstract top-eco
	sh scripts/gl_mbist.sh $(SLICE_FINAL) $(TOP_FINAL)
	sh scripts/gl_mbist.sh $(SLICE_FINAL) $(TOP_FINAL) fault $(GL_MBIST_FAULT)
	sh scripts/gl_mbist.sh $(SLICE_FINAL) $(TOP_FINAL) port reg

# timing of the top with its four slices flattened in, every mode and corner
flat-sta: top-eco
	bash scripts/flat_sta.sh SLICE_RESULTS=$(SLICE_RESULTS) TOP_RESULTS=$(TOP_RESULTS)

# hand-off views for chip integration

handoff: slice-abstract top-eco
	mkdir -p $(HANDOFF)/fsu_slice $(HANDOFF)/fsu_top
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef \
	  $(SLICE_RESULTS)/6_final.sdc $(SLICE_VIEWS) $(HANDOFF)/fsu_slice/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	  $(TOP_RESULTS)/6_final.sdc $(HANDOFF)/fsu_top/
	cp constraints/*.sdc $(HANDOFF)/
