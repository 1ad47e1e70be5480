# Umangite-FSU: model, cases, bench, flow and sign-off
include flow/flow.mk

SIGNOFF_OUT = build/signoff-runs
PYTHON ?= python3

.PHONY: bumps macro-views ci cases model-test reset-check bench early floorplan-check ci-top-floorplan signoff handoff handoff-views flat-sta scan-shift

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

# the top's floorplan for CI, from the globally placed slice and the top's netlist
# (slice-gp and top-netlist), in a folder of its own so that the flow's stamps
# stand. The slice's outline and pins are fixed at its floorplan, so its abstract
# from placement has the final ones; the top's stages read a timing model too,
# so the slow one is written, and only the slow corner is loaded.
CI_FLOORPLAN = build/ci/top-floorplan
CI_SLICE_BASE = $(CI_FLOORPLAN)/slice/results/asap7/fsu_slice/base
CI_TOP_BASE = $(CI_FLOORPLAN)/top/results/asap7/fsu_top/base
CI_TOP = WORK_HOME=$(CI_FLOORPLAN)/top SLICE_DIR=$(CI_SLICE_BASE) CORNERS=slow

ci-top-floorplan:
	rm -rf $(CI_FLOORPLAN)
	mkdir -p $(CI_SLICE_BASE) $(CI_TOP_BASE)
	cp $(SLICE_BASE)/3_3_place_gp.odb $(CI_SLICE_BASE)/
	cp $(TOP_BASE)/1_2_yosys.v $(TOP_BASE)/1_2_yosys.sdc $(CI_TOP_BASE)/
	$(SLICE_AFTER_SYNTH) WORK_HOME=$(CI_FLOORPLAN)/slice ABSTRACT_SOURCE=3_3_place_gp CORNERS=slow \
	  RUN_SCRIPT=flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=7_views_slow run
	$(TOP) $(CI_TOP) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-1_synth
	$(TOP_AFTER_SYNTH) $(CI_TOP) do-floorplan

# every level to GDS, then the whole sign-off and the project's own checks
# (hours; outside CI; make -k runs every check past the first that fails). Full runs write to build/signoff/NAME, where the top's
# levels check finds the slice's report
HANDOFF = build/handoff
SLICE_FINAL = $(SLICE_RESULTS)/6_final.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb

# The checks are targets of their own, which make runs SIGNOFF_JOBS at a time: the slice's
# start when the slice's views are built, while the top is still being laid out, and the top's
# when its ECO is done. Each writes to a folder of its own; the top's sign-off waits for the
# slice's, whose report its levels check reads. Each ORFS call runs its steps one at a time.
# SIGNOFF_SLICE_FLAGS and SIGNOFF_TOP_FLAGS go to each level's sign-off run (make release sets them)
SIGNOFF_JOBS ?= 4
SIGNOFF_CORES ?= 6
SIGNOFF_SLICE_FLAGS ?=
SIGNOFF_TOP_FLAGS ?=
SIGNOFF_CHECKS = signoff-slice signoff-slice-mbist signoff-top signoff-top-mbist \
  floorplan-final-slice floorplan-final-top gates-final-slice gates-final-top flat-sta scan-shift-slice \
  scan-shift-top gl-mbist
.PHONY: $(SIGNOFF_CHECKS)

signoff:
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(SIGNOFF_CHECKS)
	$(PYTHON) scripts/check_targets.py mbist build/signoff/fsu_top/bench
	$(PYTHON) scripts/check_targets.py ir build/signoff/fsu_slice/report.json build/signoff/fsu_top/report.json
	$(PYTHON) scripts/check_targets.py ir --factor 1 $(SIGNOFF_OUT)/fsu_slice_mbist/report.json $(SIGNOFF_OUT)/fsu_top_mbist/report.json
	$(PYTHON) scripts/check_targets.py power build/signoff/fsu_slice/report.json build/signoff/fsu_top/report.json

signoff-slice: macro-views slice-abstract
	signoff run signoff/fsu_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_SLICE_FLAGS)

signoff-top: signoff-slice macro-views top-eco2
	signoff run signoff/fsu_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_TOP_FLAGS)

signoff-slice-mbist: macro-views slice-abstract
	signoff run signoff/fsu_slice_mbist.toml --only power,ir --out $(SIGNOFF_OUT)/fsu_slice_mbist

signoff-top-mbist: macro-views top-eco2
	signoff run signoff/fsu_top_mbist.toml --only power,ir --out $(SIGNOFF_OUT)/fsu_top_mbist

# the release: make signoff with the slice under the release bars and the top's figures recorded,
# then the top under the release bars beside the hand-off. A release run compares the figures
# with runs/signoff.csv, and signoff takes --release and --record only in runs of their own; the
# slice's committed figures stand for its layout, and the top's move with each of its layouts
.PHONY: release signoff-top-release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_SLICE_FLAGS=--release SIGNOFF_TOP_FLAGS=--record
	$(MAKE) --no-print-directory -j2 signoff-top-release handoff

signoff-top-release:
	signoff run signoff/fsu_top.toml -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/fsu_top_release

floorplan-final-slice: slice-abstract
	openroad -exit -no_init -python scripts/check_floorplan.py $(SLICE_FINAL)

floorplan-final-top: top-eco2
	openroad -exit -no_init -python scripts/check_floorplan.py $(TOP_FINAL)

# clock gates: fanout, enable depth, placement among their flops, every register clocked
gates-final-slice: slice-abstract
	openroad -exit -no_init -python scripts/check_gates.py $(SLICE_FINAL)

gates-final-top: top-eco2
	openroad -exit -no_init -python scripts/check_gates.py $(TOP_FINAL)

# shift through every chain of the final netlists; the chain lengths go to the hand-off
.PHONY: scan-shift
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: slice-abstract
	sh scripts/scan_shift.sh $(HANDOFF)/fsu_slice/scan_chains.txt $(SLICE_FINAL)

scan-shift-top: slice-abstract top-eco2
	sh scripts/scan_shift.sh $(HANDOFF)/fsu_top/scan_chains.txt $(SLICE_FINAL) $(TOP_FINAL)

# MBIST on the final netlists: started and read back through the TAP, again with one memory's
# model faulty, and through the register port
GL_MBIST_FAULT = u_slice2.u_line_t1

.PHONY: gl-mbist
gl-mbist: slice-abstract top-eco2
	sh scripts/gl_mbist.sh $(SLICE_FINAL) $(TOP_FINAL)
	sh scripts/gl_mbist.sh $(SLICE_FINAL) $(TOP_FINAL) fault $(GL_MBIST_FAULT)
	sh scripts/gl_mbist.sh $(SLICE_FINAL) $(TOP_FINAL) port reg

# timing of the top with its four slices flattened in, every mode and corner
flat-sta: slice-abstract top-eco2
	bash scripts/flat_sta.sh SLICE_RESULTS=$(SLICE_RESULTS) TOP_RESULTS=$(TOP_RESULTS)

# hand-off views for chip integration, from the released databases as they stand
# (make signoff builds them, and the chain lengths of its scan shift). The ECO
# databases count as old, so nothing ahead of the final databases is remade.
# The interface specification goes along for the TAP's instruction codes
RELEASED = -o $(SLICE_FINAL) -o $(TOP_FINAL)
SLICE_HANDOFF = $(HANDOFF)/fsu_slice
TOP_HANDOFF = $(HANDOFF)/fsu_top

handoff:
	@for file in $(SLICE_FINAL) $(TOP_FINAL) $(SLICE_HANDOFF)/scan_chains.txt $(TOP_HANDOFF)/scan_chains.txt; do \
	  [ -s $$file ] || { echo "HANDOFF FAIL: no $$file (make signoff builds it)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(RELEASED) handoff-views
	mkdir -p $(SLICE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF)/constraints
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_HANDOFF)/fsu_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_HANDOFF)/fsu_slice.v
	cp $(SLICE_VIEWS) $(SLICE_MODE_VIEWS) $(SLICE_RESULTS)/fsu_slice_*.insertion $(SLICE_HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SLICE_RESULTS)/6_final_$$corner.spef $(SLICE_HANDOFF)/fsu_slice_$$corner.spef || exit 1; \
	  cp $(TOP_RESULTS)/6_final_$$corner.spef $(TOP_HANDOFF)/fsu_top_$$corner.spef || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/fsu_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/fsu_top.v
	cp $(TOP_VIEWS) $(TOP_RESULTS)/fsu_top_*.insertion $(TOP_HANDOFF)/
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cp doc/interface.rst $(HANDOFF)/
	openroad -exit -no_init -python scripts/chain_list.py $(SLICE_HANDOFF)/chain_list.txt $(SLICE_FINAL) \
	  --lengths $(SLICE_HANDOFF)/scan_chains.txt
	openroad -exit -no_init -python scripts/chain_list.py $(TOP_HANDOFF)/chain_list.txt $(SLICE_FINAL) $(TOP_FINAL) \
	  --lengths $(TOP_HANDOFF)/scan_chains.txt
	$(PYTHON) scripts/check_handoff.py $(HANDOFF)

handoff-views: $(SLICE_VIEWS) $(SLICE_SPEFS) $(SLICE_MODE_VIEWS) $(TOP_VIEWS) $(TOP_SPEFS)
